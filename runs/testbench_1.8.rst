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
