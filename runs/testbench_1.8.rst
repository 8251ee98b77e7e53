Testbench of release 1.8
========================

Release 1.8 changes the placements of the interface specification's Reference rule after a source
withdrew ``tone<p>_valid`` across a symbol begin that the rx side's count missed. This record gives the
fault, the runs that show it and its mend, the tests added and what stays open.

The fault
---------

In a plan of 16 references a symbol at a lead of -3 tone periods, port 0's source withdrew
``tone0_valid`` for 16 tone periods after tone 10 of a symbol and resumed at tone 11 of the next. The
index did not fall, so the rx side counted no symbol begin and the tone read as 13 references behind
``latest``. Its entry held its index from the symbol before, counted 13 references back, so none of
release 1.7's placement checks fired: the tone was neither old, nor behind a reference older than the
last 17, nor ahead after 6. It was cancelled with the previous symbol's reference and every later tone
followed it. Both references lie inside the accepted leads in such a plan; the tones before the
withdrawal were ahead of their references, so the later one is the right one.

The same cause showed in the partition's withdrawal survey: with a monitor that names the reference each
tone was cancelled with, release 1.7 left tones cancelled with another symbol's reference in 114 of 320
withdrawals, all in plans of 8, 16 (20 tone periods) and 16 (16 tone periods) references.

The mend
--------

The port keeps a side, ahead or behind, from the tones it takes, and places a tone read at once in two
more cases (commit f5101b4). A tone behind ``latest`` by two or more references, with its entry holding
its position from among the last 17, is placed while the side is ahead, in a plan whose last reference
symbol held at most 20 references. A tone that reads as ahead while its entry holds its index from the
symbol before is placed while the side is behind. A tone that waited at the read side ahead of its
reference now sets the side ahead whether or not it arrived in an empty FIFO, a fresh tone read within 5
cycles of its own reference with none counted after it counts as ahead (a lead of 0), and a placed tone
sets the side from the candidate it took. A tone still ahead after 5 references is placed as the 6th is
counted, even when that reference makes it current (a plan of 8 references in 16 tone periods, lead 2,
where the 6th reference came after the plan's gap).

Two drafts were dropped on the top-level bench. Without the plan limit, a legitimate lead change from
ahead to 10 or 12 tone periods behind placed the first tone, which waited 5 references for a later
candidate; the FIFO backed up and the live sources lost a tone (backpressure, references). Without the
side set by a placed tone, every tone of a sparse stream at lead 12 was placed in turn and the last one
waited for references that never came.

.. table:: Withdrawal survey, ``make withdraw-sweep`` (320 withdrawals, seed 1)

   ============================== ================= ======================= ==========================
   RTL                            runs passed       runs with a wrong        runs with tones left
                                                    pairing                  uncancelled
   ============================== ================= ======================= ==========================
   release 1.7 (commit 24797d1)   187               114 (script exits 1)     33
   release 1.8 (commit 00273f0)   307               0                        13
   ============================== ================= ======================= ==========================

A further 480 withdrawals at leads -4, -1, 1, 8, 14 and 15 in plans of 16, 8 and 24 references, run
with a scratch copy of the monitor during the work, gave no wrong pairing on the mended RTL (35 on release
1.7's); they are not part of the survey.

Tests added
-----------

Each new test fails on release 1.7's RTL (commit 24797d1) and passes on release 1.8's:

- Testbench, idle run, last part. Port 0 withdraws across a symbol begin at lead -3 in symbols of 16
  references with the coefficients held. Release 1.7 cancels tone 11 of symbol 13 with symbol 12's
  reference, and 197 tones are not cancelled with their own. Release 1.8 passes it with all 12 runs.
- Partition bench, ``+tones=16 +period=16 +lead=-3 +withdraw=171 +withdraw_len=16``, the twelfth sign-off
  run. Release 1.7 drops 1 gain where 3 are expected; release 1.8 drops 3 with 76 updates.
- Withdrawal survey. Release 1.7 has wrong pairings in 114 runs and the script exits 1; release 1.8 has
  none.

The partition bench's ``+late=20`` now expects the tones after the pause to be cancelled with the next
symbol's reference, and both releases pass it; the monitor saw all 640 tones so cancelled.

The bench's model (eco/tb_1.8.patch) takes the placement of a tone behind ``latest`` while the side is
ahead, which fires once in the twelve runs, on port 0 in the new part. It does not model the placement of
a tone that reads as ahead while the side is behind, nor the placement at the 6th reference; no run of the
bench reaches either. The ID that the bench expects is 0x5EC4_0600, so apb and ready fail on release 1.7's
RTL for that alone.

Mutant survivors after the release run
--------------------------------------

The release run's partition mutant check caught 24 of 30 (survivors 12, 16, 20, 23, 24 and 30). Two
pin-level runs join the partition's extra bench since, each run on the release run's mutant bench and on
a copy of it built with the changed bench:

- ``+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=20 +lead_after=-5 +ref_skew=2`` fails under
  mutant 16 (the clear of the flag that places a tone still ahead after 5 references, inverted).
- ``+tones=7 +period=8 +lead=0 +withdraw=0 +withdraw_len=10 +ref_skew=2 +start_earlier`` fails under
  mutant 23 (the placement's second-entry flag, inverted where the seventh reference back matches). The
  source starts after core reset with its first 10 tone periods withdrawn, in a plan of 7 references in
  symbols of 8 tone periods, at a lead of 0 with the references 2 cycles later, so the first tone's own
  reference is counted while it waits at the FIFO's read side and its index's reference a symbol before,
  at a lead of about 8 tone periods, is the earlier candidate. With no tone placed and few references
  counted the port takes the earlier (interface specification, Reference rule): the 5 tones of the first
  symbol offered find their entries overwritten and pass uncancelled, and every later tone pairs with the
  reference of the symbol before. ``+start_earlier`` makes the bench expect exactly that: uncancelled
  tones equal to the first symbol's taken tones, requests paired with the next symbol's update tones, the
  first request's gain dropped and the last one's left without a partner. The RTL passes it (5
  uncancelled, 37 updates, 1 gain drop); mutant 23 takes the later candidate and fails it (1
  uncancelled, 38 updates). The expectation holds where the first tone's own reference is counted while
  it waits, here at reference skews of 2 and 3 cycles; at other skews the first tone has one candidate
  and the option does not apply.

The input was found by comparing the mutant bench's output with and without the mutant over 3,800
start-up inputs (plans of 1 to 7 indices, also spaced 16 apart, leads -3 to 1, skews 0 to 4,
withdrawals of 0 to 100 tone periods from slot 0) and 1,540 more near it; only plans of 7 references at
skews 2 and 3 told mutant 23 apart.

Mutant 24 (the placement's rank stuck at 1 where the last two counted references both hold the tone's
entry) changes the port only when those two references share the entry, which needs indices 16 apart
in a row or a plan of one index, and when the placement starts after exactly one reference counted at
the read side. None of the 5,340 inputs above told it apart, nor 1,215 withdrawals in plans of 4 to 24 indices
(leads -4 to 8, skews 0, 2 and 4, five lengths) on the mutant bench. A hand-made copy that set the rank
to 1 at every match, more than the sign-off's mutant changes, failed 200 of those 1,215 on the RTL
bench with its pairing monitor, through the check of a tone read two or more references behind its
entry's reference, which the sign-off's mutant leaves intact. Start-up inputs in plans with skipped
indices do tell it apart (62 of 936 tried, plans such as indices 0 to 4, 20 and 21 in symbols of 8 tone
periods, with the bench given an index skip for the purpose in a scratch copy): there the RTL takes the
earlier candidate and then leaves the tones of the two indices that share an entry (4 and 20) uncancelled
in every symbol, 81 of 271 tones, while the mutant takes each tone's own reference. The bench has no
exact expectation for that outcome, so no run was added and mutant 24 stays a survivor. Mutants 12 (bank 0's SRAM enable stuck at 1), 20 (the visit start taken in every cycle)
and 30 (bit 25 of an uncancelled tone's zero operand) change no pin that the reading of their logic here
finds reachable: the extra reads of 12 are not sampled, 20 differs only before the first commit after a
reset or flush, when no error is queued, and 30's operand meets coefficients forced to zero. The
project's pair proofs show 12 and 30 invisible at their units on this RTL (Surviving mutants, Release
1.8); 20 has no proof.

With the two runs the partition's sign-off caught 26 of 30, the least it asks, in the release run.

Open
----

- Thirteen withdrawals of the survey, all in plans of 24 references, leave tones uncancelled: a missed
  begin at leads 0, -2 and -3 with a withdrawal of 44 tone periods leaves 9 tones whose entries the
  indices after them have overwritten. No tone is cancelled with another symbol's reference there.
- The bench's engine model predicts other drops than the RTL on an 18-symbol run of the new part's plan
  (24 updates and 12 drops against 22 and 14), since it keeps its 40-cycle decision grid longer after a
  start than the RTL's slot sequencer; the part runs 26 symbols, where both agree. The cause in the model
  is not mended.
- At a lead of -4 with references 3 or 4 cycles later after the withdrawal, the partition bench counts
  one gain drop fewer and one update more than it expects, on release 1.7's RTL as on release 1.8's; no
  tone is cancelled with another symbol's reference there. Those runs are outside the survey.
- The twelve runs of the top-level bench took about 49 s together on one core, over the 40 s that the
  sign-off asks of all runs; release 1.7's took 47 s on the same machine.
- Under the start-up rule, a source that starts after core reset at a lead of 0 in a plan of fewer than
  20 references a symbol, with its first tone's own reference counted while that tone waits, is paired
  with the previous symbol's reference of each index for the whole run (266 of 273 tones in symbols of 16
  tone periods, 266 of 271 in symbols of 8), since the port takes the earlier candidate while the
  references have just started, as the specification states. Only a core or rx reset ends it.
