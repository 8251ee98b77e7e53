# Soldotna-EC

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of a DOCSIS 4.0 FDX fiber node, in ASAP7 at a 1,024 MHz core clock. Each port takes the upstream FFT tones of one converter and subtracts, tone by tone, a four-term complex combination of the four ports' downstream symbols. The coefficients are held per 8-tone subband and adapted by exponentially weighted RLS, with one inverse covariance per subband shared by all four ports. The block is built as four hardened `ec_port` partitions under the top `soldotna_ec`, which holds the RLS engine, the covariance store, the reference fan-out and an APB3 register file, on a planned and gated clock trunk.

![Routed top, four partitions along the south edge](doc/soldotna_ec.png)

The routed partition alone is in [doc/ec_port.png](doc/ec_port.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers each are in [doc/design_review.rst](doc/design_review.rst). Integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The current release is 1.7: release 1.6's function with two more placements of a tone after a source withdrew `tone<p>_valid` across a symbol begin, laid out afresh at both levels with new base layers (ID 0x5EC4_0500). A tone that was old by its position as the port's head register took it is placed from the streams even when a reference counted one cycle later makes it read as ahead, and a tone behind `latest` whose entry holds the data of its position from a reference older than the last 17 counted is placed too (interface specification, Reference rule). In release 1.6 either case made a port pass every later tone uncancelled for as long as the streams ran (625 and 456 tones in the partition's two new withdrawal runs); other withdrawals still leave wrong or uncancelled tones (Open items). The floorplans, pins, outlines and flow are release 1.6's, and every spare cell is unused.

The release run is a clean clone under /work, with `build/` an empty link under /var/cache and an empty HOME, at pinned thread counts (the router at 4 threads, each sign-off at 6 cores). `make -j2 final views-ec_port equiv-final check-floorplan-ec_port check-floorplan-soldotna_ec build/src/tb/done` built both layouts at commit d1b6339; the top's sign-off (`--record`), the clock report and the hand-off ran at commit 7d79fc5, and the partition's sign-off (`--record`), the hand-off again and `make checks` at commit 24797d1. Those two commits change only signoff/pending and the partition's crossing list, so no layout was rebuilt; the partition's first start at 7d79fc5 failed its crossings check on the head register's two new flags and was stopped. Its record is [runs/release.rst](runs/release.rst) (Release 1.7), which keeps the earlier releases too. The next commit adds runs/signoff.csv as the run recorded it, the records, the layout pictures and this README; no later commit changes a layout, a netlist, the RTL or another input of the sign-off command.

Release 1.7 is **not signed off**. The partition's sign-off passed 27 checks and ends open on the mutant check, a row of [signoff/pending](signoff/pending): the benches caught 25 of 30 drawn mutants (83.3%, at least 85; the same draw and survivors as release 1.6's: 12, 19, 22, 23 and 28) and 14 of 20 control mutants (70.0%), and by the top-level bench alone, which is what binds at `signoff run --release`, 76.7%. The top's sign-off passed 28 checks, its mutant check among them (86.7%, control 90.0%), and failed its levels check, since it ran beside the partition's and found no passing partition run. Of the project's checks 7 pass and the IR sum fails, because the top's power then leaves the partitions out. The routed partition fills 56.0% of its core, inside the outline check's band of 45 to 56%. The block holds 132,388 placed standard cells with its spares, none used (at most 135,000). With the pending row, CI's partition bench step ends open (SIGNOFF PARTIAL, exit 0); it is removed once the check passes. `signoff run --release` was not run.

| level | verdict | checks passed | run |
|---|---|---|---|
| ec_port | SIGNOFF OPEN (mutants 83.3%, at least 85%; pending row) | 27 of 28 | release run, at commit 24797d1 |
| soldotna_ec | SIGNOFF FAIL (levels) | 28 of 29 | release run, at commit 7d79fc5, beside the partition's |
| final netlists against synthesis | EQUIVALENT | both levels | `make equiv-final` in the release run |
| project checks | 7 of 8 pass; the IR sum fails for want of the partitions' power in the top's run | flat timing, SLVT share, outline, IR sum, block cells, reset simulation, scan shift simulation, partition probe | `make checks` in the release run |
| clock report | PASS | every SS target | `make clock-report` in the release run |

Earlier releases are rebuilt from their own commits: `make signoff-1.0` to `make signoff-1.6` clone commit 288d368, f13a599, eccab2c, e2536d2, 7c62603, 06c1efd, 59cbdd2 or ecbd5c0 into `build/release-1.x` and run that commit's `make signoff`, which is the command that each release run ran from a clean clone ([runs/release.rst](runs/release.rst)). Release 1.3.1's metal-only change, its stage, change list, base check and bad cases stay in the tree outside release 1.7's build and CI and run at commit 7c62603; `make signoff-1.3.1` was not run since.

## Targets and results

Every figure comes from the release run of release 1.7 named above, unless the last column names another run (records in [runs/](runs/)). Release 1.6's figures are those of its own release run (commit ecbd5c0).

| target | limit | release 1.6 | release 1.7 | run |
|---|---|---|---|---|
| block power at the workload, TT | <= 108.0 mW | 28.1 mW for the top's own cells and SRAMs; 98.0 mW with four partitions at 17.47 mW, summed by hand, since the top's run left them out | 27.9 mW for the top's own cells and SRAMs; 97.97 mW with four partitions at 17.51 mW, summed by hand, since the top's run left them out | sign-off power of the top, each partition at its own run's power |
| placed standard cells of the block, 4 partitions and the top, spares included | <= 135,000 | 133,749 (4 x 25,617 + 31,281), of them 2,535 spares, none used | 132,388 (4 x 25,246 + 31,404), of them 2,595 spares, none used | `make block-cells` |
| spare modules, partition / top | every cell within 20 / 30 um | 28 / 57, none used | 29 / 57, none used | reports/spares.txt of each level, the hand-off |
| ID read | 0x5EC4_0500 | 0x5EC4_0400, ID[7:0] from straps | 0x5EC4_0500, ID[7:0] from straps | testbench |
| first tone after an enable at leads 12 to 15 on symbols of 16 tones | uncancelled, every later tone cancelled with its own reference | tone after the enable uncancelled, later tones cancelled, at all four leads | as release 1.6 | testbench, test=idle; `make port-probe` (enable16 cases) |
| first tone after an rx reset at leads -4 to -1 on symbols of 16 tones | cancelled with its own reference | cancelled with its own reference, 35 to 20 cycles after its transfer | as release 1.6 | testbench, test=references; `make port-probe` (rxrst16 cases) |
| tones taken after stalls of 560 and 525 cycles on symbols of 32 tones | held tones uncancelled, later tones cancelled | held tones uncancelled, later tones cancelled | as release 1.6 | testbench, test=backpressure; `make port-probe` (stall32 cases) |
| error of a request that the engine dropped | dropped and counted, every gain with its own error | dropped and counted (PORTp_ERROR_DROP +2 at the offset's wrap), every other update applied | as release 1.6 | testbench, test=converge; tests/port_stat in the partition's sign-off; `make port-probe` (drop16) |
| plan of indices 0 to 63 and 4000 to 4095, leads -4 to 15 | every tone cancelled, none counted | every tone cancelled at all 20 leads | as release 1.6 | testbench, test=references; `make port-probe` (jump cases) |
| a tone held past its reference's overwrite | uncancelled, counted once | all held tones uncancelled | as release 1.6 | testbench, test=ages and test=backpressure |
| tones after a source withdrew `tone<p>_valid` across symbol begins that the count misses, symbols of 24 references | every later tone cancelled | 625 uncancelled (three begins, references a cycle later after it) and 456 (one begin, lead -2) | none uncancelled in either run; 124 of 180 withdrawals of the survey pass (113 on release 1.6's RTL) | tests/port_stat in the partition's sign-off; `make withdraw-sweep` |
| `prdata`, `pslverr`, `irq` after `presetn`; first counter snapshot | 0 from the assertion; taken after the release | 0 from 1 ps after it; first load 82.2 to 98.4 ns | as release 1.6 | testbench, test=apb |
| power at the workload, TT, partition |  | 17.47 mW | 17.51 mW | sign-off power |
| core_clk setup, worst mode and corner, partition / top | >= 0 | +44.0 / +38.1 ps | +38.1 / +15.8 ps | sign-off slack |
| hold, worst corner, partition / top | >= 0 | +6.9 / +7.9 ps | +7.4 / +6.2 ps | sign-off slack |
| flat timing across the hierarchy, func SS setup / FF hold | >= 0 | +23.2 / +7.5 ps (SS hold +23.2) | +3.4 / +6.5 ps (SS hold +30.7) | `make flat-timing` on the hand-off views |
| core_clk insertion at every sink, SS, nominal | 480 to 580 ps | 495.4 to 547.9 ps (25,173 sinks) | 498.0 to 544.4 ps (25,181 sinks) | `make clock-report` |
| core_clk skew block-wide / within a partition | 100 / 80 ps | 52.5 / 34.2 ps | 46.4 / 27.1 ps | `make clock-report` |
| arrival spread at the six regional gates | 25 ps | 2.5 ps | 2.1 ps | `make clock-report` |
| core_clk sinks behind the six gates | >= 95% | 96.24% | 96.24% | `make clock-report` |
| rx_clk insertion / skew | < 350 / 80 ps | 162.8 / 19.5 ps | 161.1 / 19.6 ps | `make clock-report` |
| SLVT share of cells | <= 35% | 5.0% (partition 6.2%, top 0.8%) | 5.1% (partition 6.4%, top 1.0%) | `make vt-share` |
| partition outline and utilization | 1:2, routed utilization 45 to 56% | 81.54 x 163.08 um, 55.9% routed (55.94), 53.3% at the floorplan | 81.54 x 163.08 um, 56.0% routed, 53.4% at the floorplan | `make outline-check`, sign-off |
| die area, partition / top | 13,300 / 98,000 um2 | 13,298 / 97,978 um2 | 13,298 / 97,978 um2 | sign-off |
| static IR drop, both levels summed (VDD / VSS) | 2.5% | not summed (the check fails on its input); partition 0.54%, top 0.81% at the top's own power | not summed (the check fails on its input); partition 0.52%, top 0.69% at the top's own power | `make ir-sum` |
| DRC and LVS, both levels | no class beyond a stock block's | passed | passed | sign-off drc, lvs |
| line / branch coverage, partition / top | 90% | 99.7 / 99.2%, 99.8 / 99.2% | 99.7 / 99.2%, 99.8 / 99.2% | sign-off coverage |
| mutants caught, partition (all / control) | 85% / 70% | **80.0%** / 70.0% (76.7% / 70.0% by the top-level bench alone) | **83.3%** / 70.0% (76.7% / 70.0% by the top-level bench alone), open as a pending row | sign-off mutants |
| mutants caught, top (all / control) | 85% / 70% | **83.3%** / 90.0% | 86.7% / 90.0% | sign-off mutants |
| FIFO read to first clean_valid | <= 14 cycles | 12 cycles, asserted in every run | 12 cycles, asserted in every run | testbench |
| core cycles per cleaned tone / per subband update | <= 5.0 / 40.0 | 5 / 40 | 5 / 40 | testbench, test=workload |
| cells at synthesis, partition / top own | 33,000 / 27,000 (1.5 times the planned 22,000 / 18,000) | 22,690 / 21,073 | 22,480 / 21,129 | sign-off size |
| CI time from a clean clone | aim 20 min | not finished: 8 of 10 steps passed, and both bench steps passed bench and coverage, with their mutant checks (which fail on the release run's draws) still running at the stop (commit 8b20ad5) | not measured for this release | [runs/ci.rst](runs/ci.rst) |

COEF_WIDTH is 14 bits, which came nearest the planned partition size of the three trial widths ([runs/synthesis.rst](runs/synthesis.rst)). The partition's share of the block's 135,000 placed cells is 25,800 and the top's 31,800; release 1.6's pairing, FIFO marks and log flag take about 240 cells a partition at synthesis, and its partition clock tree and routed hold repair took back more than that in the layout ([runs/outline_1.6.rst](runs/outline_1.6.rst)).

## Open items

- Release 1.7 is not signed off. The partition's mutant check is one mutant short (25 of 30 in the release run, at least 26) and stands as a pending row, so the partition's sign-off and CI's partition bench step end open (exit 0) rather than failed; by the top-level bench alone, which is what binds at `signoff run --release`, the partition's check reads 76.7%, so a release run with `--release` needs three more partition mutants caught by that bench, such as the gain log cases 18 and 27 that only the pin-level bench catches now. The top's levels check failed in the release run because the top ran beside the partition and found no passing partition run, and the project's IR sum could not be formed from the top's run. Every other check of both sign-off runs, the clock report, the hand-off and the other seven project checks pass, the outline check among them (routed partition 56.0%). The top's flat setup slack is +3.4 ps at SS on `ref_index[5]` into the fan-out (release 1.6: +23.2).
- Where the accepted leads hold two references of a tone's index (plans of fewer than 20 references a symbol, at 16 references leads -4 to -1 against 12 to 15 tone periods), the streams alone do not tell the tone's symbol ([doc/interface.rst](doc/interface.rst), Reference rule). A port keeps its pairing through a disable and a stall, and after an rx reset it takes the side of the last tone placed, so a lead that moved by a whole symbol during the reset is not seen. After core reset it takes the earlier reference while at most 16 references have been counted, and otherwise it passes every tone uncancelled and counted until the next core or rx reset. The bench's model has this open state, but no part drives it.
- A source that withdraws `tone<p>_valid` across the begin of a symbol makes the rx side's count miss it. The port finds this from a tone that arrived in an empty FIFO and was read within one reference, when it is old by its position (judged as the head register takes it and again a cycle later, since release 1.7) or behind `latest` with its entry holding the data of its position from a reference older than the last 17 (since release 1.7), or from a tone still ahead after 6 references, and places that tone again (the bench's idle run withdraws port 1's source and resumes it at the current index; the partition's pin-level bench has two withdrawal runs). Other withdrawals still leave wrong or uncancelled tones: `make withdraw-sweep` passes 124 of 180 withdrawals on release 1.7's RTL (113 on release 1.6's). In plans of 24 references a symbol, 10 of 60 fail: a missed begin at a lead of 0 to -2 leaves 9 tones uncancelled whose entries the indices after them have overwritten, and at a lead of 2 a tone that waits its 6 references loses its entry meanwhile. In plans of 16 and 8 references, 46 of 120 fail, most with tones cancelled with the previous symbol's reference, which the accepted leads allow there, so the specification's statement that only a placement meets two references of one index does not hold after such a withdrawal ([runs/testbench_1.7.rst](runs/testbench_1.7.rst)). The same check takes a tone that is old because it comes more than a symbol of the plan after its reference for a lost count: after a pause of the tone stream that leaves its tones 21 tone periods behind their references in symbols of 20 tone periods, the port places them on the next symbol's references and cancels them with those. The partition's pin-level bench shows it with `+late=20`: BENCH FAIL, with none of the tones from symbol 20 on passing uncancelled, where each should leave as it came. The run is kept out of the sign-off's runs as a listed miss.
- A tone that arrived behind others is placed at once from its entry, without waiting for a later reference. Such a tone whose reference comes after it (a negative lead) passes uncancelled and is counted. A plan of one index a symbol reads a repeated index as the same tone offered again.
- The bench's references run with seed 3 counts one engine update more and one request drop fewer than its model, on release 1.5's RTL as on release 1.6's; the model's engine sequencer is not exact there and the cause was not found. The run stays in as a listed miss ([runs/testbench_1.6.rst](runs/testbench_1.6.rst)). The sign-off's bench runs and CI use seed 1.
- A port logs every update request that the engine takes and expires an entry after 6 ticks of a 64-cycle count of its gated clock (320 to 384 cycles while it is enabled); the log is exact as long as the engine returns a gain for every request that it takes, which the engine's RTL does. A disabled port's clock gate opens for the cycle after each reference, the second cycle after each update reference and every gain beat; the power of a disabled port was not measured.
- Synthesis of the partition at high effort took a further 0.4% off its routed utilization in a trial on release 1.5's RTL and is not part of release 1.6 ([runs/ec_port_area_1.5.rst](runs/ec_port_area_1.5.rst)).
- In the disable drain a gain that reaches the port before its own error (the update tone still in the pipeline) is not queued, as the rule states, so that update is lost and the drain waits its 255 quiet cycles (probe case drain_gain_first).
- `prdata`, `pslverr` and `irq` are their flip-flops ANDed with the register file's reset synchronizer, not flip-flops alone (interface specification, Pins).
- The flow's timer gives the scan enable tree no slew while case analysis holds `scan_en`; the routed repair stage of each level judges and repairs the limits with `scan_en` free in the shift modes, and placement builds the tree by fanout alone.
- The port's back-pressure contract is narrower than a consumer that is ready half of the time: `clean_ready` must be 1 in one of any 3 cycles, with one longer run of up to 16 cycles in 200 ([doc/interface.rst](doc/interface.rst), Back-pressure contract). The specification shows that no pipeline that keeps the 14-cycle bound from FIFO read to first `clean_valid` serves the wider case, so the RTL is unchanged ([runs/port_flow.rst](runs/port_flow.rst)).
- A burst of update references at a lead of 2 tone periods or more overwrites the buffer entries of its own update tones, which pass uncancelled, so such a port loses those subbands' updates too; this is the reference buffer's reach, stated in the table of error drops, and not the error queue's. Between leads of 1.5 and 2 the outcome rests on the cycle of the lookup. Update references denser than the stated burst can still fill the error queue, whose oldest entry is then pushed out.
- The references into the fan-out take their own clock branch, 30 ps early at SS, and hold buffers at FF, where the lead is only about 5 ps; release 1.3 counted 357 of them, and `make hold-breakdown` was not run on releases 1.5 and 1.6 ([runs/spares.rst](runs/spares.rst), References into the fan-out).
- The partition's port budgets count from the register nearest the mean clock arrival, chosen anew at each reading of the SDC, so the routed repair can read an input path against another register than sign-off does (R13-1, [runs/partition_timing_1.3.rst](runs/partition_timing_1.3.rst)). The fix described there, timing the repaired layout again with the SDC read anew and a class margin for the reference inputs, is not part of releases 1.5 and 1.6, which lay out the mended RTL with the flow's margins of that reading. `make hold-classes` was not run on releases 1.5 and 1.6 (R13-2 read the SRAM inputs 0.06 ps over their class's margin on release 1.3).
- No test generation was run on the block; the scan chains are checked by the floorplan and scan check and the scan shift simulation.
- The sign-off's DRC runs the KLayout deck on a sample of the top's windows (200 of 999 at the top, 36 of 153 at the partition). Antenna rules are not judged on this kit. The strap pairs stand within a micron of each other beside their readers, not always in one row.
- The partition's mutant check, with the same draw on releases 1.6 and 1.7, catches 25 of 30 (83.3%, at least 85; 2 more proved equivalent) and 14 of 20 control mutants (70.0%). The survivors are 12 (bank 0's SRAM enable stuck at 1, extra reads that nothing samples), 19 (the visit start taken in every cycle), 22 and 23 (the placement's second-entry flag and rank, read only when a reference of the tone's index came while the tone waited at the read side before its placement began, which only a placement held back by a replay or a core reset reaches), and 28 (bit 25 of an uncancelled tone's zero operand, whose coefficients are forced to zero, so it cannot show), and among the control mutants 91, 98, 100, 103, 104 and 105. These readings come from the RTL; 19, 22 and 23 have no better test, and 12 and 28 need proofs ([runs/release.rst](runs/release.rst), [runs/testbench_1.6.rst](runs/testbench_1.6.rst)). The top's survivors are 3 (the valid bit of entry 2 of port 3's update reference log copying entry 1's in every cycle, so a taken entry comes back), 6 (mac_update inverted in every cycle but stage 3, read at stage 6 after two inversions, so it cannot show), 11 and 31, and its check passes at 26 of 30.
- The top's repair for the SRAM write data, the covariance read data and the reference and gain buses (about 3,300 cells in release 1.3) follows from the floorplan and from one register a bit; a floorplan with paired SRAMs saved about 180 cells net and was not taken.
- The top's leaf-level banks (status snapshot, covariance write data, counters, engine queue, about 1.4 mW) load in under 10% of cycles and are not gated; releases 1.4 to 1.6 change only the behaviours of their issues and leave the clock gating as it was (R12-4).
- The testbench does not drive, with READY traced, `presetn` together with a core reset, `pclk` stopped across `presetn` or a core reset while `presetn` is asserted; no run pushes into a full error queue, and the reference pins move only in the references run ([runs/testbench_1.3.1.rst](runs/testbench_1.3.1.rst), Not tested). The new runs use seed 1 only, and the first load after `presetn` is resolved to 10 ns over 8 phases.
- IR drop and power rest on the SRAM's typical view with its stated 2.5 mW, and SRAM timing on that view with a 10% derate, so both are estimates. Sign-off draws a hardened partition's current into its pins near their middle row, and the top's grid has an M6 pair across that row.
- The hand-off has one SPEF a level, since the kit's extraction rules hold one model for every corner, and its extraction carries about 7% more capacitance than the sign-off's.
- The workload's `update_cycles` figure is read from the update requests in the steady window, because engine completions are not visible at the pins; the engine's own unit test measured 40.0 cycles per completed update.
- The trunk uses double spacing at the minimum width on M6 and M7, since the kit has no legal double width there.
- Drawn mutants that survive are listed with their proofs or reasons in [runs/mutants.rst](runs/mutants.rst). Pair proofs on their units, run on release 1.2's RTL by `tests/mutants/survivors.sh`, show these invisible: at the partition 11, 19, 91 and 110, and at the top 7 and 99; they were not run again on the RTL of releases 1.4 to 1.7. Still without a proof: 98 at the partition, and the survivors of release 1.5's draws listed above.
- ENGINE_UPDATES, PORTp_UPDATES, PORTp_GAIN_DROP and PORTp_ERROR_DROP are not taken through their wrap at 2^16, since they move at most once per 40-cycle engine slot; `+test=wrap` takes PORTp_UNCANCELLED and ENGINE_REQ_DROP through it.
- Release 1.3.1's metal-only change, its stage, change list, base check and bad cases, and the partition's proofs against releases 1.1 and 1.2, stay in the tree outside release 1.7's build and CI; they run at commit 7c62603 (`make signoff-1.3.1`), which was not run since.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in four groups side by side, the testbench of release 1.7 (the locked bench with the patches of releases 1.1, 1.3.1, 1.4, 1.5, 1.6 and 1.7, from a copy in `build/src`) through the sign-off command at both levels with its mutants and line and branch coverage, the partition's flow through placement with its equivalence check, the early sign-off of both levels, the reference model's tests, the partition probe with its bad case, and the floorplan and scan check.

`make signoff` builds release 1.7 from the committed files: synthesis of both levels and its proof against the RTL, floorplan, power grid, placement with scan and the spare modules, clock trees, routing, the routed repair (with slew and capacitance judged with `scan_en` free) and fill, the partition's views in one session a corner and both final netlists proved against their synthesized ones; then the floorplan and scan checks, the sign-off command on the partition and on the top, the clock report, the hand-off and the project's checks (`make checks`: flat timing, SLVT share, outline, IR sum, the block's placed cells with spares, four-state reset simulation, scan shift simulation, the partition probe), and it fails when any of them fails. `make checks-bad` shows each project check failing on its bad input (`make port-probe-bad` the probe on a log that keeps the requests the engine dropped). `make handoff` writes the hand-off views into `build/handoff/` with a manifest, `make clock-report` the per-sink clock report, `make hold-breakdown` the top's added cells by kind and hold buffers by endpoint, and `make hold-classes` the flow's hold against a sign-off run's by path class and corner. `make withdraw-sweep` runs the partition's pin-level bench on 180 withdrawals of the tone source, a survey whose failing runs are listed misses ([runs/testbench_1.7.rst](runs/testbench_1.7.rst)). `make final` and the stage targets build the layouts in `build/`. Results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command installed on the machine, which is the project's sign-off, and the synthesis tool, the router, the simulator and the equivalence checker described in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). Python 3 with NumPy and pytest runs the reference model.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file: common wrappers, the port partition, the top |
| tb/ | the self-checking top-level testbench and its runs |
| model/ | the bit-exact reference model, a floating-point RLS and their tests |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow: a small Tcl library (spare modules among it) and setup, floorplan, power grid, placement, clock, routing, routed repair and final scripts per level, and the metal-only ECO stage |
| eco/ | the testbench patches of releases 1.1 (locked with the testbench), 1.3.1, 1.4, 1.5, 1.6 and 1.7, the metal-only change list of release 1.3.1 with release 1.3's manifest, the trial lists of release 1.3 and bad lists |
| tools/ | everything that names the synthesis tool, the router, the simulator or the equivalence checker |
| scripts/ | the project's own checks and reports |
| signoff/, designs/ | sign-off configurations with the locked limits, and the design descriptions |
| tests/ | test inputs written by the project (tests/cases), the partition probe (tests/port_probe), the partition's pin-level bench and its withdrawal survey (tests/port_stat), the reset and scan simulations, and mutant patches with the surviving mutants' proofs and a script that runs the bench on a patched copy (tests/mutants) |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes |
