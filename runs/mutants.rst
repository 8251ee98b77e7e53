Surviving mutants
=================

The whole sign-off runs of both levels left 15 mutants that no testbench run
caught: 5 in the draw over ``ec_port`` (the partition's run with
``--record``) and 10 in the draw over ``soldotna_ec``. Each was read against
the Soldotna-EC specification and the Soldotna-EC interface specification.
Where the mutant breaks a stated behaviour, a check derived from that
statement was added to an existing run. Where it changes nothing at the pins,
a proof of the mutant against the RTL was attempted. The draws are the
sign-off command's default ones, so the reruns below met the same 50 mutants
at each level.

Results
-------

.. table:: Mutants caught, sign-off mutant runs (``--only mutants``)

   ============ ========= ============================= =============================
   level        draw      whole sign-off run            after the new checks
   ============ ========= ============================= =============================
   soldotna_ec  all       26 of 30 (86.7%)              28 of 30 (93.3%)
   soldotna_ec  control   14 of 20 (70.0%)              19 of 20 (95.0%)
   ec_port      all       28 of 30 (93.3%)              28 of 30 (93.3%)
   ec_port      control   17 of 20 (85.0%)              17 of 20 (85.0%)
   ============ ========= ============================= =============================

The new figures come from the sign-off command's mutant runs of both levels
(``--only mutants``) with the bench of this record. Both bench runs without a
mutant (``--only bench``) passed, with ``rtl_simulation_s`` at 4.2 s at the top
and 5.2 s at the partition against the limit of 40 s. The top's gate
simulation check (``--only gatesim``) passed every run that this record
changes, on both netlists from three random starts and from all ones. Its
back-pressure run failed there, on a check of the back-pressure contract that
is not part of this record.

Caught by the new checks
------------------------

Each kill was repeated with the mutant's own command from the rerun
(``mutants/runs/NUMBER.log.cmd``), which ended in ``BENCH FAIL``.

.. table:: Mutants now caught, top draw

   ====== ============================================ ============== ==========================================
   number change                                       run            first error
   ====== ============================================ ============== ==========================================
   19     reciprocal, bit 22 of the difference stuck   converge       port 3, symbol 28 tone 0: cleaned tone
          at 0 on the remainder path                                  differs from the model
   21     Booth digit -2 of the top digit of ``b_im``  converge       port 3, symbol 22 tone 64: cleaned tone
          lost                                                        differs from the model
   100    ``verdict_gain_stale`` stuck at 0 (port 0)   references     port 0: 14 updates and 0 gain drops,
                                                                      expected 15 and 1
   101    ``u_write_allow`` of port 1 never reset      all eight      port 1: tone_ready high during rx reset
                                                                      (power-on reset, first receive edge)
   102    ``subband_distance != 0`` stuck at 0 in the  references     as 100
          gain verdict (port 0)
   103    PORT0_UNCANCELLED bit 14 stuck at 0          apb            PORT0_UNCANCELLED read 0x002b,
                                                                      expected 0x402b
   109    reset of port 3's ``rx_flush_request``       resets         port 3: tone 8 out with no such tone
          inverted                                                    in flight
   ====== ============================================ ============== ==========================================

Mutants 19 and 21 need the engine near the ends of its word ranges, which
random references never reach: the remainder of the divider passes 2^22 only
for ``alpha`` above 16, and the top Booth digit of an imaginary ``P`` field is
-2 only for fields at or below -0.75. The converge run now continues for 15
symbols whose references are full-scale multiples of rows 0, 2 and 3 of the
4-point DFT. RLS shrinks ``P`` along those rows while ``P`` along row 1 grows
to the diagonal bound, so the off-diagonal parts of ``P`` reach about -0.94
DELTA. Two symbols along row 1 follow, whose first update has ``alpha``
between 20 and 31. These figures come from the reference model (model/),
run on such a sequence for 24 subbands after 12 symbols of random references
before the run was written: 22 of the 24 reached a quotient that mutant 19
changes, and all 24 an imaginary ``P`` field at or below -0.75. Every cleaned
tone is compared bit for bit as before.

Mutants 100 and 102 keep a gain whose error never came at the head of the
queue. The gain is dropped once a newer gain pushes it out, so the counts
recover while gains keep arriving. The references run now has port 0 miss the
update tone of subband 13 in a segment that ends after the update of
subband 14, and checks that port 0 shows one update less and one gain drop
more than port 1, as the interface specification (section Adaptation) states
for the older of two heads.

Mutant 101 leaves ``tone_ready`` high until the next receive edge, which the
old check allowed. The interface specification (section Tones) has it fall as
soon as either reset is asserted, so the bench now checks it 1 ps after every
assertion and at every receive edge inside either reset.

Mutant 103 needs a count past 2^14. The apb run now streams 16,400 tones to
port 0 that all pass uncancelled, behind a single reference, and reads
PORT0_UNCANCELLED exactly. The wrap at 2^16 is still not reached.

Mutant 109 leaves the FIFO read pointer in place at a receive reset, which
shows only when the pointer is not at zero then. The resets run now gives
every port three receive resets with five tones before each, so a read
pointer that a reset fails to clear stands at three values 5 apart, at most
one of them zero, and checks that exactly the five tones come out each time.

Still surviving
---------------

.. table:: Survivors of the reruns

   ======= ======== ================================================ =============================================
   level   number   change                                           finding
   ======= ======== ================================================ =============================================
   top     6        ``mac_update`` toggles while held (port 2)       invisible, proved on ``ec_cancel``
   top     25       covariance store gate enable stuck at 1          costs power only, not proved
   top     108      bit 4 of ``settle`` inverted on its hold path    not stated by the specifications
   ec_port 11       bank 0 SRAM enable stuck at 1                    unused reads, not proved
   ec_port 17       bit 25 of ``issue_x`` set for a tone without a   invisible, undecided
                    reference
   ec_port 91       replay buffer ``full`` stuck at 0                invisible, proved on ``ec_issue_loop``
   ec_port 98       ``flush_ready`` inverted                         not stated by the specifications
   ec_port 110      ``commit_seen`` not reset by the core reset      invisible, undecided
   ======= ======== ================================================ =============================================

Mutant 6 inverts ``mac_update`` in every cycle in which it is not loaded. It is
read three cycles after its load, with two inversions between, and no other
tone can load it in that time because a tone issues at most every 4 cycles.
Mutant 17 sets a reference bit of a tone that passes uncancelled, whose
coefficients are forced to zero, so the products stay zero. Mutant 91 removes
a limit that is never reached: a new tone is read only when every tone in
flight was issued in the last 11 cycles, which at one issue per 4 cycles is
at most two. Mutant 110 keeps ``commit_seen`` through a core reset, but INIT
is always followed by FLUSH, whose flush clears it before any tone commits.
Mutant 25 clocks the covariance store in every cycle; its registers load
only on an access, and the engine wakes the store for every access. Mutant 11
adds reads to bank 0 whose data no register takes, because the prefetch and
the update take the read data only in the cycle after their own read.

Mutant 108 flips ``settle`` from 127 to 111 after every snapshot, so later
snapshots can start only every 17th cycle. The snapshot loop takes about 34
cycles, so a start moves by at most a few cycles, which no stated bound
separates: the interface specification gives the first snapshot after a core
reset (150 to 170 ns, unchanged by the mutant) and latencies of about 65 ns
and 106 ns. Mutant 98 ends every FLUSH after one cycle. The write side is
closed long before, because the configuration crossing holds ENABLE at 0 in
the core for about 30 ns or more, so the only effect is that a port opens a
few cycles earlier after a drain, which lies inside the interface
specification's window for an enable. In the idle run, with a monitor of
``tone_ready`` added for this record and not kept, port 0 was low for
258.8 ns with the mutant against 263.7 ns without it after a drain that
waited its 255 cycles, and for the same 53.7 ns and 44.0 ns after the first
two back-to-back disables.

Proofs
------

The equivalence checker compared the synthesized netlist of each mutant copy
with the reference of the frozen RTL, with the synthesis stages as hints and
every reset held for 8 cycles. It compares SRAM macros at their pins, so it
cannot accept a mutant that changes only what an SRAM is told while nothing
uses its answer.

.. table:: Equivalence checker, mutant copy against the RTL

   ======= ======== ================== =================================================
   level   number   unit               result
   ======= ======== ================== =================================================
   ec_port 91       partition          no answer (INCONCLUSIVE), 594 s without the
                                       resets and 645 s with them
   top     6        partition          no answer after 479 s
   ec_port 17       partition          no answer after 512 s
   ec_port 110      partition          no answer after 452 s
   ec_port 11       partition          NOT-EQUIVALENT at ``ce_in`` of bank 0, its only
                                       difference
   top     25       top, partitions    NOT-EQUIVALENT, first at the clock pin of the
                    as boxes           covariance SRAMs
   ======= ======== ================== =================================================

Where it gave no answer, the proof was repeated with Yosys and ABC on the
smallest unit that holds the argument, both designs from a start of zeros, as
the sign-off command's own proofs start. ``ec_cancel`` runs on its own clock
and ``ec_issue_loop`` (tests/mutants) wires the replay buffer and the cancel
datapath as in the partition with every other signal free, so a proof on
either holds inside the partition. ``ec_issue_loop`` has the control signals
as outputs, and ``full`` reaches nothing but ``head_valid``, so equal control
leaves the two designs identical.

.. table:: Yosys and ABC, ``tests/mutants/prove.sh``

   ======= ======== ================== =================================================
   level   number   unit               result
   ======= ======== ================== =================================================
   top     6        ``ec_cancel``      proved (dprove)
   ec_port 91       ``ec_issue_loop``  proved (dprove)
   ec_port 17       ``ec_cancel``      undecided after 1,083 s of dprove and 600 s of
                                       pdr
   ======= ======== ================== =================================================

The same script reported a difference for two bad patches, ``full`` stuck at
1 (frame 0) and ``mac_update`` inverted at its load (frame 53). An attempt on
mutant 110 over the whole partition, with both clocks as inputs, the SRAMs
cut to ports and a latch model of the clock gate, gave no answer after
1,083 s of dprove; its script was not kept. Mutant 25 needs the engine around
the store, whose multipliers such a proof would carry, and was not tried
there. Undecided proofs are not passes: mutants 11, 17, 25 and 110 stayed
survivors with only the arguments above, and so do 6 and 91 in the sign-off
draw, whose proofs were made outside it. Release 1.1 below decides 11, 17
(now 18) and 110.

The patches and scripts are in tests/mutants. ``prepare.sh PATCH OUT`` writes
the mutant copy of rtl/ and its source list, and ``prove.sh PATCH OUT TOP
FILE..`` runs the Yosys and ABC proof of one unit. The equivalence checker's
runs took the copy from ``prepare.sh``, synthesis with the project's script,
and a job written by ``tools/equiv.py`` with the mode and the resets added by
hand, since that script has no option for them.

Release 1.1
-----------

Release 1.1 changes only the depth of the port's error queue, from 4 to 8,
and adds the drops and wrap runs to the bench and the status period check to
every run. The sign-off command's mutant runs (default draw, 4 jobs) gave,
with the release 1.1 bench (CI of commit f13a599, ``bench-*_eco``):

.. table:: Mutants caught, release 1.1

   ============ ========= ======================= ==============================
   level        draw      caught                  survivors
   ============ ========= ======================= ==============================
   soldotna_ec  all       28 of 30 (93.3%)        6, 25
   soldotna_ec  control   20 of 20 (100%)
   ec_port      all       27 of 30 (90.0%)        11, 14, 18
   ec_port      control   17 of 20 (85.0%)        91, 98, 110
   ============ ========= ======================= ==============================

The queue's fill logic brings one new mutant into each draw, which moves the
numbers behind it. At the partition the new one is 14 (``!kept_valid[i]``
stuck at 0 in ``fill``), so the ``issue_x`` mutant that was 17 is now 18. At
the top it is 98 (``push`` inverted in ``fill`` of port 2), and the
``settle`` mutant that was 108 is now 109. Mutants 11, 25 and 110 keep their
numbers and their changes. With release 1.0's bench the top's control draw
caught 18 of 20, and 98 and 109 survived; the drops run and the status
period check of release 1.1 catch both.

Mutant 14 keeps the queue's last entry from filling, so the queue holds
seven errors. The stated cases leave at most six waiting (interface
specification, section Error queue drops), and the drops run gives the same
results on scratch copies with depths of 6, 7 and 8, so no stated case
separates it. Only update references denser than the burst, which the
specification leaves to push-out, would show it, and no run drives them, so
mutant 14 stays a survivor.

.. table:: The four mutants on release 1.1

   ======= ====== ================================================= ======================
   level   number change (from the sign-off's ``mutants.csv``)      verdict
   ======= ====== ================================================= ======================
   ec_port 11     ``u_update.u_bank.g_bank[0].u_sram.enable`` stuck invisible, proved on
                  at 1 at pin ``ce_in`` of the bank 0 SRAM          ``ec_coef_update``
   ec_port 18     bit 25 of the constant inverted in                invisible, proved on
                  ``lookup_hit ? lookup_data : '0``, in the logic   ``ec_cancel``
                  of ``issue_x``
   ec_port 110    ``!rst_n`` stuck at 0 in the logic of             invisible, proved on
                  ``u_update.commit_seen``                          ``ec_coef_update`` and
                                                                    ``ec_port``
   top     25     ``u_cov.gate_enable`` stuck at 1 at pin ``ENA``   survives, see below
                  of the covariance store's clock gate
   ======= ====== ================================================= ======================

No stated behaviour separates any of the four from the RTL, so no bench
check was added. Mutant 11 adds a read of bank 0 in every idle cycle, whose
data nothing takes: the update and the prefetch take read data only in the
cycle after their own read. Mutant 18 sets a reference bit of a tone that
passes uncancelled, and the coefficients it meets in the MAC are forced to
zero. Mutant 110 keeps the record of the last commit through a core reset,
but no tone commits before the FLUSH that follows INIT clears it.

Pair proofs
^^^^^^^^^^^

``tests/mutants/prove_pair.py`` proves a mutant unit against the same unit of
rtl/ with Yosys and ABC. Both copies are flattened with every register
brought out, and a wrapper asserts in every cycle, from a start of zeros and
for every input sequence, that each output and each register of the unit is
equal in the two copies. The register bits that the mutant really changes are
left out (``--apart``), and a few lemmas, also proved, say why they never
reach anything else. ABC's ``&scorr`` then ``dprove`` run on the result,
with ``pdr`` after them if ``dprove`` gives no answer.

Two proof models stand in for cells. ``fakeram_256x128_free.sv`` returns on
a read a word that is a free input shared by the two copies, and brings the
write strobe, the address and the written data out to be compared. Both
copies then hold the same memory and read the same address, so one free
word per cycle covers every content of the 32,768 bits without carrying
them. ``icg_latch.sv`` is the kit's clock gate, a latch open while the clock
is low. Runs with it use Yosys's ``clk2fflogic``, so every clock and the
scan enable are free inputs.

.. table:: Pair proofs, ``tests/mutants/survivors.sh``

   ====== ======================== ======================================== ======================
   mutant unit                     apart, and the lemma                     result
   ====== ======================== ======================================== ======================
   18     ``ec_cancel``            ``issue_x[25]``, ``mac_x[1]``,           proved (dprove), 12 s
                                   ``operand_x_i[1]``; each differs only
                                   where the ``w`` operand it meets is zero
   11     ``ec_coef_update``, SRAM bank 0's read data; equal in the cycle   proved (dprove), 103 s
          model                    after a prefetch or update read of
                                   bank 0
   110    ``ec_coef_update``, SRAM ``commit_seen``; equal outside the       proved (dprove), 90 s
          model                    window from a core reset to the next
                                   flush, with ``commit_valid`` held at 0
                                   in that window
   110    ``ec_port`` alone, both  no commit in that window                 proved (dprove), 10 s
          models, all clocks free
   ====== ======================== ======================================== ======================

Mutant 110 is proved in two parts. The first holds ``commit_valid`` of both
copies at 0 from a core reset to the next flush (``--drive``), and proves
the unit equal under that input. The second proves on the RTL of the whole
partition, with ``rst_n``, ``queue_flush`` and the gated clock of the update
unit, that its ``commit_valid`` is 0 in that window. Together they hold for
every input of the partition. A proof at the whole partition in one step,
both copies with all clocks free, gave no answer: ``dprove`` was stopped at
its limit of 660 s and ``pdr`` after 600 s. There ``&scorr`` could pair
almost none of the copies' registers without the lemma, and removed 76 of
23,197 latches.

Every proof was checked against a bad patch, on which a bounded search
(``--search``) with the same settings must find a difference.

.. table:: Bad patches

   ============================================ ======================== =======================
   patch                                        against                  found
   ============================================ ======================== =======================
   ``port_issue_x_bit25_with_reference.patch``, mutant 18's proof        frame 1
   the bit set for a tone with a reference
   ``port_bank0_prefetch_read_lost.patch``, no  mutant 11's proof        frame 257, after the
   read of bank 0 for a prefetch                                         256 cycles of the clear
   ``port_commit_seen_never_cleared.patch``,    mutant 110's first part  frame 1
   ``commit_seen`` cleared by neither reset nor
   flush
   ``port_commit_valid_set_in_reset.patch``,    mutant 110's second part frame 1
   ``commit_valid`` set by the core reset
   ============================================ ======================== =======================

The first version of the SRAM model let Yosys tie its undriven word to
undefined bits, which later became zero. The proof of mutant 11 then passed
with read data that was always zero, and so did the bank 0 bad patch, which
the bounded search showed to be a fault of the model. The word now comes
from an empty black box that the script removes before it makes the word an
input. Yosys's optimization also replaced a register with no start value
by a constant in the first bad patch of mutant 110, so the script now sets
every start to zero before it optimizes. Without the lemmas, the proof of
mutant 18 gave no answer after 120 s of ``pdr``.

Mutant 25
^^^^^^^^^

Mutant 25 keeps the covariance store's gate open. Its registers load only
on an access or during initialization, and the engine wakes the store
before every access and in the cycle of every read, so in normal operation
the extra edges change nothing but the power. One difference remains: a core
reset that is asserted while the gate is shut resets the store's registers
one edge earlier than the RTL, so the store's ``ready`` falls one cycle
earlier. That cycle lies inside the core reset, where the engine's
registers take their reset values at the next edge, its request queue gets
no push because the fan-out has already cleared ``out_valid``, and the
register file takes no status snapshot until 127 cycles after the release.
That last step rests on this argument and no proof: a pair proof must carry
the engine and the register file around the store, or prove at the store
with the access rule and the reset length as inputs and then prove the
engine's access rule, which the RTL only asserts in simulation
(``wake_before_access``, ``wake_after_read``). Neither was tried, so mutant
25 stays a survivor.

Running
^^^^^^^

``tests/mutants/survivors.sh OUT``, in its release 1.1 form, ran the four proofs and the four bad
patches and failed on any other result. It took 8.5 minutes on one
thread of a loaded machine, 3.3 of them the bounded search of the bank 0 bad
patch, and every result was the expected one.


Release 1.2
-----------

Release 1.2 puts the partition's rarely loaded banks behind leaf clock gates and changes no function.
The new gates, and the entries written as registers of their generate blocks, move the numbering of
each draw. The sign-off command's mutant runs (default draw, 4 jobs) on release 1.2's RTL with the
locked testbench of release 1.1 gave:

.. table:: Mutants caught, release 1.2

   ============ ========= ================================ ==============================
   level        draw      caught                           survivors
   ============ ========= ================================ ==============================
   soldotna_ec  all       29 of 30 (96.7%), 3 proved       7
                          equivalent
   soldotna_ec  control   19 of 20 (95.0%), 1 proved       99
                          equivalent
   ec_port      all       26 of 30 (86.7%), 1 proved       11, 14, 16, 19
                          equivalent
   ec_port      control   17 of 20 (85.0%), 1 proved       91, 98, 110
                          equivalent
   ============ ========= ================================ ==============================

These are the development runs of the release RTL (``make bench-ec_port`` and ``make
bench-soldotna_ec`` at commits 6d0e988 and 0792056); the release run repeats them in its whole
sign-off (runs/release.rst).

A first draw, with the entry arrays still written under sixteen clocks, caught only 25 of 30 at the
partition, because the prover read those arrays as memories with several write clocks that it cannot
model, and so tried no survivor for equivalence. Written as registers of their generate blocks, which
synthesize to the same registers, the arrays no longer stop the prover, and it proves one survivor
equivalent (23, ``state == INIT`` stuck at 0 in ``ref_clear``, which a core reset makes redundant).

At the partition, 11, 14, 91, 98 and 110 are release 1.1's survivors of the same name, and 19 is
release 1.1's 18 (``issue_x`` bit 25), all with the reasons above. One is new:

- 16, ``u_refs.store`` stuck at 1 as the condition of ``latest <= input_index``: the reference buffer
  then takes the index register's value in every cycle. The index pins hold the last reference's index
  between references in every run of the testbench, so ``latest`` keeps the same value, and the mutant
  differs only when indices move without ``ref_valid`` or while the port is disabled. No stated case
  drives that. A bounded search below shows the difference at ``lookup_passed``.

At the top the survivors are new numbers:

- 7, ``u_port2.u_cancel.mac_update`` inverted in ``if (stage[3])``: in the mutated netlist the
  inversion sits on the register's hold path, so the flag toggles in every cycle in which it is not
  loaded. This is release 1.0's top mutant 6. The flag is read by ``sum_update`` at stage 6, three
  cycles after its load at stage 3, with two inversions between, and no other tone loads it in that
  time, because the spacing counter keeps issues at least four cycles apart. So the flag reaches the
  sum stage unchanged. (This record first read the mutant as the enable inverted, which would let the
  next tone's flag through when tones issue four cycles apart; the mutated netlist shows the hold path.)
  Proved below.
- 99 (control), ``count == 2'd2`` stuck at 1 in the engine queue's ``shift``: a pop from a queue of one
  entry then also copies the second entry into the head. The queue is then empty, and the head is read
  only through ``start`` and ``hazard``, which ``start`` takes only with ``queue_count`` above 0; a push
  at that edge or later writes the head (``write_head`` wins over ``shift``). So no output sees the
  stale head. Proved below.

The testbench is locked for release 1.2, so none of these gets a new test here; they are listed in the
README. The review of the leaf gate plan also found (PR-6) that a mutant of the enable of error queue
entry 6 or 7 would survive, since no run holds more than six errors; no such mutant was drawn.

Proofs on release 1.2's RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pair proofs of release 1.1 were run again on release 1.2's RTL, and the two top survivors whose
record rested on an argument got proofs of their own (``tests/mutants/survivors.sh``, Yosys and ABC,
every register from zero, as above). The sign-off draw is unchanged by them: a proof made outside the
draw does not count as caught there, so the mutant figures of the release run stand.

In release 1.2 the update's banks sit behind leaf clock gates. The proofs on ``ec_coef_update`` now
read the gates as latches (``--multiclock``, with the clock as an input) and hold ``scan_en`` at 0. A
first run with ``scan_en`` free found a difference for mutant 11 at frame 519: with the test enable
high, the gated operand registers load in every cycle and take bank 0's read data while the mutant
reads that bank in every cycle. That is shift mode, where the registers form chains and hold no
function. The same run showed a fault of the proof script: a unit that Yosys could not build exited
with the code of a difference, so the bad patch of mutant 11 passed for the wrong reason. The scripts
now exit 3 on a tool or argument error, which no check expects.

.. table:: Proofs on release 1.2's RTL, ``tests/mutants/survivors.sh``

   ======= ====== ========================= ==================================== =====================
   level   number unit                      what the proof shows                 result
   ======= ====== ========================= ==================================== =====================
   ec_port 19     ``ec_cancel``             release 1.1's proof of 18, unchanged proved (dprove), 7 s
   ec_port 11     ``ec_coef_update``, gates bank 0's read data equal whenever    proved (dprove), 90 s
                  as latches, ``scan_en`` 0 it is taken
   ec_port 110    ``ec_coef_update``, gates first part, as in release 1.1        proved (dprove), 84 s
                  as latches, ``scan_en`` 0
   ec_port 110    ``ec_port`` alone         second part, as in release 1.1       proved (dprove), 6 s
   ec_port 91     ``ec_issue_loop``         outputs equal (release 1.0's proof)  proved (dprove), 7 s
   top     7      ``ec_cancel``             outputs equal (release 1.0's         proved (dprove), 3 s
                                            proof of its 6)
   top     99     ``ec_engine``, gate as a  queue heads equal whenever the       proved (dprove), 80 s
                  latch, ``scan_en`` free   queue holds an entry, every other
                                            register and output equal
   ec_port 16     ``ec_ref_buffer``, gates  ``latest`` left out of the           differs, frame 5
                  as latches                comparison                           (bounded search)
   ======= ====== ========================= ==================================== =====================

Each proof was checked against a bad patch with the same settings, which must give a difference:
``port_issue_x_bit25_with_reference.patch`` (frame 1), ``port_bank0_prefetch_read_lost.patch``
(dprove, frame 513, past the first flush; a bounded search of 300 frames does not reach it with the
clock as an input, so the proof's own search is used), ``port_commit_seen_never_cleared.patch`` and
``port_commit_valid_set_in_reset.patch`` (frame 1), ``port_replay_full_stuck1.patch`` (frame 0), ``port_mac_update_inverted_once.patch`` (the
inversion skipped at stage 5, so the flag reaches the sum stage inverted; frame 189) and
``top_queue_shift_while_held.patch`` (the head takes the second entry while one entry is held; frame
5). The whole script took about 10 minutes on a machine running two sign-off builds, every result was
the expected one, and it exited 0.

So mutants 7 and 99 at the top and 11, 19, 91 and 110 at the partition are proved invisible at their
units, with every input free but those the table names (``scan_en`` at 0 in the functional mode, and
the first part of 110 as in release 1.1), so the proofs hold inside the block in that mode. Mutant 16 is not invisible:
the search finds ``lookup_passed`` differing five frames in, once the reference index moves without a
stored reference. The pins allow that (references are taken only in cycles with ``ref_valid``, and the
fan-out passes the index on in every cycle), but the locked testbench holds the index between
references, so 16 is a gap of the testbench, listed in the README for its next revision, with PR-6.

Release 1.8
-----------

Release 1.8's sign-off runs of the partition (a clean clone at commits 5b37d00 and 5ba2448) caught 26 of 30 drawn
mutants and 15 of 20 in control logic. The runs added for survivors 16 and 23 are in the testbench
record of release 1.8. The four survivors of the draw over all modules:

.. table:: Partition survivors, release 1.8

   ===== ============================================== ==============================================
   no.   change                                         status
   ===== ============================================== ==============================================
   12    bank 0's SRAM enable stuck at 1                proved invisible at ``ec_coef_update``'s
                                                        outputs with ``scan_en`` at 0 (pdr, 257 s)
   20    the visit start taken in every cycle           no proof; differs only before the first commit
                                                        after a reset or flush, with no error queued
   24    the placement's rank stuck at 1 where the      visible in plans with skipped indices at
         last two references share the tone's entry    start-up; no run expects that outcome yet
   30    bit 25 of an uncancelled tone's zero operand   proved invisible at ``ec_cancel``'s outputs
                                                        (dprove, 8 s)
   ===== ============================================== ==============================================

The two proofs are the ones of ``tests/mutants/survivors.sh`` (the same changes as release 1.2's
partition mutants 11 and 19), run again on release 1.8's RTL at commit 5ba2448, and each bad patch
gave a difference with the same settings (frames 1 and past the first flush). Of the script's other
cases, the top's queue and ``mac_update`` proofs and the partition's ``commit_seen`` proof at
``ec_port`` passed again with their bad patches failing, while four patches (``commit_seen`` at
``ec_coef_update``, replay full, ``latest``) no longer apply to the RTL, so the script exits 1 on this
RTL; the proofs were not rewritten. The tool's own proof gives a mutant about a minute, so these stay
survivors in its count.

The top's sign-off in the same release run, at commit 5ba2448, caught 26 of 30 (survivors 3, 6, 11
and 31) and 18 of 20 in control logic (survivors 101 and 107). The first run at commit 5b37d00 gave the
same figures at both levels.
