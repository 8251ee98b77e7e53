Testbench of release 1.6
========================

The bench of release 1.6 is the locked bench with the patches of releases 1.1, 1.3.1, 1.4 and 1.5 and then
eco/tb_1.6.patch, copied to build/src/tb by ``make build/src/tb/done``. The patch brings the model to the
interface specification of commit 4e9851d (sections References, Reference rule, Reference lead,
Adaptation, Error queue drops and Port enable and disable) and adds four tests, each as the last part of
an existing run and each from power-on, since the sign-off's design check allows 12 runs a bench. The
bench's README in the patched copy describes the model and each part.

.. table:: New parts

   ======================= ================ ================================================================
   part                    run              stimulus
   ======================= ================ ================================================================
   enable ahead            ``idle``         symbols of 16 tones, ADAPT at 0 after 6 symbols, port 1
                                            disabled for 400 cycles and enabled as the references reach
                                            index 0, at leads 12, 13, 14 and 15
   reset behind            ``references``   symbols of 16 tones at leads -4 to -1, ADAPT at 0 after 6
                                            symbols, two receive resets of 4 receive cycles a port, timed
                                            so that the first tone taken is tone 0 and then tone 1 of the
                                            next symbol
   stalls of three symbols ``backpressure`` symbols of 32 tones at lead 4, adapting, ``clean0_ready`` at 0
                                            for 560 cycles from reference 31 and for 525 cycles from
                                            reference 27
   gain log                ``converge``     symbols of 16 tones and 4 empty positions at lead 4, adapting,
                                            13 symbols past the offset's wrap from 7 to 0
   ======================= ================ ================================================================

Every run was made with the simulator's ``UNIT_SIM`` command of tools/tools.mk (one thread a run), the
bench's file list of the README's Running section and ``+period_ns=0.9765625``, four runs side by side.
Seed 1 was used for all twelve runs on both RTLs, and seeds 2 and 3 for the references, idle,
backpressure and converge runs on both. Release 1.5's RTL is that of commit 2528c32, run from a copy
outside the tree with the same patched bench. The new RTL is that of commit 4e9851d.

Model
-----

The model of release 1.5 chained each tone to the tone read before it and placed the first tone after a
disable from the streams. It now keeps each port's pairing state, as the Reference rule has it: unpaired,
paired with an offset, or open. A paired tone takes the symbols counted along its offered stream plus the
offset, the offset survives a disable, and a core reset or an rx reset leaves the port unpaired. A
placement takes the earlier and later candidates of the rule, drops those before the first reference and
those not after the last tone placed or paired, and chooses by whether that tone was ahead of its
reference. A tone is also old once three reference symbols began while it was in the FIFO.

Three refinements followed from runs on release 1.5. A tone can be placed because it is fresh and old only
if both hold at one read, a tone that may be old does not become the last tone paired, and offsets and
positions run without the wrap of 16384. Without them the model let a held tone be placed without a
candidate and then accepted release 1.5's uncancelled tones after the 525-cycle stall, and it let a tone
held four symbols be cancelled with the reference of its index four symbols later.

The model took every update as made with its own tone's gain and error already. That is now what the
Adaptation section gives, and the error of a request that the engine dropped is dropped.

Results of the new parts
------------------------

.. table:: New parts on both RTLs, seed 1

   ======================= ====================================================================== =======================
   part                    release 1.5 (2528c32), first failing lines                             4e9851d
   ======================= ====================================================================== =======================
   enable ahead            FAIL: ``port 1: symbol 11 tone 14 (subband 1) clean f746f633edf1, y     FAIL, the same lines
                           10078235fbc8, 0 reference(s) possible, uncancelled allowed``, then
                           ``enable ahead at lead 12: tone 14 cancelled, its reference came
                           before the port opened``
   reset behind            FAIL: ``port 0: symbol 9 tone 0 (subband 0) clean 4052faf046a6, y       PASS
                           417bbae170ff, 0 reference(s) possible, uncancelled allowed, 2
                           update(s) pending``
   stall of 560 cycles     FAIL: port 0: symbol 6 tone 0 (subband 0) clean 1793bfab6ed4, y        FAIL: held tone 9 of
                           11c514ae02c6, 0 reference(s) possible, uncancelled allowed, and        12 first valid 55
                           held tone 9 of 12 first valid at edge 141539, 97 cycles after          cycles after
                           clean_ready returned at 141442 (bound 41)                              clean_ready returned
                                                                                                  (bound 41), and
                                                                                                  PORT0_UNCANCELLED +15
                                                                                                  against 11 held tones
   stall of 525 cycles     FAIL: ``port 0: symbol 9 tone 6 (subband 0) clean 34ee9d1f6b0e, y       PASS
                           34ee9d1f6b0e, 1 reference(s) possible, uncancelled not allowed``, then
                           ``PORT0_UNCANCELLED 22, model 11 to 11``
   gain log                FAIL: ``port 1: symbol 10 tone 4 (subband 0) clean cb5c43bcbd10, y     PASS
                           be09c6800000, 1 reference(s) possible, uncancelled not allowed, 2
                           update(s) pending, model d84c00c5df4f``, then ``PORT0_UPDATES 24,
                           model 20 to 20``
   ======================= ====================================================================== =======================

Seeds 2 and 3 give the same outcome for every part on both RTLs. On release 1.5 every other part of the
four runs passes, and the first error of each run lies in its new part. The 525-cycle line above comes
from a run with the display limit of 30 errors raised, since the 560-cycle phase fills it.

Reset behind passes on the new RTL in all eight trials. The first tone after each reset is placed on the
reference of its own index that follows it and leaves 35, 30, 25 and 20 cycles after its transfer at
leads -4 to -1, cancelled. Release 1.5 placed it at the reference of its index in the symbol before, left
it after 15 cycles cancelled with that reference, and chained the tones after it to it (338 tones flagged
over the eight trials).

The gain log passes on the new RTL. The engine dropped 2 requests at the wrap, as the model did, and every
port counted PORTp_ERROR_DROP +2, PORTp_UPDATES +24 of 26, no gain drop and no uncancelled tone. On release
1.5 the gain of subband 0 after the wrap took the log entry of the dropped request and paired with its
error, PORTp_ERROR_DROP stayed 0, and the tones of subband 0 of symbol 10 differed from the model at every
port (172 tones flagged).

The 525-cycle stall passes on the new RTL: the 11 held tones behind the output register pass uncancelled,
the last within the bound of 53 cycles, and the tones taken after the stall are cancelled. Release 1.5
read the first tone taken after the stall, tone 6 of symbol 9, as old and passed it and the rest of its
symbol uncancelled (PORT0_UNCANCELLED 22). In the 560-cycle stall release 1.5 held tone 0 of symbol 6
until reference 0 of symbol 10 and cancelled it with that reference.

Findings on the new RTL
-----------------------

The two findings below were made on commit 4e9851d and are mended in the RTL of release 1.6: a placement
runs only while the port reads new tones and a tone is checked against its pairing only when it arrived in
an empty FIFO and was read within one reference (commits 01db49c and 419027d), and the FIFO's per-entry
ages gave way to its write pointers at the last three reference symbol begins (commit 3a057a5). Section
Results on release 1.6's RTL gives the runs on the RTL that was laid out.

Enable ahead fails on the new RTL at every lead, with values identical to release 1.5's. At lead 12 CTRL
0x0D closes port 1 with tone 14 of symbol 6 at its FIFO's read side. The tone is no longer read, but
``u_port1.u_replay.need_place`` rises at 78,777 ns (``fifo_position`` 8206, ``ref_position`` 12302, a
distance of 4096) and the placement runs while the port is disabled. It takes the reference of index 14
of symbol 7 as its earlier candidate and sets ``offset`` from 0 to 1, and the disable then discards the
tone. After the enable every tone of port 1 is paired a symbol ahead and waits for the next symbol's
reference of its index. The first tone, 14 of symbol 11, leaves cancelled with reference 14 of symbol 12
34 cycles after its transfer, and 178 to 180 tones a lead differ from the model, with PORT1_UNCANCELLED +0.
The interface specification (section Reference rule) keeps the offset through a disable and enable, and
section Port enable and disable discards the tones in the FIFO, so a tone that is never read should not
set it.

The 560-cycle stall fails on the new RTL, and so does the part held past a symbol of release 1.5 (held
tone 6 of 12 first valid 46 cycles after ``clean_ready`` returned, bound 29, then 6,063 tones lost at the
source and PORT0_UNCANCELLED +1,526). ``ec_cdc_fifo`` clears the age of every entry with
``4'(3'(i) - read_pointer[2:0]) >= in_use``. The difference is taken in 4 bits, so the entries below the
read pointer are cleared in every cycle. In the 560-cycle stall the FIFO of port 0 held 8 tones with the
read pointer at 4, the tick at 140,817 ns aged entries 4 to 7 only, and tone 0 of symbol 6 in entry 0 was
read with age 0. It was then taken as fresh and old, placed without a candidate after 5 references and
passed uncancelled, and each tone behind it waited for its own placement, 25 cycles apart. The section
Reference rule makes such a tone old once three reference symbols begin while it is in the FIFO, and the
section Back-pressure has the held tones leave one every 4 cycles.

Both findings are kept as failing tests.

Existing runs
-------------

.. table:: The twelve runs, seed 1 (seeds 1 to 3 for the four runs with new parts)

   ================ ============================================== ===========================================
   run              4e9851d                                        release 1.5 (2528c32)
   ================ ============================================== ===========================================
   workload         PASS                                           PASS
   backpressure     FAIL in held past a symbol and the 560-cycle   FAIL in both stalls of three symbols
                    stall, as above
   resets           PASS                                           PASS
   references       PASS                                           FAIL in reset behind
   config           PASS                                           PASS
   idle             FAIL in enable ahead                           FAIL in enable ahead
   converge         PASS                                           FAIL in gain log
   apb              PASS                                           PASS
   drops            PASS                                           PASS
   wrap             PASS                                           PASS
   ready            PASS                                           PASS
   ages             PASS                                           PASS
   ================ ============================================== ===========================================

Changed expectations
--------------------

- The status period check sends references 2048 and 4095 ahead of its tones. With a single reference of
  another index the first tone's placement waits for 5 more references, which never come, and the check
  failed with ``status renewal: port 0 kept tones`` in every run.
- The uncancelled tone of the apb and ready runs is followed by 8 references of other indices, so its
  placement finds no candidate and it passes uncancelled. The long streams of the apb and wrap runs start
  with tone 2047 and its reference, which pair the port, and leave the next six positions without a tone
  while its placement waits. Placed without a candidate, every tone of such a stream waited for 5
  references and the wrap run ended at its watchdog.
- After its core reset the config run skips the three tones whose references came before the reset.
  Placed without a candidate, each waited for 5 references, every later tone found its reference more
  than 16 references back, and ports 0 and 2 passed every tone uncancelled until the stream stopped.
- The two fill cases of the drops run start with seven tones of indices 4089 to 4095. The first tone's
  placement delayed the burst's tones past the overwrites at leads 1 and 1.5, which gave 1 and 3
  uncancelled tones.

No check was removed.

Sign-off bench check
--------------------

The sign-off command was run on a clone at the content of commit 33ff502 (RTL of 4e9851d) with
``signoff run -j 4 signoff/soldotna_ec.toml --only lock,design,bench --out build/signoff-bench``, after
``make build/src/tb/done``. It builds the bench in Verilator 5.046 and runs it with seed 1.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        18 of 20 items passed, 1545 s
           fail run/test=backpressure: BENCH FAIL, after: ERROR 96248000: port 0: held tone 6 of 12 first
           valid at edge 98557, 46 cycles after clean_ready returned at 98511 (bound 29)
           fail run/test=idle: BENCH FAIL, after: ERROR 79179000: port 1: symbol 11 tone 15 (subband 1)
           clean d63c01b50d9f, y bbb458edf3f4, 0 reference(s) possible, uncancelled allowed
   SIGNOFF FAIL soldotna_ec (not signed off): 2 passed; failed: bench

The two failing runs fail in the parts above and nowhere else, so the findings hold in Verilator too. In
Verilator port 1's first tone after the enable is tone 15 of symbol 11, one later than in the four-state
simulator, with the same outcome. The command reports ``bench_tone_cycles=5``, ``bench_update_cycles=40``
and ``bench_presetn_first_load_min_ns=82.2`` to ``_max_ns=98.4``, and notes that the runs took 45 s in
all. Run one at a time from its build they take 37 s, the longest ages at 10.8 s and wrap at 8.5 s. The
whole check took 25 min 47 s, most of it the C++ build with 4 jobs.

A first attempt at commit 74abf75 failed every run at start-up with
``build/src/tb/soldotna_ec_tb.sv:1986: Null pointer dereferenced``. The uncancelled tone's forked process waited on a local variable of the task
that forked it, which the four-state simulator accepts. It now polls on ``core_clk``.

Changed expectations
--------------------

- The status period check sends references 2048 and 4095 ahead of its tones. With a single reference of
  another index the first tone's placement waits for 5 more references, which never come, and the check
  failed with ``status renewal: port 0 kept tones`` in every run.
- The uncancelled tone of the apb and ready runs is followed by 8 references of other indices, so its
  placement finds no candidate and it passes uncancelled. The long streams of the apb and wrap runs start
  with tone 2047 and its reference, which pair the port, and leave the next six positions without a tone
  while its placement waits. Placed without a candidate, every tone of such a stream waited for 5
  references and the wrap run ended at its watchdog.
- After its core reset the config run skips the three tones whose references came before the reset.
  Placed without a candidate, each waited for 5 references, every later tone found its reference more
  than 16 references back, and ports 0 and 2 passed every tone uncancelled until the stream stopped.
- The two fill cases of the drops run start with seven tones of indices 4089 to 4095. The first tone's
  placement delayed the burst's tones past the overwrites at leads 1 and 1.5, which gave 1 and 3
  uncancelled tones.

No check was removed.

Results on release 1.6's RTL
----------------------------

On commit d6fbaf6, whose RTL is release 1.6's, with the bench patch of that commit (ID 0x5EC4_0400), the
twelve runs were made in the four-state simulator with seeds 1, 2 and 3, eight at a time. Every run
passes with seeds 1 and 2, the four new parts included: enable ahead gives the first tone after each
enable uncancelled and 9 to 11 tones of PORT1_UNCANCELLED a lead, as the model has it, and reset behind
cancels the first tone after each reset 35, 30, 25 and 20 cycles after its transfer. With seed 3 the
references run fails:

::

    ERROR 47242000: references: ENGINE_UPDATES 893, model 892 to 892
    ERROR 47272000: references: ENGINE_REQ_DROP 26, model 27 to 27

The same two lines come from release 1.5's RTL (commit 2528c32) with this bench and seed 3, so they lie
in the model's engine, whose sequencer the engine runs differently at one request of that run, and not in
the ports. The cause was not found, and the run stays in as a listed miss; a trial that let the model's
engine rest 86 cycles after its last start instead of 83 gave the same lines and was not kept.

The sign-off's bench check of the top on the same commit (``signoff run -j 4 signoff/soldotna_ec.toml
--only lock,design,bench``, Verilator) passed 20 of 20 items in 1,492 s.

Partition benches
-----------------

The partition probe (``make port-probe``) gained 11 cases: enables at leads 12, 12 (20 cycles later), 13
and 15 and rx resets at leads -4, -3, -1 and 0 on symbols of 16 tones, stalls of 560 cycles from index 31
and 525 cycles from index 27 on symbols of 32 tones at lead 4, and symbols of 16 tones with four empty tone
periods in which the engine drops both requests of every third symbol. In these cases a tone that passes
uncancelled with its own reference in its entry is an error. On release 1.5's RTL (commit 2528c32, with the
probe's bench not driving ``ref_dropped``, which that RTL lacks) the enable cases, rxrst16_m4, both stalls
and drop16 fail (drop16 with 262 errors, the gain of subband 0 pairing with a dropped request's error),
and rxrst16_m3, rxrst16_m1 and rxrst16_0 pass. On commit ecbd5c0 all 62 cases pass. ``make port-probe-bad`` now runs
drop16 on a log that keeps the dropped requests and sees it fail.

The partition's pin-level bench (tests/port_stat), run by the partition's sign-off, drives ``ref_dropped``
and has three new options. ``+drops=N`` makes the engine drop both requests of every N-th symbol and
expects each dropped request's error to be dropped; ``+lost=N`` makes it take the request of subband 0 of
every N-th symbol and never answer it; ``+late=K`` pauses the tones for 17 tone periods at symbol K and
expects every tone after it to leave uncancelled and unchanged. The sign-off runs ``+drops=3``,
``+drops=3 +latency=250`` and ``+lost=3 +period=60 +symbols=30`` beside the five runs of release 1.5; all
pass on commit ecbd5c0, and both drop runs fail on a log that keeps the dropped requests. ``+late=20``
fails on commit ecbd5c0, as the README lists: the port takes the first tone after the pause, which is
fresh and old, for a lost count and places the tones on the next symbol's references. It is not among the
sign-off's runs.

Log expiry run
--------------

The partition's sign-off drew 30 mutants, and release 1.6's runs caught 24 of them. One of the survivors
stops the tick count of the gain log's entry 4 at an odd value, so an entry that reaches position 4
before it is 320 cycles old never expires while it stays there. The pin bench has three new options to
reach this case. ``+lost_subbands=N`` loses the requests of subbands below N in each symbol chosen by
``+lost``, ``+pause=N`` stops both streams for N tone periods after that symbol, and ``+skip_lost`` makes
the source skip the update tones of the lost requests, so that they leave no error in the queue.

The new run is ``+tones=40 +period=40 +latency=80 +lost=3 +lost_subbands=5 +pause=30 +symbols=31
+skip_lost``. Each third symbol of five subbands loses all five requests. The four newer ones put the lost
request of subband 0 in position 4 about 160 cycles after it was logged. The pause then holds the log
still until subband 0's next request comes about 350 cycles after the lost one, and that request's gain
comes about 430 cycles after it. By the Adaptation section the lost entry has expired by then, so the gain
takes its own entry and pairs with its own error, with no gain or error dropped. With the mutant the gain
takes the lost entry's age, one symbol older, and it is dropped with its error.

.. table:: Log expiry run, seeds 1 to 3 with random reset values

   ================== ==================================================================== ===========
   RTL                counts                                                               result
   ================== ==================================================================== ===========
   release 1.6        105 requests, 104 updates, 0 gain drops, 0 error drops               BENCH PASS
   mutant 27          94 updates, 10 gain drops, 10 error drops                            BENCH FAIL
   mutants 19, 22, 23 the same counts as release 1.6                                       BENCH PASS
   ================== ==================================================================== ===========

A run simulates 10 us in about 0.04 s of wall time. The nine earlier runs give the same results as
before, with ``+late=20`` still failing and kept out of the sign-off's list.

Mutant 19 holds ``commit_valid`` at 1 in the start of a visit. The last committed subband and symbol
follow the output register one cycle after each commit, and both are cleared with every queued error at
a flush, so the two designs differ only before the first commit after a reset or a flush, when no error
is queued. It is taken to be invisible at the pins and needs a proof. Mutants 22 and 23 change the
earlier candidate of a placement only for a tone that waited at least two references at the FIFO's read
side, or exactly one that was its own index's reference, and whose entry was counted twice among the
last 17 references. No run of the pin bench places a tone that way, and none was added.

DELTA bits
----------

The apb run writes each DELTA bit alone (bits 0 to 22) and reads it back, then bit 23 alone, which lies
outside the field, so the write is one of 0 and stores 1 (interface specification, Registers). Before
this part the run wrote only all ones, 0 and 0x123456, and top mutant 13 (bit 18 held at 0 in the test
of a zero write) survived. In a build of the top-level bench on the top's mutated RTL the run fails
with mutant 13 and passes with none::

    ERROR 3722000: DELTA bit 18 alone read 0x00000001, expected 0x00040000 (mask 0xffffffff)
    test apb: 1 error(s), 0 bench, 1 APB, 0 model
    BENCH FAIL

The run takes 1.9 s with no mutant on. A part for top mutant 3 (in the mutated netlist, the valid bit of entry 2 of port 3's
update reference log copies entry 1's in every cycle, so an entry taken by its gain comes back), a phase of
subband 0 alone with 22 empty positions, passed with the mutant on in the same build, since each gain
finds its entry at position 0 or 1, and was not taken. Two update references of one subband logged in a
row and a third before the first gain, as the offset wrap from 7 to 0 gives, would reach entry 2; no such
part was written.

Not tested
----------

- The gain log runs 13 symbols. Over 20 symbols the model's engine, with its rule of no second start of a
  subband within 83 cycles, drops 6 requests and the RTL 5, on both RTLs, from the request of index 15 of
  symbol 15. The interface specification does not state the engine's rule for a subband in flight, so the
  plan stops before that point.
- A placement with two candidates and nothing to choose, which leaves a port open, is in the model but no
  part drives it.
- The spec's own placement can keep a port from recovering. A tone placed without a candidate waits for 5
  references, and when 3 or more tones wait behind it each later tone finds its reference more than 16
  references back, so every tone passes uncancelled, 25 cycles apart, while the stream runs. The config
  run met it after a core reset (above) and the held part met it after the FIFO's age was lost.
- Release 1.5's RTL was run in the four-state simulator only. The new RTL was also run in Verilator, by the
  sign-off's bench check (above), seed 1.
