Testbench of release 1.3.1
==========================

The bench of release 1.3.1 is the locked bench with the patch of release 1.1 and then the patch of
release 1.3.1 (eco/tb_1.3.1.patch), copied to build/src/tb by ``make build/src/tb/done``. The patch adds
a run for the READY interrupt, two cases to the drops run that fill a port's error queue to its eighth
entry, and a segment of the references run in which the reference index and data pins move between
references. The last two close review finding R12-5 at both levels, since the partition's sign-off runs
the same bench with the partition as port 0. It also changes four expected values of the
locked bench for the new ID and the fourteenth interrupt bit, and removes no check. Both levels list the
new run as their eleventh plusargs entry (``+test=ready``). The bench's README in the patched copy
describes each new case in full. Unless a row names another run, the figures come from the sign-off runs
``signoff run -j 4 signoff/LEVEL.toml --only lock,design,bench`` of both levels (out folders
build/h-tb131-top and build/h-tb131-port) on the RTL of commit 1812320, which is also the RTL of
commit a5972f7.

New tests
---------

.. table:: Tests added by the patch

   ====================== ================================================================================
   run and case           what it checks
   ====================== ================================================================================
   ready: power-on        IRQ_STATUS reads 0x2000 (READY from the core's initialization) and IRQ_ENABLE 0.
                          IRQ_ENABLE written 0x2000, 0x1FFF, all ones (read 0x3FFF) and 0 reads back, and
                          ``irq`` follows one edge after each write: READY alone is seen through bit 13
                          and not through 0x1FFF.
   ready: another bit     With UNCANCELLED[0] also set, IRQ_ENABLE 0x0001 and 0x2001 and a W1C of each
                          bit, ``irq`` checked on the edge of each write (unchanged) and one edge later
                          (the OR of the enabled bits 13:0). A W1C of bit 13 clears it.
   ready: READY stays     80 back-to-back reads with CORE_READY staying 1: STATUS reads CORE_READY 1,
                          IRQ_STATUS 0, and ``irq`` stays low on every edge.
   ready: core reset      8 trials. STATUS and IRQ_STATUS read on alternate edges, ``irq`` taken after
                          every edge. Exactly one rise edge E must explain the trace: CORE_READY 0 from
                          the fourth edge after the assertion until E and 1 from E, READY 0 until E + 1
                          and 1 from it, and ``irq`` rising on E + 2 and staying high. The fall sets
                          nothing.
   ready: pclk stopped    26 trials. ``pclk`` held low from before the assertion until 150, 200 or 600 ns
                          after the release (24 trials, the stop one edge later each time), then 0 and 100
                          ns. The same rule from the restart, CORE_READY allowed at 1 for the first 3
                          edges.
   ready: presetn         2 trials. READY and its enable set before. The first access after the release
                          reads IRQ_STATUS 0 and the second IRQ_ENABLE 0, then bit 13 is enabled and the
                          rule holds with ``irq`` rising on the later of E + 2 and the edge after the
                          enable write.
   ready: presetn, W1C    2 trials. IRQ_ENABLE bit 13 written in the first access after the release, then
                          a W1C of READY on every second edge for 1 us: exactly one ``irq`` pulse.
   ready: reset, W1C      8 trials. A W1C of READY on every second edge from before the assertion to 1.2
                          us after the release, the last two with the core reset asserted again 150 and
                          300 ns after the first release. Exactly one ``irq`` pulse a trial. Each pulse
                          must end one edge after the first clear that acts on or after its first edge, so
                          it lasts two edges when a clear acted on the edge of the set (the set wins) and
                          one edge otherwise.
   drops: 32 and 33       Eight update references in consecutive tone periods with the engine at rest
                          (three kept, five dropped), 52 idle positions, three more that are all kept,
                          whose errors take entries 5 to 7 of the error queue behind the five waiting
                          ones. At the leads of cases 0 and 17 the model drops exactly those five
                          requests, ENGINE_REQ_DROP reads 5, each port PORTp_ERROR_DROP 5, PORTp_GAIN_DROP
                          0, no uncancelled tone and every other update, and the model's coefficients show
                          the updates of subbands 0 to 2 and 8 to 10 in symbol 1 and none of 3 to 7.
   references: pins       Index and data at random in every cycle without ``ref_valid``. First 3 short
                          symbols with the references 3 tone periods late, so that every tone waits for
                          its own: every cleaned tone against the model and no PORTp_UNCANCELLED count.
                          Then 4 symbols at a lead of 3 with port 0 disabled and enabled again in
                          mid-symbol, after which at least 3 of 4 of its tones must be cancelled (271 of
                          271 at both levels).
   ====================== ================================================================================

The trace rule is exact, since the interface specification (section Ready interrupt) sets READY on the
edge after the rise and ``irq`` follows one edge later. In a core reset trial ``irq`` fixes E, so a
latency one edge off in either direction contradicts a STATUS read on E or E - 1 or an IRQ_STATUS read
on E + 1 or E. The run fails unless each of these four reads occurred in some trial. At both levels
they occurred 2, 2, 2 and 1 times over the eight trials. The W1C trials must show both a rise on the edge
of a clear and one apart from it, which they did 5 and 5 times. The presetn trials enable bit 13 only
after two reads, so there ``irq`` follows the enable write and E is fixed to within 6 edges by the reads
alone.

The stopped ``pclk`` trials aim at the case that the mask of the ready bits until a fresh snapshot
guards (interface specification, Ordering and collisions). A register file that masked with the valid
flag alone would read the last snapshot before the reset as current for one edge when the valid flag
returns ahead of the first snapshot after the restart. A scratch build of the bench with a monitor of
the register file's internal signals, which the bench itself may not reach, showed that this point of
the handshake is met in 3 of the 24 trials of the top's run (trials 9, 12 and 21, restart at 150 ns). It
depends on the phase of the status handshake when ``pclk`` stops, which the earlier trials of the run
set, and the bench cannot see at the pins whether it was met.

Changed expected values
-----------------------

Line numbers are those of the bench before this patch (the locked bench with the patch of release 1.1)
and after it (build/src/tb).

.. table:: Expected values changed by the patch

   ===================== =========== ========================== =========================== ====================================
   file                  line        before                     after                       reason
   ===================== =========== ========================== =========================== ====================================
   ``ec_tb_pkg.sv``      14 / 14     ``ID_VALUE`` 0x5EC4_0100   0x5EC4_0101                 metal revision 0x01 of release 1.3.1
   ``soldotna_ec_tb.sv`` 1971 / 2037 IRQ_ENABLE written all     0x0000_3FFF (``IRQ_ALL``)   IRQ_ENABLE holds bits 13:0
                                     ones reads 0x0000_1FFF
   ``soldotna_ec_tb.sv`` 2077 / 2144 IRQ_STATUS after the       0x0000_2001                 READY was set when the core became
                                     uncancelled tones of port                              ready after the preceding core
                                     0 reads 0x0000_0001                                    reset, and the apb run never clears
                                                                                            it
   ``soldotna_ec_tb.sv`` 2090 / 2157 IRQ_STATUS after the W1C   0x0000_2000 (``IRQ_READY``) the W1C writes bit 0 alone, so READY
                                     of bit 0 reads 0                                       stays
   ===================== =========== ========================== =========================== ====================================

No other expectation assumed 13 bits. The back-pressure phases clear and check IRQ_STATUS bits 12:0, the
drops run prints and checks bits 12:0 and 11:0, and the status period check enables bit 0 alone, so
none of them sees READY. The apb run reads IRQ_STATUS 0 right after its ``presetn`` release, before the
core is ready, which holds with READY as well.

Results
-------

Every run passed at both levels, and the lock check passed (0 of 17 locked files missing or changed).
The patch changed after these runs only in the bench's README, whose by-hand build command was then
built once with Verilator from the project root, and its ready and workload runs passed.
The fill cases print the same line at both levels::

   fill case 32: leads -3.98 -0.98 0.02 1.52, ENGINE_REQ_DROP 5 (model 5 to 5), ERROR_DROP 5 5 5 5,
     GAIN_DROP 0 0 0 0, UNCANCELLED 0 0 0 0, UPDATES 46 46 46 46 of 52, IRQ_STATUS 0x3f00
   fill case 33: leads 1.02 -1.98 -2.98 -2.48, ENGINE_REQ_DROP 5 (model 5 to 5), ERROR_DROP 5 5 5 5,
     GAIN_DROP 0 0 0 0, UNCANCELLED 0 0 0 0, UPDATES 46 46 46 46 of 52, IRQ_STATUS 0x3f00

.. table:: Wall time of each run, sign-off bench check, one thread each

   ============== =============== ===================== ========================
   run            simulated (us)  soldotna_ec (s)       ec_port (s)
   ============== =============== ===================== ========================
   workload       64              0.86                  0.83
   backpressure   53              0.82                  0.85
   resets         70              1.07                  0.94
   references     49 (41 before)  0.76                  0.76
   config         35              0.55                  0.58
   idle           44              0.74                  0.73
   converge       34              0.54                  0.53
   apb            119             1.25                  1.31
   drops          116 (108)       1.42                  1.44
   wrap           392             4.83                  4.81
   ready          49 (new)        0.57                  0.55
   all 11 runs                    13.40                 13.31
   ============== =============== ===================== ========================

The sign-off's ``rtl_simulation_s`` is 13.397 s at the top and 13.31 s at the partition, against the
limit of 40 s (``"seconds": 40`` in both design files). The bench checks made with the ten runs before
this patch (out folders build/signoff-soldotna_ec-bench and build/signoff-ec_port-bench) gave 13.41 s
and 12.32 s. The new work adds 8 us of simulated time to the references run, 8 us to the drops run and a
run of 49 us, together about 1 s of the 13 s.

Checks seen to fail
-------------------

Each patch in tests/mutants was applied to a copy of the working tree, with the bench copy, under
/var/cache/soldotna-ec/h-tb131-mut, and the sign-off's design and bench checks ran there on the patch's
level (``tests/mutants/bench.sh PATCH OUT``). All the runs ran, as the sign-off runs them.

.. table:: Patches on a copy of the tree, sign-off design and bench checks

   ====================================== ======================== =========== =========== ========================================================
   patch                                  change                   level       failing run first error
   ====================================== ======================== =========== =========== ========================================================
   ``port_ref_latest_every_cycle``        partition mutant 16      ec_port     references  ``port 1: symbol 28 tone 0 (subband 0) clean
                                                                                           14273907808c, y 14273907808c, 1 reference(s) possible,
                                                                                           uncancelled not allowed`` at 38,871 ns, the first tone
                                                                                           of the moving-pins segment
   ``port_error_entry6_enable_stuck0``    gate enable of error     ec_port     drops       ``port 3: symbol 1 tone 72 (subband 9) clean
                                          queue entry 6 stuck at 0                         2a2ffebf17c8, y 2a2ffebf17c8 ... uncancelled not
                                                                                           allowed`` (fill case 32, the update of subband 9
                                                                                           missing), then ``fill case 32 port 0: PORT0_ERROR_DROP
                                                                                           7, expected 5``
   ``port_error_entry7_enable_inverted``  gate enable of error     ec_port     drops       ``port 3: symbol 1 tone 80 (subband 10) clean
                                          queue entry 7 inverted                           c9215b03b9a6, y c9215b03b9a6 ...`` (fill case 32), then
                                                                                           ``fill case 32 port 0: PORT0_ERROR_DROP 6, expected 5``
   ``top_ready_set_on_fall``              READY set on a fall of   soldotna_ec ready       ``IRQ_STATUS after power-on read 0x00000000, expected
                                          CORE_READY                                       0x00002000``
   ``top_ready_clear_wins``               a W1C of bit 13 wins     soldotna_ec ready       ``presetn 0, W1C of READY on every second edge: 0 irq
                                          over a rise on the same                          pulse(s), READY set 1 time(s) expected``
                                          edge
   ``top_ready_fresh_snapshot_ignored``   ready bits masked by the soldotna_ec ready       ``core reset with pclk stopped until 150 ns after the
                                          valid flag alone                                 release: no rise of CORE_READY explains irq rising on
                                                                                           edge 7``, STATUS read 0x000000F1 on edge 5 after the
                                                                                           restart and 0 on edge 9 (3 of the 26 trials)
   ====================================== ======================== =========== =========== ========================================================

Each patch failed only the run named, and every other run passed. The entry 6 and 7 patches fail both
fill cases (ERROR_DROP 7 and GAIN_DROP 2 at every port with entry 6 stuck, 6 and 1 with entry 7
inverted), while the 32 cases of release 1.1 pass, which is why a mutant of either enable survived the
locked bench (review finding PR-6).

Partition mutant 16 is ``port_ref_latest_every_cycle.patch``: ``store`` in ``if (store) latest <=
input_index`` of ``u_refs`` replaced by 1, so the buffer's ``latest`` takes the index pins in every
cycle. The two error queue patches change the clock gate enable of entry 6 or 7 of
``ec_coef_queue``, which only the error queue (depth 8) has. The three READY patches were written for
this record so that the ready run is seen to fail. Each patch had also failed the same run on an earlier
scratch build of the bench with the sign-off's Verilator options.

Sign-off mutant draws
---------------------

.. table:: Sign-off mutant draws, release 1.3.1 against release 1.2

   ============ ======== ================================== ============ ====================================
   level        draw     caught                             survivors    release 1.2
   ============ ======== ================================== ============ ====================================
   ec_port      all      28 of 30 (93.3%), 1 proved         11, 19       26 of 30, survivors 11, 14, 16, 19
                         equivalent
   ec_port      control  17 of 20 (85.0%), 1 proved         91, 98, 110  17 of 20, survivors 91, 98, 110
                         equivalent
   soldotna_ec  all      28 of 30 (93.3%), 3 proved         7, 10        29 of 30, survivor 7
                         equivalent
   soldotna_ec  control  20 of 20 (100%), 1 proved          none         19 of 20, survivor 99
                         equivalent, 99 set aside by rule
   ============ ======== ================================== ============ ====================================

Partition mutant 16 (``u_refs.store stuck at 1 as the condition of 'latest <= input_index;'``) is now
caught in the draw by the references run, and partition mutant 14 (``'!kept_valid[i]' stuck at 0`` in
the error queue's ``fill``, its last entry never filled) by the drops run. The partition's numbers and
changes are those of release 1.2, since its RTL is unchanged. The top's draw comes from release 1.3.1's
RTL, so its numbers do not match release 1.2's. Its 7 is the ``mac_update`` mutant of port 2, proved
invisible on ``ec_cancel`` before. Coverage passed at both levels: 99.51% of lines and 99.36% of branches
at the partition, 99.79% and 99.19% at the top.

Top mutant 10 is new. It replaces ``seen`` by 1 in ``apb_load = request_sync != seen``, the load pulse
that the register file's fresh-snapshot bit waits for, which then reads ``!request_sync`` and can set
the bit on an edge without a load. The ready bits differ only where the valid flag has returned, the last
snapshot is older than the reset, and no load follows on the next edge. The fresh bit is registered, so
a valid flag one edge ahead of the first snapshot after a ``pclk`` restart, the lead that the interface
specification allows, still meets the new snapshot on the same edge. A replay of the mutant's fresh bit
over the traces of the 26 stopped ``pclk`` trials of the scratch build with the internal monitor changed
CORE_READY on no edge, also in trials 9, 12 and 21. No stated case gives a lead of two edges at 100 MHz
and 1,024 MHz, and no proof was attempted, so mutant 10 stays a survivor.

Not tested
----------

- The ready run checks ``irq`` against the trace rule only where bit 13 was enabled before the rise.
  After ``presetn`` the rise edge is fixed by the reads alone, to within 6 edges.
- Whether the stopped ``pclk`` trials meet the point of the handshake that a mask by the valid flag alone
  would fail is not checked by the bench (see New tests). A change of the earlier trials of the ready
  run can move it.
- ``presetn`` and a core reset together, ``pclk`` stopped across ``presetn``, and a core reset while
  ``presetn`` is asserted are not driven with READY traced.
- The error queue is filled to exactly eight entries. A push into a full queue, which pushes out the
  oldest error, is still not driven by any run, nor is a queue of eight errors with ADAPT cleared.
- The reference pins move only in the references run. Every other run holds the index and data between
  references.
- Only seed 1 was run, on the RTL. The gate-level simulation check, the four-state simulator and the
  bench on netlists were not run with the new runs.
- The partition's draw places no mutant in the register file, so the READY checks are judged by the top's
  draw and the three patches above alone. The draw's mutants.csv names the ready run against several partition
  mutants all the same.
- Top mutant 10 survives (see Sign-off mutant draws) with an argument and a replay, not a proof.
- The scan behaviour of the four registers that release 1.3.1 adds (interface specification, section
  Scan) is outside the functional bench.
