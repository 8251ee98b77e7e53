Release 1.3.1: READY interrupt in metal
=======================================

Release 1.3.1 adds the READY interrupt (IRQ_STATUS and IRQ_ENABLE bit 13), masks the ready bits of
STATUS until a fresh snapshot, and moves the metal revision to 0x01, on release 1.3's routed top in metal
alone (interface specification, sections Registers, Status and counters, Ready interrupt; specification,
section Metal-only ECO). Unless a row names another run, the figures come from the release run of
release 1.3.1 (runs/release.rst). Its routed DEF after the change is byte for byte that of the
development runs named below (SHA-256 ``58af3604...``).

Base
----

``make signoff`` clones commit e2536d2 into ``build/base-1.3`` and builds release 1.3's layouts there
with the flow alone. Both routed DEFs then have the SHA-256 of release 1.3's hand-off manifest
(``b4599bba...`` for the partition, ``8a846081...`` for the top), which ``make base-check`` compares with
``eco/metal/release-1.3.manifest``; ``make base-check-bad`` adds one comment line to a copy of the top's
DEF, and the check refuses it (``build/soldotna_ec/final.def: FAILED``). The GDS files are not compared,
since their stream holds the time at which they were written: two builds of the same DEF differ only in
the date fields of the library and structure headers (816 bytes of the partition's GDS).

Change list
-----------

``eco/metal/soldotna_ec.changes`` holds 93 changes: one strap, 21 new nets, 70 joins and one leave.
They wire 21 spare cells of modules 47, 52 and 53 to each other, to 13 nets of the routed netlist and to
two leaf clock nets, and move three input pins of existing cells to new nets: the B input of the ready
bits' mask gate ``u_regs._1630_``, the D input of ``u_regs.prdata[13]`` and the A3 input of ``irq``'s
AND-OR ``u_regs._2424_``. Each reused net was traced in release 1.3's routed netlist to the function that the
list's head gives it, and the independent review evaluated eleven of them against their cones (MR
findings in doc/design_review.rst).

.. table:: The change list against the specification

   ===================================== ================================================= =====================
   function                              made from                                         spares
   ===================================== ================================================= =====================
   fresh bit: valid and (fresh or load)  AO22 of its QN with the hold strobe, then a NOR2  47: ao22, nor2, sdfh
                                         with the reset
   ready bits masked by valid and fresh  NOR2 of the two QNs, an inverter, into the B      47: nor2, inv
                                         input of the existing mask gate ``u_regs._1630_``
   CORE_READY as STATUS reads it         NOR2 of ``apb_status[0]`` QN and the masked flag  52: nor2
   kept CORE_READY bit                   inverter and NOR2 with the reset                  53: inv, nor2, sdfh
   READY: rise, or held and not cleared  NAND2 of the W1C decode and ``pwdata[13]``,       53: nand2, inv,
                                         AOI22, NOR2 with the reset                        aoi22, sdfh; 52: nor2
   IRQ_ENABLE bit 13                     AO22 of the write decode, ``pwdata[13]``, hold    52: ao22, inv, sdfh
                                         term and the register, inverter for its value
   ``prdata[13]``                        OAI22 of the two word decodes and the QNs, AO22   52: oai22; 53: ao22
                                         with the read strobe into the bit's next value
   ``irq``                               OAI22 of the two QNs with one factor of the       53: oai22; 52: inv
                                         existing AND, and an inverter, in its place
   revision bit 0                        net moved from the TIELO to the TIEHI of its pair straps only
   ===================================== ================================================= =====================

The stage checks that every joined flop keeps SE on its module's low tie, that no input floats and that
no net gets two drivers, and that after the changes the straps read the setup's revision, 0x01 (``metal
eco: straps read revision 0x01``).

Stage
-----

.. table:: The metal-only stage on release 1.3's top (reports/metal_eco.rpt, logs/metal_eco.log)

   ========================================= ==============================================================
   figure                                    value
   ========================================= ==============================================================
   nets touched / rerouted / neighbours      45 / 44 / 0
   nets that kept their wires and gained     15
   branches
   layers changed                            M2 to M6 and the vias between them
   router's violations after the ECO         0
   cells added, removed, resized, moved      0, 0, 0, 0 (the stage's own check and sign-off's frozen)
   spare cells used / gates and flops left   21 / 720 (2 tie cells in each of the 57 modules besides)
   stage run time                            48 s (41 s in a development run)
   ========================================= ==============================================================

Of the 45 touched nets one is the idle strap cell's net, which has no wire. A first run of the list
without the MR-1 fix rerouted one untouched neighbour (``u_regs._1143_``, a two-pin net under module
53's NOR2, whose new output wire took the space of its via), and a second one another (``net32``, by the
rerouted decode net ``u_regs._1089_``). Both times the neighbour was moved because a touched net that had
only gained loads was routed anew in the densest part of the register file. The stage now keeps the wires
of such nets and routes only their new branches, and the next run, and every run since, moved no
neighbour.

Spares left within the top's spare radius of 30 um from the register file's centre: ao22 1, aoi22 3,
buf 4, inv 3, nand2 7, nor2 3, oai22 2, sdfh 4, xor2 4 (reports/spares.txt).

Timing of the new logic
-----------------------

.. table:: Worst paths through the new nets, flow timing after the ECO (reports/metal_eco_paths.rpt)

   ========= ======= ========== ===================================================
   scene     check   slack ps   path
   ========= ======= ========== ===================================================
   ss        setup   +3,961.2   ``paddr[5]`` to ``u_regs.prdata[13]``
   ss        hold    +49.5      ``pwdata[13]`` to ``spare_52_sdfh_0`` (IRQ_ENABLE[13])
   ff        setup   +4,399.2   ``paddr[5]`` to ``u_regs.prdata[13]``
   ff        hold    +22.6      ``pwdata[13]`` to ``spare_52_sdfh_0``
   ========= ======= ========== ===================================================

Shift mode reads 1 ns more setup and the same hold. The worst hold of the new logic is an APB input with
its 0 ps minimum input delay into the enable's spare flop through the input buffer and one AO22, 22.6 ps
at FF over the 8 ps hold uncertainty, so no hold padding was needed and no spare buffer was used. The
block's worst flow slacks are those of release 1.3 (setup +47.7 ps at SS, hold +10.4 ps at FF).

Equivalence and function
------------------------

The routed netlist after the ECO is proved equal to the resynthesized RTL, register by register
(``make build/soldotna_ec/equiv/metal-eco/pass``, EQUIVALENT): the four spare flops stand for
``snapshot_fresh``, ``ready_seen``, ``irq_status[13]`` and ``irq_enable[13]``. The same proof on the
netlist of a wrong change list (``eco/metal/bad/soldotna_ec_ready_on_fall.changes``, READY's rise term
reading CORE_READY inverted), which the stage takes, is not proved and names
``u_regs.irq_status[13]`` as the point that differs (``make metal-eco-equiv-bad``). The sign-off's equiv
check proves the same against files.synth, the resynthesized RTL, and its rtl check against the RTL.

Scan and test cost
------------------

The four joined flops stay off the chains with SE on their module's low tie. ``make
check-floorplan-1.3.1`` reads release 1.3's placed DEF and the routed DEF after the ECO with the change
list: ``PASS joined spare flops 4 joined, test cost 4 registers off the chains and 12 of 81 D-cone gates
that no chain observes``, with every chain as placed. ``make check-floorplan-joined-bad`` runs the check
with a list that leaves out the clock join of ``spare_52_sdfh_0``, and it fails on that flop. The count
leaves out a further loss that the review found (MR-3): READY's enable gates the only observation path of
the OR of the other interrupt bits into ``irq``, so test generation needs the enable loaded with 0 in
the last shift cycle (interface specification, section Scan). No test generation was run on the block.

DRC coverage of the change
--------------------------

The sign-off's drc check runs the flow's KLayout deck on 200 of the top die's 999 windows ("the deck ran
on 200 of the die's 999 windows; --seed draws others"), and the window files stay in its folder.
``scripts/drc_windows.py`` reads each window's box from the shapes in its GDS (a shape that touches the
window is kept, so the box from the leftmost right edge to the rightmost left edge lies inside the
window) and looks up every routed point of each touched net in those boxes. The router's own check
found no violation on the routed layout after the ECO.

.. table:: Touched nets in the checked windows (the release run's top sign-off, ``make drc-windows``)

   ========================================= ==============================================
   touched nets                              count
   ========================================= ==============================================
   every routed point in a checked window    43
   some points outside                       1 (``clknet_leaf_1_pclk``, 5 of 347 points)
   no wire (idle strap net)                  1
   ========================================= ==============================================

A development sign-off of the same DEF (build/signoff-131-dev2) drew the same windows and gave the same
table. So the deck saw the change but for 5 points of the leaf clock net of module 47's flop. Those points and
the rest of the die outside the 200 windows are checked only by the router's rule check and the
sign-off's routing check (the technology LEF's rules), not by the KLayout deck. Antenna rules are not
judged on this kit.
