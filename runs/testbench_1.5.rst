Testbench of release 1.5
========================

The bench of release 1.5 is the locked bench with the patches of releases 1.1, 1.3.1 and 1.4 and then
eco/tb_1.5.patch, copied to build/src/tb by ``make build/src/tb/done``. The patch brings the model's
reference rule to the interface specification of release 1.5 (sections Reference rule and Adaptation) and
adds four tests, each as the last part of an existing run and each from power-on, since the sign-off's
design check allows 12 runs a bench. It sets the expected ID to 0x5EC4_0300 and lets the long streams of
uncancelled tones in the apb and wrap runs start without references for their first 64 positions (see
Changed expectations). The bench's README in the patched copy describes the model and each part.

.. table:: New parts

   ==================== ================ ===================================================================
   part                 run              stimulus
   ==================== ================ ===================================================================
   lead range           ``references``   leads -4 to 15 tone periods, each port its own, three symbols of
                                         160 tones (indices 0 to 63 and 4000 to 4095) at each
   enable behind        ``idle``         port 1 disabled and enabled again at lead 10, six trials, the
                                         port opening as the references pass index 4002 to 4005
   held past a symbol   ``backpressure`` ``clean0_ready`` at 0 for 22,000 cycles at lead -3
   short ages           ``converge``     8 symbols of subbands 0 and 1 with 4 empty positions, then 12 of
                                         subbands 0 to 2, lead 4
   ==================== ================ ===================================================================

Every run was made with the simulator's command of tools/tools.mk (``CHECK_SIM``, two threads instead of
four), the bench's file list of the README's Running section and ``+period_ns=0.9765625``, four runs side
by side. Seed 1 (the default) was used for every run. Seeds 2 and 3 were used for the references, idle,
backpressure, converge and ages runs on the new RTL, and seed 2 for the references, idle, backpressure and
converge runs on release 1.4. Release 1.4's RTL is that of commit ee05f1b (unchanged since commit 42ae787),
run from a copy outside the tree with the same patched bench. The new RTL is that of commit a5f4447.

The lead range sets the receive clocks to exactly ``core_clk / 5``, with rising edges 0.1 ns after the
core edges of the reference grid for leads up to 7 and 0.1 ns before them above it, so each measured lead
is within 0.02 tone periods of its value (-3.98, -2.98 and so on to 7.02, then 7.98 to 14.98). All 20
leads were run, three symbols each. Held past a symbol runs its receive clocks the same way at lead -2.98.

Results of the new parts
------------------------

.. table:: New parts on both RTLs, seed 1

   ==================== ============================================================================ ======
   part                 release 1.4 (ee05f1b), first failing lines                                   1.5
   ==================== ============================================================================ ======
   lead range           FAIL: ``port 0: symbol 0 tone 4012 (subband 501) clean 80f46801b7ce, y       PASS
                        80f46801b7ce, 0 reference(s) possible, uncancelled not allowed``, then
                        ``lead range port 0 at lead -4: PORT0_UNCANCELLED +45 of 483 tones``
   enable behind        FAIL: ``port 1: symbol 9 tone 57 (subband 7) clean 4db90830c6c9, y           PASS
                        3e02aece9dea, 0 reference(s) possible, uncancelled allowed``, ``enable
                        behind trial 1: tone 57 first valid 761 cycles after its transfer, at most
                        22`` and ``port 1 lost 145 tones at the source after the enable``
   held past a symbol   FAIL: ``port 0: symbol 2 tone 596 (subband 74) clean 4448a7d02dea, y         PASS
                        7fffffb79f32``, then ``held past a symbol: PORT0_UNCANCELLED +18, expected
                        the 11 held tones behind the output register``
   short ages           FAIL: ``port 2: symbol 4 tone 0 (subband 0) clean 222ceff334ac, y            PASS
                        371e72031bdd, 1 reference(s) possible, uncancelled not allowed, 2 update(s)
                        pending``, then ``PORT0_UPDATES 14, expected 16`` and ``PORT0_ERROR_DROP 2,
                        expected 0`` at every port
   ==================== ============================================================================ ======

Each run fails on release 1.4 in its new part alone, with no error before it, also with seed 2, and
passes on the new RTL with seeds 1 to 3.

.. table:: Lead range, PORTp_UNCANCELLED of 483 tones a lead, seed 1

   ======== ====== ====== ====== ====== ============
   RTL      -4     -3     -2     -1     0 to 15
   ======== ====== ====== ====== ====== ============
   1.4      45     30     15     3      0
   1.5      0      0      0      0      0
   ======== ====== ====== ====== ====== ============

On release 1.4 tone 4000 is read while the last reference is 60 to 63, a step of 3,937 positions, which
is more than three quarters of a symbol ahead, so it is placed from its index behind them and passes
uncancelled, and so do the tones chained to it, 15, 10, 5 and 1 a symbol at leads -4 to -1. The ports
lose 6, 5, 3 and 1 updates with them (PORTp_GAIN_DROP). The model judges a tone over a decision window of
16 cycles, which at a negative lead holds the tone's own reference and the next two, so it accepts most of
these tones as uncancelled. It flags 17 of the 45 at lead -4 and 4 of the 30 at lead -3, and the counts
catch every one. On the new RTL every tone at every lead was cancelled, with 60 updates and no drop at each
port.

.. table:: Enable behind, seed 1 (reference at the pins as ``tone1_ready`` rose, first tone taken, PORT1_UNCANCELLED)

   ====== ============================== ==============================
   trial  1.4                            1.5
   ====== ============================== ==============================
   0      55, tone 46, +7                55, tone 46, +7
   1      4002, tone 57, +18             4002, tone 57, +7
   2      4005, tone 60, +14             4003, tone 58, +7
   3      4005, tone 60, +14             4006, tone 61, +7
   4      4006, tone 61, +15             4006, tone 61, +7
   5      4007, tone 62, +15             4008, tone 63, +6
   ====== ============================== ==============================

The first trial opens the port earlier, as reference 55 passes, and measures the time from the write to
``tone1_ready`` (59 cycles). Release 1.4 passes it, since the first reference written is within half a
symbol of the tone. In
trials 1 to 5 release 1.4 places the first tone from its index against the first reference written after
the enable, about 150 positions ahead, so it waits about 760 cycles for the next symbol's reference of its
index, ``tone1_ready`` falls and 145 or 146 tones are lost at the source, and the tone is then cancelled
with that reference. One of the later tones of trial 1 left with its Q part saturated at 0x800000
(-8,388,608). On the new RTL the first tone left uncancelled within the bound of 22 cycles in every trial,
the tones whose references came while the port was closed passed uncancelled, and no tone was lost.

In held past a symbol both RTLs held 12 tones on port 0, one of them in the output register, the last out
45 cycles after ``clean0_ready`` returned against a bound of 53, and lost 5 at the source while the
backlog drained. The new RTL counted the 11 held tones behind the output register and no more. Release
1.4 counted 7 more, the first tones taken after the stall, which it chains to the held ones by their index
step of about 300 and so takes as a symbol behind. The model flags the tones of port 0 from tone 596 of
symbol 2 on, which release 1.4 cleaned with coefficients that the model does not hold.

In short ages release 1.4 counted PORTp_ERROR_DROP +2 and 14 of 16 updates at every port in the phase of
two subbands, and passed the phase of three subbands (36 updates, no drop). A gain of subband 0 that
arrives after the references have returned to subband 0 is queued with age 0 on release 1.4, while its
error has aged by the wrap, so the two are dropped as unequal. The new RTL applied all 16 and all 36
updates with no drop and no request dropped by the engine.

Existing runs
-------------

.. table:: The twelve runs on the new RTL (a5f4447)

   ================ ========== ==============================================================================
   run              seeds      result
   ================ ========== ==============================================================================
   workload         1          PASS
   backpressure     1, 2, 3    PASS
   resets           1          PASS
   references       1, 2, 3    PASS
   config           1          PASS
   idle             1, 2, 3    PASS
   converge         1, 2, 3    PASS
   apb              1          PASS
   drops            1          PASS
   wrap             1          PASS
   ready            1          PASS
   ages             1, 2, 3    FAIL in its first part (stall run), where the pause begins: ``port 1: symbol
                               10 tone 0 (subband 0) clean 3a80bf35d0f4, y 7fffff3b487f, 1 reference(s)
                               possible, uncancelled not allowed, 1 update(s) pending``, then ``pause:
                               PORT1_UPDATES 3228, model 3226 to 3226``; parts two and three pass
   ================ ========== ==============================================================================

On release 1.4 with the patched bench the existing parts of every run pass, and apb and ready fail on the
ID (``ID read 0x5ec40200, expected 0x5ec40300``).

The ages run fails at every port and every seed at the same point. The stall run's skipping plan ends with
three tones of symbol 8, whose reference 0 is the update reference of subband 0 and follows the update
reference of subband 511 by one tone period, with the offset's wrap from 7 to 0. The engine finds its queue
full and drops that request, as the model's engine does. On port 1 the update reference is logged at edge
70,614 and the error of subband 0 is queued at edge 70,649 with age 0, and no gain of subband 0 follows
before the stream stops. The pause part starts with symbol 9, whose update reference of subband 0 (index 1)
is logged at edge 73,249 and whose error is queued at 73,284 with age 0. The gain of that request arrives at
73,322 and takes the oldest logged update reference of subband 0, which is symbol 8's, so it is queued with
age 1 and pairs at 73,324 with symbol 8's error, which the wrap has aged to 1. Symbol 9's error is then
dropped at 73,365 when the gain of subband 1 arrives. The port thus applies symbol 9's gain with symbol 8's
error and loses symbol 9's own pair, and the tones of subband 0 from symbol 10 on differ from the model at
all four ports.

That RTL's log kept the entry of a dropped request until a later gain took a newer entry, and the
interface specification's section Error queue drops has the next symbol's error pair with that symbol's
gain. The RTL of commit 3aec902 lets a logged entry expire 320 to 384 cycles after it was logged, longer
than the engine takes to return a gain, and the ages run then passes (below).

Sign-off bench check
--------------------

The sign-off command was run on the worktree with the new RTL (a5f4447) and the final patch, one level at a
time, with ``signoff run -j 4 signoff/LEVEL.toml --only bench --out build/signoff-LEVEL-bench``. It builds
the bench in Verilator 5.046 and runs it with seed 1.

.. table:: Sign-off bench check, new RTL

   ================ ================================================================================
   level            result
   ================ ================================================================================
   ec_port          FAIL: bench 15 of 16 (736 s), ``run/test=ages: BENCH FAIL``, first error at tone 0
                    of symbol 10 on port 3 as above; the other 11 runs pass
   soldotna_ec      FAIL: bench 19 of 20 (759 s), the same ages run and error; the other 11 runs pass
   ================ ================================================================================

With the RTL of commit 3aec902 and the same patch the sign-off bench check passed at both levels,
``signoff run -j 4 signoff/LEVEL.toml --only bench --out build/signoff-LEVEL-bench15`` in the working
tree: ec_port 16 of 16 items (720 s) and soldotna_ec 20 of 20 (754 s), all twelve runs passing.

Both report ``bench_tone_cycles=5``, ``bench_update_cycles=40``, ``bench_presetn_first_load_min_ns=82.2``
and ``bench_presetn_first_load_max_ns=98.4``. The design check of ec_port passes (14 of 14,
``--only design``) with the twelve runs unchanged. The twelve runs took 36 s together there, the longest
ages at 9.0 s and wrap at 8.6 s.

Changed expectations
--------------------

- ID reads 0x5EC4_0300 (base revision 0x03, metal revision 0x00), in the apb and ready runs.
- The model counts every reference at the pins from the release of core reset, written or not, and a
  reference counted without a write still takes its entry, whose data are then invalid. A tone may pass
  uncancelled once a reference counted since core reset is ahead of it, it is old from 4096 to 12287
  behind, and a distance from 12288 on is ahead.
- A tone takes the upper bits of the tone read before it plus the symbols begun along the offered stream,
  which the model counts at every ``rx_clk`` edge with ``tone<p>_valid`` at 1. The placement from the
  streams no longer follows the step more than 3,072 ahead. It follows the table of the interface
  specification for the first tone after a disable, an rx reset or a core reset, and for a tone that would
  be old after the FIFO was empty while the tone before it was old, through every reference counted while
  the tone waits at the FIFO's read side, with the stale case after 16 of them.
- The model decides a tone's position when the tone leaves, from the time at which the tone before it was
  read, and keeps up to four positions where that is open. The FIFO counts as empty from the read of the
  tone before until this one can be seen. Release 1.4's model took it as empty only when no tone was in
  the port at the transfer. The reference ring holds 16,384 references instead of 4,096, since a tone held
  for 22,000 cycles is judged against references 4,400 positions back.
- The long uncancelled streams of the apb and wrap runs have no reference for their first 64 positions.
  After a core reset the first tone's reference, counted 64 references before it, is no longer recent, and
  the placement table puts the tone a symbol ahead. With the stream of release 1.4 the new RTL held that
  tone until it was stale, the FIFO filled and 13 tones were lost at the source, and the wrap run failed on
  its exact counts (``PORT0_UNCANCELLED 0xffe3 after 65520 uncancelled tones``, the model agreeing).
  Without those references the first tone comes before every reference counted and is placed behind them.
  The counts expected are unchanged.
- The watchdogs of the references and idle runs are 200 us (80 us before), of the backpressure run 200 us
  (60 us before).

No check was removed.

Not tested
----------

- The bench does not model the gain log of the Adaptation section. It takes every update as made with its
  own tone's gain, which the RTL of commit 3aec902 meets in every run; a request dropped within 320 cycles
  of the next request of its subband, with no other gain between, is not driven.
- At a negative lead the model's decision window of 16 cycles holds a tone's own reference and the next
  two, so it cannot tell a tone that passed uncancelled from one cancelled while its reference was being
  written. The lead range and held past a symbol parts rely on PORTp_UNCANCELLED there.
- No part sends a placed tone more than 16 references after its own reference, where the placement table
  puts it a symbol ahead until it is stale. A scratch stimulus outside the bench, short symbols from
  power-on at leads 16, 17, 20 and 24, held the first tone up to 101 cycles from its transfer to its first
  ``clean_valid`` and then passed it uncancelled on the new RTL, as the model has it.
- The lead range covers leads within 0.02 tone periods of each integer, not the fractions between them.
- The new parts were run in the four-state simulator only. The sign-off's bench check runs the whole bench
  in Verilator (above).

Partition probe
---------------

The partition probe (``make port-probe``) gained 11 cases for the same inputs at the partition, each judged
against the true stream positions. They were run with ``scripts/port_probe.py`` and the simulator's
``UNIT_SIM`` command, seed 1, on release 1.4's RTL (commit ee05f1b, from a copy outside the tree, with the
new probe files) and on the RTL of commit 3aec902, which passes all 51 cases.

.. table:: New probe cases

   ================== ====================================================== ============= ==========
   case               input                                                  release 1.4   3aec902
   ================== ====================================================== ============= ==========
   jump_m4 to jump_m1 plan 0..63 and 4000..4095, leads -4 to -1              FAIL, 150,    PASS
                                                                             100, 50 and
                                                                             10 errors
   jump_p15           the same plan at lead 15                               PASS          PASS
   jump_enable_a to c the same plan at lead 10, the port opened at cycles    PASS, FAIL 12 PASS
                      4,290, 4,300 and 4,310                                 and 11 errors
   stall_whole_m3     consecutive indices, lead -3, ``clean_ready`` at 0 for FAIL, 7       PASS
                      22,000 cycles                                          errors
   short16, short24   subbands 0 and 1 with 4 empty tone periods, subbands 0 FAIL, 399 and PASS
                      to 2 at full rate, lead 4                              499 errors
   ================== ====================================================== ============= ==========

On release 1.4 the first errors are those of the faults: ``tone G4000 ... passed uncancelled before its
reference was written`` (jump_m4), ``tone G20535 (sym5 idx55) cancelled with another reference (entry holds
G24631 (sym6 idx55))`` (jump_enable_b), 7 tones after the stall passed before their references
(stall_whole_m3), and ``error G11 dropped as older than gain G3`` then ``pair of gain G3 with error G4099``
(short16). jump_enable_a opens the port a few cycles too early to meet the fault.

Pin-level bench of the partition
--------------------------------

The release run's mutant check of the partition caught 24 of 30 drawn mutants (80%, at least 85). Two of
the survivors lie in the gain and error ages: 17 leaves one entry of the update reference log uncleared
when no update reference is logged in the same cycle, and 20 inverts bit 0 of one error entry's age
increment. The top-level bench's short-symbol part keeps its counts exact with either. The partition probe
catches both in its own textual form of each mutant, on every entry, but it reads internal signals and
cannot serve the sign-off.

tests/port_stat/stat_tb.sv drives ``ec_port`` alone at its pins: references and tones at the full rate in
symbols of a few subbands, tones 4 tone periods behind, gains a fixed time after their update references
and at most one each 40 cycles, and it counts ``stat_update``, ``stat_gain_drop`` and ``stat_error_drop``.
Each run expects every gain paired with its own error, no drop, and every update written but the last,
whose visit never ends. It stands in the partition's sign-off configuration as an extra bench, which the
coverage and mutant checks run and a release run (``--release``) does not.

.. table:: Pin-level bench runs

   ======================================== ======================= ========== =========== ===========
   plusargs                                 symbol                  this RTL   release 1.4 mutant 17,
                                                                                           20
   ======================================== ======================= ========== =========== ===========
   ``+latency=130``                         16 tones, 20 periods    PASS       FAIL        PASS, PASS
   ``+tones=24 +period=24``                 24 tones, 24 periods    PASS       FAIL        PASS, PASS
   ``+latency=80``                          16 tones, 20 periods    PASS       PASS        PASS, PASS
   ``+tones=24 +period=24 +latency=250``    24 tones, 24 periods    PASS       FAIL        FAIL, FAIL
   ``+tones=16 +period=20 +latency=250``    16 tones, 20 periods    PASS       FAIL        PASS, FAIL
   ======================================== ======================= ========== =========== ===========

This RTL and release 1.4's (commit ee05f1b) were run in the project's simulator (``UNIT_SIM`` with the
partition probe's file list), and the mutant columns with the sign-off's own mutant build of the working
tree (``build/signoff-ec_port-mut/mutants/bench1``, ``+signoff_mutant=17`` and ``20``), which also passes
every run with no mutant on. Release 1.4 fails by dropped gains and errors: 2 error drops in the first
run, 4 gain and 6 error drops in the fourth. The three runs at 80 and 130 cycles were written first and
missed both mutants in the mutant check; the two at 250 cycles, within the engine's 130 cycles and 40 more
for each of three requests ahead, keep six or more errors and log entries waiting.
