# Soldotna-EC

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of a DOCSIS 4.0 FDX fiber node, in ASAP7 at a 1,024 MHz core clock. Each port takes the upstream FFT tones of one converter and subtracts, tone by tone, a four-term complex combination of the four ports' downstream symbols. The coefficients are held per 8-tone subband and adapted by exponentially weighted RLS, with one inverse covariance per subband shared by all four ports. The block is built as four hardened `ec_port` partitions under the top `soldotna_ec`, which holds the RLS engine, the covariance store, the reference fan-out and an APB3 register file, on a planned and gated clock trunk.

![Routed top, four partitions along the south edge](doc/soldotna_ec.png)

The routed partition alone is in [doc/ec_port.png](doc/ec_port.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers each are in [doc/design_review.rst](doc/design_review.rst). Integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The current release is 1.1, a functional ECO on the routed layouts of release 1.0: the port's error queue holds eight errors instead of four, so that an update request that the engine drops costs each port only its own subband's update. Release 1.0's sources and layout scripts are unchanged, so `make` rebuilds its databases; the RTL and testbench changes are patches in [eco/](eco/) that make applies to a copy, and the ECO stages take release 1.0's routed databases further ([doc/plan.rst](doc/plan.rst), Engineering change orders; [runs/eco.rst](runs/eco.rst)).

The figures below come from one `make signoff SIGNOFF_FLAGS=--record` run from a clean clone of commit f13a599, with `build/` an empty link under /var/cache, at pinned thread counts (sign-off at 4 cores, the router at 4 threads); its record is [runs/release.rst](runs/release.rst), which also keeps release 1.0's. Later commits add runs/signoff.csv as that run recorded it, records, documents, the mutant proofs in tests/mutants and the rule of the partition's picture, and change nothing else that the build reads.

The design is **signed off at both levels** in release 1.1: that run gave SIGNOFF PASS for the partition `ec_port` and for the top `soldotna_ec` on the ECO'd layouts, the clock report, the hand-off and every project check passed, and `signoff run --release` passed at both levels on the same build.

| level | verdict | checks passed | run |
|---|---|---|---|
| ec_port | SIGNOFF PASS | 29 | whole sign-off run of the clean build, with its frozen table against release 1.0; `--release` passed as well |
| soldotna_ec | SIGNOFF PASS | 30 | whole sign-off run of the clean build, after the partition's; `--release` passed as well |
| project checks | all pass | flat timing, SLVT share, outline, IR sum, reset simulation, scan shift simulation | `make checks` in `make signoff` |
| clock report | PASS | every SS target | `make clock-report` in `make signoff` |

Nothing stands in [signoff/pending](signoff/pending). What remains open or weak is listed under Open items below.

Release 1.0 stays buildable: `make final` builds its layouts from inputs unchanged since its commit 288d368, and the release run's release 1.0 DEFs equal, byte for byte, those of a build of 288d368 itself. `make signoff-1.0` signs release 1.0 off alone with its own configurations; it was not run after it was split out of `make signoff`.

## Targets and results

Every figure comes from the clean `make signoff` of release 1.1 named above, unless the last column names another run (records in [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, partition / top | >= 0 | +50.2 ps / +27.3 ps | sign-off slack |
| hold at SS and FF, partition / top | >= 0 | +6.0 ps / +10.7 ps | sign-off slack |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | +16.6 ps / +9.3 ps | `make flat-timing` on the hand-off views |
| core_clk insertion at every sink, SS | 480 to 580 ps | 518.0 to 544.7 ps (23,816 sinks) | `make clock-report` |
| core_clk skew block-wide / within a partition | 100 / 80 ps | 26.7 / 20.8 ps | `make clock-report` |
| arrival spread at the six regional gates | 25 ps | 2.4 ps | `make clock-report` |
| core_clk sinks behind the six gates | >= 95% | 96.48% | `make clock-report` |
| rx_clk insertion / skew | < 350 / 80 ps | 184.2 / 5.5 ps | `make clock-report` |
| SLVT share of cells | <= 35% | 4.5% | `make vt-share` |
| partition outline and utilization | 1:2 at 54% | 81.54 x 163.08 um, 55.9% routed | `make outline-check` |
| die area, partition / top | 13,300 / 98,000 um2 | 13,298 / 97,978 um2 | sign-off goals |
| top channels | <= 12 um | 9.18 um | `make outline-check` |
| routing layers, partition / top | M1-M5 / M7 | met | sign-off routing |
| static IR drop, partition (VDD / VSS) | 0.8% | 0.25% / 0.59% | sign-off ir |
| static IR drop, top with the partitions' power (VDD / VSS) | 1.7% | 0.79% / 0.91% | sign-off ir |
| static IR drop, both levels summed (VDD / VSS) | 2.5% | 1.04% / 1.50% | `make ir-sum` |
| power at the workload, TT, partition / whole block | | 21.59 mW / 114.4 mW (SRAMs at 2.5 mW each, an estimate) | sign-off power |
| DRC and LVS, both levels | no class beyond a stock block's | passed | sign-off drc, lvs |
| line / branch coverage, partition | 90% | 99.5% / 99.4% | sign-off coverage |
| line / branch coverage, top | 90% | 99.8% / 99.2% | sign-off coverage |
| mutants caught, partition (all / control) | 85% / 70% | 90.0% / 85.0% | sign-off mutants |
| mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | sign-off mutants |
| FIFO read to first clean_valid | <= 14 cycles | 12 cycles, asserted in every run | testbench |
| core cycles per cleaned tone (slowest port) | <= 5.0 | 5.000 | testbench, test=workload |
| core cycles per subband update | <= 40.0 | 40.000 | testbench, test=workload |
| error drops after a burst of update references | the interface specification's table | all 32 cases exact | testbench, test=drops |
| status snapshot renewal | every 3 pclk cycles, 22.9 to 33.9 ns between snapshots | met in every run | testbench, every run and test=wrap |
| ECO: released cells moved / cells added / nets rerouted (partition) | 0 / 2,000 / 3,000 | 0 / 1,189 / 2,118 | sign-off frozen and goals |
| cells, partition / top own, at synthesis | | 24,046 / 20,795 | sign-off record |
| placed cells, both levels | about 106,000 planned | 143,322 | `make vt-share` |
| CI time from a clean clone | aim 20 min | 20.9 min on a loaded machine | [runs/ci.rst](runs/ci.rst) |

COEF_WIDTH is 14 bits, which came nearest the planned partition size of the three trial widths ([runs/synthesis.rst](runs/synthesis.rst)). The design is larger than the first plan's estimate: synthesis gives 24,046 cells a partition (23,829 in release 1.0) and 20,795 at the top, and hold buffers, clock trees and repair add about a third; [runs/hold_buffers.rst](runs/hold_buffers.rst) breaks the additions down by cause for release 1.0.

## Open items

- The port's back-pressure contract is narrower than a consumer that is ready half of the time: `clean_ready` must be 1 in one of any 3 cycles, with one longer run of up to 16 cycles in 200 ([doc/interface.rst](doc/interface.rst), Back-pressure contract). The specification shows that no pipeline that keeps the 14-cycle bound from FIFO read to first `clean_valid` serves the wider case, so the RTL is unchanged ([runs/port_flow.rst](runs/port_flow.rst)).
- A burst of update references at a lead of 2 tone periods or more overwrites the buffer entries of its own update tones, which pass uncancelled, so such a port loses those subbands' updates too; this is the reference buffer's reach, stated in the table of error drops, and not the error queue's. Between leads of 1.5 and 2 the outcome rests on the cycle of the lookup. Update references denser than the stated burst can still fill the error queue, whose oldest entry is then pushed out.
- The partition's hold at FF is +6.0 ps at sign-off after the ECO (+13.4 in release 1.0), on the scan path between two new registers, which the ECO's target netlist chains in name order and not by place; the stage read +9.0 ps there, so its repair margin of 5 ps did not act.
- IR drop and power rest on the SRAM's typical view with its stated 2.5 mW, and SRAM timing on that view with a 10% derate, so both are estimates. Sign-off draws a hardened partition's current into its pins near their middle row, and the top's grid has an M6 pair across that row.
- The hand-off has one SPEF a level, since the kit's extraction rules hold one model for every corner, and its extraction carries about 7% more capacitance than the sign-off's.
- The flow's hold repair pads 1,236 endpoints at the top that meet hold without a buffer, for its own 20 ps margin ([runs/hold_buffers.rst](runs/hold_buffers.rst)).
- The workload's `update_cycles` figure is read from the update requests in the steady window, because engine completions are not visible at the pins; the engine's own unit test measured 40.0 cycles per completed update.
- The trunk uses double spacing at the minimum width on M6 and M7, since the kit has no legal double width there.
- Drawn mutants that survive are listed with their proofs or reasons in [runs/mutants.rst](runs/mutants.rst): at the partition 11, 18 and 110 (proved invisible by pair proofs of their units), 91 (proved invisible outside the draw), 98 (no stated behaviour separates it) and 14 (the error queue's eighth entry, which no stated case reaches); at the top 6 (proved invisible outside the draw) and 25 (its one difference rests on an argument, not a proof).
- ENGINE_UPDATES, PORTp_UPDATES, PORTp_GAIN_DROP and PORTp_ERROR_DROP are not taken through their wrap at 2^16, since they move at most once per 40-cycle engine slot; `+test=wrap` takes PORTp_UNCANCELLED and ENGINE_REQ_DROP through it ([tb/README.rst](tb/README.rst)).
- CI took 20.9 minutes from a clean clone beside the release build, against the aim of 20.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in four groups side by side, release 1.1's testbench through the sign-off command at both levels with its mutants and line and branch coverage, the synthesis of the changed partition with its proof, the partition's flow through placement with its equivalence check, the early sign-off of both levels, the reference model's tests and the floorplan and scan check.

`make signoff` rebuilds both levels of release 1.0 from the committed files to GDS (synthesis, equivalence, floorplan, power grid, placement with scan, clock trees, routing, the repair stage and fill), applies release 1.1's ECO to them (`make eco-final eco-equiv`: the patched copy of the sources, its synthesis and proof, the target netlist, the ECO stages of both levels and the partition's views, and the proofs of the ECO'd netlists), then runs the sign-off command on the ECO configurations of the partition and of the top, the clock report, the hand-off and the project's checks on the ECO'd layouts (`make checks`: flat timing, SLVT share, outline, IR sum, four-state reset simulation, scan shift simulation), and fails when any of them fails. `make checks-bad` shows each project check failing on its bad input. `make handoff` writes the hand-off views into `build/handoff/` with a manifest, `make clock-report` the per-sink clock report. Results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis tool, the router, the simulator and the equivalence checker described in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Python 3 with NumPy and pytest runs the reference model.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, the port partition, the top |
| tb/ | the self-checking top-level testbench and its runs |
| model/ | the bit-exact reference model, a floating-point RLS and their tests |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: a small Tcl library and setup, floorplan, power grid, placement, clock, routing, ECO and final scripts per level |
| eco/ | release 1.1: the RTL and testbench patches, the target netlist script, the partition's ECO stage and its make rules |
| tools/ | everything that names the synthesis tool, the router, the simulator or the equivalence checker |
| scripts/ | the project's own checks and reports |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| tests/ | test inputs written by the project (tests/cases) and the reset and scan simulations |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes |
