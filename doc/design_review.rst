=============
Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part
in it and who worked concrete cases through it. Every finding below was shown with a failing case, and
the plan was changed. No requirement was eased. Findings DR-12 to DR-16 come from the review of the
changes that followed the first round, CR-1 to CR-8 from the review of the first complete layout and
sign-off of both levels, ECO-1 to ECO-5 from the review of release 1.0, which release 1.1 answers, PR-1 to PR-8 from the review of
the leaf clock gates planned for release 1.2 before their RTL, REL-1 and REL-2 from the review of
release 1.1, R12-1 to R12-5 from the review of release 1.2, SP-1 to SP-9 from the review of the
spare-cell plan and the metal-only ECO stage of release 1.3 before their layout, R13-1 to R13-5 from the
review of release 1.3, MR-1 to MR-7 from the review of release 1.3.1's metal-only change, its
specification and its change list before the change was released, F-1 to F-5 from runs of release
1.3.1's top level against the two specifications, which release 1.4 answers, P14-1 to P14-3 from
the partition probe of release 1.4's RTL before its layout, G-1 to G-4 from runs of release 1.4 with
plans that skip indices, which release 1.5 answers, P15-1 to P15-4 from the partition probe of release
1.5's RTL before its layout and P15-5 and P15-6 from its testbench and sign-off, H-1 to H-4 from runs of
release 1.5 with plans of a few subbands and with engine drops, which release 1.6 answers, and P16-1 and P16-2
from the partition probe of release 1.6's RTL before its layout, P16-3 and P16-4 from its testbench, and P16-5 from reading the placement
against the Reference lead. The specification and the interface
specification carry the
resulting rules, and the last column names the run or test that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The cancel sum ``y - sum w x`` has no conjugate on ``w``, but the plan's step was
       ``w += k conj(e)``. For one coupling ``h = j`` and ``x = 1`` that step gives ``w = -j, -2j, -3j``
       over three symbols, and the residual grows. A model written from the same formula could not
       catch it.
     - high
     - The step is ``w += conj(k) e``. The reference model is checked against a floating-point RLS.
     - Model tests test_fixed_point_converges_with_float_rls, test_wrong_sign_step_fails_check and
       test_single_coupling_wrong_sign_grows. Testbench run test=converge.
   * - DR-02
     - Regional gates could not reopen. With the engine idle, its enable came only from its empty
       queue, so the next update reference, which has no ready, met a shut gate and was lost, and every
       later one too. A drained port's write-pointer synchronizer sat behind its own gate and never saw
       new tones. Enables that reset closed left synchronously reset logic without clock edges.
     - high
     - Enables open for arrivals seen one stage early (the engine from the update-flag match at the
       reference pins). A port's gate stays open while the port is enabled and until its flush is
       complete. Enable registers reset open and stay open through reset and SRAM initialization, and
       they and the ``cfg_enable`` capture are ungated.
     - test=idle (gaps in references and tones, a port disabled and enabled again, every update
       count and tone checked). The four-state reset simulation.
   * - DR-03
     - References leading a tone by ``D`` tones and ``clean_ready`` low for ``(16 - D) x 5`` cycles let
       the tone's buffer entry be overwritten. The tone then waited 20,480 cycles for the next
       symbol's index, and the port ran one symbol late for good without a flag. A core reset with a
       tone held on the input and a port enabled again did the same. Lag from back-pressure was never
       recovered, because the datapath ran at exactly the input rate.
     - high
     - The index is compared modulo 4096 over half a symbol, and a tone whose reference was
       overwritten passes uncancelled, counted and without an error. The datapath takes a tone every 4
       cycles while a backlog drains. The interface specification states the accepted reference lead
       and the longest ``clean_ready`` low time.
     - test=backpressure, test=references (late and missing references), test=resets (core reset with
       a tone held on the input), test=idle (enable in mid-symbol).
   * - DR-04
     - One-sided resets broke the configuration handshake. After ``core_rst_n`` alone the core
       reloaded only if the toggle happened to have the right parity, so two writes of ENABLE left the
       ports disabled while ENABLE read 0xF. ``presetn`` alone had the same fault, and an APB write
       during a core reset never got its acknowledge. The rx side left reset 5 to 10 ns after the core
       but 250 ns before SRAM initialization ended, so up to 8 tones were accepted during it.
     - high
     - Every held word is sent again when either side leaves reset. APB writes complete at once, also
       during a core reset. Each rx side receives a synchronized level for core in reset or
       initializing, which holds ``tone_ready`` low. Both crossings are constrained.
     - test=resets (each reset alone in mid-traffic at its minimum length, ``tone_ready`` low through
       initialization, an access in the first cycle after release), test=config, test=apb.
   * - DR-05
     - ``UPDATE_OFFSET`` changed in mid-traffic reached the engine and each port at different times, so
       a subband got two gains and its neighbour two errors, and the second read of ``P(s)`` came
       before the first write. A ``LAMBDA_SHIFT`` change between two slots mixed two lambdas in one
       update. A fixed offset on a tone without energy never adapted that subband, and ``P`` wound up
       and overflowed after about 158 symbols.
     - medium
     - The update tone is flagged once at the fan-out and travels with the reference. Offset and lambda
       are taken at tone 0, the offset advances each symbol, and lambda travels with each engine
       request. A read waits for a pending write of the same ``P(s)``. ``P`` saturates and its diagonal
       is bounded by the hold rule.
     - test=config (offset and lambda changed in mid-symbol, every update against the model). Model
       tests test_null_tones_hold_initial_cov and test_hold_rule_keeps_cov_bounded.
   * - DR-06
     - The 14-cycle bound from FIFO read to cleaned tone did not hold under back-pressure. A tone read 5
       cycles after one held at the output reached ``clean_valid`` 18 to 22 cycles after its read, or
       overwrote it.
     - medium
     - A tone was read only when a 3-entry output queue had room for every tone in flight, and the
       bound counts to the tone's first ``clean_valid``. DR-14 replaced this fix.
     - The RTL assertion on the bound, active in every testbench run, and test=backpressure.
   * - DR-07
     - The kit's ``fakeram_256x128`` model ORs each write into the old word and drives unknown read
       data after a cycle without a read, so cleared banks stayed unknown and coefficients could only
       gain bits.
     - medium
     - The project uses its own model with a plain write and read data held until the next read.
     - Every testbench run, whose file list holds the project's model, with cleared banks checked in
       test=resets.
   * - DR-08
     - Both throughput goals equal the input rate exactly. Timescale rounding of the 976.5625 ps
       period gave 5.002 cycles a tone, and counting from reset gave 40.66 cycles an update over one
       symbol, so a correct design would fail the goals.
     - medium
     - Both figures are ``(last - first) / (count - 1)`` over a steady window after the first symbol,
       with every ``rx_clk`` at ``core_clk / 5`` in that run.
     - test=workload, which prints ``FIGURE tone_cycles`` and ``FIGURE update_cycles``.
   * - DR-09
     - Ungated sinks (reference input register, crossing registers, enable registers, reset
       synchronizers) were outside every built tree, at 100 to 275 ps instead of 480 to 580 ps. The
       reference input then missed setup by 15 ps, and 545 fan-out endpoints needed about 100 ps of
       hold delay each.
     - high
     - Ungated sinks get their own branches of the trunk, built to the same insertion window.
     - The clock report on the routed databases (``make clock-report``), which lists the insertion of
       every ``core_clk`` sink, ungated ones included, and fails outside 480 to 580 ps.
   * - DR-10
     - Skew did not add up across levels. 80 ps inside a partition plus 25 ps between gates gave
       105 ps, over the 100 ps block-wide limit, and the trunk had no target latency.
     - medium
     - Every sink at 530 +/- 40 ps nominal at SS, 60 ps of skew inside a partition and a fixed
       partition pin-to-sink latency. The worst case of 85 ps stays within 480 to 580 ps.
     - The clock report on the routed databases (``make clock-report``: per-sink insertion, skew per
       partition and block-wide, gate spread).
   * - DR-11
     - If the top's IR run held the partitions as abstracts without current, the drop that partition
       current causes in the top's grid would be counted at neither level.
     - medium
     - The top's IR run counts each partition at its own run's power, drawn through its M5 pins, and
       the two levels' drops are added against 2.5%.
     - The whole sign-off run of the top, whose power report counts each partition at its own run's
       power, and ``make ir-sum``, which adds the two levels' drops and fails above 2.5%.
   * - DR-12
     - After a core reset the tone source kept offering the tone it held, and the port resumed from
       that index while the references ran on at the live index. Each tone then waited for a reference
       that had already passed or would come a symbol later, and the tones stayed behind the
       references and were never cancelled again.
     - high
     - The tone source is specified as live: a tone not taken may be dropped, and the source resumes
       at the current index. A tone whose reference was overwritten passes uncancelled instead of
       waiting, by the modular compare over half a symbol.
     - test=resets (core reset with a tone held on the input, outputs after it checked against the
       model), test=references.
   * - DR-13
     - Clamping only the diagonal of ``P`` made it indefinite. With correlated references
       ``x = (a, a, 0, 0)`` the diagonal stays pinned at ``DELTA`` while ``P01`` grows by
       ``1 + 2^-L`` per symbol. In the model the smallest eigenvalue reached -1.41 against a diagonal of 0.5,
       first indefinite after 45 symbols, and every gain of the following correlated symbols had the
       wrong sign.
     - high
     - The hold rule: a row whose divided diagonal would pass ``DELTA`` is left undivided with its
       whole row and column, which keeps ``P`` positive semidefinite.
     - Model tests test_hold_rule_keeps_cov_bounded and test_diagonal_clamp_alone_fails.
       test=converge.
   * - DR-14
     - With the 3-entry output queue of DR-06 a tone could still be held behind two older tones while
       ``clean_ready`` stayed low, so its first ``clean_valid`` came more than 14 cycles after its read.
     - medium
     - One output register. A tone that reaches it while it is occupied is squashed with every younger
       tone and read again from a 4-entry replay buffer that holds the tones in flight, so every pass
       takes 12 cycles and the bound counts from the last read.
     - The RTL assertion on the bound in every run, test=backpressure.
   * - DR-15
     - Disabling a port left old tones in its FIFO. After the port was enabled again they came out with
       indices of an earlier symbol, ahead of the current tones.
     - medium
     - Disable runs a flush. References stop at once, ``tone_ready`` falls, tones already read finish,
       tones still in the FIFO are discarded, pending updates finish, and then the FIFO on both sides,
       the reference buffer and the gain and error queues are cleared with the gate held open. Enable
       raises ``tone_ready`` only after the flush.
     - test=idle and test=config (port disabled and enabled again in mid-symbol with tones queued).
   * - DR-16
     - An rx reset while the port was disabled did not reach the FIFO's read side, which sat behind the
       shut port gate. After the next enable the read side kept its old pointers against a write side
       that had restarted from zero.
     - medium
     - The core side sees the rx reset through a 3-stage synchronizer on the ungated clock, and the
       port gate opens for it so that the read side is flushed.
     - test=resets (rx reset alone while the port is disabled, then enable).
   * - CR-1
     - With each partition counted at its own run's 21.1 mW, the top's static IR drop read 6.4% on VDD and
       12.3% on VSS against its 1.7% share. Each bump fed one 1.6 um M9 strap at a single point, over one
       M8 strap a rail every 50 um.
     - high
     - Each bump lands on a 16 um M9 pad of four straps, M8 straps stand every 6 um a rail, and the M6
       straps over the partitions stand at 5.4 um in pairs, one pair across the partition's middle. The
       power sources are generated from the same bump plan and cover every pad.
     - The top's whole sign-off run (ir, 0.78% and 0.92%) and ``make ir-sum``. Run record Top power grid.
   * - CR-2
     - The top's ``levels`` check read a partition run that had failed on ``record`` alone, and the top had
       no row in the run table, so the top could not pass.
     - medium
     - The partition runs whole before the top in ``make signoff``, and the top's row was recorded after
       the partition's passing run of the same build.
     - The top's whole sign-off run (levels, record) and runs/signoff.csv.
   * - CR-3
     - ``make signoff`` ran the sign-off command at both levels but none of the project's own checks or
       the clock report, and had never run from a clean checkout.
     - medium
     - ``make signoff`` runs both levels, the clock report, the hand-off and ``make checks``, and fails when
       any part fails. It is run from a clean clone.
     - The release record of the clean ``make signoff`` run.
   * - CR-4
     - Under a repeated pattern of 10 cycles of ``clean_ready`` at 0 in every 20 a port lost tones,
       although the pattern accepts a tone every 2 cycles against one every 5 needed.
     - medium
     - A run at 0 of 3 cycles or more squashes a tone for 13 cycles. With the 14-cycle bound counted to the
       first ``clean_valid`` and tones issued at most every 4 cycles, no pipeline serves a consumer ready
       half of the time with runs of 16, so the RTL is unchanged and the interface specification states
       the contract: ready in one of any 3 cycles, and one run of up to 16 cycles in 200.
     - test=backpressure (repeated patterns at the contract's corners, every tone checked). Run record
       Port back-pressure and error queue.
   * - CR-5
     - After a gap in the tone stream, update tones faster than one per 40 cycles were said to push out an
       error whose gain was still coming.
     - low
     - Gaps, rx resets and back-pressure within the contract leave at most four errors waiting. An error
       is pushed out only with update references closer than one per 40 cycles, together with a dropped
       engine request; the interface specification lists each case and its counters.
     - test=drops, a listed miss: it fails at a port with a lead of about 0.9 tone periods, which drops as
       a leading port does, and at five of eight slot phases the engine drops two requests where the
       table gives one, so the table is still to be corrected and the run is not in the sign-off's list.
       Run record Port back-pressure and error queue.
   * - CR-6
     - Five mutants survived at the partition and ten at the top.
     - medium
     - Checks derived from the specifications were added to the converge, references, resets and apb runs
       and the receive-reset check of every run; the design and the draw are unchanged.
     - Sign-off mutants at both levels. Run record Surviving mutants, which lists the eight that remain with
       their proofs.
   * - CR-7
     - CI took about 25 minutes against an aim of 20.
     - low
     - CI runs its four independent groups side by side at pinned thread counts.
     - Run record Continuous integration time (806 s from a clean clone).
   * - CR-8
     - The plan's size was below the synthesized design, and the top held 3,584 hold buffers with no
       account of their cause.
     - low
     - The plan gives the sizes of the synthesis at RTL freeze. The hold buffers are broken down by the
       endpoint they protect and the budget that causes each group. No budget changed, since the
       specification gives no reason to.
     - ``make hold-breakdown``. Run record Hold buffers and repair cells of the top.
   * - ECO-1
     - A burst of four update references in four consecutive tone periods made the engine drop one
       request, or two at five of the eight phases of its slot. A port at a lead up to about 1.5 tone
       periods then pushed out its oldest error, whose gain was on its way, and lost five errors and four
       gains (``+test=drops``, release 1.0 RTL: 0 of 32 cases pass).
     - high
     - The error queue holds eight errors (release 1.1, as an ECO). The engine holds at most four requests
       and drops the newest, so the errors beyond four belong to dropped requests and leave when the next
       gain of a newer subband reaches the head. The burst leaves at most six errors waiting at any lead
       and phase. The backlog that a burst leaves costs at most one more request, at the next wrap of the
       offset, and ordinary operation after it drops nothing.
     - ``+test=drops`` (32 cases: eight slot phases, leads from -4 to 12, a waiting request, the next wrap),
       in both run lists. Run record Release 1.1 ECO.
   * - ECO-2
     - The table of error drops gave the wrong counts in two places: the port's lead at which it dropped
       as a lagging port, and the requests that the burst drops at five of eight phases.
     - medium
     - The table is rewritten for release 1.1 case by case: the engine's count by the slot phase and a
       waiting request, each port's by the lead, the burst's own references at leads from 2 tone periods,
       and the next wrap, which the run showed to keep its second request when a decision falls between.
     - ``+test=drops`` checks every count exactly against the table and the testbench's engine model.
   * - ECO-3
     - A diagnostic build saw the status snapshot renewed in under 34.2 ns against the stated 36 to
       46 ns.
     - low
     - The specification was wrong and the RTL is unchanged: the handshake takes 2 to 3 ``pclk`` and 3 to 4
       core cycles between snapshots (22.9 to 33.9 ns), and the ``pclk`` copy is renewed on every third
       ``pclk`` edge.
     - Every run times the renewal at ``irq`` against the stated range; ``+test=wrap`` measures the core's
       snapshot interval from ENGINE_REQ_DROP. A synchronizer of three stages fails both.
   * - ECO-4
     - The 16-bit counters were checked past 2^14 only.
     - low
     - No design change.
     - ``+test=wrap`` reads PORTp_UNCANCELLED of all four ports and ENGINE_REQ_DROP at 0xFFF0, 0xFFFF,
       0x0000, 0x0001 and 0x0010. The counters that move at most once per engine slot are not taken through
       the wrap (testbench README).

   * - ECO-5
     - Mutants 11, 17, 25 and 110 survived with proofs that stayed undecided.
     - low
     - No design change. None of the four changes what the pins show, so no test can kill it: 11, 17 (18
       in release 1.1's draw) and 110 are proved invisible by pair proofs of their units, each shown to
       find a difference on a bad patch. Mutant 25 stays a survivor: its one difference, a store reset one
       edge earlier inside a core reset, rests on an argument and no proof.
     - ``tests/mutants/survivors.sh``. Run record Surviving mutants, section Release 1.1.
   * - PR-1
     - The partition's tree stage stops on any second clock gate, and builds trees only below the
       regional gate, on the ungated branch and on ``rx_clk``. A gain queue entry's gate would drive its
       201 clock pins directly, about 312 ps with a 657 ps edge at SS, against a 60 ps slew limit.
     - high
     - The stage finds the regional gate by its place beside the pin, lists every leaf gate's output for
       the tree builder, and pads and reports leaf branches apart from the regional sinks.
     - The partition's tree stage and ``make clock-report`` on release 1.2's layouts. Run record Release 1.2:
       power and area recovery.
   * - PR-2
     - The clock report counts every gate as regional, so the top would read 130 gates against six
       planned, and the leaf gates' clock pins, 150 to 180 ps after the regional gate, would break the
       gates' 25 ps arrival spread.
     - high
     - Only the first gate below a clock pin counts as regional. Leaf gates are reported apart, and their
       registers count behind their regional gate in the gated share.
     - ``make clock-report`` on release 1.2's layouts.
   * - PR-3
     - The enable budget took 60 ps of clock-to-output, below the Liberty's smallest entry (70.9 ps), and
       100 ps for the gate's early clock, and it left out the 30 ps setup uncertainty and the derate. At
       40 ps of clock slew and 3 to 6 fF the launch takes 103 to 125 ps, and the gate and one leaf level
       130 to 150 ps, which leaves about 600 ps where the plan gave 747.
     - high
     - The table is rebuilt from the Liberty with the uncertainty and the derate (597 ps left).
     - Setup at SS into every leaf gate's enable, in the partition's sign-off timing.
   * - PR-4
     - The plan named the error queue's enable as the longest. The replay entries' enable runs from
       ``issue`` through the reference lookup (a 16-to-1 selection of high fan-out, an 8-bit compare and a
       12-bit subtract), 13 to 16 levels or 520 to 700 ps against about 600. The plan also said every
       enable comes from the regional clock, where 16 of them start at the port's ungated enable
       register.
     - medium
     - The replay entries stay on the regional clock (0.26 mW a partition not saved). The plan says that
       the enables start on the regional or the ungated branch, which are balanced to one window.
     - The partition's sign-off timing (setup at SS into every leaf gate's enable).
   * - PR-5
     - Chains stitched by location put leaf-gated and regional registers side by side. With unbalanced
       leaf trees each such shift path needs hold repair, where scan shift already took 681 hold buffers
       at the top.
     - medium
     - Every leaf branch is balanced to the regional sinks (PR-1), so shift paths between them are
       ordinary paths of one clock.
     - Hold at FF in shift mode in both levels' sign-off runs, and ``make scan-sim`` through every chain.
   * - PR-6
     - In all ten runs of the locked testbench at most six error queue entries are ever valid. Entry 7's
       enable never rises and entry 6 never holds a valid error, so a stuck, inverted or misplaced enable
       on those two gates changes no output.
     - medium
     - No design change, and the testbench is locked for release 1.2. Such a mutant is listed as a
       weakness, as the queue's last entry was in release 1.1.
     - The partition's mutant run, which draws its own mutants. Run record Surviving mutants.
   * - PR-7
     - The duty table gave error queue entries at most 4.1%, where entry 1 is clocked in 4.70% of
       cycles, and entries 2 to 6 are clocked at every pop although at most two entries are valid.
     - low
     - The table is corrected. The enables stay the load enables of release 1.1, register for register,
       rather than adding the valid bits, which would save some pops but change which registers load.
     - The workload run that measured the duty, recorded in the run record Release 1.2: power and area recovery.
   * - PR-8
     - 3,216 registers at 1.14 uW draw 3.67 mW, where the plan said 3.8 mW.
     - low
     - The figures are recomputed for the 31 gates and 2,976 registers that remain after PR-4.
     - Power at the workload in both levels' sign-off runs.
   * - REL-1
     - The partition's hold fell from +13.4 to +6.0 ps in release 1.1, on a scan path between two new
       registers that the ECO's target netlist chained by name, and the stage's 5 ps repair margin did not
       act on it.
     - medium
     - Release 1.2 is laid out again from synthesis, and every chain is stitched by location after global
       placement. The hold repair's margin comes from the measured difference between the flow's hold
       and sign-off's.
     - Worst hold per level and mode at FF, and what sets it, in the run record Release 1.2: power and area recovery.
   * - REL-2
     - ``make signoff-1.0`` was not run after it was split out of ``make signoff``.
     - low
     - An earlier release is now rebuilt only from its own commit: ``make signoff-1.0`` and ``make
       signoff-1.1`` clone commit 288d368 or f13a599 into ``build/release-1.0`` or ``build/release-1.1``
       and run its ``make signoff``, the command that each release run ran from a clean clone. Release
       1.1's rebuild takes its record from commit 95ffdec, since f13a599 carries release 1.0's. The
       folder is a clone and not an archive, since the hand-off's manifest names the commit.
     - Both targets run once from clean clones of commit e1ad242: SIGNOFF PASS at both levels, clock
       report, hand-off and checks passing, every figure equal to its release's record (run record
       Releases, Rebuilding releases 1.0 and 1.1). Earlier tries failed the record check (f13a599's
       own record) and the hand-off (no commit in an unpacked archive), and led to both fixes.
   * - R12-1
     - No spare cells and no metal revision: a fix after tape-out, a revision bump included, needs every
       layer, since the ID register's value is folded into the read logic.
     - high
     - Release 1.3 places spare modules in both levels and reads ID[7:0] from strap pairs (specification,
       Spare cells and metal revision), and the metal-only ECO stage applies a change list on the routed
       database.
     - The metal-only trial of each level with ``base_layers`` frozen, judged by frozen, routing,
       antenna, drc, lvs and timing (run record Release 1.3: spare cells and metal revision).
   * - R12-2
     - The partition's worst hold was +3.9 ps at SS on ``gain_data[34]`` where the flow read +10.1 ps.
       The flow read the SDC before any parasitics and with SS and FF in one session, so its port
       budgets counted from a register 5.1 ps later than sign-off's reference at SS.
     - medium
     - The flow gives each corner a timing mode of its own and reads each mode's SDC with only that
       corner in view, after the parasitics. The routed repair keeps per-class margins where a class
       reads further from sign-off: 19 ps at the partition's SRAM inputs and 13 ps at the top's
       partition inputs.
     - ``make hold-classes``: flow against sign-off hold per path class and corner on release 1.3's
       layouts (run record Release 1.3, Hold by path class).
   * - R12-3
     - The references took 543 hold buffers at the top. A capture branch of their own failed sign-off
       setup by 5.1 ps in release 1.2, since the flow and sign-off took different registers as the
       budgets' reference.
     - medium
     - With R12-2's fix the branch is tried again: the fan-out's 108 capture registers hang on a root of
       their own from the hub, tuned 30 ps early at SS (``reference_lead``).
     - Reference hold buffers (``make hold-breakdown``) and sign-off setup and hold at the top in the
       release run (run record Release 1.3).
   * - R12-4
     - The top's leaf-level banks (status snapshot, covariance write data, counters, engine queue, about
       1.4 mW) are not gated.
     - low
     - Open. Release 1.4 changes the top's RTL only in the register file's APB outputs and status
       crossing.
     - Listed in the README's open items.
   * - R12-5
     - The locked testbench never fills error queue entries 6 and 7 (PR-6) and never moves the reference
       index between references (partition mutant 16).
     - medium
     - Release 1.3.1's testbench patch fills entries 6 and 7 and moves the index pins between
       references and while a port is disabled, at both levels.
     - Partition mutants 14 and 16 are caught in the draw, and the bench fails on patches of entry 6's
       and entry 7's enables and of mutant 16 (run record Testbench of release 1.3.1).
   * - SP-1
     - The floorplan check counted every SDFH as a scan register, so the 58 spare flops of a partition
       failed "registers on chains" and "scan enable tree".
     - high
     - A flop named ``spare_NN_sdfh_K`` is set aside only when it is on no chain and its SE comes from its
       own module's tie cell; it is counted under its own item "spare flops".
     - ``make check-floorplan-ec_port`` and ``check-floorplan-soldotna_ec`` pass on release 1.3, and
       ``make check-floorplan-bad`` fails the item on a spare flop whose SE is on ``scan_en``.
   * - SP-2
     - With SE and SI tied high a joined spare flop shifts SI forever and never takes D, while timing
       still passes on its D pin.
     - high
     - SE is tied low with CLK and D; only SI is tied high. The ECO's change list parser refuses a flop
       join that leaves SE on anything but its low net.
     - The trial's flop joins CLK and D with SE low; the parser's bad case.
   * - SP-3
     - The ECO stage's script in the flow's library and its hook enter every stage's content stamp, so an
       edit of either rebuilds the release's layouts underneath the ECO's start.
     - medium
     - The stage's script stands outside the flow's library, and the stage copies its start into its own
       folder and writes the start's sha256 into its report.
     - The trial's start.sha256 of each DEF equals the release run's hand-off manifest entry.
   * - SP-4
     - Once the RTL's REVISION follows a metal revision, the strap check, which wanted every bit on its
       TIELO, stops placement; equivalence can't tell a live strap from a dead one.
     - medium
     - The strap check takes each bit's value from the RTL's REVISION, carried into the flow's setup.
     - The strap check at every stage of release 1.3 ("revision 0x00"); the ECO stage, which changes a
       strap on purpose, does not run it.
   * - SP-5
     - The interface specification promised straps on the lowest layers, which nothing bounded, and a
       pair could be split by legalization.
     - medium
     - The pairs are placed beside their reader and kept don't-touch. The ECO stage gives a strap's net
       the layers M2 and M3, and its report lists the layers whose shapes changed on each net.
     - The top's trial: the strap net ``u_regs._0774_`` changed on M2, M3 and their vias only (run record
       Release 1.3: spare cells and metal revision).
   * - SP-6
     - The ECO's sign-off configurations repeated every setting of the release's, so a later change of one
       would leave the ECO judged by old settings.
     - medium
     - Shared settings stand once and are included by both.
     - ``signoff validate`` on all four configurations.
   * - SP-7
     - The top's trial reads the release partition, not the ECO'd one.
     - low
     - Stated in the run record; a release carrying both ECOs runs the top's with the ECO'd partition.
     - Run record Release 1.3.
   * - SP-8
     - The block's cell count had no spare count to set apart, and its bad case no spare file.
     - low
     - ``make block-cells`` reads each level's spare report and gives logic and spares apart; the bar
       holds for the total. Its bad cases include a missing spare file.
     - ``make block-cells`` and ``make checks-bad``.
   * - SP-9
     - The flow's constraint check passed over any spare flop's clock pin by name.
     - low
     - Only a spare flop's CLK pin on its own module's low net is passed over.
     - The flow's constraint check at every stage.
   * - R13-1
     - The partition's worst hold is +3.6 ps at SS on ``ref_data[22]``, where the flow read 0.98 ps
       after its routed repair, under the stage's own 3 ps margin, and did not pad it.
     - medium
     - Traced on release 1.3's databases: the port budgets count from the register nearest the mean
       clock arrival, chosen anew at each reading of the SDC. The repair stage read +4.32 ps against one
       register, and every later session +0.98 ps against another 3.31 ps earlier. The next base-layer
       release times the repaired layout again with the SDC read anew, repairs until every scene meets
       the margin, and gives the reference inputs a class margin. Release 1.3.1 froze the partition, and
       release 1.4 lays it out again with the flow's margins unchanged, so the fix is not taken.
     - Run record Partition timing of release 1.3 (the repair stage replayed byte for byte, the path at
       each stage and corner).
   * - R13-2
     - ``make hold-classes`` fails at the partition by 0.06 ps on the SRAM inputs at SS, where they have
       93 ps of slack.
     - low
     - Listed as it is. The class margin is not changed on this release's data.
     - Listed in the README's open items.
   * - R13-3
     - The metal trial's DRC is sign-off's sample of windows, and nothing showed whether the changed area
       was in it.
     - medium
     - ``make drc-windows`` reads the boxes of the checked windows from the sign-off run's window files
       and looks up every routed point of each touched net in them. The router's own rule count on the
       routed layout is recorded.
     - Release 1.3.1's sign-off run and ``make drc-windows`` (run record Release 1.3.1: READY interrupt
       in metal); ``make drc-windows-bad``.
   * - R13-4
     - The run record of releases quoted the sign-off command's message that names the folder beside the
       project.
     - low
     - The record says that the lock check had no lock to compare in the rebuilt folder.
     - runs/release.rst.
   * - R13-5
     - The partition's setup fell by 4.7 ps on the canceller's multiplier path from release 1.2 to 1.3.
     - low
     - Traced with R13-1: placement, wires and clocks of the path are those of release 1.2 within 2 um
       and 1.4 ps; the repairs chose other cells, and cross runs of each release's clock tree stage on the
       other's placement spread over 23 ps, so the fall lies within the repair's spread. No flow change.
     - Run record Partition timing of release 1.3.
   * - MR-1
     - With ``pclk`` stopped across a core reset and started more than 127 core cycles after the release,
       the valid flag crosses one edge before the first new snapshot, STATUS reads the last snapshot's
       CORE_READY 1 for one cycle, and READY is set before the core is ready and again when it is (4
       false of 16 rises in 12 resets, in the reviewer's RTL simulation).
     - high
     - The ready bits wait for a snapshot loaded while the valid flag is set (``snapshot_fresh``), in the
       RTL and in the change list from module 47's spares; the specification states the case.
     - The testbench's ready run with ``pclk`` stopped across core resets, the bench on
       ``top_ready_fresh_snapshot_ignored.patch``, and equivalence of the change with the RTL.
   * - MR-2
     - The Makefile named the testbench patch before it existed, and the locked bench fails on the new ID,
       the 14-bit IRQ_ENABLE and READY set after each reset.
     - medium
     - The patch covers the specification's cases, changes those expected values and removes no check.
     - The release run's bench at both levels (run record Testbench of release 1.3.1).
   * - MR-3
     - The four new registers are off the chains, and READY's enable gates the only observation path of
       the OR of the other interrupt bits into ``irq``; the floorplan check's test cost counts only the
       flops' D cones.
     - medium
     - Release 1.4 lays the top out afresh, and the four registers are RTL registers on the chains
       (interface specification, section Scan). No test generation was run.
     - The floorplan and scan check and ``make scan-sim`` of release 1.4's release run.
   * - MR-4
     - The change list's head named a clock leaf for ``irq_enable[12]`` that does not reach it.
     - low
     - The head names only the register that the leaf reaches.
     - eco/metal/soldotna_ec.changes.
   * - MR-5
     - Two new tables of the interface specification rendered with stray rows, and one line ran past 150
       characters.
     - low
     - Both tables have one-line cells, and the line is wrapped.
     - docutils reads both documents without a message.
   * - MR-6
     - The specification gave two bounds for the first snapshot after ``presetn`` and did not describe
       release 1.3.1.
     - low
     - One bound, that of the Resets table. The plan's section Releases describes release 1.3.1.
     - doc/interface.rst and doc/plan.rst.
   * - MR-7
     - The equivalence proof came from a development folder and holds ``scan_en`` at 0.
     - low
     - The release run proves the netlist of ``build/metal-eco`` and shows the proof failing on a wrong
       change list. Shift mode rests on the floorplan check's chains and the scan shift simulation.
     - ``make build/soldotna_ec/equiv/metal-eco/pass`` and ``make metal-eco-equiv-bad`` in the release
       run, sign-off's equiv and rtl, ``make scan-sim`` in ``make checks``.
   * - F-1
     - A tone held in a port through an 11,000-cycle stall of ``clean_ready`` waited once the references
       had run 2,048 indices past it, and was cancelled 9,465 cycles later with the next symbol's
       reference of its index: the reference buffer read a tone's age from ``(latest - t) mod 4096``.
     - high
     - Positions counted along the reference and tone streams, an old flag once a tone is a symbol
       behind, and entries matched by position (interface specification, Reference rule).
     - Testbench run test=ages, its first part; the partition probe's stall, skip, pause and refstop cases.
   * - F-2
     - Gains and errors queued across half a symbol were compared by ``(e - g) mod 512``, so a gain met
       an error of another symbol as the older, or paired with it (ADAPT cleared for 0.58 symbol, for
       one symbol less two subbands, gains left waiting across a pause of both streams).
     - high
     - Each queued gain and error carries its age in symbols of the port's references, up to 3, and the
       heads are compared by ``subband - 512 age`` (interface specification, Adaptation).
     - Testbench run test=ages, its second part (whose part B does not reach the cross-symbol
       pairing); the probe's adapt_half, adapt_whole, adapt_sat, gain_sat and pause_gain cases.
   * - F-3
     - In the disable drain every gain was queued while ADAPT was 1, so gains with no waiting error
       pushed others out and were counted (PORT2_GAIN_DROP +2 and IRQ_STATUS bit 6).
     - medium
     - In the drain a gain is queued only when an error of its subband and age waits.
     - Testbench run test=ages, its third part; the probe's drain, drain_newer and drain_gain_first cases.
   * - F-4
     - ``prdata``, ``pslverr`` and ``irq`` were registers reset through the ``pclk`` synchronizer, so
       they cleared only at the next ``pclk`` edge after ``presetn`` (18 of 18 reads returned data).
     - medium
     - The three outputs are ANDed with the synchronizer's output, which falls at the assertion.
     - Testbench run test=apb, its last part.
   * - F-5
     - The first counter snapshot after ``presetn`` had waited through the reset, so a read 62 ns
       after the release returned the count at the assertion.
     - medium
     - The first snapshot that ``pclk`` sees after its reset is acknowledged without a load.
     - Testbench run test=apb, its last part (the lag figure of its counter reads).
   * - P14-1
     - In the cycle after the first reference since a clear, the head register held a position formed
       before it, so at a lead of -2 or -4 at the start every tone passed uncancelled until the next
       flush (596 of 596).
     - high
     - The head is valid only once its position was formed with a reference written.
     - The probe's first_lead cases and ``make port-probe-bad``.
   * - P14-2
     - Tones chained more than half a symbol ahead of the references took their position from the
       index, so a plan jump of 2,100 indices at lead -4 passed 15 tones before their references.
     - medium
     - Only a tone more than 3,072 ahead was placed from its index; release 1.5 drops that rule (G-1).
     - The probe's skip_neg2 case.
   * - P14-3
     - The write hold compared a 4-bit visit number, which wraps after 16 visits.
     - low
     - Each queued error carries a flag that closes when a visit starts after its own.
     - The probe's cases and the bench's runs at both levels.
   * - G-1
     - In a plan of indices 0 to 63 and 4000 to 4095 at a lead of -4 to -1 tone periods, tone 4000 was
       chained about 3,940 ahead of the last reference (60 to 63) and placed again from its index, a
       symbol early, so it and the tones behind it passed uncancelled (171 of 480 at lead -4).
     - high
     - No tone is placed again for being far ahead. A tone is placed from the streams only as the
       first after a clear or as an old tone after the FIFO ran empty under an old predecessor.
     - The probe's jump_m4 to jump_m1 cases. Testbench part A (plan 0..63 and 4000..4095).
   * - G-2
     - After an enable at lead 10 in the same plan, the first tone (index 59) had its reference before
       the port opened. Placed from its index it came out 150 ahead, waited for the next symbol's
       reference 59, the FIFO filled and the source dropped about 140 tones.
     - high
     - Every reference at the pins is counted, written or not, and its entry records its position. The
       first tone finds its reference recent without data and passes uncancelled at once.
     - The probe's jump_enable cases. Testbench part B.
   * - G-3
     - After a stall of more than a symbol at lead -3, the step from the last held tone to the first
       tone taken afterwards was counted modulo 4096 and the tone inherited the old flag, so 7 current
       tones passed uncancelled.
     - medium
     - The rx side counts the symbols of the offered tone stream, taken or not, and the count goes
       through the FIFO with each tone. Only a tone with no symbol begun since an old one inherits its
       flag.
     - The probe's stall_whole_m3 case. Testbench part C.
   * - G-4
     - A gain's age was read from its subband against the last reference's. With symbols of two
       subbands the references were back at subband 0 when its gain came, so the gain was placed a
       symbol too new and its own error was dropped (ERROR_DROP +2 by symbol 3).
     - high
     - An error's age comes from its tone's position, a gain's from a log of the update references
       written, matched by subband in the order of the engine's requests.
     - The probe's short16 and short24 cases. Testbench part D.
   * - P15-1
     - With the FIFO empty for a cycle before each tone, as at the full rate, the rule for an old tone
       after a gap placed a tone held in the FIFO through a stall afresh, ahead of the references, so
       it waited for a later symbol's reference (probe stall_whole, 12 errors).
     - high
     - The gap counts only when the FIFO is empty while the tone read before is already old.
     - The probe's stall_whole and stall_whole_backlog cases.
   * - P15-2
     - After an rx reset in the middle of a stall, the first tone after the flush waited at the FIFO's
       read side until its reference was long gone, and was then placed ahead (probe rxrst_stall).
     - medium
     - A tone that has waited at the read side while more than 16 references were counted is stale and
       is placed behind unless its reference is recent.
     - The probe's rxrst_stall case.
   * - P15-3
     - The rule for a tone whose reference came before the count began misplaced the first tone after
       an enable when the references had paused across it at lead -4 (probe enable_refpause, 2,237
       errors).
     - high
     - That rule holds only while at most 16 references have been counted since core reset.
     - The probe's enable_refpause case.
   * - P15-4
     - A simplified test for that rule compared positions modulo 8192 and failed when the first
       references stepped 2,000 indices each (probe first_after_flush).
     - low
     - The distances from the last reference are compared instead.
     - The probe's first_after_flush case.
   * - P15-5
     - When the engine dropped the last update request before a pause (symbol 8, subband 0), the next
       gain of subband 0 took that request's logged entry, paired with its waiting error and dropped
       its own, so the update mixed two symbols at every port (testbench run test=ages).
     - high
     - A logged update reference expires 320 to 384 cycles after it was logged, beyond the engine's
       gain delay.
     - Testbench run test=ages.
   * - P15-6
     - The sign-off's mutant check of the partition caught 24 of 30 (80%): a log entry left uncleared
       (17) and one error entry's age increment with bit 0 inverted (20) kept the top-level bench's
       counts exact.
     - medium
     - A pin-level bench of the partition (tests/port_stat) with gains 80 to 250 cycles after their
       update references counts every update and drop at the pins.
     - The sign-off's coverage and mutant checks of ec_port, which run it.
   * - H-1
     - In a plan of 16 references a symbol at lead 12, the first tone after an enable (tone 15) was read
       after the next symbol's reference 15, found it recent in its entry, and was placed on it and
       cancelled with it. Every later tone was chained a symbol ahead (1,642 tones over enables at leads
       12 to 15).
     - high
     - A port keeps a pairing offset between the rx side's count of offered symbols and the reference
       positions from its first placement until core reset or an rx reset, so an enable places nothing.
     - The probe's enable16 cases. Testbench part for input A.
   * - H-2
     - In the same plan at lead -4, the first tone after an rx reset (tone 0) was placed where entry 0
       recorded the previous symbol's reference 0, 12 references back, and every later tone followed it
       (505 tones over resets at leads -4 to -1).
     - high
     - A placement takes no candidate that is not after the last tone with a position, and waits for the
       later candidate among the next 5 references. With two candidates it takes the side of the last
       tone placed or paired.
     - The probe's rxrst16 cases. Testbench part for input B.
   * - H-3
     - In a plan of 32 references a symbol, a stall of 560 cycles held tone 0 of a symbol in the FIFO
       while the references ran four symbols on, and the 2-bit count put it on reference 0 of four
       symbols later. A stall of 525 cycles lost four symbol begins between two tones taken, and the
       next tone read as old with its reference in the buffer.
     - high
     - The position comes from the offered count and the offset, not from a count between tones, and the
       FIFO keeps its write pointers at the last three reference symbol begins, so a tone held three is
       old.
     - The probe's stall32 cases. Testbench part for input C.
   * - H-4
     - With the engine dropping the requests of 1,360 and 1,400 (subbands 0 and 1), the gain of subband 1
       for the reference of 1,334 left the dropped entries in the log, and the gain of subband 0 for the
       reference of 1,464 took the entry of 1,360 and paired with its error.
     - high
     - The engine flags each update reference that it does not queue to the ports (``ref_dropped``), and
       a port logs only the others, counted whether written or not, so every gain takes its own
       request's entry.
     - The probe's drop16 case. Testbench part for input D.
   * - P16-1
     - A check of the pairing against a fresh tone that was old re-placed a tone that had waited at the
       FIFO's read side through a disable drain, took a reference counted after its transfer as the
       earlier candidate and set the offset a symbol ahead (probe enable16_l12, 1,592 errors).
     - high
     - Only a tone that arrived in an empty FIFO and was read within one reference is checked, a tone is
       placed once, and the placement counts the references that came while its tone waited.
     - The probe's enable16 cases.
   * - P16-2
     - A tone taken just after a reference symbol began, at lead 4, and held through a stall of 3.5
       symbols wrapped its distance after two more begins and read as ahead. The check of the pairing
       took it for a lost pairing and placed it two symbols off, and 7 current tones after it passed
       uncancelled (probe stall32_560).
     - high
     - A tone that waited two begins and reads as ahead is old, and no tone that waited two begins is
       checked against its pairing.
     - The probe's stall32 cases.
   * - P16-3
     - In the disable drain at lead 12, the tone left at the FIFO's read side aged while it was not read,
       was taken for a lost pairing and placed on the next symbol's reference, and set the offset a
       symbol ahead; the disable then discarded it, and every tone after the enable was cancelled with
       the next symbol's reference (testbench, idle run, enable ahead).
     - high
     - Placements run only while the port reads new tones, and only a tone that arrived in an empty FIFO
       and was read within one reference is checked against its pairing.
     - Testbench, idle run, enable ahead. The probe's enable16 cases.
   * - P16-4
     - The FIFO cleared the age of every entry below its read pointer in every cycle, since the
       difference was taken in 4 bits, so a tone held 3.5 symbols was read with age 0 and each tone
       behind it waited for a placement of its own (testbench, backpressure run, 560-cycle stall).
     - high
     - The per-entry ages gave way to the write pointers at the last three reference symbol begins.
     - Testbench, backpressure run, stalls of three symbols. The probe's stall32 cases.
   * - P16-5
     - A reference of the tone's index counted in the 4 cycles before a placement began was taken as later
       than the tone's transfer, so at a lead of 0 on 16 references a symbol the previous symbol's
       reference of the index, at lead 16 and outside the accepted leads, became the earlier candidate and
       a tie could choose it. Found by reading; no run showed it, since after an rx reset the order bound
       excludes that reference.
     - medium
     - Only a reference counted while the tone waited at the FIFO's read side is later than its transfer.
     - The probe's rxrst16 cases, lead 0 among them (passes with and without the change).
   * - P18-1
     - In a plan of 16 references a symbol at lead -3, a source that withdrew ``tone<p>_valid`` for 16 tone
       periods after tone 10 and resumed at tone 11 of the next symbol left the count a symbol short. The
       tone read 13 references behind ``latest`` with its entry holding that index from the symbol
       before, so no placement fired and it and every later tone were cancelled with the previous
       symbol's reference.
     - high
     - In plans of at most 20 references a symbol, a tone read at once that reads two or more references
       behind its own entry's reference while the port's side is ahead, or ahead while the side is
       behind, is placed; the side also follows tones that waited ahead and placed tones.
     - Testbench, idle run, withdrawal across a symbol begin. Partition bench, twelfth sign-off run. The
       withdrawal survey's pairing check.
   * - P18-2
     - Partition mutant 23 (the placement's second-entry flag, inverted where the seventh reference back
       matches) survived every bench, since no run placed a tone whose own reference came while it
       waited in a plan where its index's reference of the symbol before was 7 references back. Found
       by comparing the mutant bench's outputs with and without the mutant. The RTL meets the
       specification there: after core reset the port takes the earlier candidate, and so pairs every
       later tone with the symbol before's reference for the whole run.
     - low
     - None to the RTL: the start-up rule is the specification's. The case is listed open.
     - Partition bench, ``+tones=7 +period=8 +lead=0 +withdraw=0 +withdraw_len=10 +ref_skew=2
       +start_earlier``, a sign-off run (fails under mutant 23).
