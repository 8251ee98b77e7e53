# Soldotna-EC

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of a DOCSIS 4.0 FDX fiber node, in ASAP7 at a 1,024 MHz core clock. Each port takes the upstream FFT tones of one converter and subtracts, tone by tone, a four-term complex combination of the four ports' downstream symbols. The coefficients are held per 8-tone subband and adapted by exponentially weighted RLS, with one inverse covariance per subband shared by all four ports. The block is built as four hardened `ec_port` partitions under the top `soldotna_ec`, which holds the RLS engine, the covariance store, the reference fan-out and an APB3 register file, on a planned and gated clock trunk.

![Routed top, four partitions along the south edge](doc/soldotna_ec.png)

The routed partition alone is in [doc/ec_port.png](doc/ec_port.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers each are in [doc/design_review.rst](doc/design_review.rst). Integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The current release is 1.3.1: release 1.3 with a READY interrupt (IRQ_STATUS and IRQ_ENABLE bit 13, set when CORE_READY rises in STATUS) and with the ready bits of STATUS masked until a snapshot arrives while the core reports a valid configuration, made on release 1.3's routed top in metal alone, with the metal revision moved to 0x01 (ID 0x5EC4_0101). No cell was added, removed, moved or resized, the fill is unchanged, and the partition is release 1.3's. The change list (`eco/metal/soldotna_ec.changes`) takes 21 spare cells of three modules beside the register file, four of them flip-flops on leaf `pclk` nets, and reuses 13 nets of the routed netlist; 44 nets were routed again and no untouched net moved ([runs/metal_eco_1.3.1.rst](runs/metal_eco_1.3.1.rst)). The independent review of the change before its release found that with `pclk` stopped across a core reset READY could be set before the core was ready (MR-1); the masking of the ready bits until a fresh snapshot, one more spare flip-flop and four gates, answers it.

`make signoff` clones release 1.3's commit e2536d2 into `build/base-1.3`, builds its layouts there with the flow alone, stops unless both routed DEFs have the SHA-256 of release 1.3's hand-off manifest, applies the change list to that top and signs off both levels: the top frozen against release 1.3's routed DEF with its base layers kept, and proved against the resynthesized RTL; the partition as release 1.3 built it, with the new testbench.

The figures below come from one `make -j2 signoff SIGNOFF_FLAGS=--record` run from a clean clone of commit 7c62603, with `build/` an empty link under /var/cache and an empty HOME, at pinned thread counts (sign-off at 4 cores, the router at 4 threads), exit 0 in 7,832 s; its record is [runs/release.rst](runs/release.rst), which keeps releases 1.0 to 1.3 too. Later commits add runs/signoff.csv as that run recorded it, records, documents, the layout picture, the DRC window report, the README of the testbench patch (the bench's own README inside the patch, which no simulation reads), tools/README.rst and the sign-off cores of CI's bench groups; none of them changes a layout, a netlist, the RTL, a bench file that runs or an input of the sign-off.

The design is **signed off at both levels** in release 1.3.1: that run gave SIGNOFF PASS for the partition `ec_port` (28 checks) and for the top `soldotna_ec` (30, frozen included, with base layers kept against release 1.3's routed DEF: 0 cells added, removed, resized or moved, 44 nets rerouted), with the lock check passing, the clock report, the hand-off and every project check passed, and `signoff run --release` passed at both levels on the same build (29 and 31 checks). The block draws 96.4 mW at the workload (at most 108.0) and holds 122,970 placed standard cells with its 2,595 spares, 21 of them used (at most 135,000).

| level | verdict | checks passed | run |
|---|---|---|---|
| ec_port | SIGNOFF PASS | 28 | whole sign-off run of the clean build on release 1.3's partition; `--release` passed as well (29) |
| soldotna_ec | SIGNOFF PASS | 30 | whole sign-off run of the clean build on the metal-changed top, after the partition's; `--release` passed as well (31) |
| base check | both DEFs match release 1.3's manifest | `make base-check`, its bad case refused | `make signoff` |
| metal change against the RTL | EQUIVALENT | register by register, a wrong list not proved | `make build/soldotna_ec/equiv/metal-eco/pass`, `make metal-eco-equiv-bad` |
| project checks | all pass | flat timing, SLVT share, outline, IR sum, block cells, reset simulation, scan shift simulation | `make checks` in `make signoff` |
| clock report | PASS | every SS target, from the changed top | `make clock-report` in `make signoff` |

Nothing stands in [signoff/pending](signoff/pending). What remains open or weak is listed under Open items below.

Earlier releases are rebuilt from their own commits: `make signoff-1.0` to `make signoff-1.3` clone commit 288d368, f13a599, eccab2c or e2536d2 into `build/release-1.x` and run that commit's `make signoff`, which is the command that each release run ran from a clean clone ([runs/release.rst](runs/release.rst)). `make signoff-1.3` was run once from a clean clone of commit b8a6056: SIGNOFF PASS at both levels (27 and 28 checks), the clock report, the hand-off and the project checks passing, both routed DEFs byte for byte those of release 1.3's manifest, in 6,153 s; it ran with `--record`, which took the record check out and wrote figures equal to release 1.3's record. The lock check is not applicable in a rebuild, since it has no lock to compare in the rebuilt folder. Releases 1.0 to 1.2 were rebuilt the same way earlier.

## Targets and results

Every figure comes from the clean `make signoff` of release 1.3.1 named above, unless the last column names another run (records in [runs/](runs/)). Release 1.3's figures are those of its own release run.

| target | limit | release 1.3 | release 1.3.1 | run |
|---|---|---|---|---|
| block power at the workload, TT | <= 108.0 mW | 96.4 mW | 96.4 mW | sign-off power of the top, each partition at its own run's power |
| placed standard cells of the block, 4 partitions and the top, spares included | <= 135,000 | 122,970 (4 x 23,102 + 30,562), of them 2,595 spares | 122,970, of them 2,595 spares: 21 used, 2,574 left | `make block-cells` |
| metal-only change: frozen base layers, cells added / removed / resized / moved | 0 | | 0 / 0 / 0 / 0; 44 nets rerouted, 0 untouched neighbours | sign-off frozen, [runs/metal_eco_1.3.1.rst](runs/metal_eco_1.3.1.rst) |
| spare cells the change takes, and those left within 30 um of the register file | | | 21 of modules 47, 52, 53; 31 left (ao22 1, aoi22 3, buf 4, inv 3, nand2 7, nor2 3, oai22 2, sdfh 4, xor2 4) | reports/spares.txt of the change |
| new logic's worst paths (flow) | >= 0 | | hold +22.6 ps at FF (`pwdata[13]` into IRQ_ENABLE[13]), setup +3,961 ps | reports/metal_eco_paths.rpt |
| changed nets in the sign-off DRC's windows | | | 43 of 44 routed wholly, 1 in part (5 of 347 points out) | `make drc-windows` |
| spare modules, partition / top | every cell within 20 / 30 um | 29 / 57, largest distance 16.93 / 27.18 um | unchanged | reports/spares.txt of each level |
| ID read | 0x5EC4_0101 | 0x5EC4_0100 | 0x5EC4_0101, ID[7:0] from straps | testbench |
| READY: set once per rise, W1C, enabled into `irq` 2 edges after STATUS reads the rise | interface specification | | every case of the ready run, 36 resets traced edge by edge | testbench, test=ready |
| power at the workload, TT, partition | | 17.10 mW | 17.10 mW | sign-off power |
| core_clk setup at SS, 5% OCV, partition / top | >= 0 | +48.6 / +50.5 ps | +48.6 / +50.5 ps | sign-off slack |
| hold, worst corner, partition / top | >= 0 | +3.6 (SS) / +6.5 (FF) ps | +3.6 (SS) / +6.5 (FF) ps | sign-off slack |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | +27.7 / +9.7 ps (SS hold +7.6) | +27.7 / +9.7 ps (SS hold +7.6) | `make flat-timing` on the hand-off views |
| core_clk insertion at every sink, SS | 480 to 580 ps | 496.5 to 544.1 ps | 496.5 to 544.1 ps (23,816 sinks) | `make clock-report` |
| core_clk skew block-wide / within a partition | 100 / 80 ps | 47.7 / 41.3 ps | 47.7 / 41.3 ps | `make clock-report` |
| arrival spread at the six regional gates | 25 ps | 2.4 ps | 2.4 ps | `make clock-report` |
| core_clk sinks behind the six gates | >= 95% | 96.48% | 96.48% | `make clock-report` |
| rx_clk insertion / skew | < 350 / 80 ps | 166.4 / 41.1 ps | 166.4 / 41.1 ps | `make clock-report` |
| SLVT share of cells | <= 35% | 6.7% | 6.7% | `make vt-share` |
| partition outline and utilization | 1:2 | 81.54 x 163.08 um, 53.7% routed | unchanged | `make outline-check`, sign-off |
| die area, partition / top | 13,300 / 98,000 um2 | 13,298 / 97,978 um2 | 13,298 / 97,978 um2 | sign-off |
| static IR drop, partition (VDD / VSS) | 0.8% | 0.24% / 0.54% | 0.24% / 0.54% | sign-off ir |
| static IR drop, top with the partitions' power (VDD / VSS) | 1.7% | 0.69% / 0.80% | 0.69% / 0.80% | sign-off ir |
| static IR drop, both levels summed (VDD / VSS) | 2.5% | 0.93% / 1.35% | 0.93% / 1.35% | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | passed | passed | sign-off drc, lvs |
| line / branch coverage, partition / top | 90% | 99.5 / 99.4%, 99.8 / 99.2% | 99.5 / 99.4%, 99.8 / 99.2% | sign-off coverage |
| mutants caught, partition (all / control) | 85% / 70% | 86.7% / 85.0% | 93.3% / 85.0% | sign-off mutants |
| mutants caught, top (all / control) | 85% / 70% | 96.7% / 100% | 93.3% / 100% | sign-off mutants |
| FIFO read to first clean_valid | <= 14 cycles | 12 cycles | 12 cycles, asserted in every run | testbench |
| core cycles per cleaned tone / per subband update | <= 5.0 / 40.0 | 5.000 / 40.000 | 5.000 / 40.000 | testbench, test=workload |
| error drops after a burst of update references | the interface specification's table | all 32 cases exact | all 34 cases exact, two of them filling entries 6 and 7 | testbench, test=drops |
| cells at synthesis, partition / top own | | 20,028 / 20,724 | 20,028 / 20,555 (the routed top keeps release 1.3's cells) | sign-off |
| hold buffers at the top, of them at the references | | 1,788, 357 | unchanged | release 1.3's `make hold-breakdown` |
| flow against sign-off hold by path class | each gap within its class's margin | top within; partition SRAM inputs 0.06 ps over at SS | unchanged layouts | release 1.3's `make hold-classes` |
| CI time from a clean clone | aim 20 min | 19.0 min at lower priority beside the release run | 18.5 min (1,109 s, commit 054dd91), its first 13 minutes beside a sign-off run | [runs/ci.rst](runs/ci.rst) |

COEF_WIDTH is 14 bits, which came nearest the planned partition size of the three trial widths ([runs/synthesis.rst](runs/synthesis.rst)). Synthesis gives 20,028 cells a partition (24,046 in release 1.1, whose enable multiplexers the leaf gates replace) and 20,555 at the top for release 1.3.1's RTL; the routed top is release 1.3's, synthesized at 20,724, with the change in spare cells.

## Open items

- The port's back-pressure contract is narrower than a consumer that is ready half of the time: `clean_ready` must be 1 in one of any 3 cycles, with one longer run of up to 16 cycles in 200 ([doc/interface.rst](doc/interface.rst), Back-pressure contract). The specification shows that no pipeline that keeps the 14-cycle bound from FIFO read to first `clean_valid` serves the wider case, so the RTL is unchanged ([runs/port_flow.rst](runs/port_flow.rst)).
- A burst of update references at a lead of 2 tone periods or more overwrites the buffer entries of its own update tones, which pass uncancelled, so such a port loses those subbands' updates too; this is the reference buffer's reach, stated in the table of error drops, and not the error queue's. Between leads of 1.5 and 2 the outcome rests on the cycle of the lookup. Update references denser than the stated burst can still fill the error queue, whose oldest entry is then pushed out.
- The references into the fan-out take 357 hold buffers at the top (543 in release 1.2) with their own clock branch, 30 ps early at SS. The remaining ones are set at FF, where the lead is only about 5 ps; a larger lead was not tried ([runs/spares.rst](runs/spares.rst), References into the fan-out).
- The hold-class table (`make hold-classes`, release 1.3's layouts, which 1.3.1 keeps at the partition) reads the partition's SRAM inputs 4.06 ps above sign-off at SS, 0.06 ps over their class's 4.0 ps margin, where they have 93 ps of slack (R13-2, listed as it is). The partition's flow reads `ref_data[22]` at 0.98 ps at SS after its routed repair, where sign-off reads +3.6 ps: the port budgets count from the register nearest the mean clock arrival, chosen anew at each reading of the SDC, and the repair stage read the path at +4.32 ps against another register (R13-1, [runs/partition_timing_1.3.rst](runs/partition_timing_1.3.rst)). The fix, timing the repaired layout again with the SDC read anew and a class margin for the reference inputs, is described there for the next base-layer release and not run. The partition's 4.7 ps fall of setup from release 1.2 lies within the spread of the clock tree stage's repair (R13-5).
- Release 1.3.1's four new registers are off the scan chains, and READY's enable gates the only observation path of the OR of the other interrupt bits into `irq`, so test generation needs that enable loaded with 0 in the last shift cycle (review MR-3, interface specification, section Scan). No test generation was run on the block.
- The sign-off's DRC runs the KLayout deck on 200 of the top's 999 windows. `make drc-windows` shows that every routed point of the changed nets lies in a checked window but 5 of the 347 points of `clknet_leaf_1_pclk`, which only the router's and the sign-off's LEF rule checks see. Antenna rules are not judged on this kit. The strap pairs stand within a micron of each other beside their readers, not always in one row.
- Top mutant 10 (`seen` stuck at 1 in the new snapshot load strobe) survives: it can show only if the core's valid flag leads the snapshot by two `pclk` edges, which needs a metastable synchronizer stage that the RTL simulation does not model. The testbench's stopped-`pclk` trials reach the one-edge lead in 3 of 26 trials, which the bench cannot confirm at the pins ([runs/testbench_1.3.1.rst](runs/testbench_1.3.1.rst)).
- The top's repair for the SRAM write data, the covariance read data and the reference and gain buses (about 3,300 cells) follows from the floorplan and from one register a bit; a floorplan with paired SRAMs saved about 180 cells net and was not taken.
- The top's leaf-level banks (status snapshot, covariance write data, counters, engine queue, about 1.4 mW) load in under 10% of cycles and are not gated; releases 1.2 and 1.3 gate the partitions only, and a metal-only release cannot change it (R12-4).
- The testbench does not drive, with READY traced, `presetn` together with a core reset, `pclk` stopped across `presetn` or a core reset while `presetn` is asserted; no run pushes into a full error queue, and the reference pins move only in the references run ([runs/testbench_1.3.1.rst](runs/testbench_1.3.1.rst), Not tested).
- IR drop and power rest on the SRAM's typical view with its stated 2.5 mW, and SRAM timing on that view with a 10% derate, so both are estimates. Sign-off draws a hardened partition's current into its pins near their middle row, and the top's grid has an M6 pair across that row.
- The hand-off has one SPEF a level, since the kit's extraction rules hold one model for every corner, and its extraction carries about 7% more capacitance than the sign-off's.
- The workload's `update_cycles` figure is read from the update requests in the steady window, because engine completions are not visible at the pins; the engine's own unit test measured 40.0 cycles per completed update.
- The trunk uses double spacing at the minimum width on M6 and M7, since the kit has no legal double width there.
- Drawn mutants that survive are listed with their proofs or reasons in [runs/mutants.rst](runs/mutants.rst). Pair proofs on their units, run on release 1.2's RTL by `tests/mutants/survivors.sh` (each with a bad patch that must differ), show these invisible: at the partition 11, 19 (release 1.1's 18), 91 and 110, and at the top 7 (`mac_update` inverted on its hold path) and 99 (the engine queue's shift on a pop from one entry). The proofs on the update unit read the leaf gates as latches and hold `scan_en` at 0. They count as survivors in the sign-off's draw all the same. Still without a proof: 98 at the partition (no stated behaviour separates it). Release 1.3.1's testbench catches partition mutants 14 (the error queue's eighth entry) and 16 (`latest` loaded in every cycle), which closes R12-5.
- ENGINE_UPDATES, PORTp_UPDATES, PORTp_GAIN_DROP and PORTp_ERROR_DROP are not taken through their wrap at 2^16, since they move at most once per 40-cycle engine slot; `+test=wrap` takes PORTp_UNCANCELLED and ENGINE_REQ_DROP through it ([tb/README.rst](tb/README.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in four groups side by side, the testbench of release 1.3.1 (the locked bench with the patches of releases 1.1 and 1.3.1, from a copy in `build/src`) through the sign-off command at both levels with its mutants and line and branch coverage, the partition's flow through placement with its equivalence check, the early sign-off of both levels, the reference model's tests and the floorplan and scan check.

`make signoff` builds release 1.3.1 from the committed files: it rebuilds release 1.3's layouts from commit e2536d2 in `build/base-1.3` (synthesis, floorplan, power grid, placement with scan and the spare modules, clock trees, routing, the repair stage and fill, the partition's views and its equivalence), checks both routed DEFs against release 1.3's manifest (`make base-check`), resynthesizes the top's RTL and proves it against the RTL, applies the change list with `make metal-eco-soldotna_ec` and proves the result against the resynthesized netlist, runs the floorplan and scan check with the joined spare flops, then runs the sign-off command on the partition and on the top, the clock report, the hand-off and the project's checks (`make checks`: flat timing, SLVT share, outline, IR sum, the block's placed cells with spares used and left, four-state reset simulation, scan shift simulation), and fails when any of them fails. With it run the bad cases of its new checks: `make base-check-bad` (a changed base), `make metal-eco-equiv-bad` (a wrong change list, which the stage takes and the proof refuses) and `make check-floorplan-joined-bad` (a joined flop that the list does not name). `make checks-bad` shows each project check failing on its bad input. `make handoff` writes the hand-off views into `build/handoff/` with a manifest, `make clock-report` the per-sink clock report, `make drc-windows` which changed nets the sign-off's DRC windows hold, `make hold-breakdown` the top's added cells by kind and hold buffers by endpoint, and `make hold-classes` the flow's hold against a sign-off run's by path class and corner. `make final` and the stage targets build the current RTL's layouts afresh in `build/`, which no release uses. `make metal-eco-ec_port` keeps the partition's trial list of release 1.3, judged by `signoff/ec_port_metal_eco.toml`, and `make metal-eco-bad` shows the stage refusing a bad list. Results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis tool, the router, the simulator and the equivalence checker described in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Python 3 with NumPy and pytest runs the reference model.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, the port partition, the top |
| tb/ | the self-checking top-level testbench and its runs |
| model/ | the bit-exact reference model, a floating-point RLS and their tests |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: a small Tcl library (spare modules among it) and setup, floorplan, power grid, placement, clock, routing, routed repair and final scripts per level, and the metal-only ECO stage |
| eco/ | the testbench patches of releases 1.1 (locked with the testbench) and 1.3.1, the metal-only change list of release 1.3.1 with release 1.3's manifest, the trial lists of release 1.3 and bad lists |
| tools/ | everything that names the synthesis tool, the router, the simulator or the equivalence checker |
| scripts/ | the project's own checks and reports |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| tests/ | test inputs written by the project (tests/cases), the reset and scan simulations, and mutant patches with the surviving mutants' proofs and a script that runs the bench on a patched copy (tests/mutants) |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes |
