Layout round 2: flat timing, scan ends, hold, outline and reset tree
===================================================================

Both levels were taken from their synthesized netlists to routed GDS again,
on the RTL with the write-allow synchronizer of the tone FIFO (partition
netlist sha256 fb06e427..., 23,831 cells and 5,273 registers; top
e1d3722d..., 20,669 cells). The run before it, on the partition netlist
936da333... and the top of the first route, left flat timing, the outline
check and the reset simulation failing. This record gives the cause and the
fix of each finding, then the figures before and after. Timing on the
SRAM paths rests on the SRAM's typical view, so those figures are
estimates.

Router commands
---------------

The partition's stages called three commands that OpenROAD does not have
(the router's route clean-up, its wiring check and its repair on extracted
routes), and a few more were found by comparing the commands and options
used in flow/ and scripts/ with OpenROAD's own: the extraction rules for
estimates, an extraction option for the timer, the tree builder's skew and
slew limits, the mode of a timing scene, and a scene's name, which OpenROAD
returns as a name and the router as an object. Each now sits behind a
procedure of ``tools/router_hooks.tcl`` (``flow_finish_route``,
``flow_check_wiring``, ``flow_repair_routed_timing``,
``flow_extract_parasitics``, ``flow_estimate_rules``, ``flow_clock_trees``,
``flow_scenes``, and ``flow_net_layers`` for the reset tree below). The
flow library sources the file named by ``ROUTER_HOOKS``, which
``tools/tools.mk`` sets and the flow's make include exports, and every
stage's content stamp includes it. The hooks call the same commands with
the same options as the stages did before.

Flat timing
-----------

The shift scenes of the flat run were defined after the SPEF files had been
read for the corners, so they were timed without any wire. That alone made
hold inside the partitions look 22 ps worse than in the partition's own
run: the 216 SRAM inputs that missed hold in shift at FF by up to 7 ps
(``u_port2/u_update.word[60]`` to ``wd_in[68]`` of bank 1) had +27.1 ps in
the functional scene at FF, the same path and corner. Clock reconvergence
credit was given in both (18.3 ps flat against 10.0 ps alone, since the
common path flat includes the trunk), and the trunk's derate cancels in it.
With every scene read with its corner's parasitics the same path has
+27.3 ps alone and +27.1 ps flat, so hold inside a block reads the same at
both levels. The script now reads the parasitics once all scenes exist and
checks the annotation in each scene.

The partition's crossings (``set_max_delay 900 -ignore_clock_latency`` and
``set_false_path -hold`` between ``rx_clk`` and ``core_clk``) were not applied
flat, so 65 endpoints a port were timed as synchronous, with hold down to
-373.3 ps. The flat script now takes every exception between clocks from the
partition's SDC of each mode and applies it to each copy with the top's
clocks that reach its clock pins (``core_clk`` and ``rx_clk<p>``). An rx clock
of the top reaches only its own partition, so the exception covers that
copy's crossings and nothing else. Four exceptions a mode are applied to
each of ``u_port0`` to ``u_port3``.

On the earlier databases the two script fixes alone gave:

========  =========  ========  ==========  =========
scene     setup      hold      setup       hold
          before     before    fixed       fixed
========  =========  ========  ==========  =========
func SS   -36.9      -373.3    -40.3       +44.1
func FF   +224.1     -222.6    +219.3      +17.1
shift SS  +699.3     -237.3    +528.8      +44.1
shift FF  +804.3     -132.0    +727.0      +17.1
========  =========  ========  ==========  =========

Scan chain ends
---------------

Chain 2 of the partition ended on ``u_refs.entry_data[3][84]``, which has no
reset, so ``scan_out[2]`` stayed unknown after reset in functional mode. The
stitching now finds the registers that the design's reset sets: with every
reset synchronizer's outputs held at their reset value by case analysis, the
timer's constant propagation shows which scan flops see a constant at D,
and the case analysis is taken away again. The partition has 157 such
registers, the top 920. A chain whose last register is not one of them
takes the nearest one of its clock, as a register of its own and so never a
synchronizer's first stage, as its last. In the partition three core_clk
chains took a new end 42 to 57 um from their last register
(``u_control.stat_ready``, ``u_update.gain_valid_q``,
``u_update.next_beat[1]``) and the rx_clk chain one 4 um away; in the top
two chains took one (``u_fanout.out_lambda[3]``, ``u_engine.req_drop``).

::

    routed partition (build/ec_port/final.v)
    47000 ps: core_rst_n and rx_rst_n together
    reset: no unknown control output or gated clock in 3071 samples
    scan shift: 4 chains passed
    scan shift: 20 chains passed

Hold at the SRAM inputs
-----------------------

The ECO stage now keeps 15 ps of hold at the 276 SRAM inputs at sign-off.
It repairs them to 18 ps, since sign-off read 14.9 ps where the stage read
15.1 ps in one pass, by a minimum delay on them that is set for the repair
only and taken away after it. The stage stops with an error if they end
under 18 ps. In this run they had 18.5 ps without any repair, and 17.1 ps
with sign-off's parasitics.

Partition inputs and outline
----------------------------

The partition's constraints gave the pins driven from the top's registers
(``ref_*``, ``gain_*``, ``cfg_*``) a minimum input delay of 0, so the partition
padded those inputs with most of its 1,062 hold buffers. Measured on the
routed top at FF, the top's registers switch 36 ps or more after a clock
that runs at most 13 ps ahead of the partition's mean arrival, and the
earliest data reach the pins 54 ps after that mean (``gain_data``; references
67 ps, configuration 80 ps). Both modes now count 50 ps, and the top's hold
check against the partition's timing view covers any shortfall. The hold
buffers left in the partition (750) sit mostly on scan paths (552 of 663 in
the first pass).

The outline was sized at 54% from the scan netlist, and the routed
partition grew to 56.7%. Three routed runs with the new input delays grew
by 3.5%, 3.7% and 4.0% of cell area from the floorplan, so the floorplan now
aims at 54% / 1.036 and rounds the width down to its 0.54 um step, which
keeps the floorplan at 52% or more and the routed layout at about 54 to
55%. The 1:2 outline and the top's die follow from it. The partitions now
stand at a pitch of whole 2.16 um steps, so the three channels are equal
(9.18 um), where a width off that step first gave 7.56 and 9.72 um.

Reset path
----------

The flat path from ``core_rst_n`` to ``u_port3``'s reset synchronizer missed
its 900 ps bound by 36.9 ps at SS. Its input delay counts from the mean
clock arrival, so 573 ps of the bound were spent before the port (586 ps in
this run), leaving about 320 ps for the wires of both levels. The top's
repair buffers had strung nine buffers across the die (294 ps), and the
partition's synchronizer stood 70 um below its pin behind two buffers
(103 ps).

The top now builds a planned tree at placement: repeaters at most 60 um
apart from the port's input buffer to a hub above the middle of the
partitions, a repeater beside the hub on each side (the hub drove both long
branches at first, which cost 106 ps in one stage), and one buffer between
each pair of partition pins, on M6 and M7, kept out of later repairs. The
``core_rst_n`` port moved from the clock's pin band to the middle of the
north edge, right above the hub, which shortened the tree by about 40 um.
The partition places its ``core_rst_n`` input buffer, the gates behind it and
the registers it resets asynchronously two rows under the pin. The top's
own bound was kept at 900 ps: at the top the partition's timing view folds
its clock latency into the check at the pin (a setup time of +260 ps), so a
tighter bound to the pins would not hold the wire, and flat timing holds
the whole path instead.

The write-allow synchronizer, new in this RTL, adds an AND gate and an
rx_clk recovery check behind ``core_rst_n`` and was the worst reset path
until the port moved (-6.6 ps, then +47.0 ps).

Flat recovery slack at SS, in ps (worst of each group):

==========================  =========  ===========
path                        before     after
==========================  =========  ===========
core_rst_n to partitions    -36.9      +75.7
core_rst_n to write allow   n/a        +47.0
core_rst_n, top's own       +232.2     +228.3
rx_rst_n0 to rx_rst_n3      +667.9     +504.8
presetn                     +765.6     +770.0
==========================  =========  ===========

Results
-------

Figures before are those of the first route and its checks; after are this
run's. Flat timing, in ps:

========  ==========  ==========  ==========  ==========
scene     setup       hold        setup       hold
          before      before      after       after
========  ==========  ==========  ==========  ==========
func SS   -36.9       -373.3      +8.3        +35.8
func FF   +224.1      -222.6      +215.8      +15.9
shift SS  +699.3      -237.3      +442.1      +35.8
shift FF  +804.3      -132.0      +677.6      +15.9
========  ==========  ==========  ==========  ==========

The worst setup path flat is now the top's own (``ref_index[0]`` to
``u_fanout.out_index[0]``), on which the top's hold repair put nine hold
buffers, since the reference pins have a minimum input delay of 0.

=================================  ================  ================
figure                             before            after
=================================  ================  ================
partition outline (um)             79.92 x 159.84    81.54 x 163.08
partition utilization, floorplan   54.2%             52.5%
partition utilization, routed      56.7%             54.6%
partition cells (routed)           26,530            26,826
partition hold buffers             1,062             750
partition SLVT                     8.7%              5.7%
top die (um)                       354.24 x 270      362.88 x 270
top channels (um)                  8.64              9.18
core_clk insertion, SS (ps)        510.5 to 533.0    517.8 to 545.3
block-wide skew (ps)               22.5              27.5
skew within a partition (ps)       20.2              21.8
arrival spread, six gates (ps)     2.4               2.1
gated share                        96.31%            96.32%
rx_clk insertion, most (ps)        137.3             184.1
rx_clk skew (ps)                   4.7               5.5
=================================  ================  ================

The rx tree is longer because the write-allow synchronizer, on rx_clk,
stands at the north edge with the core reset's. The partition's nine
ungated sinks end 13 ps after the mean of its gated ones (299.3 against
286.4 ps from the pin), which sets the larger skews; with the derates their
latest arrival is 582.5 ps against the 580 ps window, which holds for the
nominal figure.

Sign-off (``--only slack,electrical,clocks,placement,routing``):

====================================  ===========  ===========  ===========  ===========
figure                                ec_port      ec_port      top          top
                                      before       after        before       after
====================================  ===========  ===========  ===========  ===========
setup slack, func SS (ps)             52.6         47.5         40.9         16.8
hold slack, worst (ps)                10.6 (FF)    13.4 (SS)    17.1 (FF)    17.5 (FF)
clock latency (ps)                    285.8        285.9        527          529.0
clock skew (ps)                       16.9         24.2         18.0         24.0
port skew (ps)                        n/a          11.5         7.6          8.2
clock slew, TT (ps)                   41.0         41.5         37.7         37.9
placement, routing                    PASS         PASS         n/a          PASS
====================================  ===========  ===========  ===========  ===========

All five groups pass at both levels (partition 39 of 39 slack items, 16 of
16 clock items, 13 of 13 electrical; top likewise), with no router marker.
With sign-off's FF parasitics the SRAM inputs keep 17.1 ps of hold
(``addr_in[4]`` of bank 1). The top's setup fell to 16.8 ps on the same
reference pin path (0.49 ns in, nine hold buffers, 0.35 ns to the register).

Checks: flat-timing, vt-share, outline-check, reset-sim and scan-sim pass;
ir-sum fails, since no sign-off run with the power and IR checks exists.
Of the bad cases, scan-sim-bad stops before its simulation: the chain
script reads the escaped name of the net it splices in as a replacement
template (``bad escape \u``), which the new chain order brought out. A copy
with that call fixed fails chain 1 as expected (113 wrong bits).

Not run
-------

The sign-off groups other than the five above were not run, nor power and
IR. The partition's placed and routed netlists were proved equal to its
synthesized one; the same proof of the top's routed netlist stops at its
setup, since it is given no box for the partitions. The sdc check will refuse the partition's new minimum input delays
until the partition's sign-off configuration allows 0.05 ns on those pins.
