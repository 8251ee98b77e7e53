# Soldotna-EC

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of a DOCSIS 4.0 FDX fiber node, in ASAP7 at a 1,024 MHz core clock. Each port takes the upstream FFT tones of one converter and subtracts, tone by tone, a four-term complex combination of the four ports' downstream symbols. The coefficients are held per 8-tone subband and adapted by exponentially weighted RLS, with one inverse covariance per subband shared by all four ports. The block is built as four hardened `ec_port` partitions under the top `soldotna_ec`, which holds the RLS engine, the covariance store, the reference fan-out and an APB3 register file, on a planned and gated clock trunk.

![Routed top, four partitions along the south edge](doc/soldotna_ec.png)

The routed partition alone is in [doc/ec_port.png](doc/ec_port.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers each are in [doc/design_review.rst](doc/design_review.rst). Integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The current release is 1.3: release 1.2's function laid out again with spare cells and a metal-programmable revision field, so that a fix after tape-out can be made in metal alone. Each partition holds 29 spare modules and the top 57, each of two NAND2, two NOR2, two inverters, an XOR2, an AOI22, an OAI22, an AO22, a BUFx4, two scan flip-flops of the registers' kind and a TIEHI and TIELO, with every standard cell of a partition within 20 um of a module and every cell of the top's own logic within 30 um. ID[7:0] is read from eight pairs of tie cells beside the register file's read logic, so a revision moves a strap and no cell; ID still reads 0x5EC4_0100. `make metal-eco-LEVEL` applies a committed change list to the routed release and routes only the touched nets; its trial on scratch copies of both levels passed frozen (base layers kept), routing, DRC, LVS and timing ([runs/spares.rst](runs/spares.rst)). The flow's port budgets now count from the register that sign-off takes at each corner, and the references into the fan-out have a clock branch of their own again, which passed this time.

The figures below come from one `make -j2 signoff SIGNOFF_FLAGS=--record` run from a clean clone of commit e2536d2, with `build/` an empty link under /var/cache, at pinned thread counts (sign-off at 4 cores, the router at 4 threads), exit 0 in 7,032 s; its record is [runs/release.rst](runs/release.rst), which also keeps releases 1.0 to 1.2. Later commits add runs/signoff.csv as that run recorded it, records and documents, the layout pictures, the hold-class tables' per-class margins, the cell breakdown's spare row and the CI fix below; none of them changes a layout, a netlist or an input of release 1.3's sign-off.

The design is **signed off at both levels** in release 1.3: that run gave SIGNOFF PASS for the partition `ec_port` (28 checks) and for the top `soldotna_ec` (29), with the lock check passing, the clock report, the hand-off and every project check passed, and `signoff run --release` passed at both levels on the same build (29 and 30 checks). The block draws 96.4 mW at the workload (at most 108.0) and holds 122,970 placed standard cells with its 2,595 spares (at most 135,000).

| level | verdict | checks passed | run |
|---|---|---|---|
| ec_port | SIGNOFF PASS | 28 | whole sign-off run of the clean build; `--release` passed as well (29) |
| soldotna_ec | SIGNOFF PASS | 29 | whole sign-off run of the clean build, after the partition's; `--release` passed as well (30) |
| project checks | all pass | flat timing, SLVT share, outline, IR sum, block cells, reset simulation, scan shift simulation | `make checks` in `make signoff` |
| clock report | PASS | every SS target | `make clock-report` in `make signoff` |
| metal-only trial | 12 passed at each level, antenna not applicable | frozen, routing, drc, lvs and the timing group | `signoff run --only` on the trial of each level |

Nothing stands in [signoff/pending](signoff/pending). What remains open or weak is listed under Open items below.

Earlier releases are rebuilt from their own commits: `make signoff-1.0`, `make signoff-1.1` and `make signoff-1.2` clone commit 288d368, f13a599 or eccab2c into `build/release-1.x` and run that commit's `make signoff`, which is the command that each release run ran from a clean clone ([runs/release.rst](runs/release.rst)). `make signoff-1.2` was run once from a clean clone of commit 21c0a3d: SIGNOFF PASS at both levels, the clock report, the hand-off and the project checks passing, and every recorded figure of release 1.2 (7,171 s). The lock check is not applicable in a rebuild, since the rebuilt folder lies under /var/cache. Releases 1.0 and 1.1 were rebuilt the same way from commit e1ad242 (5,380 s and 6,804 s).

## Targets and results

Every figure comes from the clean `make signoff` of release 1.3 named above, unless the last column names another run (records in [runs/](runs/)).

| target | limit | release 1.2 | release 1.3 | run |
|---|---|---|---|---|
| block power at the workload, TT | <= 108.0 mW | 96.0 mW | 96.4 mW | sign-off power of the top, each partition at its own run's power |
| placed standard cells of the block, 4 partitions and the top, spares included | <= 135,000 | 120,234 | 122,970 (4 x 23,102 + 30,562), of them 2,595 spares | `make block-cells` |
| spare modules, partition / top | every cell within 20 / 30 um | none | 29 / 57, largest distance 16.93 / 27.18 um | reports/spares.txt of each level |
| spare area, share of standard cells, partition / top | | | 1.42% / 2.58% | reports/spares.txt |
| metal-only trial: frozen (base layers), routing, DRC, LVS, timing | pass | | pass at both levels; 0 cells added, removed, resized or moved; 5 / 6 nets rerouted, no neighbour | `signoff run --only` on `make metal-eco-LEVEL`, [runs/spares.rst](runs/spares.rst) |
| ID read | 0x5EC4_0100 | 0x5EC4_0100 | 0x5EC4_0100, ID[7:0] from straps | testbench |
| power at the workload, TT, partition | | 17.05 mW | 17.10 mW | sign-off power |
| core_clk setup at SS, 5% OCV, partition / top | >= 0 | +53.3 / +19.8 ps | +48.6 / +50.5 ps | sign-off slack |
| hold, worst corner, partition / top | >= 0 | +3.9 (SS) / +7.7 (FF) ps | +3.6 (SS) / +6.5 (FF) ps | sign-off slack |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | +18.6 / +10.0 ps | +27.7 / +9.7 ps (SS hold +7.6) | `make flat-timing` on the hand-off views |
| core_clk insertion at every sink, SS | 480 to 580 ps | 504.8 to 544.2 ps | 496.5 to 544.1 ps (23,816 sinks) | `make clock-report` |
| core_clk skew block-wide / within a partition | 100 / 80 ps | 39.4 / 37.4 ps | 47.7 / 41.3 ps | `make clock-report` |
| arrival spread at the six regional gates | 25 ps | 2.0 ps | 2.4 ps | `make clock-report` |
| core_clk sinks behind the six gates | >= 95% | 96.48% | 96.48% | `make clock-report` |
| rx_clk insertion / skew | < 350 / 80 ps | 164.8 / 40.2 ps | 166.4 / 41.1 ps | `make clock-report` |
| SLVT share of cells | <= 35% | 4.9% | 6.7% | `make vt-share` |
| partition outline and utilization | 1:2 | 81.54 x 163.08 um, 52.8% routed | the same outline, 53.7% routed | `make outline-check`, sign-off |
| die area, partition / top | 13,300 / 98,000 um2 | 13,298 / 97,978 um2 | 13,298 / 97,978 um2 | sign-off |
| static IR drop, partition (VDD / VSS) | 0.8% | 0.23% / 0.44% | 0.24% / 0.54% | sign-off ir |
| static IR drop, top with the partitions' power (VDD / VSS) | 1.7% | 0.69% / 1.10% | 0.69% / 0.80% | sign-off ir |
| static IR drop, both levels summed (VDD / VSS) | 2.5% | 0.92% / 1.55% | 0.93% / 1.35% | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | passed | passed | sign-off drc, lvs |
| line / branch coverage, partition / top | 90% | 99.5 / 99.4%, 99.8 / 99.2% | 99.5 / 99.4%, 99.8 / 99.2% | sign-off coverage |
| mutants caught, partition (all / control) | 85% / 70% | 86.7% / 85.0% | 86.7% / 85.0% | sign-off mutants |
| mutants caught, top (all / control) | 85% / 70% | 96.7% / 95.0% | 96.7% / 100% | sign-off mutants |
| FIFO read to first clean_valid | <= 14 cycles | 12 cycles | 12 cycles, asserted in every run | testbench |
| core cycles per cleaned tone / per subband update | <= 5.0 / 40.0 | 5.000 / 40.000 | 5.000 / 40.000 | testbench, test=workload |
| error drops after a burst of update references | the interface specification's table | all 32 cases exact | all 32 cases exact | testbench, test=drops |
| function against release 1.2 | equal register by register | | EQUIVALENT | `make build/ec_port/equiv/release-1.2/pass` |
| cells at synthesis, partition / top own | | 20,028 / 20,795 | 20,028 / 20,724 | sign-off |
| hold buffers at the top, of them at the references | | 1,797, 543 | 1,788, 357 | `make hold-breakdown` |
| flow against sign-off hold by path class | each gap within its class's margin | port classes up to 8.1 ps over | top within; partition SRAM inputs 0.06 ps over at SS | `make hold-classes`, [runs/spares.rst](runs/spares.rst) |
| CI time from a clean clone | aim 20 min | 15.3 min | 19.0 min at lower priority beside the release run | [runs/ci.rst](runs/ci.rst) |

COEF_WIDTH is 14 bits, which came nearest the planned partition size of the three trial widths ([runs/synthesis.rst](runs/synthesis.rst)). Synthesis gives 20,028 cells a partition (24,046 in release 1.1, whose enable multiplexers the leaf gates replace) and 20,724 at the top, whose ID read logic now takes the straps.

## Open items

- The port's back-pressure contract is narrower than a consumer that is ready half of the time: `clean_ready` must be 1 in one of any 3 cycles, with one longer run of up to 16 cycles in 200 ([doc/interface.rst](doc/interface.rst), Back-pressure contract). The specification shows that no pipeline that keeps the 14-cycle bound from FIFO read to first `clean_valid` serves the wider case, so the RTL is unchanged ([runs/port_flow.rst](runs/port_flow.rst)).
- A burst of update references at a lead of 2 tone periods or more overwrites the buffer entries of its own update tones, which pass uncancelled, so such a port loses those subbands' updates too; this is the reference buffer's reach, stated in the table of error drops, and not the error queue's. Between leads of 1.5 and 2 the outcome rests on the cycle of the lookup. Update references denser than the stated burst can still fill the error queue, whose oldest entry is then pushed out.
- The references into the fan-out take 357 hold buffers at the top (543 in release 1.2) with their own clock branch, 30 ps early at SS. The remaining ones are set at FF, where the lead is only about 5 ps; a larger lead was not tried ([runs/spares.rst](runs/spares.rst), References into the fan-out).
- The hold-class table (`make hold-classes`) reads the partition's SRAM inputs 4.06 ps above sign-off at SS, 0.06 ps over their class's 4.0 ps margin, where they have 93 ps of slack; at FF, where that margin binds, the gap is 1.90 ps. The partition's flow reads `ref_data[22]` at 0.98 ps at SS after its routed repair, under the stage's 3 ps margin, and did not pad it; sign-off reads +3.6 ps there. The cause was not traced.
- The metal-only trial's DRC is sign-off's sample of 36 windows of the partition's 153, and its outputs do not show whether the changed area was among them; antenna rules are not judged on this kit; the trial's ID (0x5EC4_0101) was not simulated, since the testbench is locked; the top's trial reads the release partition. The strap pairs stand within a micron of each other beside their readers, not always in one row.
- The top's repair for the SRAM write data, the covariance read data and the reference and gain buses (about 3,300 cells) follows from the floorplan and from one register a bit; a floorplan with paired SRAMs saved about 180 cells net and was not taken.
- The top's leaf-level banks (status snapshot, covariance write data, counters, engine queue, about 1.4 mW) load in under 10% of cycles and are not gated; releases 1.2 and 1.3 gate the partitions only (R12-4).
- The locked testbench never holds more than six error queue entries, so a mutant of the enable of entry 6 or 7, like mutant 14 (the queue's last entry never filled), would survive (review finding PR-6), and it never moves the reference index between references (partition mutant 16). Both wait for the next functional release's testbench (R12-5).
- IR drop and power rest on the SRAM's typical view with its stated 2.5 mW, and SRAM timing on that view with a 10% derate, so both are estimates. Sign-off draws a hardened partition's current into its pins near their middle row, and the top's grid has an M6 pair across that row.
- The hand-off has one SPEF a level, since the kit's extraction rules hold one model for every corner, and its extraction carries about 7% more capacitance than the sign-off's.
- The workload's `update_cycles` figure is read from the update requests in the steady window, because engine completions are not visible at the pins; the engine's own unit test measured 40.0 cycles per completed update.
- The trunk uses double spacing at the minimum width on M6 and M7, since the kit has no legal double width there.
- Drawn mutants that survive are listed with their proofs or reasons in [runs/mutants.rst](runs/mutants.rst). Pair proofs on their units, run on release 1.2's RTL by `tests/mutants/survivors.sh` (each with a bad patch that must differ), show these invisible: at the partition 11, 19 (release 1.1's 18), 91 and 110, and at the top 7 (`mac_update` inverted on its hold path) and 99 (the engine queue's shift on a pop from one entry). The proofs on the update unit read the leaf gates as latches and hold `scan_en` at 0. They count as survivors in the sign-off's draw all the same. Still without a proof: 98 at the partition (no stated behaviour separates it) and 14 (the error queue's eighth entry, which no stated case reaches). Partition mutant 16 (`latest` loaded in every cycle) is not invisible: a bounded search shows `lookup_passed` differing once the reference index moves between references, which the pins allow and the locked testbench never drives. It is a gap of the testbench, kept for its next revision with PR-6.
- ENGINE_UPDATES, PORTp_UPDATES, PORTp_GAIN_DROP and PORTp_ERROR_DROP are not taken through their wrap at 2^16, since they move at most once per 40-cycle engine slot; `+test=wrap` takes PORTp_UNCANCELLED and ENGINE_REQ_DROP through it ([tb/README.rst](tb/README.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in four groups side by side, the testbench of release 1.1 (the locked bench and its patch, from a copy in `build/src`) through the sign-off command at both levels with its mutants and line and branch coverage, the partition's flow through placement with its equivalence check, the early sign-off of both levels, the reference model's tests and the floorplan and scan check.

`make signoff` rebuilds both levels of release 1.3 from the committed files to GDS (synthesis, equivalence of the final netlists with the synthesized ones and of those with the RTL, and of the synthesized partition with releases 1.1's and 1.2's, floorplan, power grid, placement with scan and the spare modules, clock trees, routing, the repair stage and fill, the partition's views), then runs the sign-off command on the partition and on the top, the clock report, the hand-off and the project's checks (`make checks`: flat timing, SLVT share, outline, IR sum, the block's placed cells, four-state reset simulation, scan shift simulation), and fails when any of them fails. `make checks-bad` shows each project check failing on its bad input. `make handoff` writes the hand-off views into `build/handoff/` with a manifest, `make clock-report` the per-sink clock report, `make hold-breakdown` the top's added cells by kind and hold buffers by endpoint, `make hold-classes` the flow's hold against a sign-off run's by path class and corner, and `make equiv` adds the proofs of the synthesized partition against releases 1.1's and 1.2's. `make metal-eco-ec_port` and `make metal-eco-soldotna_ec` apply the change lists in eco/metal/ to copies of the routed release, judged by `signoff/LEVEL_metal_eco.toml`, and `make metal-eco-bad` shows the stage refusing a bad list. Results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis tool, the router, the simulator and the equivalence checker described in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Python 3 with NumPy and pytest runs the reference model.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, the port partition, the top |
| tb/ | the self-checking top-level testbench and its runs |
| model/ | the bit-exact reference model, a floating-point RLS and their tests |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: a small Tcl library (spare modules among it) and setup, floorplan, power grid, placement, clock, routing, routed repair and final scripts per level, and the metal-only ECO stage |
| eco/ | the testbench patch of release 1.1, locked with the testbench, and the metal-only ECO's change lists |
| tools/ | everything that names the synthesis tool, the router, the simulator or the equivalence checker |
| scripts/ | the project's own checks and reports |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| tests/ | test inputs written by the project (tests/cases), the reset and scan simulations, and the surviving mutants' proofs (tests/mutants) |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes |
