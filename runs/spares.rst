Release 1.3: spare cells and metal revision
===========================================

Release 1.3 is release 1.2's function laid out again with spare modules in both levels and a metal
revision field in the ID register, so that a fix after tape-out can be made in metal alone
(specification, Spare cells and metal revision). The same release answers the review of release 1.2:
the flow's port budgets now count from the register that sign-off takes at each corner (R12-2), and
the references get a clock branch of their own again (R12-3). Unless a row names another run, the
figures come from the release run of release 1.3 (runs/release.rst). Its DEFs are byte for byte those
of the development build in which the trial and the hold tables below were made.

Spare modules
-------------

The modules are inserted in the placement stage after global placement and scan stitching
(flow/lib/spares.tcl), legalized with the logic, marked don't-touch and checked at every later stage.
A first build covered only the standard cells that placement had put down, and the top's final stage
failed its reach check at 75.3 um: repair buffers on the scan inputs of the partitions went into rows
beside the SRAM banks that were empty at placement. Grid points are now kept where cells or free rows
lie within the radius, which took the top from 28 to 57 modules. The reach is measured at final from
each logic cell's centre to the nearest module's centre.

.. table:: Spare plan against what was placed (reports/spares.txt of each level)

   ========================================= ================ ================
   figure                                    ec_port          soldotna_ec
   ========================================= ================ ================
   radius, grid pitch                        20 um, 24.04 um  30 um, 38.18 um
   modules on the grid / anchors / reach     28 / 0 / 1       52 / 2 / 3
   modules, cells                            29, 435          57, 855
   spare area, share of standard cells       56.7 um2, 1.42%  111.4 um2, 2.58%
   largest distance, Euclidean (bar)         16.93 um         27.18 um
   largest distance, Manhattan (information) 23.94 um         38.44 um
   ========================================= ================ ================

The block holds 2,595 spare cells (4 x 435 + 855). The anchors stand beside the register file's read
logic and the status snapshot. The tree stage took the don't-touch spare flip-flops without complaint,
since their clock pins are tied and no tree reaches them. The flow's constraint check passes over a
spare flop's clock pin only while it is on its own module's low tie, and the floorplan check counts
spare flops apart from the chains (SP-1, SP-9).

The eight strap pairs stand beside their readers in the register file's read mux, within about a
micron of each other but not always in one row, and every stage checks that the straps read the RTL's
revision (0x00).

Metal-only trial
----------------

The trial ran ``make metal-eco-ec_port`` and ``make metal-eco-soldotna_ec`` on copies of the release's
routed databases with the committed change lists (eco/metal/). At each level a spare NAND2 reads two
register outputs beside its module, and a spare flip-flop of the same module takes the NAND2's output,
its CLK on the leaf clock net that passes the module and its SE on the low tie. At the top the revision
is strapped from 0x00 to 0x01 as well. The changes are dummies whose outputs stay open, so the trial
proves the stage and its checks, not a logic fix. The top's trial reads the release partition (SP-7).

.. table:: Trial of the metal-only stage

   ========================================= ========================== ==========================
   figure                                    ec_port                    soldotna_ec
   ========================================= ========================== ==========================
   changes                                   6 lines, module 12         7 lines, module 54, strap 0
   nets touched / rerouted / neighbours      5 / 5 / 0                  7 / 6 / 0
   layers changed                            M2 to M5                   M2 to M6; the strap net
                                                                        u_regs._0774_ on M2 and M3
   stage run time, views included            35 s (22.1 s the ECO)      38 s (37.5 s the ECO)
   flow timing at SS before and after        setup 44.4 ps, unchanged   setup 47.7 ps, unchanged
   sign-off: frozen, routing, drc, lvs       PASS                       PASS
   sign-off: timing group (8 checks)         PASS                       PASS
   sign-off: antenna                         N/A, no antenna rules      N/A, no antenna rules
   cells added, removed, resized, moved      0, 0, 0, 0                 0, 0, 0, 0
   nets_rerouted (frozen)                    5                          6
   ========================================= ========================== ==========================

The sign-off runs were ``signoff run -j 3 signoff/LEVEL_metal_eco.toml --only
frozen,routing,antenna,drc,lvs,timing`` into build/metal-eco-signoff-LEVEL (``SIGNOFF PARTIAL``, 12
passed and antenna not applicable at each level, in 700 s and 2,268 s, drc the last check of each).
Sign-off's worst slacks after the trial equal the release's within 0.01 ps: +48.6 ps of setup and
+3.6 ps of hold at the partition, +50.5 and +6.5 ps at the top, so the spare flops' new paths and the
added clock sinks set no worst path. The stage's copies of the starting DEFs have the SHA-256 that the release run's hand-off manifest gives
for its inputs (``b4599bba...`` for the partition, ``8a846081...`` for the top), so the trial started from
the signed-off layouts (SP-3). Of the top's seven touched nets one is the idle strap
cell's own net, which has no wire. The tie net of the strap pair moved to M2 and M3 only, since the
stage gives strap nets that layer range. ``make metal-eco-bad`` runs the partition's list with the
flop's SE moved to the high tie, and the stage refuses it (SP-2).

The drc check samples 36 of the partition's 153 windows of 10 um, and the run's outputs do not show
whether the changed area was among them. Antenna rules are not judged on this kit. The trial's ID
value (0x5EC4_0101) was not simulated, since the testbench is locked to 0x5EC4_0100.

Hold by path class
------------------

In release 1.2 the partition signed off with +3.9 ps of hold at SS on ``gain_data[34]``, where the flow
read +10.1 ps. The routed repair read the SDC straight after loading the database, before any
parasitics and with SS and FF in one session, so ``at_mean_arrival`` took ``u_update.u_multiplier.
lower[0][13]``, judged on a layout without wires, and the port budgets counted from a launch 5.1 ps
later than sign-off's at SS. Now each corner is a timing mode of its own (``func_ss``, ``func_ff``,
``shift_ss``, ``shift_ff``), and each mode's SDC is read after the parasitics with only its corner in
view (flow/lib/stage.tcl, ``read_corner_modes``). The flow and sign-off still take different registers
as the reference at most corners, because hundreds of registers lie within 1 ps of the mean, but the
launch times they count from agreed within 0.03 ps on the partition and 0.2 ps at the top in the paths
compared. The routed stages set the clock layers only once the modes exist, since a trial build lost
them and read clock latencies 25 to 60 ps long at global route.

``make hold-classes`` times the routed repair's database in the flow and each mode and corner of a
sign-off run in its own session, from that run's parasitics, and fails where the flow reads a class
above sign-off by more than the margin that the repair holds it to. Two classes got margins of their
own from these tables: the partition's SRAM inputs are repaired to 19 ps (4 ps above the 15 ps that they
keep at sign-off), and the top's partition inputs to 13 ps.

.. table:: Worst hold, flow against sign-off, functional mode, release 1.3 (ps; shift is the same)

   =================== ======================= ======================= =========
   class               SS flow / sign-off      FF flow / sign-off      margin
   =================== ======================= ======================= =========
   partition ref_*     0.98 / 3.58             24.01 / 23.44           3.0
   partition gain_*    3.03 / 6.09             27.49 / 27.51           3.0
   partition cfg_*     45.34 / 47.09           45.94 / 45.34           3.0
   partition clean*    60.07 / 60.14           24.43 / 23.47           3.0
   partition tone*     36.65 / 36.85           12.47 / 12.50           3.0
   partition scan_*    43.90 / 45.48           15.87 / 15.29           3.0
   partition reg-reg   7.70 / 9.82             12.18 / 11.77           3.0
   partition SRAM      97.24 / 93.18           19.21 / 17.31           4.0
   top ref_*           32.80 / 30.39           13.71 / 12.20           8.1
   top clean*          84.28 / 77.55           19.36 / 14.31           8.1
   top APB             42.09 / 46.27           14.14 / 13.75           8.1
   top partition in    83.32 / 72.64           23.82 / 18.05           13.0
   top SRAM            112.25 / 105.66         10.43 / 6.54            8.1
   top reg-reg         29.36 / 29.51           10.69 / 8.87            8.1
   =================== ======================= ======================= =========

The sign-off side came from ``--only timing`` runs of the development build (build/q13-LEVEL), whose
DEFs equal the release's. The top passes (worst gap 10.68 ps, against 13.0 on partition inputs). The
partition fails by 0.06 ps: its SRAM inputs read 4.06 ps above sign-off at SS, where they have 93 ps
of slack, against a class margin of 4.0 ps, so a repair at FF, where the margin binds, stays within it
(gap 1.90 ps). This is listed as open. In release 1.2's partition the same table read the port classes
up to 8.08 ps above sign-off at SS (``ref_*``) and up to 6.05 ps below at FF.

The partition's flow reads ``ref_data[22]`` at 0.98 ps at SS after its repair, under the stage's 3 ps
margin; the repair did not pad it, and sign-off reads +3.6 ps. The cause was not traced.

References into the fan-out
---------------------------

The fan-out's 108 capture registers (``u_fanout.out_data*`` and ``out_index*``) hang on a root of their
own from the hub, ``clock_references``, tuned 30 ps ahead of the insertion target at SS
(``reference_lead`` in flow/soldotna_ec/setup.tcl), and the port budgets count from the register that
sign-off takes. The trial's code of release 1.2 was not kept, so it was written again from its
description. This second attempt passed sign-off. The reference hold buffers fell from 543 to 357
(301 on ``ref_data``, 47 on ``ref_index``, 9 on ``ref_valid``; ``make hold-breakdown``), and the top's
hold buffers from 1,797 to 1,788, since the branch costs some scan-shift buffers and the remaining
reference buffers are now set at FF, where the lead is only about 5 ps. A larger lead was not tried.
