Testbench of release 1.4
========================

The bench of release 1.4 is the locked bench with the patches of release 1.1 and release 1.3.1 and then
eco/tb_1.4.patch, copied to build/src/tb by ``make build/src/tb/done``. The patch adds the tests of the
five faults of release 1.3.1, first written as four runs (stall, ages, drain and apbreset). The
sign-off's design check allows at most 12 runs a bench, and with the four the bench had 15, so the
release bench runs stall, ages and drain as the three parts of ``+test=ages``, each from power-on, and
apbreset as the last part of ``+test=apb``; the tables below give the runs as first written, whose
parts the final runs keep unchanged. The patch
brings the model's reference rule to positions counted along the streams, and sets the expected ID to
0x5EC4_0200. It also gives the long streams of uncancelled tones in the apb and wrap runs references of
their own positions 64 tone periods ahead of them (section Existing runs). Both levels list the four runs
after ``+test=ready``. The bench's README in the patched copy describes each run.

With the final patch the merged runs were also run once in the four-state simulator: ``+test=ages`` and
``+test=apb`` pass on the mended RTL, and on release 1.3.1's RTL the ages run fails in its first part
(``stall: 1 of 12 tones held on port 0 out 159 cycles after clean_ready returned``, 4,372 errors) and the
apb run on the ID and then where its long stream's references jump 2,049 indices at a pass boundary and
the tones behind wait (fault 1 again).

Every run was built with Verilator 5.046 (``--binary --timing``, 4 jobs) and run once with the default
seed 1 and ``+period_ns=0.9765625``, four runs side by side. The mended RTL is that of commit 9362da9
(the RTL of commit 3bcef3a, which release 1.4 keeps). Release 1.3.1's RTL is commit c31c6f7, run from a worktree of that commit
with the same patched bench. The sign-off bench check of both levels was run on the working tree, whose RTL is that of
commit 9362da9, with ``signoff run -j 4 signoff/LEVEL.toml --only bench``, out folders
build/h-tb/signoff-soldotna_ec and build/h-tb/signoff-ec_port. Both report the run's figures, among them
``bench_presetn_first_load_min_ns=82.2`` and ``bench_presetn_first_load_max_ns=98.5``.

New runs
--------

.. table:: New runs on both RTLs

   ============ ========== ======================================================================== ======
   run          fault      release 1.3.1 (c31c6f7), first failing line                              1.4
   ============ ========== ======================================================================== ======
   stall        1          FAIL: ``stall: 1 of 12 tones held on port 0 out 159 cycles after          PASS
                           clean_ready returned``, then tone 278 of symbol 1 cleaned at edge 43,074
                           with the next symbol's reference (8,214 errors)
   ages         2          FAIL: ``ages A trial 0: PORT1_GAIN_DROP +8, at most 2``, then tone 3272   PASS
                           of symbol 2 against the model without the update of subband 409 (544
                           errors)
   drain        3          FAIL: ``drain trial 0: PORT2_GAIN_DROP +3, ERROR_DROP +0, expected 0``     PASS
                           and ``IRQ_STATUS 0x2040 with no drop on port 2``, in trials 0 and 1
   apbreset     4 and 5    FAIL: ``read of 0x000, presetn 0.3 ns before its end: prdata 0x5ec40101,   PASS
                           pslverr 0 at the edge``, and the same for pslverr 1 at 0x01C (57 errors)
   ============ ========== ======================================================================== ======

In the stall run the mended RTL held 12 tones on port 0 through the stall of 11,000 cycles. All passed
uncancelled, the last with its first ``clean0_valid`` 44 cycles after ``clean0_ready`` returned against a
bound of 53, and 4 tones were lost at the source while the backlog drained and none afterwards. In the
skipping plan each of the three stalls of 40 cycles held 11 tones, the last out after 40 cycles (bound
49), and PORT0_UNCANCELLED rose by 16 (tones 199, 1559, 1560 and 1561 of each symbol, whose entries the
jumps overwrite, as at every other port). The 20 tones resumed 2,500 positions late passed uncancelled.

In the ages run every trial of part A left one or two errors of port 1 queued with their gains ignored
(PORT1_ERROR_DROP +1 or +2, PORT1_GAIN_DROP +1 or +2), and release 1.3.1 counted +8 and +8 in the first
trial and lost the updates that followed. Part B gave ERROR_DROP +2 (once +1) and GAIN_DROP +2 or +3 at
ports 0 to 2 on both RTLs, so the aim of its clears did not reach the case that release 1.3.1 pairs
across the symbol, and the run fails there on part A first. Part C gave GAIN_DROP +2 and ERROR_DROP +0
at every port on the mended RTL and +4 and +2, with two updates fewer, on release 1.3.1.

The drain run counted PORT2_UPDATES +11 or +12 and no drop in each of its four disables. Release 1.3.1
counted PORT2_GAIN_DROP +3 and set IRQ_STATUS bit 6 in the first two and no drop in the last two. The
disables move by 37 cycles from trial to trial, and which of them meet the fault was not traced.

Measurements
------------

.. table:: APB outputs through presetn (fault 4), mended RTL

   =================================================== ============================================
   case                                                result
   =================================================== ============================================
   reads of ID and 0x01C, presetn 0.3 to 9.5 ns before  ``prdata`` 0 and ``pslverr`` 0 from 1 ps after
   the edge that ends them (18 reads)                   the assertion and at the edge
   read held in its access phase, ``pclk`` stopped,     ``prdata`` 0x5EC4_0200 and ``irq`` 1 before, all
   presetn for 270 ns, ``pclk`` restarted at 150 ns     three 0 from 1 ps after the assertion to the
   (ID and 0x01C)                                       release (``pslverr`` 1 before for 0x01C)
   ``irq`` with IRQ_ENABLE 0x3FFF, ``pclk`` running,    0 from 1 ps after the assertion for 60 ns
   presetn 0.7 to 7.6 ns after an edge (4 cases)
   =================================================== ============================================

The outputs were sampled every 1 ns (0.25 ns in the reads) in 1,110 samples, all 0. Release 1.3.1 kept
``prdata`` at 0x5EC4_0101, or ``pslverr`` at 1, until the edge in every read.

.. table:: First snapshot after presetn (fault 5), 8 phases, presetn 480 ns

   ====================================================== ================== ==================
   figure                                                 1.4 (9362da9)      1.3.1 (c31c6f7)
   ====================================================== ================== ==================
   first read showing a load, after the release           82.2 to 98.5 ns    51.0 to 69.7 ns
   last read of 0, after the release                      78.5 ns            49.7 ns
   largest lag of a read behind the requests              177.7 ns           678.7 ns
   ====================================================== ================== ==================

A read shows the copy as of the ``pclk`` edge of its setup phase, and the reads of a trial are 20 ns
apart, starting on the second edge after the release in even trials and the third in odd ones. On the
mended RTL the first loaded value therefore arrived at most 98.5 ns after the release in every trial,
and by 82.2 ns in the earliest, while no read of the copy at 78.5 ns or before showed a load. The
interface specification stated about 90 ns for release 1.3.1. After it, every read lies within
the requests kept up to its edge and those kept up to 86 ns and 210 cycles before it. The lag counts from
the request whose completion would have raised the count, so it contains the engine's time to complete
it. Release 1.3.1 loads earlier but loads the snapshot held through the reset, 678.7 ns behind, past the
bound of 86 ns and 210 cycles (the run's printed errors stop at 30, all from the reads of fault 4, so
the figure is the record of this failure).

Existing runs
-------------

.. table:: Existing runs with the patched bench, direct runs

   ================ ======================== =================================================
   run              1.4 (9362da9)            note
   ================ ======================== =================================================
   workload         PASS
   backpressure     PASS
   resets           PASS
   references       PASS
   config           PASS
   idle             PASS
   converge         PASS
   apb              FAIL                     ``PORT0_UNCANCELLED read 2074 twice 60 ns apart
                                             while it counts every tone``
   drops            PASS                     34 of 34 cases
   wrap             FAIL                     ``watchdog at 500000 ns``
   ready            PASS
   ================ ======================== =================================================

The apb and wrap runs stopped at the same point. Their tones walked indices 2048 to 4094 behind the
single reference 4095, so the tone 2048 after 4094 is chained 2,049 positions ahead of it, and along the
streams it is ahead: its reference never comes, and the tone waits. Under the compare modulo 4096 it read
as 2,047 behind. A first stimulus gave each pass a reference 4095 of its own symbol ahead of it; the
reference then made the pass's last tones old by a position or two as they were read, the FIFO had
emptied between tones, and the tone after them was placed from its index a symbol ahead of its position,
so the next pass waited (listed as open in the README). The long streams now run tones over 2048 to
4095 with the references of the same positions 64 tone periods ahead, beyond the buffer's reach, and
extended by 64 references past the last tone, so every tone passes uncancelled and the counts expected
are those of release 1.3.1. A condition in the RTL that placed a tone from its index after a gap only
behind a tone already old at its read made those passes work, but the idle and stall runs then met
cancellations that the rule does not allow, and it was taken back (commit 42ae787).

.. table:: Sign-off design and bench checks on the RTL of commit 42ae787 (that of 3bcef3a), final patch with 12 runs

   ================ ================================================================
   level            result
   ================ ================================================================
   soldotna_ec      PASS: design 14 of 14, bench 20 of 20 (543 s, build/h-bench6-soldotna_ec)
   ec_port          PASS: design 14 of 14, bench 16 of 16 (544 s, build/h-bench6-ec_port)
   ================ ================================================================

Changed expectations
--------------------

- ID reads 0x5EC4_0200 (base revision 0x02, metal revision 0x00), in the apb and ready runs.
- The model's reference rule places a tone from its index, as the RTL does, when the step would put it
  more than 3,072 ahead of the last reference (not 2,048), when it is the first after a clear, and when it
  would be old after the FIFO was empty.
- The reference rule counts positions along the streams. A tone may pass uncancelled when a reference
  that can be the last one written is ahead of it by any distance, where the compare modulo 4096 allowed
  1 to 2047, and must pass once it is a symbol behind. It is cancelled only with the reference of its own
  position, where any reference of its index not yet overwritten counted. A tone held past half a symbol
  was otherwise expected to wait, which the rule no longer allows.
- The model looks for a tone's references from the last one before the decision window and keeps 4,096
  references instead of 1,024. A tone held in the output register through a long stall is checked when it
  leaves, thousands of references later, and the search from the newest reference no longer reached its
  window.
- An update whose gain may reach the port with ADAPT at 0, from its tone's first ``clean_valid`` to 400
  cycles after its reference, is optional, and one whose gain certainly meets ADAPT at 0 must not be
  applied. This is decided when a later tone shows the update, with ADAPT as then known. The model took
  ADAPT only up to 4 cycles after the tone, so a clear that arrived while the error waited, which the
  interface specification drops with its gain, was expected to be applied.

No check was removed. The optional updates above are the only place where the model now accepts more
than before. The pairing of gains and errors is not modelled by the
bench (it takes every update as made with its own tone's gain), so no expectation depended on the
compare modulo 512.

Not tested
----------

- The per-trial bounds of the ages run (2 at lead 4, 3 gains at lead -1) rest on the gain's arrival
  within two or three update tones after its error, which the runs show and the interface specification
  does not state.
- Part B of the ages run did not reach the pairing across symbols on release 1.3.1, as the clears landed
  after the gains of the next symbol arrived.
- The model takes the FIFO as empty only when no tone is in the port at a transfer, so a tone that would
  be old after a gap that only the FIFO shows is not modelled. No run places a tone a symbol behind.
- A tone that arrives more than 3,072 ahead of the last reference after the references stopped, at a
  lead of 0 or less, is placed from its index behind it by the rule and can be cancelled with the
  previous symbol's reference of its index. The runs avoid it by ending every stream at the end of a
  symbol.
- With one reference per symbol and the tones walking just behind it, each reference makes the last
  tones of the pass before it old as they are read, and a gap in the FIFO then places the next tone from
  its index a symbol ahead (see Existing runs). No run keeps that stimulus.
- The time from the release of presetn to the first load is resolved to 10 ns over 8 phases only.
- The runs were made with seed 1 only.
