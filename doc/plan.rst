=========================
Soldotna-EC specification
=========================

Soldotna-EC is the four-port full-duplex echo and crosstalk canceller of the DOCSIS 4.0 FDX fiber node
chip, built in ASAP7 for a core clock of 1,024 MHz. Each port receives the tones of its upstream FFT,
which still carry the port's own downstream echo and the crosstalk of the other three ports. For every
tone the block subtracts a four-term complex combination of the four ports' downstream symbols. The
coefficients are held per subband of 8 tones and adapted by exponentially weighted RLS. All four ports see
the same references, so one inverse covariance matrix per subband yields one gain vector that serves every
port.

The block has two hardened levels. The partition ``ec_port`` is placed four times (``u_port0`` to
``u_port3``) and holds a port's tone crossing, cancel datapath, coefficient update and coefficient bank.
The top ``soldotna_ec`` holds the RLS engine, the covariance store, the reference fan-out, the register
file and the four partitions. What is seen at the pins and registers is specified in the Soldotna-EC
interface specification. The bit-exact reference model (model/) implements the arithmetic below and is
the reference for every testbench check of data.

Signal processing
=================

A symbol has 4096 tones (index 0 to 4095) in 512 subbands. Subband ``s`` holds tones ``8s`` to
``8s + 7``, so ``s`` is bits 11 to 3 of the tone index. At the tone rate of 204.8 MHz a symbol lasts
20,480 core cycles (20 us).

For tone ``t`` of subband ``s`` on port ``p`` the cleaned tone is ``e = y - sum_j w_p,j(s) x_j(t)``, where
``x_j(t)`` is port ``j``'s downstream symbol on tone ``t``. The cancel sum carries no conjugate on ``w``,
so RLS adapts with ``w += conj(k) e``. Once per symbol and subband, at the update tone ``8s + o``, the
engine computes the gain ``k(s)`` from ``x`` and ``P(s)``, and every port adds ``conj(k) e`` with its own a
priori error on that tone. The offset ``o`` is ``UPDATE_OFFSET`` plus the number of symbols since core
reset, modulo 8, so every tone of a subband serves as update tone within eight symbols. Tone ``t`` of
symbol ``n`` is cancelled with the coefficients as updated through symbol ``n - 1``. An update of
``w(s)`` made in symbol ``n`` must not be seen by any tone of subband ``s`` of the same symbol, including
a tone that is replayed after a squash.

Number formats
--------------

All arithmetic is on exact integers. ``rsh(v, n)`` is ``floor(v / 2^n)``, ``rnd(v, n)`` is
``floor((v + 2^(n-1)) / 2^n)`` (round half up) and ``satN(v)`` clamps ``v`` to
``[-2^(N-1), 2^(N-1) - 1]``. ``COEF_WIDTH`` is 16 and may be set to 14 or 15 after trial synthesis, and
``COEF_FRAC = COEF_WIDTH - 13``.

.. table:: Word formats

   ============================ ============================ ===================================
   quantity                     width                        format and value
   ============================ ============================ ===================================
   tone ``y``, cleaned tone     24-bit I and Q               integer, full scale 1 at 2^23
   reference ``x_j``            12-bit I and Q per port      Q1.11
   coefficient ``w_p,j``        ``COEF_WIDTH``-bit I and Q   Q1.(COEF_WIDTH - 1), Q1.15 at 16
   covariance ``P`` entry       24 bits                      Q1.23
   ``pi = P x``                 24-bit I and Q               Q4.20
   ``alpha``                    24 bits unsigned             Q6.18
   reciprocal ``r``             24 bits unsigned             Q2.22
   gain ``k_j``                 24-bit I and Q               Q2.22
   ``DELTA``                    23 bits unsigned             Q1.23, reset 0x400000 (0.5)
   ``LAMBDA_SHIFT`` ``L``       4 bits                       2 to 15, ``lambda = 1 - 2^-L``
   ============================ ============================ ===================================

Cancel
------

For the four terms ``j`` of port ``p`` and a tone with reference ``x``::

   accI    = sum_j (wI_j * xI_j - wQ_j * xQ_j)
   accQ    = sum_j (wI_j * xQ_j + wQ_j * xI_j)
   clean_i = sat24(y_i - rnd(accI, COEF_FRAC))
   clean_q = sat24(y_q - rnd(accQ, COEF_FRAC))

The product ``w x`` has ``(COEF_WIDTH - 1) + 11`` fraction bits against the tone's 23, which gives the
shift of ``COEF_WIDTH - 13`` (3 at 16 bits). A coefficient of magnitude 1 maps a full-scale reference to a
full-scale tone, so ``|w| < 1`` covers every coupling that does not already saturate the tone. The error
used for adaptation is exactly ``(clean_i, clean_q)`` of the update tone. A tone whose reference is no
longer available passes unchanged and gives no error (see the interface specification, section Tones).

Coefficient update
------------------

With gain ``k`` and error ``e``, for ``j = 0..3``::

   reI   = kI_j * eI + kQ_j * eQ            (conj(k_j) e)
   reQ   = kI_j * eQ - kQ_j * eI
   wI_j' = sat_COEF_WIDTH(wI_j + rnd(reI, 33 - COEF_FRAC))
   wQ_j' = sat_COEF_WIDTH(wQ_j + rnd(reQ, 33 - COEF_FRAC))

``k`` has 22 fraction bits and ``e`` 23, against ``COEF_WIDTH - 1`` for ``w``, so the shift is
``46 - COEF_WIDTH``, which is 30 at 16 bits.

RLS engine
----------

For subband ``s`` with reference ``x`` of its update tone, shift ``L`` and ``P = P(s)``, where
``P_ji = conj(P_ij)`` and the diagonal is real:

1. ``pi_i = sum_j P_ij x_j``. The exact sum has 34 fraction bits, and
   ``piI_i = sat24(rnd(sumI, 14))``, ``piQ_i = sat24(rnd(sumQ, 14))``.
2. ``a = sum_i (xI_i * piI_i + xQ_i * piQ_i)`` (31 fraction bits), ``lam = 2^18 - 2^(18 - L)`` and
   ``alpha = min(2^24 - 1, max(lam, lam + rnd(a, 13)))``.
3. ``r = floor(2^40 / alpha)``.
4. ``kI_i = sat24(rnd(r * piI_i, 20))``, ``kQ_i = sat24(rnd(r * piQ_i, 20))``.
5. For ``i <= j``, ``tI = kI_i * piI_j + kQ_i * piQ_j`` and ``tQ = kQ_i * piI_j - kI_i * piQ_j``
   (``k_i conj(pi_j)``, 42 fraction bits), and ``M_ij = P_ij - rnd(t, 19)`` per component. On the
   diagonal only the real part is formed.
6. ``D(v) = v + rsh(v, L)`` divides by ``lambda``. ``hold_j = D(M_jj) > DELTA``. A diagonal entry becomes
   ``M_jj`` if ``hold_j`` and ``D(M_jj)`` otherwise, then is clamped to ``[0, DELTA]``. An off-diagonal
   component becomes ``M_ij`` if ``hold_i`` or ``hold_j`` and ``D(M_ij)`` otherwise, then ``sat24``.
7. ``P(s)`` is replaced, and ``k`` is broadcast to the four ports.

After core reset every ``P(s)`` is ``DELTA * I``.

Word lengths of the engine
--------------------------

``P`` stays positive semidefinite with its diagonal at most ``DELTA < 1``, so every entry fits Q1.23.
Each component of ``pi_i`` is at most 7 in magnitude (a diagonal of at most 1 and three off-diagonal
entries of at most 1 per component, with ``|x| <= 1`` per component), which Q4.20 holds with its range of
8. The saturation of step 1 therefore never acts, and no test can reach it. The sum in step 1 is rounded
from 34 to 20 fraction bits.

``x^H P x`` is at most the largest eigenvalue of ``P`` times ``|x|^2``. For any Hermitian ``P`` whose
components fit Q1.23 that eigenvalue is below ``1 + 3 sqrt(2)``, and ``|x|^2 <= 8``, so ``alpha`` stays
below 43. Q6.18 holds 64, and the upper clamp of step 2 cannot act. The lower clamp acts when rounding
leaves ``P`` slightly indefinite and ``a`` negative, and keeps ``r`` at or below ``1 / lam``.

``lambda`` is exact in Q6.18 for ``L`` up to 15. ``L >= 2``, which the register enforces, keeps
``alpha >= 0.75``, so ``r`` lies between 1/43 and 4/3. In Q2.22 that is below 2^23 (at most 5,592,405),
and a restoring divider produces it in 23 quotient bits, one per cycle. At ``L = 1`` ``r`` could reach
2^23 and overflow the signed operand of step 4.

``|k_i|`` is at most ``sqrt(P_ii x^H P x) / (lambda + x^H P x)``, below 0.58 for positive semidefinite
``P``, so Q2.22 has ample range. The products of step 4 and step 5 have 42 fraction bits and are rounded
to 22 and 23. ``M`` and ``D(M)`` are not saturated before step 6. For any input they stay below 2^29 in
magnitude, so at least 30 bits are needed to be exact. The engine takes them from its 49-bit
accumulator.

Covariance bound and the hold rule
----------------------------------

A subband whose update tone carries no energy has ``k = 0``, and each symbol divides its ``P`` by
``lambda``. Starting from the steady-state diagonal near ``2^-L / E|x_j|^2`` (0.018 at ``L = 6`` with
the references of the model tests), an unbounded ``P`` would reach 0.5 after about 210 symbols and
overflow Q1.23 soon after, and the first update with energy would then produce a gain from a meaningless
``P``.

The hold rule bounds the diagonal at ``DELTA`` without losing positive semidefiniteness. The division of
step 6 multiplies ``M`` entry by entry with ``S = 1 1^T + 2^-L u u^T``, where ``u_j`` is 1 for a row that
is not held and 0 otherwise. ``S`` is positive semidefinite, so by the Schur product theorem ``S`` times
``M`` entry by entry is positive semidefinite whenever ``M`` is. Clamping only the diagonal instead
multiplies with ``(1 + 2^-L) 1 1^T - 2^-L I``, which has a negative eigenvalue. Repeated over null
symbols the off-diagonal entries then grow by ``1 + 2^-L`` per symbol while the diagonal stays pinned,
``|P_ij|`` passes ``sqrt(P_ii P_jj)`` and ``P`` becomes indefinite. With ``x = (a, a, 0, 0)`` afterwards
``x^H P x`` is negative and the gain has the wrong sign.

``M_jj <= P_jj`` because ``rnd(tI, 19) >= 0`` on the diagonal, so the clamp to ``DELTA`` acts only when
``DELTA`` has been lowered since ``P`` was written. It then pins a diagonal whose row is held and can
leave ``P`` indefinite, which is why the interface specification requires a core reset after ``DELTA``
is changed.

Residual floor
--------------

A coefficient step is lost when ``rnd(re, 30)`` is zero, that is when ``|conj(k) e| < 2^29`` in the
integer units above. In steady state the gain magnitude is near ``2^-L / sigma_x``, where ``sigma_x`` is
the rms magnitude of one port's reference, which is ``2^(22-L) / sigma_x`` in the integer units of ``k``.
Steps therefore stop once ``|e|`` falls below about ``2^(7+L) sigma_x`` LSB of the tone. Errors below
that bound still move the coefficients when the gain of a given tone is large, so the floor reached lies
under it. Coefficient quantization alone (2^-15) gives a floor near -93 dBFS and does not matter.

.. table:: Floor of the reference model (``python3 -m model.floor``), 400 symbols of 64-QAM references
   (rms magnitude 0.925) over a random smooth channel without noise, echo at -12.4 dBFS, mean of the
   last 20 symbols

   ============ ================ =============================== ==============================
   ``L``        bound (LSB)      model                           floating-point RLS
   ============ ================ =============================== ==============================
   4            1,895            -81.1 dBFS (521 LSB rms)        -145.7 dBFS
   6            7,580            -67.6 dBFS (2,459 LSB rms)      -94.1 dBFS, still falling
   8            30,320           -57.7 dBFS (7,742 LSB rms)      -64.3 dBFS, still falling
   ============ ================ =============================== ==============================

Convergence is set by ``lambda`` and by the prior ``DELTA * I``. At ``L = 6`` and ``DELTA = 0.5`` the
residual of the model falls by 30 dB in 52 symbols and by 35.8 dB over symbols 76 to 79, within 0.2 dB of
floating-point RLS. Three symbols give only 2 dB, because a four-term RLS gets two updates in that time.

Data flow
=========

References enter at the top's mid-north pins as one stream (``ref_valid``, ``ref_data``,
``ref_index``), one per tone, without a ready. The fan-out registers them at the pins, decides whether
the reference is its subband's update reference, and broadcasts data, index and this update flag (109
bits) to the four partitions and to the engine. Each partition writes the reference into a 16-entry
buffer indexed by ``ref_index[3:0]``. The engine queues every flagged reference as an update request.

Tones enter each partition at its south edge in the port's own ``rx_clk``. They cross to ``core_clk``
through an 8-entry FIFO, are matched with their reference and the subband's prefetched coefficients, and
are cleaned by one complex multiply-accumulate per cycle over four cycles. A cleaned tone leaves through
one output register on the ``clean`` interface. When the tone was the update tone and the port adapts,
its cleaned value is queued as the error.

The engine computes ``k(s)`` and ``P(s)`` in a 40-cycle slot, reading and writing ``P(s)`` in the
covariance store, and broadcasts ``k(s)`` in four beats. Each partition pairs the gain with its own error
for the same subband, applies ``w(s) += conj(k) e`` by read-modify-write of its coefficient bank, and
counts the update. The register file on ``pclk`` sends the configuration to the core and shows the
core's counters and status through two handshake crossings.

Units
=====

.. table:: Units

   ============= ======================= =========================================================
   level         unit (instance)         content
   ============= ======================= =========================================================
   soldotna_ec   fan-out (u_fanout)      ungated 109-bit input register at the pins with the
                                         update flag, offset and lambda latch
   soldotna_ec   engine (u_engine)       request queue of two, 24 x 24 complex MAC, serial
                                         reciprocal, two subbands in flight, gain broadcast
   soldotna_ec   covariance store        six 256 x 128 SRAMs as two banks of three words,
                 (u_cov)                 initialization to ``DELTA * I``
   soldotna_ec   register file (u_regs)  APB3 slave on ``pclk``, configuration and status
                                         crossings, counters and interrupt
   ec_port       tone FIFO               8 x 60 bits, Gray pointers, ``rx_clk`` to ``core_clk``
   ec_port       replay buffer           4 x 60 bits and 14-bit positions, the tones in flight
   ec_port       reference buffer        16 entries of 107 bits and a valid bit, 14-bit position
   ec_port       cancel datapath         one complex MAC per cycle, speculative issue, one output
                                         register, squash and replay
   ec_port       coefficient update      gain and error queues, match by subband, one complex
                 (u_update)              multiplier, read-modify-write of the bank
   ec_port       coefficient bank        two 256 x 128 SRAMs, even subbands in bank 0
   every region  clock gate              one ``ec_clock_gate`` and one enable register per region
   ============= ======================= =========================================================

Fan-out
-------

The input register takes ``ref_valid``, ``ref_data``, ``ref_index`` and the update flag (109 bits and the
valid bit) on the ungated clock and drives the four partitions and the engine directly, so a reference is
at every partition's pins one core cycle after it is at the top's pins. Data and index are captured in
every cycle without an enable, which keeps a high-fanout enable off the 490 ps input path. The symbol
state counts references with index 0 in a 3-bit ``symbol_count`` since core reset, and ``started`` is set
by the first of them. On each index-0 reference the fan-out latches the offset ``(UPDATE_OFFSET +
symbol_count) mod 8``, using the count before its increment, and ``LAMBDA_SHIFT``, both from the core
copy of the configuration in that cycle. A reference with index ``t`` is flagged when ``started`` is set
and ``t[2:0]`` equals the latched offset, the index-0 reference using the offset latched with it. The
engine and the partitions use this flag and never compare offsets themselves, so a configuration change
in mid-symbol takes effect for all of them at the same next symbol. The engine's gate enable sees the
same match computed from the pins, one cycle ahead of the registered request. After a core reset the
configuration copy holds the reset values until the resend arrives, about 130 ns after the release, and a
symbol that starts in that window uses offset 0 and shift 6. The engine accepts no request then, because
the store is not yet initialized.

Gains pass one register stage at the top on their way from the engine to the partitions, and
``cfg_enable`` and ``cfg_adapt`` come straight from the core copy of the configuration.

RLS engine and covariance store
-------------------------------

The engine performs one complex 24 x 24 multiply-accumulate per cycle and runs two subbands in a
40-cycle slot. The newer subband forms ``pi`` and ``alpha``, and the older one, whose ``pi`` was formed in
the previous slot, forms ``k`` and its new ``P``. At the end of cycle 39 the newer subband becomes the
older one, and the subband chosen in cycle 35 becomes the newer one. A MAC cycle is the cycle in which
the operands of one product are in the operand registers.

.. table:: Engine slot

   ============ ============================================== ===============================================
   cycle        MAC operation                                  other events
   ============ ============================================== ===============================================
   0 to 15      ``pi_i`` term ``j`` of the newer subband,      ``pi_i`` formed at the end of cycle
                ``i = c / 4``, ``j = c mod 4``                 ``4i + 6``
   16 to 19     ``alpha`` term ``i`` of the newer subband
   20 to 23     ``k_i = r pi_i`` of the older subband          older ``P`` read again in cycle 20, valid from
                                                               cycle 22
   24 to 27     ``t_jj`` of the older subband                  newer ``alpha`` formed and reciprocal started
                                                               in cycle 22, gain beats 0 to 3 in cycles 24
                                                               to 27
   28 to 33     ``t_ij`` of the older subband, pairs 01, 02,   ``hold_j`` known from cycle ``29 + j``
                03, 12, 13, 23
   34 to 39     none                                           next subband chosen in 35 and its ``P`` read
                                                               in 37, older ``P`` written and
                                                               ``update_done`` in 38
   ============ ============================================== ===============================================

The store sees at most three accesses per slot, each in its own cycle (reads in cycles 20 and 37, the
write in cycle 38), so bank parity never causes a conflict, also for requests ``s`` and ``s + 2`` back to
back after a gap in the references. The engine keeps no copy of ``P`` and selects its fields from the
store's read register.

The restoring divider loads ``alpha`` at the end of cycle 22 and produces one quotient bit per cycle in
cycles 23 to 39 and 0 to 6 of the next slot (24 steps). The quotient is first needed in cycle 19 of the
next slot, so it is ready 12 cycles early, 25 cycles after ``alpha`` against the 37 available.

.. table:: Engine pipeline

   ============== ===============================================================================
   stage          content
   ============== ===============================================================================
   select         operand multiplexers, radix-4 Booth coding with conjugation and negation in the
                  digit signs
   multiply       four 24 x 24 Booth multipliers, each left as a carry-save pair
   product        complex combine and one 49-bit carry-propagate add per component
   accumulate     49-bit add to the running sum or to a start value
   capture        ``pi`` and ``k`` rounded and saturated, ``alpha`` formed, ``M`` and ``D(M)``
                  registered
   result         hold rule, diagonal clamp or off-diagonal saturation into the write-back register
   ============== ===============================================================================

The start value of each accumulation carries the rounding offset (2^13 for ``pi``, 2^12 for ``alpha``,
2^19 for ``k``), so rounding needs no adder. For the ``P`` update the multiplier forms ``-t`` and the start
value is ``P 2^19 + 2^18 - 1``, which gives ``P - rnd(t, 19)`` after the shift. A result is usable as an
operand four MAC cycles after its last term through a forwarding path from the capture stage.

From ``req_valid`` to the first gain beat 70 cycles pass when the request is taken at the next decision,
and the write-back and ``update_done`` follow 14 cycles after the first beat. The request queue holds two
entries of subband, ``x`` and lambda shift. A flagged reference that finds it full, with no entry leaving
in the same cycle, is dropped, and ``req_drop`` pulses in the next cycle. ``req_refused`` pulses in the
next cycle for every flagged reference that the queue does not take, also before the covariance store is
ready, and reaches each partition as ``ref_dropped``, one cycle after the reference is at its pins, so
that its log holds only the requests whose gains will come. In cycle 35 the head of the
queue starts if its subband differs from both subbands in flight, whose writes are still ahead.
Otherwise the slot runs without a newer subband and the queue keeps its order, so a subband requested
twice in a row starts at the first decision after the write of its ``P``, 86 cycles after its first start
when the engine then rests, and 120 cycles when a request ahead of it starts in between. With no subband in flight the sequencer rests at cycle 35,
and a request is decided in the cycle after it arrives. The engine applies ``DELTA`` through one
register, so a change acts from the result stage of the next update.

The store keeps ``P(s)`` as a 384-bit vector of 16 fields of 24 bits (P00, P11, P22, P33, then the real
and imaginary parts of P01, P02, P03, P12, P13 and P23), word ``k`` in SRAM ``k`` of bank ``s[0]`` at
address ``s[8:1]``. Read data is registered, valid 2 cycles after the read and held until the next
read. After core reset the store waits for ``cfg_valid``, latches ``DELTA`` in that cycle and writes
``P = DELTA * I`` at all 256 addresses of both banks in 256 cycles before it reports ready.

Register file
-------------

The register file is an APB3 slave with zero wait states. Its registers, the counters and the interrupt
are specified in the interface specification (section Registers). The configuration words CTRL, UPDATE
and DELTA reach the core through a held register of 38 bits and a toggle handshake. A transfer starts
when none is in flight and either a word was written since the last transfer began or the synchronized
``cfg_valid`` is 0. It loads all three words into the held register and flips the request toggle. The
core loads its copy when the synchronized toggle differs from the last value taken, sets ``cfg_valid``
and returns the toggle as the acknowledge one cycle later, so ``pclk`` never sees the acknowledge ahead of
the valid level. After its reset is released the core ignores the request toggle for 127 core cycles,
because ``pclk`` may still start a transfer on an acknowledge from before the reset, and the held word
must not be sampled while it changes.

The counters live in the core and reset with ``core_rst_n``. The core takes a snapshot of the 18
counters, the ready bits and the event bits collected since the previous snapshot, flips a second
toggle, and takes the next snapshot as soon as the acknowledge returns. The status side also waits 127
core cycles after a core reset before its first snapshot. The held registers of both crossings are not
reset, so a toggle that a reset forces low can only make the far side take an unchanged word again.

.. table:: Crossing latencies of the register file

   ========================================================== ==========================================
   path                                                       bound
   ========================================================== ==========================================
   APB write to core copy, no transfer in flight              1 pclk cycle and 5 core cycles (15 ns)
   APB write to core copy, a transfer started on that edge    3 pclk cycles and 5 core cycles (35 ns)
   snapshot to snapshot in the core                           2 to 3 pclk cycles and 3 to 4 core cycles
                                                              (22.9 to 33.9 ns), 44.9 ns with metastable
                                                              first stages
   renewal of the ``pclk`` copy                               every 3 pclk cycles (30 ns), 4 after a
                                                              metastable first stage
   counter event to the ``pclk`` copy                         about 65 ns, 86 ns with metastable first
                                                              stages
   counter event to ``irq``, enabled                          at most about 106 ns
   configuration back in the core after ``core_rst_n`` rises  about 130 ns
   first snapshot after ``core_rst_n`` rises                  150 to 170 ns
   ========================================================== ==========================================

The bounds include one extra cycle for a metastable first synchronizer stage.

Port partition
--------------

.. table:: Port units

   ============= ================= ===========================================================
   instance      clock             content
   ============= ================= ===========================================================
   u_control     ungated, gated,   reset synchronizers, ``cfg_enable`` capture, rx reset
                 ``rx_clk``        request, gate and enable register, port state, status
                                   registers
   u_fifo        ``rx_clk`` and    8 x 62 bits ``{symbols, index, q, i}``, Gray pointers,
                 gated             crossings of ``write_open`` and of the write side closed,
                                   write pointers at the last three reference
                                   symbol begins
   u_replay      gated             4 x 62 bits of tones in flight with their positions and
                                   old flags, issue, commit and limit slots, pairing offset,
                                   placement, head register
   u_refs        ungated, gated    input register (valid, index and update flag ungated),
                                   16 entries (96 bits and update flag on a write,
                                   ``position[13:4]`` on every reference), data valid flags,
                                   the last 17 entries written, position along the stream
   u_cancel      gated             issue rule, prefetch, MAC pipeline, subtract and
                                   saturate, output register, commit and error pulses
   u_update      gated             coefficient bank, gain and error queues, update
   ============= ================= ===========================================================

The ungated ``core_clk`` flip-flops of a partition are its two 3-stage reset synchronizers (core reset,
and rx reset seen in the core), the ``cfg_enable`` capture, the rx reset request, the gate enable
register, the valid, index and update flag of the reference input register, the update flag seen, and the
valid, beat and subband of the gain input register, 36 in all. The gate opens also for the cycle after
each reference at the pins, the cycle after that for an update reference, and for every gain beat, so a
disabled port counts its references and keeps its log of the engine's requests. Every input pin goes to a flip-flop, through at most a write enable or a 2:1 select,
and ``clean_ready`` reaches only the ``clean_valid`` register.

The FIFO releases an entry as soon as its tone is read into the replay buffer, which keeps every tone in
flight for a squash and replay. New tones are read only while fewer than 4 tones are in flight, which at
one tone per 4 cycles and a 12-cycle pipeline leaves one spare slot. The rx side counts an entry as used
until it has seen the release through its 2-stage synchronizer.

The reference buffer counts every reference one cycle after the fan-out presents it, and writes its data
only in the enabled state and while the captured ``cfg_enable`` is 1. It keeps the position of the last
reference counted, a 14-bit count along the reference stream whose low 12 bits are its index, the
position of the first one since core reset, and the entries of the last 17 references counted, a shift
register of 4-bit entry numbers. Each entry keeps the upper 10 bits of its last reference's position,
and its data with a valid flag that a write sets and a clear, or a reference counted without a write,
resets. The rx side compares each offered index with the one before and writes its count of symbols
modulo 4 into the FIFO with the tone. The read side keeps the write pointers that it saw at the last three
reference symbol begins, each until the reader reaches it, which tells how many begins the tone at the read
side waited, up to 3. The replay buffer counts the references while a tone waits at the read side, and
whether it arrived in an empty FIFO. It keeps the
pairing offset, and gives each tone read from the FIFO the position of its count plus the offset
(interface specification, Reference rule). It places a tone from the streams without an offset, and when
a tone that arrived in an empty FIFO and was read within one reference reads at a position that a missed
symbol begin explains, or a tone is still ahead after 5 references. It counts the references of the last
whole reference symbol, since only a plan of at most 20 references a symbol holds two candidates and the
later candidate comes a whole symbol of references after the earlier. The placement reads the tone's
entry, its rank among the last 17 references and whether it was counted twice there, and watches the next
references and the cycles the tone has waited at the read side, holding the FIFO's read side until it
decides. It keeps the
position of the last tone with a position and the side of its lead, and sets the
open state that passes every tone uncancelled until core reset or an rx reset. A tone's old flag is set
once the reference position has run 4096 past it, or once three reference symbols have begun while it
waited in the FIFO (two with a distance that has wrapped), and checked in every cycle for the tones in
flight. The head register carries the
position and the flag with the tone.

For the tone ``t`` at the head, in the cycle it could be read, an old tone is read and passes
uncancelled. Otherwise entry ``t[3:0]`` valid with the tone's position gives a read and a cancelled tone.
Otherwise, with a reference written and a positive distance, the tone is read and passes uncancelled.
An uncancelled tone pulses ``stat_uncancelled`` once and gives no error. Otherwise it waits at the head. A
reference written in the cycle of the decision is seen in the next cycle.

The cancel datapath decides the issue from registered state only, at most once every 4 cycles and also
after a squash, so prefetches stay at least 4 cycles apart and each context register is moved on before
the next tone can overwrite it. An uncancelled tone runs the same pipeline with ``x`` and ``w`` forced to
zero and leaves as ``y`` with the same latency. The MAC operands and the sum use ``COEF_WIDTH`` bits (the
low bits of each 16-bit bank field), so a narrower coefficient shrinks the multipliers.

.. table:: Cancel pipeline, read in cycle ``I``

   ============== ==================================================================================
   cycle          action
   ============== ==================================================================================
   ``I - 1``      head register loaded from the replay slot or the FIFO read pointer
   ``I``          reference lookup and rule, issue, FIFO entry released and tone copied to the
                  replay buffer
   ``I + 1``      ``prefetch_valid`` and ``prefetch_subband`` from registers
   ``I + 2``      bank read
   ``I + 3``      ``coef_valid``, term 0 operands registered, terms 1 to 3 kept
   ``I + 4 + j``  the four 16 x 12 products of term ``j`` registered
   ``I + 5 + j``  combined to ``wI xI - wQ xQ`` and ``wI xQ + wQ xI``
   ``I + 6 + j``  accumulated, term 0 seeding the sum with ``2^(COEF_FRAC - 1)``
   ``I + 10``     ``y - (sum >> COEF_FRAC)``
   ``I + 11``     saturated to 24 bits, the tone enters the output register or is squashed
   ``I + 12``     ``clean_valid`` high, commit, error and ``stat_uncancelled`` pulses
   ============== ==================================================================================

No stage waits, so every pass takes exactly 12 cycles from read to first ``clean_valid``, 2 within the
bound of 14, and a tone's latency from its ``rx_clk`` edge is its read's plus 12 (interface specification,
Cleaned tones). A tone is read 3 to 5 cycles after that edge, and a placed tone that does not wait for a
candidate up to 6, because the placement holds the FIFO's read side while it judges the tone's position. The RTL assertion
checks at each rising ``clean_valid`` that the slot just committed was read within the last 14 cycles.

A tone that reaches the output register while ``clean_valid`` is 1 is squashed with every younger tone,
including the cycle in which the consumer takes the previous tone. The squashed tones are read again in
order from the replay buffer, one every 4 cycles, and the squashed tone reaches the output register again
13 cycles after its squash. Each replay resolves its reference again, so a tone cancelled on its first
pass passes uncancelled on a replay if its entry was overwritten meanwhile. The commit, the error push and
``stat_uncancelled`` happen when the tone enters the output register, exactly once per tone. The error is
``(clean_i, clean_q)`` in the output register, pushed in the next cycle with ``commit_valid`` when the
tone was cancelled with an update reference and the registered ``cfg_adapt`` is 1.

A squash therefore costs at least 13 cycles in which no tone enters the output register, while the
datapath has one spare issue slot in 20 cycles at the tone rate. A run of ``clean_ready`` at 0 of at
most 2 cycles empties the output register before the next tone arrives and costs nothing, and every
longer run costs a squash whatever its length. This sets the back-pressure contract of the interface
specification (section Back-pressure contract): short runs at will and one long run of up to 16 cycles
in 200.

The 14-cycle bound also limits any other design of this pipeline. A pass takes at least 12 cycles and
tones are read at least 4 cycles apart, so a tone can wait for the output register for at most 2 cycles,
and a tone that waits longer must be read again. Whatever the replay or buffer scheme, at most one tone
therefore leaves for every run at 0 longer than about 2 cycles (the one held through it), and in the
cycles at 1 at most one tone leaves per 4 cycles. With 10 cycles at 0 in every 20 that allows 4 tones in
20 cycles only with perfect timing, exactly the tone rate, and with 16 in every 32 it allows 6 against
the 6.4 that arrive. A demodulator that is ready only half of the time with runs of 16 thus needs the
bound relaxed, for example to a queue at the output whose wait the bound does not count, and not a
change of the squash or replay alone.

.. table:: Port states

   ========== ============================================= ============= =========== ===========
   state      meaning                                       write_open    references  new tones
                                                                          written     read
   ========== ============================================= ============= =========== ===========
   INIT       core reset released, banks being cleared      0             no          no
   FLUSH      FIFO read side, reference buffer and queues   0             no          no
              cleared, ``flush`` to ``u_update``
   ENABLED    normal operation                              1 unless an   yes         yes
                                                            rx reset
                                                            flush is
                                                            pending
   DRAIN      disable seen, tones already read finishing    0             no          replays only
   DISABLED   idle, ``flush`` held, the gate may shut       0             no          no
   ========== ============================================= ============= =========== ===========

A disable moves ENABLED to DRAIN in the cycle after the capture. DRAIN ends when the replay buffer is
empty, the output register has been taken, the pulses are over and ``u_update`` is not busy, or after 255
quiet cycles, because a queued gain or error can wait for a partner that never comes. FLUSH lasts at least
4 cycles and ends when 32 cycles have passed since ``write_open`` fell with the pipeline quiet, the write
side is seen closed with its pointer at zero, and ``u_update`` is not busy. The gate shuts 2 cycles after
DISABLED is reached. An enable goes through FLUSH again, which also discards a gain cut short when the gate
opened, before ENABLED.

The gate enable register is set by the synchronized core reset and otherwise takes the captured
``cfg_enable``, the rx reset seen through its synchronizer, the rx reset request, or ``active``, a gated
register that is 1 unless the state is DISABLED and the pipeline, replay buffer, output register, pulses
and ``u_update`` are all quiet. A core reset sets it at the first ungated edge, so the gated registers
see at least two reset edges even when the gate was shut. An rx reset sets the request at the next core
edge, which opens the gate of a disabled port. While the request is set no new tone is read,
``write_open`` is low and the FIFO read pointer is held at zero, and tones in the replay buffer finish.
The request clears when the rx reset has been released for 3 core edges, the read pointer is clear and
the write side is seen closed with its pointer at zero.

The coefficient update (``u_update``) owns the two bank SRAMs and serves the cancel datapath's prefetch
with a fixed latency of 2 cycles. The four gain beats go straight into flip-flops. Beat 0 starts a gain,
and beat ``j`` is accepted only when beat ``j - 1`` of the same subband was accepted in the cycle before,
so a gain cut short, for example by a gate that opened in mid-broadcast, is never assembled. A complete
gain is queued when ``adapt`` was 1 as its last beat was at the pins and the banks are initialized.
Other gains are ignored without a count. An error is queued when the cancel datapath reports one.

.. table:: Gain and error queues

   ============================================= ==============================================================
   item                                          rule
   ============================================= ==============================================================
   depth                                         2 gains (subband and four complex gains), 8 errors (subband
                                                 and error), each with a 2-bit age
   age of an error                               at the push, the symbols begun since its tone's position
                                                 (the replay buffer keeps the output tone's upper position
                                                 bits); 1 more at every wrap, up to 3
   age of a gain                                 at the push, the symbols begun since the oldest logged update
                                                 reference of its subband, 3 when none is logged; 1 more at
                                                 every wrap, up to 3
   update reference log                          8 entries (subband, ``position[13:12]``, 3-bit count of 64-cycle
                                                 ticks), shifted in two cycles after each update reference
                                                 counted unless ``ref_dropped`` flags it; every complete gain,
                                                 kept or not, takes the oldest entry of its subband with fewer
                                                 than 6 ticks and clears it with every older one; kept through
                                                 a flush
   heads at one place, ``subband - 512 age``     match, both popped, the update starts once no update is in
                                                 progress
   error above the gain                          the gain is older and is dropped, ``stat_gain_drop``
   error below the gain                          the error is older and is dropped, ``stat_error_drop``
   gain arriving in the disable drain            queued only when an error of its subband and age waits
   push into a full queue, no pop in that cycle  the oldest entry is dropped and counted the same way
   verdict timing                                registered, acted on in the next cycle, so each queue drops
                                                 at most one entry every two cycles by mismatch
   ============================================= ==============================================================

An error is pushed about 15 cycles after its update reference is at the partition's pins at the
earliest, and the gain of the same subband arrives about 70 to 110 cycles after the reference, 40 more
for every request ahead of it in the engine. With references at the tone rate update references are 40
cycles apart, and the largest backlog of ordinary operation is the 35 cycles left by the offset's wrap from
7 to 0, where four errors wait.

The engine holds at most four requests (two in its slots and two queued) and drops the newest request that
finds its queue full, so every error beyond those four belongs to a dropped request and waits only until
the gain of a newer subband reaches the head, which drops it. A burst of up to four update references
in four consecutive tone periods therefore leaves at most six errors waiting at any lead from -4 to 12 tone
periods, and the error queue is sized at eight so that a dropped request costs each port only the error of
its own subband. With four errors, the depth of release 1.0, a port with a lead up to about 1.5 tone
periods pushed out the oldest error, whose gain was on its way, and lost four more updates to the
mismatches that followed. Update references that come closer than the burst, over more than four
tone periods, can still fill the queue, and the oldest entry is then pushed out and counted.

One complex multiplier updates the four terms of the word in turn between a read and a write of the same
SRAM word. With the matched pair at the heads in cycle ``H`` the word is written at the end of cycle
``H + 9``, or by ``H + 11`` when a prefetch to the same bank delays the read and the write by a cycle
each. A pair that waits for an earlier update is written by ``H + 20``. The write of a pair for subband
``s`` is also held while the visit of subband ``s`` that produced its error goes on. That visit ends when
the output register takes a tone of another subband, or a tone of ``s`` whose position lies in another
symbol (a later visit), and the write is then made, or at once during a disable flush. Every
tone of subband ``s`` of the same symbol, a replayed one included, therefore reads the old word, and gains
and errors keep queueing meanwhile. The SRAM priority is clear, then prefetch, then update. A prefetch in
a cycle after the write sees the new word, and a prefetch while the write waits gets the old word.

After core reset both banks write zero at all 256 addresses in parallel, one a cycle, and ``init_done``
rises 256 cycles after the reset release. A prefetch before that returns zero. ``flush`` clears both
queues, the partial gain and the record of the last commit. An update already started finishes.

The trial synthesis of the coefficient update alone at SS with regular-threshold cells gives 12,412 cells
and 1,720 registers at ``COEF_WIDTH`` 16 (timing met with 3 ps left), 11,937 at 15 and 12,225 at 14
(missed by 5 ps), with the two SRAMs 2,752 um2 of its 4,486 um2. The multiplier is about half of its
cells, and its first stage needs low-threshold cells in the mix for an 850 ps stage budget. The unit
takes about 12,400 of the port's planned 22,000 cells.

Throughput and fixed latencies
==============================

A port's datapath takes a tone every 4 cycles, against one tone every 5 cycles at the input, so a
backlog of ``B`` tones drains in ``20 B`` cycles. The engine completes one subband per 40 cycles, so the
512 updates of a symbol take all 20,480 cycles. The advancing offset leaves 9 tones between the last
update reference of a symbol and the first of the next, which gives 5 cycles of slack per symbol, and the
queue of two absorbs the burst when ``UPDATE_OFFSET`` moves back.

From a tone's last read to its first ``clean_valid`` at most 14 core cycles pass, which the
demodulator's timing loop assumes. Every pass through the cancel pipeline takes 12. The testbench's sustained workload
prints ``FIGURE tone_cycles`` (slowest port) and ``FIGURE update_cycles``, each computed as
``(last completion - first completion) / (count - 1)`` over a steady window after the first symbol, with
every ``rx_clk`` at ``core_clk / 5``. The goals are 5.0 and 40.0.

Clocks and resets
=================

.. table:: Clocks

   ============================ =========================== =========================================
   clock                        frequency                   domain
   ============================ =========================== =========================================
   ``core_clk``                 1,024 MHz (976.5625 ps)     fan-out, engine, store, core side of each
                                                            partition, core side of the crossings
   ``rx_clk0`` to ``rx_clk3``   204.8 MHz, asynchronous     write side of each port's tone FIFO
   ``pclk``                     100 MHz, asynchronous       APB register file
   ============================ =========================== =========================================

The modes are functional and scan shift. In scan shift every clock pin runs at 100 MHz, ``scan_en`` is 1
and the resets are held inactive.

Every clock has its own active-low reset pin. Each level that uses a reset has its own synchronizer,
which asserts at once and releases after 3 edges into ``core_clk`` and 2 edges into ``rx_clk`` and
``pclk``. Only the synchronizers have an asynchronous reset, because ASAP7 has no scan flip-flop with one.
Every other register uses a synchronous active-low reset.

.. table:: Resets

   ================= ================== =================================================================
   reset             minimum length     effect of this reset alone
   ================= ================== =================================================================
   ``core_rst_n``    8 core cycles      Resets the core side of every partition (FIFO read side, reference
                     (8 ns)             buffer, queues, datapath), the engine, the fan-out, the counters and
                                        the core copy of the configuration. Afterwards the banks are cleared
                                        and ``P = DELTA * I`` is written once the first configuration
                                        transfer has arrived. ``tone_ready`` stays low and the rx side
                                        flushes its FIFO write side until the banks are clear.
   ``rx_rst_n<p>``   4 rx cycles        Resets port ``p``'s rx side and flushes the read side of its FIFO
                     (20 ns)            through a 3-stage synchronizer on the ungated ``core_clk``, the port
                                        gate opening for it. Tones already read finish normally.
   ``presetn``       4 pclk cycles      Resets the APB registers and the interrupt state. The core then
                     (40 ns)            receives the reset values (ports disabled) by the next transfer.
   ================= ================== =================================================================

Every reset is caught at any width by the asynchronous set of its synchronizers, and every effect that
must follow it is held afterwards by a synchronizer output or by a latched request, not by the pin. The
synchronizer keeps its output asserted for 3 core edges or 2 ``rx_clk`` or ``pclk`` edges after the pin
is released. A gated register needs 2 of those edges, one for its enable register to reset open and one
through the gate. The minimum lengths are the specification's margin over the longest internal need.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 64 20

   * - reset
     - longest internal need
     - specified
   * - ``core_rst_n``
     - 2 edges for the gated registers, 3 for the synchronizer release
     - 8 core cycles
   * - ``rx_rst_n<p>``
     - 2 ``rx_clk`` edges on the rx side. The core side latches a flush request from its own
       synchronizer, which is set asynchronously.
     - 4 ``rx_clk`` cycles
   * - ``presetn``
     - 2 ``pclk`` edges. The core answers a toggle within 6 core cycles, well inside them.
     - 4 ``pclk`` cycles

Crossings
=========

.. table:: Clock-domain crossings

   ================================== ================ =================================================
   crossing                           direction        method
   ================================== ================ =================================================
   tone FIFO, per port                rx to core       8 x 60-bit FIFO, Gray pointers, 3 stages into
                                                       ``core_clk``, 2 into ``rx_clk``
   ``write_open`` per port (core      core to rx       level, 2-stage synchronizer
   initialized, port enabled, no
   flush)
   write side open, per port          rx to core       level, 3-stage synchronizer
   rx reset, per port                 rx to core       ``ec_reset_sync``, 3 stages on the ungated clock
   configuration request              pclk to core     toggle, 3 stages
   configuration word, 38 bits        pclk to core     held register, taken when the synchronized toggle
                                                       changes
   configuration acknowledge          core to pclk     toggle, 2 stages
   configuration valid                core to pclk     level (``cfg_valid``), 2 stages
   status request                     core to pclk     toggle, 2 stages
   status snapshot, 293 status and    core to pclk     held register, taken when the synchronized toggle
   13 event bits                                       changes
   status acknowledge                 pclk to core     toggle, 3 stages
   resets                             pin to clock     ``ec_reset_sync`` per level and clock
   ================================== ================ =================================================

Every crossing path is constrained by a maximum delay of at most 0.9 ns that ignores clock latency, and
hold is not checked on it. A held word changes only together with its toggle, and the receiving side
samples it at least two of its own cycles after the toggle changes, so the 0.9 ns leaves margin on both
crossings.

SRAMs and initialization
========================

All 14 SRAMs are ``fakeram_256x128`` behind the ``ec_sram_256x128`` wrapper. Read data appears after the
edge that performs the read and is held until the next read. The kit's model ORs each write into the old
word and drives unknown read data after a cycle without a read, so simulation uses the project's own
model with a plain write and held read data. The macro has a typical timing view only, so its paths carry
a 10% derate and every figure that rests on it is an estimate.

.. table:: SRAM use

   ================ ========= ================================================= ======================
   instance group   count     content                                           initialization
   ================ ========= ================================================= ======================
   coefficient      2 per     word per subband: four terms, I in bits 32j+15    cleared to zero after
   bank             port (8)  to 32j, Q in 32j+31 to 32j+16, bank ``s[0]``,     core reset, 256 cycles
                              address ``s[8:1]``                                both banks in parallel
   covariance       6         word ``k`` of ``P(s)`` in SRAM ``k`` of bank      ``DELTA * I`` written
   store                      ``s[0]``, address ``s[8:1]``                      after the first
                                                                                configuration transfer,
                                                                                256 cycles
   ================ ========= ================================================= ======================

No port accepts a tone and the engine accepts no request until its SRAMs are initialized. Requests that
arrive during initialization are dropped without a count. At 14, 15 or 16 bits the coefficient is
sign-extended into its 16-bit field.

Clock structure and gating
==========================

``core_clk`` enters at mid-north. A placed trunk of clock buffers on M6 and M7, at minimum width and
double spacing, carries it to six regional gates: one just inside each partition's ``core_clk`` pin, one for
the engine and one for the covariance store. The trunk keeps the minimum width because the kit defines no
legal double width on M6 and M7 (its width table steps from 0.032 um to 0.16 um, for which no via
exists). Clock tree synthesis builds only the trees below each gate. A delay section near the root sets
every sink to the insertion window, with no useful skew. The SRAM clock pins hang on the register trees of
their region.

.. table:: Clock budgets at SS, nominal

   ========================================= ===================== =================================
   figure                                    budget                specification limit
   ========================================= ===================== =================================
   ``core_clk`` insertion, every sink        530 ps +/- 40 ps      480 to 580 ps
   arrival spread at the six gates' clock    25 ps                 25 ps
   pins
   skew below a partition's gate             60 ps                 80 ps within a partition
   block-wide skew                           80 ps aimed, 85 ps    100 ps
                                             worst case
   ``rx_clk`` insertion and skew             under 350 ps, 80 ps   350 ps, 80 ps
   gated share of ``core_clk`` sinks         about 96.5%           at least 95%
   ========================================= ===================== =================================

The window of 530 +/- 40 ps leaves 10 ps on either side of the specification's window, and 80 ps of skew
block-wide against 100 ps. In the worst case the gate arrival spread and the partition skew add to 85 ps,
so a sink may land at 530 +/- 42.5 ps, which still meets both limits. Each partition keeps a fixed
latency from its ``core_clk`` pin to its sinks, which the trunk is balanced against. In the routed
partition of release 1.2 it is 296.8 to 334.2 ps at SS (mean 315.5 ps for the regional gate's own
sinks, 321.4 ps for the leaf-gated ones, 308.8 to 311.2 ps for the ungated ones, extracted and
nominal), so the trunk delivers about 209 ps to each partition pin. The partition's ``rx_clk`` tree
measures 99.5 to 139.7 ps: the tone FIFO's registers near the pin hang on a root buffer at the pin and
one leaf buffer for each 32 sinks, so that the tones' hold at the top's pins stays short. The clock
report gives the figures with and without the 5% OCV derate.

A regional gate sits about 300 ps up the trunk from its leaves, so its clock edge arrives about 300 ps
early, and the enable must be valid at the gate's latch before that early edge. Each gate's enable is
therefore one register, placed beside the gate and clocked from the ungated clock at leaf latency, whose
next-state logic looks one cycle ahead. The gate's enable pin then sees only this register and a short
wire, and the path has about 976 - 300 = 676 ps, of which the register's clock-to-output delay and the
wire use a small part.

.. table:: Gate enables

   ================== ==========================================================================
   region             enable register next state
   ================== ==========================================================================
   ``ec_port``        captured ``cfg_enable``, the rx reset seen or its request, or ``active``
                      (not DISABLED, or work left in the partition)
   engine             update-flag match at the reference pins (``wake``), ``req_valid``, a queue
                      entry, a subband chosen or in flight, ``cfg_valid`` low or the store not ready
   covariance store   ``cov_wake`` (the cycle before each access and the cycle of each read, whose
                      read register loads in the next cycle), or the store not ready
   ================== ==========================================================================

Every enable register resets to open and stays open through its synchronized reset and SRAM
initialization, so synchronous resets see clock edges. ``test_enable`` of every gate is ``scan_en``.
The only ungated ``core_clk`` sinks are the reference input register, the configuration and status
crossing registers, the enable registers, the reset synchronizers, and in each partition the
``cfg_enable`` capture and the rx reset request. They sit on their own branches of the trunk, built to the
same insertion window as the gated sinks. At the top they are about 850 flip-flops, most of them the 288
counter bits and the 306-bit held status snapshot, and in each partition 9. Against the 25,434 registers
of the trial syntheses (4 x 5,312 and 4,186 at the top) about 886 are ungated, so the gated share is
estimated at 96.5%. The first synthesis of the whole block gives the figure.

``rx_clk<p>`` enters at the south edge under partition ``p`` and stays inside it. ``pclk`` serves only the
register file at mid-north.

Leaf clock gates
----------------

Below its regional gate, each partition clocks the register banks that load in few cycles through clock
gates of their own (``ec_clock_gate``). A leaf-gated register takes its data on every edge of its gate's
clock and has no other load enable, so the gate's enable is exactly the bank's load enable. Every
register therefore loads in the same cycles as with an enabled flip-flop, and the function at every
port and register is unchanged. ASAP7 has no flip-flop with an enable, so an enabled register is a
plain flip-flop with a multiplexer on its data, and its clock pin draws power in every cycle that the
regional gate is open. In the power report of release 1.1 (workload, TT) a register draws 1.14 uW on
average, of which 97% is internal power at its clock pin, and the registers draw 6.34 mW of a
partition's 10.81 mW of standard cells.

Banks that hold a reset or a clear, or that load in most cycles, stay on the regional gate's clock. The
gated banks have neither, so a reset never needs an edge through a leaf gate. Their content after a
reset is undefined as before, and the valid bits beside them, which stay on the regional clock, mark
it.

.. table:: Leaf-gated banks of a partition

   ======================= ======= ============ =============================================== =========
   bank                    gates   registers    enable                                          enabled
                                   per gate                                                     cycles
   ======================= ======= ============ =============================================== =========
   reference buffer entry  16      105          ``store`` and ``input_index[3:0] == n``          1.18%
   ``n`` (index, data,
   update bit)
   error queue entry ``i`` 8       61           ``fill[i]``, or ``advance`` for ``i`` below 7    0 to 4.7%
   gain queue entry ``i``  2       201          ``fill[i]``, or ``advance`` for ``i = 0``        0 to 4.7%
   gain assembly beat      3       48 (57 for   ``beat_accepted`` and ``gain_beat_q == j``       2.35%
   ``j``                           beat 0 with
                                   its subband)
   update operands         1       61           ``start``                                        2.35%
   (subband, error term,
   pair visit)
   update gain terms       1       192          ``start`` or ``issue``                           9.40%
   ======================= ======= ============ =============================================== =========

The enabled cycles are the share of ``core_clk`` cycles with the enable high in the workload run of
release 1.1's RTL. An error queue entry is clocked at every pop, whether or not the entries above it
are valid, because its enable is the load enable of release 1.1 register for register. Together the 31
gates take 2,976 of a partition's 5,521 registers off the regional clock. By the power report these
registers draw 3.5 mW a partition, so about 3.35 mW a partition and 13.4 mW for the block are expected
to be saved, less the power of the gates and their leaf buffers. The replay entries (4.7%) stay on the
regional clock because their enable runs through the reference lookup and would leave no margin at SS.
The canceller's pipeline contexts, the update's word and the bank's prefetch register load in 12% to
19% of cycles and the top's banks in at most 10%, and they stay as they are too.

Each leaf gate's ``test_enable`` is ``scan_en``, so in scan shift every bank is clocked and the chains
shift through it. The chains are stitched by location as before, and a leaf-gated register shares
``core_clk`` with its neighbours, so no chain changes clock. In capture the gates follow their
functional enables.

The leaf gate sits one level above its bank's leaf buffers. The layout builds a tree on every leaf
gate's output and balances each leaf branch against the regional gate's other sinks, and the clock
report takes only the first gate below each clock pin as regional and reports the leaf gates apart. A
leaf-gated register therefore sees the same insertion delay as any gated register, 480 to 580 ps at SS
from the block's pin, within the partition's skew budget of 60 ps, and it counts as a sink behind its
regional gate in the gated share. Scan shift paths between leaf-gated and other registers are then
ordinary paths of one clock. The gate's own clock pin sees the edge earlier by the delay of its gate and
its bank's tree, about 150 ps at SS. Every enable is computed from registers on the regional or the
ungated branch, which are balanced to the same window, so its path has the period less that early
arrival, the launching register's clock-to-output delay, the gate's setup, the setup uncertainty and
the derate on the clock paths that are not shared.

.. table:: Enable timing at SS

   ============================================== ============
   item                                           ps
   ============================================== ============
   period                                         976.6
   leaf gate's early clock (gate and bank tree)   -150
   clock-to-output of the launching register      -115
   setup of the gate's enable latch               -70
   setup uncertainty                              -30
   5% derate on the unshared clock paths          -15
   left for the enable's logic and wire           597
   ============================================== ============

The clock-to-output delay is the Liberty's at 40 ps of clock slew and 3 to 6 fF of load, and the
gate's delay is ICGx2's into one leaf buffer. The longest enables are the reference entries' (the
port's enable register through the store term and a 4-to-16 decode) and the error queue's (the match
verdict through start, pop, overflow and the occupancy terms, about eight levels), well within the
597 ps.

Floorplan
=========

Partition
---------

``ec_port`` is a 1:2 rectangle (width to height), because the 84 um tall SRAM must stand upright for its
M4 pins, which needs orientation R0 or MY.

.. table:: Partition outline, frozen with the RTL

   ========================================= ===================================
   item                                      value
   ========================================= ===================================
   standard cells at synthesis               23,831 cells
   cells (flops as scan twins) and SRAMs     6,703 um2, SRAMs 2 x 16.72 x 84 um
   routed growth over the scan netlist       3.6% (port, clock and hold buffers)
   utilization aim at the floorplan          54% / 1.036 = 52.1%
   core inset                                1.08 um on every side
   outline at 1:2                            81.54 x 163.08 um = 13,298 um2
   ========================================= ===================================

The outline is derived once, from the synthesis at RTL freeze, and written into the partition's setup as
fixed numbers, so a later netlist can't move it. The width solves
``(w - 2 x 1.08) (2 w - 2 x 1.08) = 6,703 / 0.521`` and is rounded down to the 0.54 um step on which both
core edges meet the site and row grid, which gives 52.5% at the floorplan. The routed partition then holds
54.6% of its core. The specification's limit on the outline is 13,300 um2. Release 1.2 keeps the outline.
Without the enable multiplexers its partition fills 50.7% of the core at the floorplan and 52.8% routed,
so the floorplan check holds it to 45 to 56%.

The first plan sized the partition from an estimate of 22,000 cells and the top from 18,000. Synthesis at
``COEF_WIDTH`` 14 gives 23,831 cells a partition and 20,669 at the top, and these are the sizes the
floorplan is built on.

.. table:: Trial synthesis at SS (cells and SRAMs)

   =============================== ========= =========== ============== ========
   level                           cells     registers   area (um2)     SLVT
   =============================== ========= =========== ============== ========
   ``ec_port``, ``COEF_WIDTH`` 16  24,526    5,312       6,318          5.8%
   ``ec_port``, ``COEF_WIDTH`` 15  23,394    5,278       6,242          5.2%
   ``ec_port``, ``COEF_WIDTH`` 14  23,234    5,244       6,208          4.0%
   ``soldotna_ec`` own cells       20,895    4,186       11,293         1.4%
   =============================== ========= =========== ============== ========

At 16 bits the block has 4 x 24,526 + 20,895 = 118,999 cells. A coefficient of 14 bits would save 5.3% of
the partition's cells and 1.7% of its area with the SRAMs. Its quantization floor, near -81 dBFS, would
still lie below the residual floor of the update at ``L = 6``.

Bank 0 stands at the west edge in MY with its pins facing east, and bank 1 at the east edge in R0 with
its pins facing west, so both face the datapath in the 43 um column between them. The FIFO and the output
stage sit in the south band beside the tone pins, and the reference buffer, gain queue and update unit
sit in the north band beside the pins from the top. Pins are placed by interface: the tones, cleaned
tones, ``rx_clk`` and ``rx_rst_n`` on the south edge, and the references, gains, configuration, status,
``core_clk``, ``core_rst_n`` and scan on the north edge. About 190 north pins at a 0.192 um pitch (four
M5 tracks) take 37 um of the 81.54 um edge. The partition routes on M1 to M5.

Top
---

.. table:: Top die, 362.88 x 270.00 um with a core inset of 2.16 um, frozen with the RTL

   ======================================== ============================================
   item                                     value
   ======================================== ============================================
   width                                    4 x 81.54 um partitions at a pitch of
                                            90.72 um (42 steps of 2.16 um, channels of
                                            9.18 um) + 2 x (2.16 um inset + 2.16 um
                                            halo) = 362.34 um, rounded up to the
                                            2.16 um step = 362.88 um
   height, south to north                   2.16 um inset and a 10.8 um port buffer
                                            strip, 163.08 um partitions, a channel and
                                            the 84 um SRAM row with halos, inset and
                                            pins = 270 um
   top cells at synthesis                   20,669
   covariance SRAMs                         6 x 1,404 um2 = 8,427 um2
   partitions                               4 x 13,298 um2 = 53,191 um2
   die area                                 97,978 um2 (specification's limit
                                            98,000 um2)
   ======================================== ============================================

The four partitions stand in one row along the south edge in R0, port 0 at the west, with channels of at
most 12 um between them and a strip under them for the port buffers. Each partition's tone and
cleaned-tone pins lie directly below it. The engine sits at mid-north beside the reference, APB,
``core_clk`` and scan pins, with the fan-out's input register at the pins. The six covariance SRAMs stand
in two groups of three on either side of the engine, pins facing it (MY on the west, R0 on the east). The
top routes to M7, and the 96-bit reference stream runs from the fan-out down the channels to the north
edges of the partitions alongside the trunk.

Every partition pin is registered inside the partition, and the partition's own port budgets leave 60% of
the cycle to the wires between levels.

Power grid
==========

Each partition has its followpin rails and a strap mesh up to M5, and its M5 straps are its power pins.
The top's mesh runs from the rails up to M9 and is fed at the chip's bumps. The SRAMs' M4 supply pins are
strapped from M5 in both levels.

Bump plan
---------

The chip gives one bump a rail every 50 um each way: VSS bumps at ``(7.56 + 50 k, 10.16 + 50 j)`` um and
VDD bumps 25 um east of them, ``k`` = 0 to 6 and ``j`` = 0 to 5, 42 a rail. Each bump lands on a 16 x 16 um
M9 pad. Because M9 may be at most 2 um wide, a pad is drawn as the four 1.6 um M9 straps of its column,
4.8 um apart, joined by a 1.6 um bar along the pad's north and south edges. Where a pad would reach past
the core (the west VSS column and the north and south rows), it is clipped to the straps' ends, so the west
VSS pads have three straps. Sign-off feeds each pad at five points on each of its straps, which the
bump sources script writes from the same settings as the grid script.

Currents
--------

The table gives the supply current of each region at the workload's activity at TT (0.7 V), from the top's
power run with each partition at its own run's power (21.1 mW) and every SRAM at 2.5 mW beside its Liberty
power. The SRAM figure is an estimate.

.. table:: Supply current by region

   ================================== ========== ========== ============ ================
   region                             power      current    area (um2)   density
   ================================== ========== ========== ============ ================
   each partition, at its M5 pins     21.1 mW    30.1 mA    13,298       1.59 W/mm2
   covariance store, six SRAMs        17.5 mW    25.0 mA    8,427        2.08 W/mm2
   engine, with its clock tree        8.0 mW     11.4 mA    about 7,600  1.05 W/mm2
   fan-out, register file, others     3.0 mW     4.3 mA     rest of die
   whole block                        112 mW     160 mA     97,978       1.14 W/mm2
   ================================== ========== ========== ============ ================

A bump thus carries 3.8 mA on average and about 5.7 mA over a partition, where one bump serves
2,500 um2 at 2.29 uA/um2.

Straps and their share of the drop
----------------------------------

The grid is sized for the partitions' density, since they carry three quarters of the current. Each layer's
share below is the drop across the span that it bridges at 2.29 uA/um2, ``J L^2 R / 8`` for a strap fed
at both ends, with the kit's sheet resistances (M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square) and its
cut resistances (V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut).

.. table:: Top grid, per rail

   ========= ============================== ========================================== =============
   layer     straps                         span and current                           drop
   ========= ============================== ========================================== =============
   M9        4 x 1.6 um under each bump     34 um between pads, 114 uA/um of column    1.0 mV
             column, 50 um pitch
   V8        14 x 14 cuts at each crossing  0.7 mA a crossing                          under 0.1 mV
   M8        1.6 um every 6 um              34 um between columns, 14 uA/um            0.5 mV
   V7        21 x 7 cuts at each crossing   0.15 mA a crossing                         under 0.1 mV
   M7        0.544 um every 10.8 um         6 um between M8 straps                     under 0.1 mV
   V6        4 x 7 cuts at each crossing    0.27 mA a crossing                         0.1 mV
   M6        0.288 um every 10.8 um         10.8 um between M7 straps, 25 uA/um        0.5 mV
   M6 over   0.288 um every 5.4 um, in      5.4 um between M6 straps of a rail         under 0.1 mV
   partition pairs of both rails
   V5        1 x 2 cuts at each crossing    0.07 mA a crossing into a partition's M5   0.4 mV
   M5 pins   the partition's 0.12 um pins   5.4 um between M6 straps, 12 uA/um         0.2 mV
   ========= ============================== ========================================== =============

The sum is 2.7 mV (0.4%) where current is even. The first grid, with one 1.6 um M9 and M8 strap a rail
every 50 um and a single source point on each bump, read 6.4% on VDD and 12.3% on VSS with the
partitions counted, about three times what the same estimate gives for it, because the current crowds
into the source point and into the straps nearest it. The M6 and M7 straps keep the pitch that the top's
signals were routed with, since the top routes on those layers, and M8 and M9 carry no signal. Over each
partition the M6 straps stand twice as dense, in pairs of both rails 0.6 um apart, and one pair crosses
the partition's middle row, because sign-off draws a partition's current into its pins near their middle.
The grid reads 0.78% on VDD and 0.92% on VSS at the top in its trial layout (Top power grid, in the run
records).

.. table:: Static IR drop limits (at 0.7 V, the power corner's supply)

   ================ =========== ========== ============================================
   level            limit       drop       basis
   ================ =========== ========== ============================================
   ``ec_port``      0.8%        5.6 mV     own power at the workload's activity, 2.5 mW
                                           per SRAM, fed through its M5 pins
   ``soldotna_ec``  1.7%        11.9 mV    own power plus each partition at its own
                                           run's power, drawn through its M5 pins
   sum              2.5%        17.5 mV    specification limit per rail
   ================ =========== ========== ============================================

The partition's drop is measured from its pins, and the top's drop to those pins includes the current of
the partitions, so the two figures add and their sum is held to the 2.5% limit.

Scan
====

Scan uses 20 chains, stitched after placement by location. Chains ``4p`` to ``4p + 3`` run through
partition ``p``, three on ``core_clk`` and one on ``rx_clk``, and chains 16 to 19 run through the top,
three on ``core_clk`` and one on ``pclk``, so no chain changes clock. In shift every clock runs at 100 MHz,
``scan_en`` holds every regional gate open through its ``test_enable``, and the scan ports have 4 ns in
and out of the 10 ns period. The reset synchronizers' flip-flops have an asynchronous reset and are not on
a chain. ``scan_out`` is tied low in the RTL until the chains are stitched.

Spare cells and metal revision
==============================

Both levels carry spare gates and flip-flops so that a fix after tape-out can be made in metal alone.
They stand in modules on a grid over each level's standard-cell area. In the partition every standard
cell lies within 20 um of a module, and at the top every cell of the top's own logic lies within 30 um,
measured from the cell's centre to the module's centre. The grid's pitch is the radius less 3 um times
the square root of two (24.0 um in the partition, 38.2 um at the top). A grid point gets a module where
standard cells or free rows lie within the radius, since the repairs after placement put buffers into
rows that were empty at placement, and a module is added beside any cell or row still out of reach. A
module's cells stand in three rows at the nearest free place in the rows. The top has one module more beside the register file's read
logic and one beside the status snapshot, where late changes most often fall.

.. table:: Spare module

   ===================== ======= ====================== ===========================================
   kind                  count   cell                   inputs
   ===================== ======= ====================== ===========================================
   ``nand2``             2       NAND2x1_ASAP7_75t_R    low
   ``nor2``              2       NOR2x1_ASAP7_75t_R     high
   ``inv``               2       INVx1_ASAP7_75t_R      low
   ``xor2``              1       XOR2x1_ASAP7_75t_R     low
   ``aoi22``             1       AOI22x1_ASAP7_75t_R    low
   ``oai22``             1       OAI22x1_ASAP7_75t_R    high
   ``ao22``              1       AO22x1_ASAP7_75t_R     high
   ``buf``               1       BUFx4_ASAP7_75t_R      low
   ``sdfh``              2       SDFHx1_ASAP7_75t_R     CLK, D and SE low, SI high
   ``tiehi``             1       TIEHIx1_ASAP7_75t_R    drives the net ``high``
   ``tielo``             1       TIELOx1_ASAP7_75t_R    drives the net ``low``
   ===================== ======= ====================== ===========================================

A module's cells are named ``spare_NN_KIND_K`` (``spare_NN_tiehi`` and ``spare_NN_tielo`` for its ties),
with ``NN`` the module's number in its level and ``K`` the copy, and its tie nets ``spare_NN_high`` and
``spare_NN_low``. Every input is tied to the module's own tie cells and every output is open. The
flip-flops are the registers' own kind, and their clock pins are tied low rather than hung on the tree.
A tied flip-flop draws no clock power and leaves the tree, its skew and the gated share as they were
built. SE is tied low, so a joined flip-flop takes D, as the registers do in functional mode. An ECO
that uses one moves its CLK pin from ``spare_NN_low`` to the nearest leaf clock net, the
net behind a leaf clock gate or a clock buffer that already reaches registers within a few microns, which
adds one sink to that leaf, and the ECO's timing run judges it. No spare is on a scan chain.

The modules are inserted after the first global placement, once the scan chains are stitched, so that
every rebuild from the committed files makes them, and the legalization that follows places them with
the logic. Every spare cell and tie net is marked don't-touch, so repairs, resizing, the tree and fill
leave them, and each stage checks that all are present and unchanged. Cell counts give logic and spares
apart, and the bar of 135,000 placed standard cells for the block includes the spares.

The metal revision (interface specification, section Metal revision) uses eight pairs of tie cells
``u_regs.u_revision.g_bit[i].u_high`` and ``u_low``. Synthesis keeps both cells of a pair, the placement
stage puts each pair beside the read logic of its bit, and both cells and the bit net are don't-touch.
A bit changes by moving its net from one cell of its pair to the other.

Metal-only ECO
--------------

A metal-only ECO starts from a release's routed database and a change list for each level
(``eco/metal/LEVEL.changes``). A change joins a spare's pin to a net, takes it back to its tie net, or
moves a revision strap. The stage applies the list, removes the wires of the touched nets only, routes
them again, and checks that no cell was added, removed, moved or resized and that the fill is unchanged,
before writing the GDS and, for the partition, its views. Its sign-off configuration freezes the base
layers against the release's routed database (section frozen of the sign-off's logic checks), and timing,
routing, antenna, DRC and LVS are judged as for a release. The stage, its checks and the change lists of
releases 1.3 and 1.3.1 stand in ``flow/eco``, ``eco/metal`` and ``flow/flow.mk``, and run as a release at
release 1.3.1's commit.

A touched net that only gains loads keeps its wires, and the router adds the branches to its new pins.
Every other touched net is routed anew. Routing the register file's decode nets anew moved the wires of an
untouched neighbour in a first run of release 1.3.1's list, and keeping them moved none.

Releases
========

Each release is signed off from a clean build of its commit, and an earlier release is rebuilt from its
own commit (``make signoff-1.0`` to ``make signoff-1.8.1``), which clones the repository at that commit
into a folder under build/ and runs its own ``make signoff``. Release 1.0 is commit 288d368, release 1.1
commit f13a599, release 1.2 commit eccab2c, release 1.3 commit e2536d2, release 1.3.1 commit 7c62603,
release 1.4 commit 06c1efd, release 1.5 commit 59cbdd2, release 1.6 commit ecbd5c0, release 1.7
commit 24797d1, release 1.8 commit 5ba2448 and release 1.8.1 commit 56dfc0b.

Release 1.9 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x07 and the
metal revision at 0x00). Its function is release 1.8's with a placement that waits for a later candidate
only while one can come inside the accepted lead (interface specification, section Reference rule), so
that no placement holds the FIFO's read side until the live source drops tones. The partition keeps its
pins, floorplan and outline, and the flow is release 1.8.1's.

Release 1.8.1 is release 1.8 with one strap of the top's power grid extended past its end cuts. Its RTL,
partition layout and ID are release 1.8's.

Release 1.8 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x06 and the
metal revision at 0x00). Its function is release 1.7's with the placements that keep a tone off another
symbol's reference after a source withdrew ``tone<p>_valid`` across a symbol begin in plans of up to 20
references a symbol (interface specification, section Reference rule). The partition keeps its pins,
floorplan and outline, and the flow is release 1.7's.

Release 1.7 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x05 and the
metal revision at 0x00). Its function is release 1.6's with two more placements of a tone from the streams,
both after a source withdrew ``tone<p>_valid`` across a symbol begin: a tone that was old by its position
in the cycle before its read, and a tone behind ``latest`` whose entry holds the data of its position from
a reference older than the last 17 counted (interface specification, section Reference rule). The
partition keeps its pins, floorplan and outline, and the flow is release 1.6's.

Release 1.6 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x04 and the
metal revision at 0x00). Its function is release 1.5's with the symbols of the tone stream paired with
the reference positions by an offset that a disable and a stall keep, placements from the streams only
where the pairing is missing or lost, and a gain log that holds only the requests that the engine takes
(interface specification, sections Reference rule and Adaptation). The partition gains the pin
``ref_dropped`` among its reference pins and keeps its floorplan and outline. The partition's clock tree
stage lets the tree builder carry the leaf root to the leaf gates, and the routed repair pads only the hold
ends that miss its margin, which together bring the routed partition under the outline check's band.

Release 1.5 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x03 and the
metal revision at 0x00). Its function is release 1.4's with the symbol of a tone and the age of a queued
gain or error decided from what the port has counted along its streams: every reference at the pins is
counted, the rx side counts the symbols of the offered tone stream, tones are placed from the streams
instead of from their index over half a symbol, errors take their age from their tone's position and
gains from a log of the update references written (interface specification, sections Reference rule and
Adaptation). The partition keeps its pins, floorplan and outline.

Release 1.4 lays out both levels afresh from synthesis, with new base layers (BASE_REVISION 0x02 and
the metal revision at 0x00). Its function is release 1.3.1's with the reference rule counted along the
streams, the ages of the queued gains and errors, the gains taken in the disable drain, the APB outputs
cleared at the assertion of ``presetn`` and the first snapshot after ``presetn`` taken after the release
(interface specification, sections Reference rule, Adaptation, Port enable and disable, Resets and
initialization). The registers that release 1.3.1 made from spare cells are RTL registers on the scan
chains, and every spare module is unused.

Release 1.3.1 is a metal-only change of release 1.3. Its ``make signoff`` clones release 1.3's commit into
``build/base-1.3``, builds its layouts there with the flow alone, and stops unless both routed DEFs have
the SHA-256 that release 1.3's hand-off manifest gives (``eco/metal/release-1.3.manifest``, a copy of that
manifest), applies the change list (``eco/metal/soldotna_ec.changes``) to that top and signs off the
partition as release 1.3 built it.

Release 1.1 was an engineering change order on release 1.0's routed layouts, which stayed as they were
built: the RTL change was a patch to a copy of the sources, and ECO stages took the released databases
further, signed off with a frozen table against them. Release 1.2 is a new implementation of release
1.1's function for power and area: release 1.1's RTL stands in rtl/, the testbench of release 1.1 is
the locked bench and its patch (eco/tb.patch), and both levels are laid out again from synthesis in
release 1.0's outlines with the leaf clock gates of section Leaf clock gates. The ECO stages below do
not carry over to it. Release 1.3 is release 1.2's function laid out again with the spare modules and
the metal revision of section Spare cells and metal revision, and its metal-only ECO stage.

Release 1.1 changed the depth of the port's error queue from four to eight (section Port partition). Its
ECO ran as follows.

.. list-table:: Release 1.1 ECO stages
   :header-rows: 1
   :widths: 24 76

   * - stage
     - what it does
   * - sources
     - The patches are applied to a copy of the RTL and the testbench, and the partition is synthesized
       from the copy with the release's synthesis script and proved equal to it.
   * - target netlist
     - The new netlist takes the released scan masters and chain order for every register that both
       netlists have. The new registers join chain 1 behind bit 60 of the queue's fourth entry, since the
       routed layout's chains must stay whole.
   * - partition
     - The released layout, its fill removed, takes on the target netlist. Cells that still compute a signal
       of the target stay, the others go, and the new ones are legalized beside the logic they serve
       with every released cell locked. New registers get leaf clock buffers of their own (copies of the
       leaf that took them, on the same branch, at most 48 registers each) and scan enable buffers (at most
       24 each). The changed logic is repaired on global routes with the released cells untouched, and a
       released cell that repair shifts is put back. The changed nets are routed, and timing is repaired on
       the extracted routes with the release's margins. The fill and the GDS follow as in the release.
   * - top
     - The top's RTL does not change. Its released routed and repaired database is timed and repaired with
       the ECO'd partition's views, then filled and merged with the new partition GDS.
   * - proofs
     - Each ECO'd final netlist is proved equal to the netlist it was derived for, register by register.

Verification
============

The reference model (model/) is written from the arithmetic above with integers only, beside a
floating-point RLS and a symbol-level runner of the whole block without stalls. It also writes the stored
vectors that the top testbench compares bit for bit (3 symbols, ``UPDATE_OFFSET`` 0, ``LAMBDA_SHIFT`` 6,
``DELTA`` 0x400000, every port enabled and adapting). The testbench is written from this specification
and the interface specification, independently of the RTL, and checks every cleaned tone, counter and
status bit. The model tests below run with pytest in about 3 s.

.. table:: Model tests (model/tests)

   ============================================== ============================================= ==========
   test                                           check                                         result
   ============================================== ============================================= ==========
   test_fixed_point_converges_with_float_rls      random complex channel, 80 symbols at L 6:    pass
                                                  last 4 symbols at least 30 dB below the
                                                  first (35.8 dB), coefficients within 16 LSB
                                                  of floating point (7.8), rms within 4 (2.1)
   test_wrong_sign_step_fails_check               ``w += k conj(e)`` fails the same check, the   pass
                                                  residual grows
   test_single_coupling_wrong_sign_grows          ``h = j``, the wrong step grows the residual   pass
                                                  over three symbols
   test_hold_rule_keeps_cov_bounded               correlated, 400 null, correlated symbols:      pass
                                                  ``P`` semidefinite, entries at most
                                                  ``DELTA``, ``alpha >= lam``, gain sign as
                                                  floating point
   test_diagonal_clamp_alone_fails                clamping only the diagonal fails the same      pass
                                                  check (indefinite, wrong gain sign)
   test_random_references_keep_cov_semidefinite   300 symbols, random and null references,       pass
                                                  every ``L``
   test_arithmetic (38 cases)                     hand-worked rounding, saturation at both       pass
                                                  ends, alpha clamp, reciprocal, hold
                                                  threshold, word packing
   test_stored_vectors_are_current                the stored vectors equal a fresh run           pass
   ============================================== ============================================= ==========

.. table:: Testbench runs

   =================== ============================================================================
   run                 content
   =================== ============================================================================
   test=workload       sustained traffic at full rate on every port, vectors of the model, prints
                       ``FIGURE tone_cycles`` and ``FIGURE update_cycles``
   test=backpressure   ``clean_ready`` held low for long and random periods on each port;
                       (release 1.5) ``clean0_ready`` at 0 for 22,000 cycles at lead -3;
                       (release 1.6) 560 and 525 cycles on symbols of 32 tones at lead 4
   test=resets         each reset alone and together, in mid-traffic, at its minimum length, an
                       access in the first cycle after release
   test=references     late, missing and early references, reference lead at its limit;
                       (release 1.5) leads -4 to 15 on a plan of indices 0 to 63 and 4000 to 4095;
                       (release 1.6) rx resets at leads -4 to -1 on symbols of 16 tones
   test=config         offset, lambda, enable and adapt changed in mid-symbol, writes during resets
   test=idle           gaps in references and tones, a port disabled and enabled again;
                       (release 1.5) a port opened at lead 10 as the references pass index 4002;
                       (release 1.6) a port opened at leads 12 to 15 on symbols of 16 tones
   test=converge       random complex channel over many symbols, residual against the model;
                       (release 1.5) symbols of two subbands with four empty tone periods, then of
                       three subbands; (release 1.6) the engine dropping requests at the offset's
                       wrap in such symbols
   test=apb            every register, unmapped addresses, W1C against new events, interrupt;
                       (release 1.4) ``presetn`` asserted in reads and with ``pclk`` stopped, and the
                       first counter values after its release
   test=drops          (release 1.1) bursts of update references at every slot phase and at leads
                       from -4 to 12, with a waiting request and the next offset wrap, every count
                       of the table of error drops exact
   test=wrap           (release 1.1) PORTp_UNCANCELLED and ENGINE_REQ_DROP through 2^16, and the
                       core's snapshot interval
   test=ready          (release 1.3.1) READY and its enable, traced edge by edge through core
                       resets, core resets with ``pclk`` stopped and ``presetn`` releases, and W1C
                       on the edge of a rise
   test=ages           (release 1.4) ``clean_ready`` held at 0 for 11,000 cycles at full rate, a
                       skipping plan with short stalls and tones resumed 2,500 positions late; ADAPT
                       cleared with errors queued for half and nearly a whole symbol, and gains left
                       waiting across a pause of both streams; disables with errors waiting and gains
                       on their way
   =================== ============================================================================

Release 1.3.1 also fills the error queue to its eighth entry in the drops run and moves the reference
pins between references in the references run. Release 1.4 counts the reference rule along the streams in
the bench's model, and the long streams of uncancelled tones in the apb and wrap runs give each pass of
indices 2048 to 4094 a reference 4095 of its own symbol ahead of it. Release 1.5 brings the model to the
counts of every reference and of the offered tones and to the placement rules, and starts those long
streams without references for their first 64 positions. Release 1.6 brings it to the pairing of the
Reference rule and to the log of the requests that the engine takes.

The partition probe (``make port-probe``, tests/port_probe) drives ``ec_port`` alone in 62 cases of
stalls, skipping plans, pauses of either stream, first tones after a clear, ADAPT changes and disable
drains, and checks every decision, pairing and drop against the true stream positions. Release 1.5 adds
a plan of indices 0 to 63 and 4000 to 4095 at leads -4 to -1 and 15 and with a port opened at lead 10 as
the references pass index 4002, a stall of more than a symbol at lead -3, and symbols of two and three
subbands. Release 1.6 adds enables at leads 12 to 15 and rx resets at leads -4 to 0 on symbols of 16
tones, stalls of 560 and 525 cycles on symbols of 32 tones, and the engine dropping both requests of every
third symbol; a tone that passes uncancelled with its own reference in its entry is an error in these
cases. The partition's pin-level bench (tests/port_stat), which its sign-off runs, gains two runs in which
the engine drops requests and one in which it takes a request of subband 0 and never answers it.

In release 1.1 every run also times the renewal of the status snapshot at ``irq`` against its stated
range before it ends.
