Release 1.3.1
=============

Release 1.3.1 is commit 7c62603: release 1.3's top with the READY interrupt, the ready bits masked until
a fresh snapshot and metal revision 0x01, made in metal alone, and release 1.3's partition (run record
Release 1.3.1: READY interrupt in metal). It was built and signed off by one ``make -j2 signoff
SIGNOFF_FLAGS=--record`` from a clean clone of that commit under /work, with ``build/`` an empty link
under /var/cache and an empty HOME, the sign-off command at 4 cores and the router at 4 threads,
started at 19:46 and ended at 21:57 UTC (7,832 s, exit status 0). The run cloned commit e2536d2 into
``build/base-1.3`` and built release 1.3's layouts there with the flow alone (about 7 minutes for both
levels), checked both routed DEFs against release 1.3's manifest, resynthesized the top and proved it
against the RTL, applied the change list (48 s), proved the result against the resynthesized netlist,
ran the bad cases of the base check, the metal ECO's equivalence and the joined-flop check, and signed
off both levels. Once the partition's whole run had passed, its ``--release`` run shared the machine
with the top's, and the top's ``--release`` run and a CI run followed the top's.

Verdicts
--------

::

    base-check: both routed DEFs as in release 1.3's manifest
    base-check-bad: the changed base was refused
    metal eco: 45 nets touched by the changes
    metal eco: 44 nets rerouted, 0 of them untouched neighbours
    metal-eco-equiv-bad: not proved, with irq_status[13] differing, as expected
    soldotna_ec: metal ECO netlist against the synthesized one
    Verdict: EQUIVALENT
    PASS joined spare flops       4 joined, test cost 4 registers off the chains and 12 of 81 D-cone gates that no chain observes
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20028 die_area_um2=13298 core_area_um2=12774 cell_area_um2=4001.5 wire_length_um=1.8838e+05 power_mw=17.104 period_ns=0.97656 setup_slack_ns=0.048587 hold_slack_ns=0.003577 timed_endpoints=22824 exceptions=13 excepted_endpoints=310 max_delays_ns=0.9
    SIGNOFF PASS ec_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20555 die_area_um2=97978 core_area_um2=95262 cell_area_um2=4312 wire_length_um=3.3211e+05 power_mw=96.437 period_ns=0.97656 setup_slack_ns=0.050528 hold_slack_ns=0.006538 timed_endpoints=20880 exceptions=13 excepted_endpoints=1440 max_delays_ns=0.9
    SIGNOFF PASS soldotna_ec: 30 passed; not applicable: antenna, rebuilt, faults, record
    manifest: 24 files match, commit 7c626030cc3b, tree clean
    checks: 7 passed, 0 failed
    signoff: 0 of 5 parts failed
    exit 0 7832 s

The top's frozen check kept ports, placement, base layers, pins, pin order and outline against release
1.3's routed DEF: cells added, removed, resized and moved 0, 0, 0 and 0, nets rerouted 44. Its equiv
check proved all 4,195 registers' next states against the resynthesized netlist and its rtl check
against the RTL. ``signoff run --release`` on the same build: SIGNOFF PASS ec_port (29 passed, the record
check 17 of 17), SIGNOFF PASS soldotna_ec (31 passed, frozen and the record check 17 of 17 among them, in 4,723 s).

The hand-off holds 24 files. The partition's LEF, three Liberty views, both netlists and SPEF have the
SHA-256 of release 1.3's hand-off, byte for byte, and its GDS differs only in the date fields. The top's
GDS, netlists, SPEF, clock report, spare list (21 used) and strap list (bit 0 on its TIEHI) are new, with
the change list and the stage's three reports.

Against release 1.3
-------------------

==================================== ================== ==================
figure                               release 1.3        release 1.3.1
==================================== ================== ==================
block power at the workload, TT      96.4 mW            96.4 mW (96.437)
partition power                      17.10 mW           17.10 mW
placed standard cells, block         122,970            122,970
spares used / left                   0 / 2,595          21 / 2,574
synthesized cells, partition / top   20,028 / 20,724    20,028 / 20,555
top wire length                      331,905 um         332,107 um
setup at SS, partition / top         +48.6 / +50.5 ps   +48.6 / +50.5 ps
hold at SS, partition / top          +3.6 / +29.5 ps    +3.6 / +29.5 ps
hold at FF, partition / top          +11.8 / +6.5 ps    +11.8 / +6.5 ps
flat timing, SS setup / FF hold      +27.7 / +9.7 ps    +27.7 / +9.7 ps
IR drop sum, VDD / VSS               0.93 / 1.35%       0.93 / 1.35%
top IR drop, VDD / VSS               0.69 / 0.80%       0.69 / 0.80%
SLVT share                           6.7%               6.7%
core_clk insertion at SS             496.5 to 544.1 ps  496.5 to 544.1 ps
core_clk skew, block / partition     47.7 / 41.3 ps     47.7 / 41.3 ps
rx_clk insertion / skew              166.4 / 41.1 ps    166.4 / 41.1 ps
mutants, partition (all / control)   86.7 / 85.0%       93.3 / 85.0%
mutants, top (all / control)         96.7 / 100%        93.3 / 100%
coverage, partition (lines/branches) 99.5 / 99.4%       99.5 / 99.4%
coverage, top (lines/branches)       99.8 / 99.2%       99.8 / 99.2%
==================================== ================== ==================

The bench's 11 runs took 13.3 s at the top and 14.9 s at the partition (``rtl_simulation_s``, limit
40 s). The top's synthesized netlist has 169 cells fewer than release 1.3's, since synthesis of the changed
register file takes another shape; the routed top keeps release 1.3's cells and adds the change in spare
cells, and equivalence ties the two. The worst paths are release 1.3's: the new logic's worst is hold at
FF from ``pwdata[13]`` into IRQ_ENABLE bit 13's spare flop, +22.6 ps in the flow, and sets no worst
path at sign-off. The top's all-mutant figure fell from 29 to 28 of 30 with one new survivor, 10, in the
new load strobe of the snapshot (run record Testbench of release 1.3.1). The partition's rose to 28 of 30,
since the new bench catches mutants 14 and 16.

Rebuilding release 1.3
----------------------

``make signoff-1.3`` clones commit e2536d2 into ``build/release-1.3``, copies runs/signoff.csv from commit
b0596bb, which holds release 1.3's record, and runs its ``make signoff``. It was run once from a clean
clone of commit b8a6056 under /work, with ``build/`` an empty link under /var/cache and an empty HOME,
as ``make signoff-1.3 SIGNOFF_FLAGS=--record``, started at 17:58 and ended at 19:40 UTC (6,153 s, exit
status 0). SIGNOFF PASS ec_port (27 passed) and soldotna_ec (28 passed), the clock report, the hand-off
and the project checks passed, and both routed DEFs have the SHA-256 of release 1.3's manifest. With
``--record`` the record check is not applicable, since the run writes the record rather than compare
with it; the record it wrote equals release 1.3's line for line (``diff`` of the two files, empty). The
lock check is not applicable in the rebuild, since it had no lock to compare in the rebuilt folder.

Release 1.3
===========

Release 1.3 is commit e2536d2, release 1.2's function laid out again with spare modules in both levels
and a metal revision field (run record Release 1.3: spare cells and metal revision). It was built and
signed off by one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of that commit under
/work, with ``build/`` an empty link under /var/cache, the sign-off command at 4 cores and the router
at 4 threads, started at 12:50 and ended at 14:47 UTC (7,032 s, exit status 0). The run built
both levels from synthesis, proved the synthesized partition against releases 1.1's and 1.2's, and
signed off the routed layouts. Once the partition's whole run had passed, both ``--release`` runs
shared the machine with the top's (build/release-ec_port, build/release-soldotna_ec). A CI run and
the metal-only trial's sign-off runs shared it for the first hour.

What changed from 1.2 and why
-----------------------------

A production block carries spare gates and flip-flops and a revision field strapped in metal, so that
a fix after tape-out needs no new base layers. Both levels now hold spare modules on a grid, inserted
after global placement, and ID[7:0] is read from eight strap pairs of tie cells. The flow's port
budgets now count from the register that sign-off takes at each corner, with margins of their own for
the two path classes that read furthest from sign-off, and the references into the fan-out have their
own clock branch again. The function is unchanged: the synthesized partition is proved equal to
release 1.2's, the top's synthesized netlist to its RTL, and the locked testbench of release 1.1 passes
at both levels with ID reading 0x5EC4_0100.

Verdicts
--------

::

    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20028 die_area_um2=13298 core_area_um2=12774 cell_area_um2=4001.5 wire_length_um=1.8838e+05 power_mw=17.104 period_ns=0.97656 setup_slack_ns=0.048587 hold_slack_ns=0.003577 timed_endpoints=22824 exceptions=13 excepted_endpoints=310 max_delays_ns=0.9
    SIGNOFF PASS ec_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20724 die_area_um2=97978 core_area_um2=95262 cell_area_um2=4312 wire_length_um=3.3191e+05 power_mw=96.436 period_ns=0.97656 setup_slack_ns=0.05046 hold_slack_ns=0.006538 timed_endpoints=20872 exceptions=13 excepted_endpoints=1440 max_delays_ns=0.9
    SIGNOFF PASS soldotna_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ec_port
    PASS soldotna_ec
    PASS clock-report
    PASS handoff
    PASS checks
    signoff: 0 of 5 parts failed
    exit 0 after 7032 s

``signoff run --release`` on the same build: SIGNOFF PASS ec_port (29 passed), SIGNOFF PASS soldotna_ec (30 passed).

Against release 1.2
-------------------

==================================== ================== ==================
figure                               release 1.2        release 1.3
==================================== ================== ==================
block power at the workload, TT      96.0 mW            96.4 mW
partition power                      17.05 mW           17.10 mW
placed standard cells, block         120,234            122,970
of them spares                       none               2,595
placed standard cells, partition     22,594             23,102 (435 spares)
placed standard cells, top           29,858             30,562 (855 spares)
synthesized cells, partition / top   20,028 / 20,795    20,028 / 20,724
setup at SS, partition / top         +53.3 / +19.8 ps   +48.6 / +50.5 ps
hold at SS, partition / top          +3.9 / +19.2 ps    +3.6 / +29.5 ps
hold at FF, partition / top          +11.4 / +7.7 ps    +11.8 / +6.5 ps
flat timing, SS setup / FF hold      +18.6 / +10.0 ps   +27.7 / +9.7 ps
IR drop sum, VDD / VSS               0.92 / 1.55%       0.93 / 1.35%
SLVT share                           4.9%               6.7%
core_clk insertion at SS             504.8 to 544.2 ps  496.5 to 544.1 ps
core_clk skew, block / partition     39.4 / 37.4 ps     47.7 / 41.3 ps
rx_clk insertion / skew              164.8 / 40.2 ps    166.4 / 41.1 ps
hold buffers at the top              1,797              1,788
of them at the references            543                357
==================================== ================== ==================

The worst paths at sign-off: in the partition setup at SS on the canceller's multiplier
(``u_cancel.operand_x_i[0]`` to ``u_cancel.product_qi[25]``, +48.6 ps), hold at SS on ``ref_data[22]``
into ``u_refs.input_data[22]`` (+3.6 ps) and at FF on a scan path into ``u_cancel.mac_x[66]`` (+11.8 ps);
at the top setup at SS on ``ref_valid`` into ``u_fanout.symbol_count[0]`` (+50.5 ps), hold at FF on
``u_engine.cov_write_data[216]`` into a covariance SRAM's write data (+6.5 ps) and at SS on
``u_fanout.out_data[28]`` into the engine's queue (+29.5 ps). Flat timing's worst hold at SS is
+7.6 ps, inside a partition (``u_update.gain_terms[12]`` to ``u_gain_queue.valid[0]`` on a scan path),
against +14.7 ps at TT in the partition's own run. The top's setup rose by 30.7 ps. In the trial
builds of the references' branch it read +19.5 ps with the flow's former port budgets and +64.9 ps with
the new ones, so the rise follows the budgets, which the repair now reads as sign-off does. The
partition's setup fell by 4.7 ps on the same multiplier path; that was not traced.

Clock report
------------

::

    == summary ==
    figure                                    SS func    FF func   SS shift       target
    core_clk sinks                              23816      23816      23816
    core_clk insertion, least (ps)              496.5      264.5      496.5       >= 480
    core_clk insertion, most (ps)               544.1      302.7      544.1       <= 580
    block-wide skew (ps)                         47.7       38.3       47.7       <= 100
    skew within a partition, worst (ps)          41.3       28.1       41.3        <= 80
    regional gates                                  6          6          6            6
    gate arrival spread (ps)                      2.4        3.9        2.4        <= 25
    gated share of core_clk sinks (%)           96.48      96.48      96.48        >= 95
    ungated core_clk sinks                        839        839        839
    ungated sinks of no listed kind                 0          0          0
    rx clocks reaching a partition                  4          4          4            4
    rx_clk insertion, most (ps)                 166.4       97.4      166.4        < 350
    rx_clk skew, worst (ps)                      41.1       31.4       41.1        <= 80
    == summary ==

Project checks
--------------

::

    func   ss              27.7          0.0        7.6          0.0
    func   ff             212.9          0.0        9.7          0.0
    shift  shift_ss       471.0          0.0        7.6          0.0
    shift  shift_ff       687.6          0.0        9.7          0.0
    flat-timing: PASS
    design, 4 x ec_port and top      122970     8215    23670    91085      6.7%
    vt-share: PASS
    outline-check: PASS
    rail        ec_port        top        sum
    VDD          0.244%     0.687%     0.931%
    VSS          0.542%     0.803%     1.345%
    limits: ec_port 0.8%, top 1.7%, sum 2.5%
    ir-sum: PASS
    logic: 4 x 22667 + 29707 = 120375 placed cells
    spares: 4 x 435 + 855 = 2595 placed cells
    PASS block: 4 x 23102 + 30562 = 122970 placed cells with spares (at most 135000)
    reset-sim: PASS
    scan shift: 4 chains passed
    scan shift: 20 chains passed
    scan-sim: PASS

Hand-off
--------

``make handoff`` in that run wrote build/handoff/ with this manifest (sizes in bytes, sha256 shortened
to 12 digits), which now holds the spare list of each level and the top's strap list:

::

    commit e2536d21c1088daba76b46788f98ff363e915c7a
    tree clean
    1153c1c94a87   49,655,158  gds/ec_port.gds
    ac14e9a622a7  149,586,088  gds/soldotna_ec.gds
    1c1f5c453426       52,245  lef/ec_port.lef
    daa7014e41c3      878,282  lib/ec_port_fast.lib
    1c87ace37d19      878,972  lib/ec_port_slow.lib
    3aa8255d72a7      872,941  lib/ec_port_typical.lib
    c9966efe985b    4,460,424  netlist/ec_port.v
    3fbe65b8f1a5   17,147,761  netlist/ec_port_physical.v
    715deda0be69    5,048,882  netlist/soldotna_ec.v
    8b7116904058   55,577,993  netlist/soldotna_ec_physical.v
    75ff7a8181b9   10,978,242  reports/clock_report.txt
    310e92989dec        4,487  sdc/ec_port_func.sdc
    c1c5e85cfd66        2,775  sdc/ec_port_shift.sdc
    5ca47ac98052        4,655  sdc/soldotna_ec_func.sdc
    6c5e20073931        3,192  sdc/soldotna_ec_shift.sdc
    12ec31a75676       25,038  spares/ec_port_spares.csv
    eaafb5365007       50,192  spares/soldotna_ec_spares.csv
    182d21eec17f          731  spares/soldotna_ec_straps.csv
    b46fa5013439   41,511,816  spef/ec_port_rc0.spef
    c89bde441f02   49,913,601  spef/soldotna_ec_rc0.spef

Rebuilding release 1.2
----------------------

``make signoff-1.2`` rebuilds release 1.2 from commit eccab2c the way the earlier releases are rebuilt,
with the record of commit 96a9bee, since eccab2c carries release 1.1's. It was run once from a clean
clone of commit 21c0a3d under /work, with ``build/`` an empty link under /var/cache, the sign-off
command at 4 cores and the router at 4 threads, from 10:06 to 12:06 UTC (7,171 s), beside the
development of release 1.3 for most of that time.

.. table:: Rebuild of release 1.2

   ====================================== ==============================
   figure                                 ``make signoff-1.2``
   ====================================== ==============================
   folder                                 clone at eccab2c, tree modified
                                          (runs/signoff.csv of 96a9bee)
   time, parts                            7,171 s, 0 of 5 parts failed
   ec_port                                SIGNOFF PASS, 28 passed
   soldotna_ec                            SIGNOFF PASS, 29 passed
   record check, both levels              17 of 17 items passed
   clock report, hand-off, checks         PASS, PASS, PASS
   partition power, setup SS, hold SS     17.045 mW, +53.3 ps, +3.9 ps
   top power, setup SS, hold FF           96.025 mW, +19.8 ps, +7.7 ps
   core_clk insertion, skew               504.8 to 544.2 ps, 39.4 ps
   placed standard cells, block           120,234
   ====================================== ==============================

Each figure equals release 1.2's record, which the record check compared. The lock check is not
applicable in the rebuild: it had no lock to compare in the rebuilt folder, which lies under
/var/cache.

What stays open
---------------

Nothing stands in signoff/pending. The open items of the README remain, and release 1.3 adds the
partition's SRAM-input hold class, which the hold-class table reads 0.06 ps over its margin at SS, and
the limits of the metal-only trial (a sampled DRC, no antenna rules, the trial's ID not simulated).

Release 1.2
===========

Release 1.2 is commit eccab2c, a new implementation of release 1.1's function that recovers power and
area (run record Release 1.2: power and area recovery). It was built and signed off by one
``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of that commit, with ``build/`` an empty
link under /var/cache, the sign-off command at 4 cores and the router at 4 threads, started at 23:19 and
ended at 01:02 UTC (6,150 s, exit status 0). The run built both levels from synthesis, proved the
synthesized partition against release 1.1's, and signed off the routed layouts. Once the partition's
whole run had passed, both ``--release`` runs shared the machine with it (build/release-ec_port,
build/release-soldotna_ec). A first release run of commit 0792056 failed its bench, power and goals at
both levels because ``make signoff`` did not make the testbench copy that the bench reads; commit
eccab2c adds it, and no layout input changed between the two (the DEFs are byte for byte the same).

What changed from 1.1 and why
-----------------------------

Release 1.1's power report put 6.34 mW of a partition's 10.81 mW of standard cells in register clock
pins, since ASAP7 has no flip-flop with an enable. 31 leaf clock gates a partition now clock the
rarely loaded banks, each opened by its bank's load enable, and the enable multiplexers are gone. Hold
is repaired to margins measured against sign-off and no further, the tone FIFO's registers hang on a
two-level ``rx_clk`` tree at the pin, and each gated bank lies whole on its scan chain. The function is
unchanged: the synthesized partition is proved equal to release 1.1's register by register, and the
locked testbench of release 1.1 passes at both levels.

Verdicts
--------

::

    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20028 die_area_um2=13298 core_area_um2=12774 cell_area_um2=3931.1 wire_length_um=1.8668e+05 power_mw=17.045 period_ns=0.97656 setup_slack_ns=0.053308 hold_slack_ns=0.003919 timed_endpoints=22824 exceptions=13 excepted_endpoints=310 max_delays_ns=0.9
    SIGNOFF PASS ec_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20795 die_area_um2=97978 core_area_um2=95262 cell_area_um2=4174.6 wire_length_um=3.4246e+05 power_mw=96.025 period_ns=0.97656 setup_slack_ns=0.019787 hold_slack_ns=0.007676 timed_endpoints=20872 exceptions=13 excepted_endpoints=1440 max_delays_ns=0.9
    SIGNOFF PASS soldotna_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ec_port
    PASS soldotna_ec
    PASS clock-report
    PASS handoff
    PASS checks
    signoff: 0 of 5 parts failed
    exit 0 after 6150 s

``signoff run --release`` on the same build: SIGNOFF PASS ec_port (29 passed), SIGNOFF PASS soldotna_ec (30 passed).

Against release 1.1
-------------------

==================================== ================== ==================
figure                               release 1.1        release 1.2
==================================== ================== ==================
block power at the workload, TT      114.4 mW           96.0 mW
partition power                      21.59 mW           17.05 mW
placed standard cells, block         143,322            120,234
placed standard cells, partition     27,947             22,594
placed standard cells, top           31,534             29,858
synthesized cells, partition         24,046             20,028
setup at SS, partition / top         +50.2 / +27.3 ps   +53.3 / +19.8 ps
hold, partition / top                +6.0 / +10.7 ps    +3.9 / +7.7 ps
IR drop sum, VDD / VSS               1.04 / 1.50%       0.92 / 1.55%
core_clk insertion at SS             518.0 to 544.7 ps  504.8 to 544.2 ps
rx_clk insertion / skew              184.2 / 5.5 ps     164.8 / 40.2 ps
==================================== ================== ==================

Clock report
------------

::

    == summary ==
    figure                                    SS func    FF func   SS shift       target
    core_clk sinks                              23816      23816      23816
    core_clk insertion, least (ps)              504.8      268.0      504.8       >= 480
    core_clk insertion, most (ps)               544.2      305.9      544.2       <= 580
    block-wide skew (ps)                         39.4       37.9       39.4       <= 100
    skew within a partition, worst (ps)          37.4       25.2       37.4        <= 80
    regional gates                                  6          6          6            6
    gate arrival spread (ps)                      2.0        6.2        2.0        <= 25
    gated share of core_clk sinks (%)           96.48      96.48      96.48        >= 95
    ungated core_clk sinks                        839        839        839
    ungated sinks of no listed kind                 0          0          0
    rx clocks reaching a partition                  4          4          4            4
    rx_clk insertion, most (ps)                 164.8       96.3      164.8        < 350
    rx_clk skew, worst (ps)                      40.2       31.1       40.2        <= 80

Project checks
--------------

::

    func   ss              18.6          0.0       21.7          0.0
    func   ff             212.8          0.0       10.0          0.0
    shift  shift_ss       493.0          0.0       21.7          0.0
    shift  shift_ff       702.8          0.0       10.0          0.0
    flat-timing: PASS
    design, 4 x ec_port and top      120234     5920    24563    89751      4.9%
    vt-share: PASS
    outline-check: PASS
    rail        ec_port        top        sum
    VDD          0.234%     0.690%     0.924%
    VSS          0.444%     1.102%     1.546%
    limits: ec_port 0.8%, top 1.7%, sum 2.5%
    ir-sum: PASS
    PASS block: 4 x 22594 + 29858 = 120234 placed cells (at most 135000)
    reset: no unknown control output or gated clock in 8392 samples
    reset: no unknown control output or gated clock in 3073 samples
    reset-sim: PASS
    scan shift: 4 chains passed
    scan shift: 20 chains passed
    scan-sim: PASS

Hand-off
--------

``make handoff`` in that run wrote build/handoff/ from the routed layouts, with this manifest (sizes in
bytes, sha256 shortened to 12 digits):

::

    commit eccab2ca3ec2d495ee75272107e5defd7fbeee32
    tree clean
    7d164b3eddc8   49,627,438  gds/ec_port.gds
    a0761343bfe3  149,969,386  gds/soldotna_ec.gds
    1c1f5c453426       52,245  lef/ec_port.lef
    5d63536aa9b7      874,755  lib/ec_port_fast.lib
    bedd4e8e643f      876,974  lib/ec_port_slow.lib
    b3a49bd26727      873,253  lib/ec_port_typical.lib
    7a3c8c215604    4,404,026  netlist/ec_port.v
    ff0613f972ed   17,223,381  netlist/ec_port_physical.v
    83918a26e880    4,978,202  netlist/soldotna_ec.v
    5e58bada8483   55,790,972  netlist/soldotna_ec_physical.v
    3ec3432822b3   10,978,242  reports/clock_report.txt
    310e92989dec        4,487  sdc/ec_port_func.sdc
    c1c5e85cfd66        2,775  sdc/ec_port_shift.sdc
    5ca47ac98052        4,655  sdc/soldotna_ec_func.sdc
    6c5e20073931        3,192  sdc/soldotna_ec_shift.sdc
    4c71bedb7253   41,275,363  spef/ec_port_rc0.spef
    7ed20ad633a9   50,970,532  spef/soldotna_ec_rc0.spef

Rebuilding releases 1.0 and 1.1
-------------------------------

``make signoff-1.0`` and ``make signoff-1.1`` rebuild an earlier release from its own commit (288d368
or f13a599) in a folder of its own under ``build/``, and run that commit's ``make signoff``. Both were
run once, side by side, each from its own clean clone of commit e1ad242 under /work, with ``build/``
an empty link under /var/cache, an empty HOME, the sign-off command at 4 cores and the router at 4
threads, started at 04:53 UTC. A CI run of the same commit shared the machine for its first 21 minutes.

.. table:: Rebuilds of the earlier releases

   ====================================== ============================== ==============================
   figure                                 ``make signoff-1.0``           ``make signoff-1.1``
   ====================================== ============================== ==============================
   folder                                 clone at 288d368, tree clean   clone at f13a599, tree modified
                                                                         (runs/signoff.csv of 95ffdec)
   time, parts                            5,380 s, 0 of 5 parts failed   6,804 s, 0 of 5 parts failed
   ec_port                                SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
   soldotna_ec                            SIGNOFF PASS, 29 passed        SIGNOFF PASS, 30 passed
   clock report, hand-off, checks         PASS, PASS, PASS               PASS, PASS, PASS
   partition power, setup SS, hold        21.116 mW, +47.5 ps, +13.4 ps  21.587 mW, +50.2 ps, +6.0 ps
   (worst corner)                         (SS)                           (FF)
   top power, setup SS, hold FF           112.49 mW, +27.3 ps, +15.0 ps  114.36 mW, +27.3 ps, +10.7 ps
   flat timing, setup SS / hold FF        +16.0 / +15.9 ps               +16.6 / +9.3 ps
   ====================================== ============================== ==============================

Each figure equals its release run's record above. In both rebuilds the lock check is not applicable,
since it had no lock to compare in the rebuilt folder, which lies under /var/cache. The releases' own
runs compared it. In release 1.1's rebuild the record check reads the
record of commit 95ffdec, which the hand-off's manifest lists as the one change to the tree.

A first ``make signoff-1.0`` of commit d6991c5, with the release unpacked from an archive, signed
off both levels and passed the clock report, but its hand-off failed, since the manifest found no
commit to name, and the project's flat timing, which reads the hand-off, failed with it. The folder
is now a clone checked out at the release commit (e1ad242). A ``make signoff-1.1`` of the same commit
was stopped when that fault was found and run again.

What stays open
---------------

Nothing stands in signoff/pending. The open items of the README remain, among them the back-pressure
contract, the burst's own references at leads from 2 tone periods, the references' hold buffers at the
top, and the surviving mutants with their reasons in the run record Surviving mutants.

Release 1.1
===========

Release 1.1 is commit f13a599, an ECO on release 1.0's routed layouts that
deepens the port's error queue from four to eight entries (run record
Release 1.1 ECO). It was built and signed off by one
``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of that
commit, with ``build/`` an empty link under /var/cache, the sign-off command
at 4 cores and the router at 4 threads, started at 16:10 and ended at
18:15 (7,491 s, 125 minutes, exit status 0). The run built release 1.0's layouts from
the committed sources first, then the ECO stages, then signed off the ECO'd
layouts with their own configurations. The CI run of the same commit and,
once the partition's whole run had passed, both ``--release`` runs shared
the machine with it.

What changed from 1.0 and why
-----------------------------

``+test=drops`` showed a burst of four update references making a port with
a lead up to about 1.5 tone periods push out queued errors whose gains were
on their way (five errors and four gains lost for one dropped request). The
queue now holds eight, and the interface specification's table of error
drops is rewritten for it case by case. The status snapshot's period was
misstated in the specification and is corrected there; the RTL is
unchanged. The bench gained the 32-case drops run, a renewal check of the
status snapshot in every run and the counters' wrap run.

Verdicts
--------

::

    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=24046 die_area_um2=13298 core_area_um2=12774 cell_area_um2=4336.5 wire_length_um=1.8412e+05 power_mw=21.587 period_ns=0.97656 setup_slack_ns=0.050236 hold_slack_ns=0.006042 timed_endpoints=22762 exceptions=13 excepted_endpoints=310 max_delays_ns=0.9
    SIGNOFF PASS ec_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20795 die_area_um2=97978 core_area_um2=95262 cell_area_um2=4311.5 wire_length_um=3.4459e+05 power_mw=114.36 period_ns=0.97656 setup_slack_ns=0.027283 hold_slack_ns=0.010729 timed_endpoints=20872 exceptions=13 excepted_endpoints=1440 max_delays_ns=0.9
    SIGNOFF PASS soldotna_ec: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS ec_port
    PASS soldotna_ec
    PASS clock-report
    PASS handoff
    PASS checks
    signoff: 0 of 5 parts failed
    make signoff exit 0 after 7491 s

Both levels were also run with ``signoff run --release`` on the same build,
each with its own output folder (build/release-ec_port and
build/release-soldotna_ec), beside the top's whole run:

::

    SIGNOFF PASS ec_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS soldotna_ec: 31 passed; not applicable: antenna, rebuilt, faults

ECO footprint
-------------

From the sign-off's frozen check against release 1.0's layouts:

=================== ============ ===========
figure              ec_port      soldotna_ec
=================== ============ ===========
cells added         1,189        0
cells removed       68           0
cells resized       0            0
cells moved         0            0
nets rerouted       2,118        0
=================== ============ ===========

Clock report
------------

::

    == summary ==
    figure                                    SS func    FF func   SS shift       target
    core_clk sinks                              23816      23816      23816
    core_clk insertion, least (ps)              518.0      271.5      518.0       >= 480
    core_clk insertion, most (ps)               544.7      301.6      544.7       <= 580
    block-wide skew (ps)                         26.7       30.1       26.7       <= 100
    skew within a partition, worst (ps)          20.8       14.8       20.8        <= 80
    regional gates                                  6          6          6            6
    gate arrival spread (ps)                      2.4        5.8        2.4        <= 25
    gated share of core_clk sinks (%)           96.48      96.48      96.48        >= 95
    ungated core_clk sinks                        839        839        839
    ungated sinks of no listed kind                 0          0          0
    rx clocks reaching a partition                  4          4          4            4
    rx_clk insertion, most (ps)                 184.2      104.2      184.2        < 350
    rx_clk skew, worst (ps)                       5.5        9.4        5.5        <= 80

Project checks
--------------

::

    mode   scene      setup_wns    setup_tns   hold_wns     hold_tns
    func   ss              16.6          0.0       35.6          0.0
    func   ff             221.8          0.0        9.3          0.0
    shift  shift_ss       446.3          0.0       35.6          0.0
    shift  shift_ff       678.1          0.0        9.3          0.0
    flat-timing: PASS
    design, 4 x ec_port and top      143322     6460    22586   114276      4.5%
    vt-share: PASS
    outline-check: PASS
    rail        ec_port        top        sum
    VDD          0.247%     0.794%     1.041%
    VSS          0.586%     0.914%     1.499%
    limits: ec_port 0.8%, top 1.7%, sum 2.5%
    ir-sum: PASS
    reset: no unknown control output or gated clock in 8392 samples
    reset: no unknown control output or gated clock in 3071 samples
    reset-sim: PASS
    scan shift: 4 chains passed
    scan shift: 20 chains passed
    scan-sim: PASS

Hand-off
--------

``make handoff`` in that run wrote build/handoff/ from the ECO'd layouts,
with this manifest (sizes in bytes, sha256 shortened to 12 digits):

::

    commit f13a599faff719e9fcb54e3ab60b947815695f5b
    tree clean
    5afc727260a8   51,577,090  gds/ec_port.gds
    4d7ccfaaa438  152,804,666  gds/soldotna_ec.gds
    922ac946763d       52,248  lef/ec_port.lef
    9c99f75c6b97      875,925  lib/ec_port_fast.lib
    603c7d56ddb2      871,923  lib/ec_port_slow.lib
    6cfd4e11dca2      871,924  lib/ec_port_typical.lib
    719744216dac    5,140,948  netlist/ec_port.v
    7462b4c6f55d   17,295,366  netlist/ec_port_physical.v
    8d0526648e7b    5,110,204  netlist/soldotna_ec.v
    ace70cf66b08   55,680,418  netlist/soldotna_ec_physical.v
    a5001eba2385   10,975,213  reports/clock_report.txt
    310e92989dec        4,487  sdc/ec_port_func.sdc
    c1c5e85cfd66        2,775  sdc/ec_port_shift.sdc
    5ca47ac98052        4,655  sdc/soldotna_ec_func.sdc
    6c5e20073931        3,192  sdc/soldotna_ec_shift.sdc
    bb5a4dea1314   42,284,460  spef/ec_port_rc0.spef
    4391e5a31e69   51,537,700  spef/soldotna_ec_rc0.spef

What stays open
---------------

Nothing stands in signoff/pending. The open items of the README remain,
among them the back-pressure contract, the burst's own references at leads
from 2 tone periods, the partition's hold margin of +6.0 ps, and the
surviving mutants with their reasons in the run record Surviving mutants.

Release 1.0
===========

Release 1.0 is commit 288d368. It was built and signed off by one
``make -j2 signoff`` from a clean clone of that commit, with ``build/`` an
empty link under /var/cache, the sign-off command at 4 cores and the router
at 4 threads, started at 09:19 and ended at 10:54 (5,714 s, 95 minutes,
exit status 0). The two release runs shared the machine with it. The RTL
is unchanged since its freeze at ce3256b.

Verdicts
--------

::

    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=23829 die_area_um2=13298 core_area_um2=12774 cell_area_um2=4170.6 wire_length_um=1.6259e+05 power_mw=21.116 period_ns=0.97656 setup_slack_ns=0.047459 hold_slack_ns=0.013352 timed_endpoints=21770 exceptions=13 excepted_endpoints=310 max_delays_ns=0.9
    SIGNOFF PASS ec_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_tone_cycles=5 bench_update_cycles=40 synth_cells=20795 die_area_um2=97978 core_area_um2=95262 cell_area_um2=4311.5 wire_length_um=3.4459e+05 power_mw=112.49 period_ns=0.97656 setup_slack_ns=0.027283 hold_slack_ns=0.014985 timed_endpoints=20872 exceptions=13 excepted_endpoints=1440 max_delays_ns=0.9
    SIGNOFF PASS soldotna_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ec_port
    PASS soldotna_ec
    PASS clock-report
    PASS handoff
    PASS checks
    signoff: 0 of 5 parts failed
    make signoff exit 0 after 5714 s

Both levels were also run with ``signoff run --release`` on the same build,
each with its own output folder (build/release-ec_port and
build/release-soldotna_ec), beside the whole runs, the top's after the
partition's whole run had ended. Nothing was open, so both passed:

::

    SIGNOFF PASS ec_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS soldotna_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's whole run compared its figures with its row in
runs/signoff.csv and the top's with the row recorded from the earlier clean
build of the same layout inputs; both lay within the command's 2%.

Clock report
------------

::

    figure                                    SS func    FF func   SS shift       target
    core_clk sinks                              22824      22824      22824
    core_clk insertion, least (ps)              518.0      271.5      518.0       >= 480
    core_clk insertion, most (ps)               544.7      299.1      544.7       <= 580
    block-wide skew (ps)                         26.7       27.6       26.7       <= 100
    skew within a partition, worst (ps)          21.8       12.3       21.8        <= 80
    regional gates                                  6          6          6            6
    gate arrival spread (ps)                      2.4        5.8        2.4        <= 25
    gated share of core_clk sinks (%)           96.32      96.32      96.32        >= 95
    ungated core_clk sinks                        839        839        839
    ungated sinks of no listed kind                 0          0          0
    rx clocks reaching a partition                  4          4          4            4
    rx_clk insertion, most (ps)                 184.2      104.2      184.2        < 350
    rx_clk skew, worst (ps)                       5.5        9.4        5.5        <= 80
    

Project checks
--------------

::

    mode   scene      setup_wns    setup_tns   hold_wns     hold_tns
    func   ss              16.0          0.0       40.2          0.0
    func   ff             221.7          0.0       15.9          0.0
    shift  shift_ss       446.3          0.0       40.2          0.0
    shift  shift_ff       678.1          0.0       15.9          0.0
    flat-timing: PASS
    design, 4 x ec_port and top      138838     6460    22562   109816      4.7%
    vt-share: PASS
    outline-check: PASS
    rail        ec_port        top        sum
    VDD          0.248%     0.777%     1.025%
    VSS          0.586%     0.922%     1.507%
    limits: ec_port 0.8%, top 1.7%, sum 2.5%
    ir-sum: PASS
    reset: no unknown control output or gated clock in 3071 samples
    reset-sim: PASS
    scan shift: 20 chains passed
    scan-sim: PASS

Hand-off
--------

``make handoff`` in that run wrote build/handoff/ with this manifest (sizes
in bytes, sha256 shortened here to 12 digits):

::

    commit 288d368496c782677e07f782352ed309de833ae3
    tree clean
    43a360a50dd3   48,784,740  gds/ec_port.gds
    3a49bf7a73f2  150,035,530  gds/soldotna_ec.gds
    922ac946763d       52,248  lef/ec_port.lef
    53f35fb04ba0      875,547  lib/ec_port_fast.lib
    94d4b7e166b7      873,042  lib/ec_port_slow.lib
    7dfc4b05c10c      866,820  lib/ec_port_typical.lib
    10519c13dbd5    4,958,871  netlist/ec_port.v
    1bf5445e78f7   17,434,423  netlist/ec_port_physical.v
    8d0526648e7b    5,110,204  netlist/soldotna_ec.v
    ace70cf66b08   55,680,418  netlist/soldotna_ec_physical.v
    de73676ae211   10,564,525  reports/clock_report.txt
    310e92989dec        4,487  sdc/ec_port_func.sdc
    c1c5e85cfd66        2,775  sdc/ec_port_shift.sdc
    5ca47ac98052        4,655  sdc/soldotna_ec_func.sdc
    6c5e20073931        3,192  sdc/soldotna_ec_shift.sdc
    d28012aaefda   38,224,256  spef/ec_port_rc0.spef
    4391e5a31e69   51,537,700  spef/soldotna_ec_rc0.spef

What stays open
---------------

Nothing stands in signoff/pending. The open items of the README remain:
the back-pressure contract is narrower than a consumer ready half of the
time, eight drawn mutants survive with the reasons in the run record
Surviving mutants, and test=drops fails against the table of error drops,
which is still to be corrected, so it is not in the sign-off's run lists.
