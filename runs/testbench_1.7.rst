Testbench of release 1.7
========================

Release 1.7 changes the Reference rule of the interface specification in one place: the placements made
after a source withdrew ``tone<p>_valid`` across a symbol begin. This record gives the runs that found
the two faults, the runs that show them mended, and what stays open. The locked bench gains
eco/tb_1.7.patch, which sets the ID that it expects to 0x5EC4_0500 and says in its README that its model
leaves out the two new placements, which none of its runs reaches.

Withdrawal options of the pin-level bench
------------------------------------------

The partition's pin-level bench (tests/port_stat/stat_tb.sv) has four new options. ``+withdraw=S`` and
``+withdraw_len=N`` make the source withdraw ``tone_valid`` for N tone periods from plan slot S and then
offer the tone of the current slot, as the interface specification allows a live source to do (section
Tones). ``+lead_after=L`` gives the tones after the withdrawal another lead, and ``+ref_skew=K`` delays the
references from slot S on by K core cycles. The bench now expects the gain of every request whose update
tone the port did not take to be dropped (section Error queue drops), and every other request to pair;
it tells those requests from the tones taken at its pins. The earlier runs give the same counts as before,
with no update tone left untaken.

Faults found
------------

Both faults make the port pass tones uncancelled for as long as the streams run, after a withdrawal
that the rx side's symbol count misses.

- A tone reaches the head register one cycle before ``fifo_valid`` rises, and its old flag is taken
  there. When a reference is counted in that cycle, its distance moves from 12287 (old) to 12288 (ahead).
  The placement check, which reads the distance in the next cycle, sees a tone that is ahead and does not
  place it, while the old flag lets it pass uncancelled. The next tone meets the same two cycles, and so
  does every later one. In ``+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=92 +ref_skew=1``,
  release 1.6 passed 625 tones uncancelled and dropped 88 gains.
- After a withdrawal that the count misses by one symbol, at a negative lead, a tone reads as 4094
  positions behind ``latest``. In a plan of 24 references its entry still holds the data of the same index
  a symbol before, so the tone is cancelled with that reference, and the tones after it then find their
  entries overwritten and pass uncancelled. In ``+tones=24 +period=24 +lead=-2 +withdraw=243
  +withdraw_len=32``, release 1.6 passed 456 tones uncancelled and dropped 59 gains.

The RTL now judges a tone's position both as the head register takes it and one cycle later, and places
a fresh tone that is behind ``latest`` while its entry holds the data of its position from a reference
older than the last 17 counted. A first form of the second check, which placed every such tone whose
position no recent reference recorded, also took tones whose references were overwritten at leads of 14
and 15 tone periods in plans of 24 and 40 references (446 and 750 uncancelled against 152) and was not
kept. A second form compared the entry's recorded position without its data valid bit, and in the top
bench's wrap run a tag never written since core reset matched a tone, whose placement then waited for
references that never came ("status renewal: port 0 kept tones"); the check now needs the entry's data.

.. table:: The two new runs of the partition's extra bench, seed 1

   ======================================================================== ============= =============
   run                                                                      release 1.6   release 1.7
   ======================================================================== ============= =============
   ``+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=92 +ref_skew=1`` BENCH FAIL    BENCH PASS
                                                                            (625          (0
                                                                            uncancelled)  uncancelled)
   ``+tones=24 +period=24 +lead=-2 +withdraw=243 +withdraw_len=32``         BENCH FAIL    BENCH PASS
                                                                            (456          (0
                                                                            uncancelled)  uncancelled)
   ======================================================================== ============= =============

The release 1.6 column is the current bench on the RTL of commit ecbd5c0, built in Verilator from a copy
outside the tree. On the new RTL the eleven runs of the extra bench passed with seeds 1, 2 and 3.

Withdrawal survey
-----------------

``make withdraw-sweep`` builds the pin-level bench on the RTL and runs 180 withdrawals: plans of 24
references in 24 tone periods, 16 in 20 and 8 in 16, leads of 0, 2 and -2, reference skews of 0 to 4
cycles and four lengths of withdrawal. It is a survey, not a check, and its failures are listed misses.

.. table:: Withdrawal survey (tests/port_stat/withdraw_sweep.sh, seed 1)

   ========================= ====================== ======================
   plan                      release 1.6 RTL        release 1.7 RTL
   ========================= ====================== ======================
   24 references a symbol    41 of 60 pass          50 of 60 pass
   16 references a symbol    37 of 60 pass          38 of 60 pass
   8 references a symbol     35 of 60 pass          36 of 60 pass
   all                       113 of 180             124 of 180
   ========================= ====================== ======================

Listed misses of the survey on the new RTL:

- Plans of 24 references, withdrawals that the count misses by one symbol at leads of 0 (with the
  references 2 to 4 cycles late) and -2: the first tone after the withdrawal is 23, whose entry the
  following index 7 has overwritten, so it passes uncancelled, and so do the next eight, whose entries the
  indices 16 to 23 of the symbol before hold; the first tone of index 8 to 15 is placed and the rest are
  cancelled (9 uncancelled, one gain more dropped than update tones untaken).
- Plans of 24 references at a lead of 2, a withdrawal missed by three symbols: the first tone reads as
  ahead, waits 6 references for its placement and meanwhile index 7 overwrites its entry, so it passes
  uncancelled (1 uncancelled).
- Plans of 16 and 8 references: 22 and 24 runs fail. In 34 of these 46 every tone is cancelled but fewer
  gains are dropped than update tones are untaken. The one traced (8 references, lead -2, a withdrawal of
  21 tone periods) shows why: the first tones after it are read a symbol early and are cancelled with the
  previous symbol's references of their indices, which the accepted leads allow in plans under 20
  references a symbol (section Reference rule), and the update tone's error pairs with that symbol's gain.
  The other 12 pass 1 to 16 tones uncancelled. The spec's statement that only a placement meets two references of one index in such plans
  does not hold after a withdrawal that the count misses.

Not tested: withdrawals in plans of more than 24 references a symbol, and seeds other than 1 in the
survey.
