# Soldotna-EC

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of a DOCSIS 4.0 FDX fiber node, in ASAP7 at a 1,024 MHz core clock. Each port takes the upstream FFT tones of one converter and subtracts, tone by tone, a four-term complex combination of the four ports' downstream symbols. The coefficients are held per 8-tone subband and adapted by exponentially weighted RLS, with one inverse covariance per subband shared by all four ports. The block is built as four hardened `ec_port` partitions under the top `soldotna_ec`, which holds the RLS engine, the covariance store, the reference fan-out and an APB3 register file, on a planned and gated clock trunk.

![Routed top, four partitions along the south edge](doc/soldotna_ec.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers each are in [doc/design_review.rst](doc/design_review.rst). Integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The figures below come from the build of commit 2c3162e, whose RTL is unchanged since ce3256b: the whole sign-off runs of both levels, the layout round 2 sign-off timing runs, and the project's own checks on the same routed databases.

Both levels are built at full size from RTL to routed, filled GDS: the four `ec_port` partitions and the top, with scan chains, the planned clock trunk, six regional gates and extracted timing at every corner and mode. The testbench passes at both levels with the mutant bars met, and the reference model's tests pass. The design is **not signed off**: the partition `ec_port` gives SIGNOFF PASS (28 checks, DRC, LVS, coverage, mutants, gate simulation and IR drop among them, in its run with `--record`), but the top does not, and the open items stand in [signoff/pending](signoff/pending) with their figures. The top's whole run passes 26 checks and fails its static IR drop (3.2% on VDD and 3.5% on VSS against 1.7%), its `levels` and `record` checks, and with the IR drop the project's sum of the two levels' drops. The RTL is frozen at commit ce3256b, so coverage runs in CI from here on, and a later RTL change needs a reason from a report, a review or a failing test.

| RTL freeze figures | ec_port | soldotna_ec (own) |
|---|---|---|
| standard-cell area | 4,171 um2 | 4,278 um2 |
| macro area | 2,809 um2 (two SRAMs) | 61,617 um2 (six SRAMs and four partitions) |
| placed cells | 26,826 | 31,140 |
| outline | 81.54 x 163.08 um at 54.6% | die 362.88 x 270 um |

These come from the whole sign-off runs; the partition's outline is the 1:2 rectangle that gives 54% utilization on the routed partition, taps and fill aside.

Open items, in short:

- The top's power grid: its M8 and M9 mesh and the straps down to the engine and the covariance store are too sparse, so the top's static drop is about twice its share.
- The top has no row in runs/signoff.csv yet, and its `levels` check read the partition's first run, which had failed on `record` alone; the top must run again after the partition's passing run. That top run left the partitions' own power out of its IR analysis, so the top's drop will read higher with it.
- `make signoff` has not been run from a clean checkout in one go; the stages and both whole runs were made one after the other on one build.
- The design is larger than the plan's estimate: 23,831 cells a partition at synthesis against 22,000, and 20,669 at the top against 18,000; 139,022 placed cells in all against about 106,000, because hold buffers, clock trees and repair add 13% in the partition and half again at the top.
- The port absorbs a single run of up to 16 core cycles with `clean_ready` at 0, and random back-pressure with `clean_ready` at 1 in 85% of cycles, but not a repeated pattern of 10 low cycles in every 20, because a tone that meets a full output register is replayed to keep the 14-cycle bound.
- The error queue of a port holds four entries; after a gap in the tone stream, update tones that come faster than one per 40 cycles can push out an error whose gain is still coming, which is counted as a drop.
- The workload's `update_cycles` figure is read from the update requests in the steady window, because engine completions are not visible at the pins; the engine's own unit test measured 40.0 cycles per completed update.
- Surviving mutants (10 at the top, 5 at the partition) are listed in the mutant report and have no better test yet.
- The trunk uses double spacing at the minimum width on M6 and M7: the kit has no legal double width there.
- IR drop figures rest on the SRAM's typical view and its stated 2.5 mW; SRAM timing rests on its typical view with the 10% derate, so both are estimates.

## Targets and results

Measured on the routed databases of both levels; each figure names the run that gave it (records in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, partition | >= 0 | +47.5 ps | sign-off timing, layout round 2 |
| core_clk setup at SS, top (partitions by their views) | >= 0 | +16.8 ps | sign-off timing, layout round 2 |
| hold at FF and SS, partition / top | >= 0 | +13.4 ps / +17.5 ps | sign-off timing, layout round 2 |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | +19.3 ps / +15.9 ps | `make flat-timing` |
| core_clk insertion at every sink, SS | 480 to 580 ps | 520.0 to 544.4 ps (22,824 sinks) | `make clock-report` |
| core_clk skew block-wide / within a partition | 100 / 80 ps | 24.4 / 21.8 ps | `make clock-report` |
| arrival spread at the six regional gates | 25 ps | 2.7 ps | `make clock-report` |
| core_clk sinks behind the six gates | >= 95% | 96.32% | `make clock-report` |
| rx_clk insertion / skew | < 350 / 80 ps | 184.2 / 5.5 ps | `make clock-report` |
| SLVT share of cells | <= 35% | 4.6% (partition 5.7%, top 1.1%) | `make vt-share` |
| partition outline and utilization | 1:2 at 54% | 81.54 x 163.08 um, 54.6% routed | `make outline-check` |
| top channels | <= 12 um | 9.18 um | `make outline-check` |
| routing layers, partition / top | M1-M5 / M7 | met, no router marker | sign-off routing, layout round 2 |
| static IR drop, partition / top | 0.8 / 1.7% | 0.59% / 3.21% VDD, 3.47% VSS (missed) | whole sign-off runs |
| DRC, partition | no class beyond a stock block's | 0 judged, 11,379 stock markers | whole sign-off run |
| line and branch coverage, partition / top | 90% | 99.5% and 99.4% / passed | whole sign-off runs |
| DRC, top | no class beyond a stock block's | passed | whole sign-off run |
| FIFO read to first clean_valid | <= 14 cycles | 12 cycles, asserted in every run | testbench |
| core cycles per cleaned tone (slowest port) | <= 5.0 | 5.000 | testbench, test=workload |
| core cycles per subband update | <= 40.0 | 40.000 | testbench, test=workload |
| cells, partition / top own (synthesis) | 22,000 / 18,000 planned | 23,831 / 20,669 | synthesis, COEF_WIDTH 14 |

COEF_WIDTH is 14 bits, which came nearest the planned partition size of the three trial widths ([runs/synthesis.rst](runs/synthesis.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command at both levels, with its mutants and line and branch coverage, the partition's flow through placement with its equivalence check against the RTL, the early sign-off of both levels, the reference model's tests and the floorplan and scan check. `make` (or `make all`) rebuilds every result from the committed files: synthesis, equivalence, both levels to GDS and the whole sign-off. `make checks` runs the project's own checks beyond the sign-off command, and `make checks-bad` shows each of them failing on its bad input. `make clock-report` writes the per-sink clock report from the routed databases. Results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis tool, the router, the simulator and the equivalence checker described in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Python 3 with NumPy and pytest runs the reference model.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, the port partition, the top |
| tb/ | the self-checking top-level testbench and its runs |
| model/ | the bit-exact reference model, a floating-point RLS and their tests |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: a small Tcl library and setup, floorplan, power grid, placement, clock, routing, ECO and final scripts per level |
| tools/ | everything that names the synthesis tool, the router, the simulator or the equivalence checker |
| scripts/ | the project's own checks and reports |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| tests/ | test inputs written by the project (tests/cases) and the reset and scan simulations |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes |
