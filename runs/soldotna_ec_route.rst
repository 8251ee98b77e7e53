Top routing, ECO stage and timing on extracted routes
=====================================================

The top was taken from the built tree to a filled GDS by the stages route,
eco and final, on signal layers M2 to M7 with the supply mesh up to M9, and
the partitions placed as their routed abstracts. The GDS holds the top, the
four partitions from their own routed GDS and the kit's cells, each cell
laid once. The figures below are from the netlist synthesized from the
current top RTL and the partition routed from the current port RTL.

Global route
------------

The first routes were 33,047 tracks short on 3,309 gcell edges, most of
them where the partitions' north pins meet the channel under the SRAMs. The
rip-up rounds left 2 tracks short on 2 edges, and one more round cleared
them. The route ended without overflow, with the tightest place at
(134.5, 173.3) um, above u_port1's pins, at 113% of what detailed routing
can fill (0.1% of the die is above 100%). Detailed routing was started
without changes.

::

    GRT-9038 Overflow of the first routes: 33047 tracks on 3309 gcell edges
    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M4       1249216   162009     12.97%       0 /  0 /  0
    M6       2401431   163266      6.80%       0 /  0 /  0
    M7       2285653    35877      1.57%       0 /  0 /  0

Setup at SS read 0.4 ps on the global routes and hold at FF 19.3 ps, under
the 20 ps margin kept since the tree, so repair ran on the global routes in
an incremental session: 2,713 cells resized and 103 hold buffers, for 32.4
ps of setup and 20.0 ps of hold. The trunk nets run on M6 and M7, the last
hops into the partition pins included.

Detailed route and fill
-----------------------

The router's violations fell from 2,564 after the first pass to 0,
in 7 s of wall time on four threads. The router's rule check found no
marker after the ECO stage and none after fill.

Timing on extracted routes
--------------------------

Slack in ps, read by the ECO stage with the partitions by their Liberty
views, both modes at both corners, with the 5% derates and 10% on the
SRAMs. Everything met the stage's margins (10 ps setup, 5 ps hold), so the
ECO stage changed nothing.

========  ======  =========  =========  =========  =========
mode      corner  setup WNS  setup TNS  hold WNS   hold TNS
========  ======  =========  =========  =========  =========
func      SS      34.0       0          50.6       0
func      FF      241.5      0          18.0       0
shift     SS      656.5      0          50.6       0
shift     FF      784.9      0          18.0       0
========  ======  =========  =========  =========  =========

The ECO stage's repair was run once on a copy of the routed database with a
30 ps hold margin, to see it work: it added 5,113 hold buffers, routed
10,113 nets again and left no violation, with hold at FF at 32.3 ps and
setup at SS at 38.9 ps.

Sign-off
--------

``signoff run signoff/soldotna_ec.toml --only slack,electrical,clocks``
passed all three groups:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.040901 hold_slack_ns=0.017124 clock_latency_ns=0.527
             clock_skew_ns=0.018 port_skew_ns=0.0076 clock_slew_ps=37.7

Its worst setup is 40.9 ps (func, SS) and its worst hold 17.1 ps (FF, both
modes), within 7 ps of the flow's figures. Paths into the partitions are
timed by their views and paths that touch the SRAMs rest on their typical
view, so both are estimates until flat timing is run.

=========  =====  =====  =========  ========  ===  ===============
stage      WNS    TNS    hold (FF)  overflow  DRC  cell area (um2)
=========  =====  =====  =========  ========  ===  ===============
place      54.5   0      n/a        n/a       n/a  63,840
cts        15.1   0      19.2       n/a       n/a  64,137
route      34.0   0      18.0       0         0    64,190
final      34.0   0      18.0       0         0    64,190
=========  =====  =====  =========  ========  ===  ===============

Cell area includes the partitions' and SRAMs' outlines and leaves out taps
and fillers; the CTS row is read on global routes. The top holds 32,119
standard cells besides taps and fillers, 3,217 of them hold buffers.
Layout, antenna, power, IR, DRC and LVS sign-off were not run here.
