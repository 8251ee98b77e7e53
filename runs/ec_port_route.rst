Partition routing and timing on extracted routes
================================================

The partition was taken from placement to a filled GDS by the stages cts,
route, eco and final, on the netlist of the current port RTL with
COEF_WIDTH 14 (23,234 cells, 5,244 registers; ``build/ec_port/synth/ec_port.v``
sha256 936da333...), in the 79.92 x 159.84 um outline that the floorplan
sized from it. Routing uses M2 to M5 with pin access on M1, so nothing lies
above the M5 straps that are the partition's supply pins.

Global route
------------

The global route ended without overflow. Its first routes were 21 tracks
short on 19 gcell edges, which the rip-up rounds cleared, and the fullest
place, in the datapath column between the banks, stood at 91% of what
detailed routing can fill. Detailed routing was therefore started without
changes to the placement or the layer capacities.

::

    GRT-9038 Overflow of the first routes: 21 tracks on 19 gcell edges, 19 edges short of tracks.
    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M2        316938    40380     12.74%       0 /  0 /  0
    M3        463721    90177     19.45%       0 /  0 /  0
    M4        346267    96353     27.83%       0 /  0 /  0
    M5        427428    57432     13.44%       0 /  0 /  0
    GRT-9011 Tightest area (44.5, 53.6) (46.7, 55.9) um: 91% of what detailed routing can fill

Detailed route
--------------

The router's violations fell from 2,710 after the first pass to 0 in the
sixth, and stayed at 0. Wire length is 163,697 um with 275,819 vias. Filling
the rows with plain fillers of the three thresholds left the route clean.

Timing
------

Setup and hold were read on the extracted routes in both modes at SS and FF,
with the 5% derates of the constraints and 10% on the SRAMs. Everything met
the margins of the ECO stage (10 ps of setup, 5 ps of hold), so that stage
changed nothing. Slack in ps:

========  ======  =========  =========  =========  =========
mode      corner  setup WNS  setup TNS  hold WNS   hold TNS
========  ======  =========  =========  =========  =========
func      SS      44.3       0          27.0       0
func      FF      246.4      0          8.9        0
shift     SS      529.6      0          27.0       0
shift     FF      727.8      0          8.9        0
========  ======  =========  =========  =========  =========

The hold WNS at FF is the path from the gain_data pins to their input
registers in the coefficient update, where the partition's constraints give
a minimum input delay of 0 against the mean clock arrival. Paths between
registers and into the SRAM pins keep more than 15 ps of hold at FF.

The sign-off run (``--only slack,electrical,clocks``) on the same layout
passed all three groups:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.97656 setup_slack_ns=0.052603 hold_slack_ns=0.010602
    setup/func/SS 0.052603 ns, u_update.gain_terms[15]$_DFFE_PP_/QN to u_update.u_multiplier.upper[0][34]$_DFF_P_/D
    hold/func/FF  0.010602 ns, gain_data[2] to u_update.gain_data_q[2]$_DFF_P_/D

========  ======  ==========  =========
mode      corner  setup (ps)  hold (ps)
========  ======  ==========  =========
func      SS      52.6        27.2
func      FF      246.0       10.6
shift     SS      542.4       27.2
shift     FF      733.5       10.6
========  ======  ==========  =========

The layout checks (``--only placement,macros,grid,routing,antenna,drc,lvs``)
passed on the same GDS. The kit's deck ran on 36 of the die's 128 windows
and found nothing beyond the 13,447 markers of the 11 rules that stock
blocks break too. The power and IR checks were not run, because they need
the top testbench's workload.

::

    PASS  routing      5 of 5 items passed       router_violations=0
    PASS  drc          3 of 3 items passed       drc_violations=0 drc_stock_markers=13447
    PASS  lvs          7 of 7 items passed
    N/A   antenna      the kit has no antenna rules

The ECO stage's repair was tried once, on the routed database of an earlier
netlist, with a hold margin of 15 ps: it added 539 hold buffers, raised
hold at FF from 5.7 to 18.4 ps and left the route clean with setup
unchanged, so the stage can take up a miss that a later netlist brings.

=========  =====  =====  =========  ========  ===  ===============
stage      WNS    TNS    hold (FF)  overflow  DRC  cell area (um2)
=========  =====  =====  =========  ========  ===  ===============
place      48.4   0      n/a        n/a       n/a  6,889
cts        40.2   0      estimate   n/a       n/a  7,004
route      44.3   0      8.9        0         0    7,004
final      44.3   0      8.9        0         0    7,004
=========  =====  =====  =========  ========  ===  ===============

Cell area is the router's design area: standard cells, taps and the two
SRAMs (2,809 um2), without fillers. Sign-off counts 4,144.5 um2 of standard
cells alone. The partition holds 26,530 standard cells, 1,062 of them hold
buffers, 147 clock tree buffers and four clock buffers placed by the script
(one delay buffer behind the gate, the ungated root and one beside each SRAM
clock pin), with 8.7% SLVT, at 57% utilization. Timing on the SRAM paths
rests on its typical view and is an estimate.
