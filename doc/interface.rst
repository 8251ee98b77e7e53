===================================
Soldotna-EC interface specification
===================================

``soldotna_ec`` takes four streams of upstream tones, each in its own ``rx_clk``, and one stream of
downstream references in ``core_clk``, and returns four streams of cleaned tones in ``core_clk``. An APB3
slave on ``pclk`` holds the configuration, status, counters and interrupt. The arithmetic, the update
schedule and the internal structure are given in the Soldotna-EC specification. This document gives what
is seen at the pins and registers, including the outcome wherever two requests can meet.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - pin
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,024 MHz
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - port clocks, 204.8 MHz, asynchronous to every other clock
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - async
     - reset of port ``p``'s rx side, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tone<p>_valid``
     - in
     - 1
     - ``rx_clk<p>``
     - a tone is offered
   * - ``tone<p>_ready``
     - out
     - 1
     - ``rx_clk<p>``
     - the port takes the offered tone
   * - ``tone<p>_i``, ``tone<p>_q``
     - in
     - 24 each
     - ``rx_clk<p>``
     - tone ``y``, two's complement
   * - ``tone<p>_index``
     - in
     - 12
     - ``rx_clk<p>``
     - tone index 0 to 4095
   * - ``clean<p>_valid``
     - out
     - 1
     - ``core_clk``
     - a cleaned tone is offered
   * - ``clean<p>_ready``
     - in
     - 1
     - ``core_clk``
     - the demodulator takes it
   * - ``clean<p>_i``, ``clean<p>_q``
     - out
     - 24 each
     - ``core_clk``
     - cleaned tone, two's complement
   * - ``clean<p>_index``
     - out
     - 12
     - ``core_clk``
     - index of the cleaned tone
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - a reference is present
   * - ``ref_data``
     - in
     - 96
     - ``core_clk``
     - the four ports' downstream symbols for one tone
   * - ``ref_index``
     - in
     - 12
     - ``core_clk``
     - tone index of the reference
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - always 1
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - unmapped address
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, from a register
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift, also opens every regional clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - see Scan
     - scan chains

Every output comes from a flip-flop, but ``prdata``, ``pslverr`` and ``irq``, which are their flip-flops
ANDed with the register file's ``pclk`` reset synchronizer so that they fall at the assertion of
``presetn``. The timing budgets below count from the mean clock arrival, with a
BUFx4_ASAP7_75t_R driver on every input and a 4 fF load on every output.

.. table:: Port budgets, functional mode

   ============================== ============= ==================================
   pins                           clock         budget outside the block
   ============================== ============= ==================================
   ``tone<p>_*``                  ``rx_clk<p>`` 2.2 ns in, 2.2 ns on ``tone<p>_ready``
   ``clean<p>_*``                 ``core_clk``  0.39 ns out, 0.39 ns on ``clean<p>_ready``
   ``ref_*``                      ``core_clk``  0.49 ns in
   APB3 and ``irq``               ``pclk``      5 ns in and out
   scan, shift mode               each chain's  4 ns in and out at a 10 ns period
                                  clock
   ============================== ============= ==================================

Tones
=====

A tone transfers at a rising edge of ``rx_clk<p>`` at which ``tone<p>_valid`` and ``tone<p>_ready`` are
both 1. Tones arrive in index order modulo 4096, and indices may be skipped. The tone's subband is
``tone<p>_index[11:3]``.

The tone source is live. It may drop a tone that is not taken, and it then offers the tone of the current
index, never an older one. It may also withdraw ``tone<p>_valid`` at any time. A port never relies on a
tone being offered again.

``tone<p>_ready`` is 0 while any of the following holds:

- ``rx_rst_n<p>`` is asserted or its synchronized release is pending,
- ``core_rst_n`` is asserted, or the core side is in reset or is initializing its SRAMs as seen
  through a 2-stage synchronizer,
- the port is disabled or its disable flush is in progress, as seen through a 2-stage synchronizer,
- the FIFO is full as seen from the rx side.

``tone<p>_ready`` is the AND of two flip-flop outputs, the FIFO's ready register and a reset
synchronizer in ``rx_clk<p>`` that either reset clears asynchronously, so it falls as soon as
``core_rst_n`` or ``rx_rst_n<p>`` is asserted. When ``tone<p>_ready`` is 1 the port takes one tone per
``rx_clk<p>`` cycle until the FIFO is full.
The core side cleans one tone per 5 core cycles sustained, which equals the tone rate, and one per 4 while
a backlog drains.

References
==========

References have no ready and are taken in every cycle in which ``ref_valid`` is 1. There is one reference
per tone index, in index order modulo 4096. Indices may be skipped, and a reference may arrive in any
cycle, at most one per cycle.

.. table:: ``ref_data`` layout, ``j`` = 0 to 3

   ======================== ===================================================
   bits                     content
   ======================== ===================================================
   ``24j + 11 : 24j``       I of port ``j``'s downstream symbol, Q1.11
   ``24j + 23 : 24j + 12``  Q of port ``j``'s downstream symbol, Q1.11
   ======================== ===================================================

The update reference of each subband is chosen at the pins. After core reset, the first reference with
index 0 starts the symbol count. At every index-0 reference the block latches the offset
``(UPDATE_OFFSET + n) mod 8``, where ``n`` counts the index-0 references since core reset before this one
(so the first symbol uses ``UPDATE_OFFSET`` itself), and ``LAMBDA_SHIFT``, both as held in the core at
that cycle. A reference with index ``t`` is an update reference when a symbol has started and
``t[2:0]`` equals the latched offset. No reference before the first index-0 reference is an update
reference.

Each update reference becomes a request to the RLS engine. The engine completes one subband every 40
core cycles and queues two requests. An update reference that finds the queue full is dropped, pulses the
REQ_DROP event and increments ENGINE_REQ_DROP. Update references that arrive before the covariance store
is initialized are dropped without a count. The engine tells the ports of each dropped update reference
in the cycle after the reference, so that their logs hold only the requests that it takes (Adaptation). At the tone rate, one reference every 5 core cycles and one
update reference per 8, the queue also absorbs the closer spacing at a symbol start when UPDATE_OFFSET
moves back, and the backlog this leaves drains by 5 cycles per symbol.

A port writes a reference into its buffer of 16 entries only while it is enabled and initialized. A
reference that arrives while the port is disabled, in core reset, initializing or in its disable or enable
flush is lost to that port, and its tone is later treated as overwritten. An rx reset of the port does not
stop the writes.

Reference rule
--------------

A port counts positions along its reference stream and pairs the symbols of its tone stream with them, so
that the symbol of a tone is decided from what the port has seen along both streams and never from its
index alone. From the release of core reset the port counts every reference at its pins, whether it writes
it or not. The first takes its index as position, and each later one adds its step from the one before,
``(index - previous) mod 4096`` with a step of 0 counted as 4096. Positions are counted modulo 16384, and a
reference whose position enters a new multiple of 4096 begins a reference symbol. Entry ``t[3:0]`` records
the upper bits of the position of the last reference counted whose index ends in ``t[3:0]``, and it holds
that reference's data only when the reference was written.

The receive side counts the symbols of the tone stream as offered, from the release of rx reset. A symbol
begins at each ``rx_clk`` edge at which ``tone<p>_valid`` is 1 with an index below the index offered
before, whether or not the tone is taken, so the count goes on while the port is disabled and while the
FIFO is full. Each tone written into the FIFO carries this count modulo 4. The port holds a pairing offset,
and a tone's position takes the count it carries plus the offset, modulo 4, as its upper bits and its
index as the low bits. The offset is set by the placement of a tone from the streams (below) and kept until
core reset or an rx reset of the port. A disable and enable keep it. A replayed tone keeps its position.

The distance of tone ``t`` is the position of the last reference counted (``latest``) less the tone's. A
tone is old once its distance has reached 4096 and until it reaches 12288, once three reference symbols
have begun while it waited in the FIFO, and once two have begun and its distance reads as negative, since
it has then wrapped. A tone in flight that was old stays old, so a tone held through a stall of any length
passes uncancelled.

Placements are made while the port reads new tones. A tone is placed from the streams when the port holds
no offset. With an offset, a tone that waited fewer than two reference symbol begins in the FIFO is placed
in these cases, which arise when a source withdrew ``tone<p>_valid`` across the begin of a symbol and the
count missed it:

- it arrived in an empty FIFO, was read within one reference and is old by its position, or is behind
  ``latest`` with its entry holding the data of its position from a reference that is not among the last
  17 counted;
- it arrived in an empty FIFO, was read within one reference, and is behind ``latest`` with its entry
  holding the data of its position from a reference counted two or more references before ``latest``,
  while the port's side (below) is ahead and the last whole reference symbol held at most 20 references,
  since a live source keeps its lead across a withdrawal and only such a plan holds a second candidate;
- it arrived in an empty FIFO, was read within one reference, and reads as ahead of ``latest`` while its
  entry holds the data of its index from the symbol before among the last 17 references counted and the
  port's side is behind;
- it is still ahead of ``latest`` after 5 references counted while it waited at the FIFO's read side. It is
  placed as the 6th is counted, even when that reference makes it current.

Its position is judged as the port takes it from the FIFO and again one cycle later, so a reference counted
in between cannot move it from old to ahead unplaced. A tone is placed once. The candidates are
the references of index ``t`` that the accepted leads allow (Reference lead):

- the earlier: the last reference counted of index ``t``, when entry ``t[3:0]`` records index ``t`` and
  at most 16 references have been counted after it. When that reference came while the tone waited at the
  FIFO's read side, it is the later candidate instead, and the earlier is the one a symbol before it,
  provided entry ``t[3:0]`` was counted twice among the last 17 references.
- the later: the first reference of index ``t`` among the first 5 references counted while the tone waits
  at the FIFO's read side, and at most 18 core cycles after the tone reached it, unless the last one is
  already the later candidate. The tone reaches the read side a fixed number of core cycles after the core
  clock edge that follows its ``rx_clk`` edge, so this window holds exactly the references of a lead of -4
  tone periods or more, and the tone decides 19 cycles after it reached the read side at the latest. Only
  a tone that arrived in an empty FIFO waits for it, and only while it can come. It comes a reference
  symbol after the earlier candidate, so the tone does not wait for it when ``w + N - r`` exceeds 5, with
  ``r`` the references counted after the earlier candidate, ``N`` the references of the last whole
  reference symbol (0 until the port has counted one) and ``w`` the references counted while the tone
  waited before its placement began. A tone that arrived behind others is decided at once from its entry,
  so the tones queued behind a placement never wait in turn.

A candidate that comes before the first reference counted since core reset, or not after the last tone
with a position, is not taken. The tone waits at the FIFO's read side until its candidates are known.
With one candidate the tone takes its position. With two, the port takes the later when its side is ahead
and the earlier when it is behind. The side is ahead after a tone that waited at the FIFO's read side ahead
of its reference, or that arrived in an empty FIFO and was read less than 5 cycles after its own reference
was counted, with none counted after it. It is behind after any other tone that was placed, or arrived in
an empty FIFO and was read within one reference, and other tones leave it as it was. Before any tone has a position, it
takes the earlier while at most 16 references have been counted since core reset. A placed tone sets the
offset. A tone with no candidate passes uncancelled and is counted, and the next tone is placed again. A tone with two candidates and nothing to choose between them passes uncancelled and is
counted, and so does every later tone until core reset or an rx reset, since the streams leave their
pairing open.

When a port issues tone ``t`` it looks up buffer entry ``t[3:0]``.

.. table:: Reference rule

   ========================================================= =============================================
   state at issue                                            outcome
   ========================================================= =============================================
   the tone is old                                           uncancelled: cleaned tone equals the input,
                                                             UNCANCELLED event once, no error
   entry holds the reference with the tone's position        cancelled with it, error produced if it is
                                                             the update reference and ADAPT is 1
   a reference was counted since core reset and the distance uncancelled, as above
   is positive
   otherwise                                                 the tone waits, and every tone behind it
   ========================================================= =============================================

A tone held in the port past the overwrite of its reference therefore passes uncancelled however long it
waited, and never meets a later symbol's reference of its index, unless a placement takes that reference
(Ordering and collisions). The first tones after an enable whose references came before the port opened
find their entries without data and pass uncancelled at once. In a plan of fewer than 20 references a
symbol the accepted leads can hold two references of one index (at 16 references a symbol, leads from -4
to -1 against leads from 12 to 15 tone periods). Only a placement meets this case, and it takes the port's
side. After core reset the earlier candidate is taken while the references
have just started, and otherwise the port passes its tones uncancelled.

A tone that waits is issued in the cycle after its reference is written. A reference written in the same
cycle as a lookup of the same entry is seen by the lookup in the next cycle. A tone that is replayed after
a squash is looked up again, so a tone cancelled on its first pass passes uncancelled when its entry was
overwritten before the replay.

Reference lead
--------------

The lead ``D`` is the time from the cycle in which reference ``t`` is at the partition's pins to the
``rx_clk`` edge that transfers tone ``t``, in tone periods of 5 core cycles, negative when the reference
comes later. A reference is at the partition's pins one core cycle after it is at the top's pins. With
references and tones at the full rate on consecutive indices and ``clean<p>_ready`` at 1, every tone is
cancelled for ``-4 <= D <= 15``. At the top's pins that is from 76 core cycles before to 19 core cycles
after the tone's transfer. With skipped indices, reference ``t + 16`` comes sooner and the upper bound
shrinks to match.

The upper bound follows from the buffer. Reference ``t + 16`` is sampled ``5 (16 - D)`` cycles after
tone ``t``'s transfer and written one cycle later, while tone ``t`` is read 3 to 5 cycles after its
transfer, so ``D <= 15.2``. Beyond it the tones pass uncancelled and are counted, except after a pause of
the tone stream (Ordering and collisions). The lower bound follows from the FIFO. A tone that waits for
its reference holds its entry, and with a lag of ``L`` tone periods about ``L + 3.4`` entries count as
used from the rx side, so the FIFO is full near ``L = 4.6``. Beyond it ``tone<p>_ready`` falls and the
live source drops tones.

Cleaned tones
=============

``clean<p>_valid`` rises with a cleaned tone and stays 1, with the tone's data and index unchanged, until
a rising ``core_clk`` edge at which ``clean<p>_ready`` is 1. ``clean<p>_ready`` may change in any cycle
and may be 1 while ``clean<p>_valid`` is 0.

Every tone taken at the tone pins leaves the port exactly once, in the order taken, either cleaned with
the coefficients as updated through the previous symbol or unchanged when its reference was missing. A
tone of subband ``s`` sees the previous symbol's update of ``s`` when it is read after that update is
written, which is at most about 130 core cycles after the update reference, 40 more for each request
ahead of it in the engine, and not before the visit of ``s`` that gave its error has ended. A tone read
earlier uses the word before that update. The
exceptions are the tones still in the FIFO when the port is disabled or ``rx_rst_n<p>`` is asserted, and
every tone in the port when ``core_rst_n`` is asserted, which are discarded.

From a tone's last read to its first ``clean<p>_valid`` at most 14 core cycles pass, and every pass
takes 12. A tone that reaches the output register while it is still occupied by an earlier tone is read
again from the port's replay buffer, and the bound counts from that last read. Without a backlog a tone's
``clean<p>_valid`` comes 15 to 17 core cycles after the ``rx_clk`` edge that transferred it, and up to 18
for a tone that is placed (Reference rule) and does not wait for a candidate. A placed tone that waits for
its later candidate is read at most 21 core cycles after it reaches the FIFO's read side.

Back-pressure
-------------

While ``clean<p>_ready`` is 0 with a tone waiting, the next tone is squashed and returns every 13
cycles, the replay buffer holds the tones in flight, and the FIFO fills at one tone per 5 cycles. After
``clean<p>_ready`` returns, the squashed tone needs up to 13 cycles to reach the output register. Tones
then leave one every 4 cycles, against one arriving every 5, so the backlog shrinks by one tone per 20
cycles. A stall that is too long makes ``tone<p>_ready`` fall, and the source drops tones. A stall that
delays a tone past its reference's overwrite makes it pass uncancelled.

.. table:: Longest run of ``clean<p>_ready`` at 0, from a random point of the tone period, full rate

   ====================== =========================================== =====================================
   lead ``D`` (tone       longest run without a tone dropped at the   longest run with every tone
   periods)               input (cycles)                              cancelled (cycles)
   ====================== =========================================== =====================================
   -4, -3                 3                                           22 or more
   0, 2                   16                                          68
   4                      16                                          56
   6                      16                                          42
   8, 10                  16                                          30
   12                     16                                          16
   13 to 15               16                                          2
   ====================== =========================================== =====================================

With the lead between -2 and 12 tone periods, ``clean<p>_ready`` may be 0 for up to 16 consecutive core
cycles without a tone being lost or passed uncancelled, and a lead of 0 to 4 leaves the largest margin
after longer stalls. These figures come from simulation of the partition over 16 ``rx_clk`` phases for
each case. With ``clean<p>_ready`` at 1 in 85% of cycles at random no tone was lost or passed uncancelled
there, at 80% a few tones were lost, and at 50% about one tone in nine. A tone lost at the source never
disturbs the order or the values of the tones taken.

Back-pressure contract
----------------------

A run of at most 2 cycles with ``clean<p>_ready`` at 0 empties the output register before the next tone
arrives, so such runs cost nothing however often they come. A longer run squashes the next tone, and no
tone enters the output register until it returns 13 cycles later, however short the run.
The datapath has one spare issue slot in every 20 cycles to make this up, so the contract limits the
number of long runs rather than the share of cycles at 0.

.. table:: Back-pressure contract, lead -2 to 10 tone periods, tones at the full rate

   ============================== ==========================================================
   rule                           limit
   ============================== ==========================================================
   short runs                     ``clean<p>_ready`` is 1 in at least one of any 3
                                  consecutive cycles (runs of at most 2 cycles at 0)
   long runs                      3 to 16 consecutive cycles at 0
   spacing of long runs           at most one long run starting in any window of 200 cycles,
                                  with the short-run rule holding outside it
   least share of ready cycles    1 in every 3 consecutive cycles outside the long run,
                                  about a third over any window
   ============================== ==========================================================

Within the contract no tone is lost at the source, every tone is cancelled and the 14-cycle bound holds.
At a lead of -4 or -3 tone periods the same rules hold with long runs of at most 3 cycles. At a lead of
11 or 12 only the single runs of the table above are covered.

Outside the contract the squashes can cost more issue slots than the datapath has spare, and a backlog
then builds up in the FIFO; the contract is sufficient, not necessary, and some patterns outside it (long
runs every 100 cycles) lose nothing. When the FIFO is full ``tone<p>_ready`` falls and the live source
drops tones, which the block does not count. A tone that waits past the overwrite of its reference passes
uncancelled and is
counted in PORTp_UNCANCELLED with the UNCANCELLED event. No tone that was taken is lost or reordered, and
the 14-cycle bound holds in every case, because a squashed tone is always read again.

Note that a demodulator that is ready in only half of the cycles over a few tens of cycles, with runs of
up to 16 cycles at 0, is outside the contract, and no pipeline that keeps the 14-cycle bound can serve it
(see the Soldotna-EC specification, section Port partition).

Adaptation
==========

A port produces an error when a cancelled tone whose reference is the update reference enters its output
register while ADAPT of the port is 1, once even when the tone is replayed. The engine broadcasts the gain
of each updated subband to the four ports. A port keeps a gain only when its ADAPT is 1 as the gain's last
beat arrives, and ignores other gains without a count. A port queues up to 2 gains and 8 errors and pairs
them by subband and age. The age of a queued gain or error counts the symbols that the port's references
have begun since its update reference, up to 3: a reference counted whose position (Reference rule)
enters a new multiple of 4096 begins a symbol. An error takes the symbols begun since its tone's
position. The port logs every update reference that it counts and the engine takes, written or not, with
its subband and the upper bits of its position, in a log of 8 entries in which the newest pushes out the
oldest. The engine returns the gains of the requests that it takes in order, so every gain that arrives,
kept or ignored, takes the oldest logged update reference of its subband, which is its own request's, and
that entry leaves the log with every older one of the subband. A kept gain's age is the symbols begun since
that reference. An entry leaves the log once 320 to 384 core cycles have passed since it was logged (6
ticks of a 64-cycle count), well beyond the time in which the engine returns a gain, and a kept gain that
finds no update reference of its subband in the log is queued with age 3. The log is kept through a
disable.
Each entry is placed at ``subband - 512 age``. A pair at the same place applies ``w(s) += conj(k) e``,
increments PORTp_UPDATES, and is seen by the port's tones of subband ``s`` from the next symbol on. When
the oldest gain and the oldest error stand at different places, the lower one, which is the older, is
dropped and increments PORTp_GAIN_DROP or PORTp_ERROR_DROP with its event bit, so an entry that has waited
more than half a symbol is never taken as new. A gain or error that arrives at a full queue pushes out the
oldest entry, which is counted the same way.

Error queue drops
-----------------

An error cannot come before its update reference, and its gain follows the same reference through the
engine, so the errors that wait are those whose requests the engine holds, and those of requests that it
dropped. The engine holds at most four requests and drops the newest request that finds its queue full.
The error of a dropped request waits until the gain of a newer subband reaches the head of the gain
queue, and is then dropped and counted. Gaps in the tone stream, an rx reset, back-pressure within the
contract and every lead from -4 to 12 tone periods leave at most four errors waiting in ordinary
operation, and a burst of update references as in the table below leaves at most six. The queue holds
eight, so every error that is dropped belongs to a request that the engine dropped, and a dropped request
costs each port exactly the update of its own subband.

The engine decides once in each 40-cycle slot whether to start its oldest queued request (References).
A burst of four update references in four consecutive tone periods (the streams go from each update index
straight to the next) brings four requests within 15 cycles. The engine keeps two of them, and a third
when one of its decisions falls within the burst, and drops the rest. A request that already waits as the
burst begins, which ordinary operation leaves only between an offset wrap from 7 to 0 and the next slot
without a request, takes one more place. Over the eight phases of the slot against the burst, one request
is dropped at three phases and two at the other five, with no request waiting.

.. list-table:: Error drops
   :header-rows: 1
   :widths: 36 30 34

   * - case
     - engine
     - each port
   * - tones and references at the tone rate, with gaps, rx resets, back-pressure within the contract and
       leads from -4 to 12 tone periods
     - no request dropped
     - no error dropped; the gain of an update tone that was not taken (skipped by the source, or
       discarded by an rx reset) is dropped (PORTp_GAIN_DROP)
   * - one update reference dropped by the engine
     - ENGINE_REQ_DROP 1, REQ_DROP
     - PORTp_ERROR_DROP 1 when the next gain arrives, PORTp_GAIN_DROP 0, the subband's update lost
   * - four update references in four consecutive tone periods
     - ENGINE_REQ_DROP 1 when a decision falls within the burst, else 2, and one more with a request
       waiting as the burst begins
     - up to a lead of 1.5 tone periods: PORTp_ERROR_DROP equal to the requests dropped,
       PORTp_GAIN_DROP 0, every other update applied. From a lead of 2 tone periods: as below
   * - the first offset wrap from 7 to 0 after such a burst, when it comes before the next slot without a
       request and no decision falls between the wrap's two requests
     - ENGINE_REQ_DROP 1 (the wrap's second request)
     - PORTp_ERROR_DROP 1, PORTp_GAIN_DROP 0
   * - ADAPT cleared with errors queued
     - none
     - the queued errors, when a gain of a newer subband arrives (PORTp_ERROR_DROP)

A burst leaves one request waiting after each decision of the engine until the next slot in which no
request arrives, which ordinary operation brings once in every eight symbols as the update index moves by
one tone period a symbol. The wrap of the offset from 7 to 0 can come first, and its second request is
then dropped, once, unless a decision of the engine falls between the wrap's two requests and takes the
waiting one. Ordinary operation after that drops nothing. Every drop sets the port's ERROR_DROP or
GAIN_DROP bit in IRQ_STATUS with the count. A dropped error costs its subband one update. The next
symbol's update tone of that subband gives a new error, which pairs with that symbol's gain, so
adaptation of the subband resumes in the next symbol.

The burst's streams skip indices, so the references of subbands ``s`` and ``s + 2``, which share a buffer
entry, arrive two tone periods apart, and a lead of ``D`` tone periods reaches ``8 D`` indices ahead
within the burst. From a lead of 2 tone periods the later reference overwrites the entry before the port
reads the earlier update tone (between 1.5 and 2 the outcome rests on the cycle in which the lookup
falls), and the larger the lead, the more tones of the burst's symbol find their
entry overwritten. Each such tone passes uncancelled and is counted (Reference rule), and an update tone
among them gives no error. At such a port the gain of an uncancelled update tone whose request the engine
kept arrives to no partner and is dropped (PORTp_GAIN_DROP), and PORTp_ERROR_DROP counts the dropped
requests whose update tones were cancelled. These updates are lost to the reference buffer, as for any
reference that is overwritten before its tone (Reference lead), and not to the error queue, and no error or
gain of another subband is dropped.

Update references that come closer than the burst above over more than four tone periods can fill the
error queue. The oldest entry is then pushed out and counted as PORTp_ERROR_DROP, and its gain, when it
arrives to no partner, as PORTp_GAIN_DROP.

Registers
=========

The register file is an APB3 slave with zero wait states (``pready`` is always 1). ``paddr`` is a byte
address. An access with ``paddr[1:0]`` not 0 or to an address not in the map returns ``pslverr`` 1 and
``prdata`` 0, and writes nothing. Writes to read-only registers and to unused bits are ignored without an
error, and unused bits read 0. Read data is taken in the setup phase of the access.

.. table:: Register map

   =========================== ================== ======== =======================================
   offset                      name               access   reset
   =========================== ================== ======== =======================================
   0x000                       ID                 RO       0x5EC4_0700
   0x004                       CTRL               RW       0x0000_0000
   0x008                       UPDATE             RW       0x0000_0600
   0x00C                       DELTA              RW       0x0040_0000
   0x010                       STATUS             RO       0x0000_0100 after ``presetn``
   0x014                       IRQ_STATUS         W1C      0x0000_0000
   0x018                       IRQ_ENABLE         RW       0x0000_0000
   0x020 + 0x10 p              PORTp_UPDATES      RO       0
   0x024 + 0x10 p              PORTp_UNCANCELLED  RO       0
   0x028 + 0x10 p              PORTp_GAIN_DROP    RO       0
   0x02C + 0x10 p              PORTp_ERROR_DROP   RO       0
   0x060                       ENGINE_UPDATES     RO       0
   0x064                       ENGINE_REQ_DROP    RO       0
   =========================== ================== ======== =======================================

.. table:: Register fields

   ================= ========= ================ =========================================================
   register          bits      field            function
   ================= ========= ================ =========================================================
   ID                31:16     DEVICE           0x5EC4, the device
   ID                15:8      BASE_REVISION    the revision of the base layers, as in ID's reset value
   ID                7:0       METAL_REVISION   the metal revision, strapped in metal (section Metal
                                                revision), as in ID's reset value
   CTRL              3:0       ENABLE           port ``p`` enabled (bit ``p``)
   CTRL              7:4       ADAPT            port ``p`` adapts its coefficients (bit ``4 + p``)
   UPDATE            2:0       UPDATE_OFFSET    update offset of the next symbol after core reset
   UPDATE            11:8      LAMBDA_SHIFT     ``lambda = 1 - 2^-LAMBDA_SHIFT``, a write below 2 stores 2
   DELTA             22:0      DELTA            initial and largest diagonal of ``P``, Q1.23, a write of
                                                0 stores 1
   STATUS            0         CORE_READY       core out of reset, ``P`` and every bank initialized
   STATUS            7:4       PORT_READY       port ``p``'s core side out of reset and its banks cleared
   STATUS            8         CFG_BUSY         a configuration transfer is pending or in flight
   IRQ_STATUS        3:0       UNCANCELLED      port ``p`` passed a tone uncancelled
   IRQ_STATUS        7:4       GAIN_DROP        port ``p`` dropped a gain
   IRQ_STATUS        11:8      ERROR_DROP       port ``p`` dropped an error
   IRQ_STATUS        12        REQ_DROP         the engine dropped an update request
   IRQ_STATUS        13        READY            CORE_READY rose (section Ready interrupt)
   IRQ_ENABLE        13:0      same as IRQ      enables of the IRQ_STATUS bits
                               STATUS
   counters          15:0      count            events since core reset, wrapping at 2^16
   ================= ========= ================ =========================================================

``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE`` over bits 13:0 and follows a change of
either one cycle later. A 1 written to an IRQ_STATUS bit clears it, and a 0 leaves it. A new event wins
over a clear of its bit in the same cycle.

Metal revision
--------------

ID[7:0] counts metal-only revisions of the block. Each bit is read from a pair of tie cells beside the
register file's read logic, a TIEHI and a TIELO, and its net is strapped to one of them on the lowest
metal layers. A revision changes only these straps, so it moves, adds or resizes no cell. The base and
metal revisions of this release are those of ID's reset value in the register table. The strap locations
are listed in the hand-off.

Configuration
-------------

CTRL, UPDATE and DELTA are held on ``pclk`` and copied to the core by a handshake. An APB write completes
at once, also while the core is in reset. A transfer of all three words starts whenever one was written
since the last transfer began, and whenever the core reports that it holds no valid copy, which it does
from core reset until the first transfer arrives. CFG_BUSY reads 1 while a written word has not been sent,
while a transfer is in flight and while the core reports no valid copy, so the core holds the last
values written when a later read of STATUS shows CFG_BUSY at 0. With both clocks running and neither
side in reset a write is in the core copy at most 1 ``pclk`` cycle and 5 core cycles after the edge that
ends its access phase (about 15 ns), or 3 ``pclk`` cycles and 5 core cycles (about 35 ns) when a
transfer started on that edge. In the same conditions CFG_BUSY reads 0 from at most 6 ``pclk`` cycles
after the edge that ends the last write, 7 with a metastable first stage. Of several writes made while a
transfer is in flight only the last values
are sure to reach the core, and intermediate values may never appear there. A read of CTRL, UPDATE or
DELTA returns the value written, also before it reaches the core.

The core copy starts at the reset values after core reset. ENABLE and ADAPT act in the core as soon as
the copy arrives. UPDATE_OFFSET and LAMBDA_SHIFT act at the next index-0 reference. DELTA acts at the next
engine update and at the next initialization of ``P``. A smaller DELTA written while updates run clamps
the held diagonals of ``P`` alone and can leave ``P`` indefinite, so DELTA must be changed with every
port disabled and followed by a core reset.

Status and counters
-------------------

The counters and the ready bits live in the core and reset with ``core_rst_n``. The core sends a snapshot
of them continuously. Each snapshot is taken 22.9 to 33.9 ns after the previous one (2 to 3 ``pclk``
cycles and 3 to 4 core cycles), and the ``pclk`` copy is renewed on every third ``pclk`` edge, since the
core's part of the handshake is shorter than one ``pclk`` period. A metastable first synchronizer stage
adds one cycle on its side, up to 44.9 ns between snapshots and four ``pclk`` cycles between renewals.
STATUS and the counters read the last snapshot received, and its ready bits read 0 while the core reports
no valid configuration and until a snapshot has arrived while it reports one. CORE_READY is the engine's
ready ANDed with the four PORT_READY bits. Events (UNCANCELLED, GAIN_DROP, ERROR_DROP and REQ_DROP) are
collected in the core since the previous snapshot, sent with the next one and ORed into IRQ_STATUS on the
``pclk`` edge after it arrives. Every event increments its counter and sets its bit, however many occur
between two snapshots.

.. table:: Status latencies, both clocks running

   ============================================== ===========================================
   path                                           bound
   ============================================== ===========================================
   counter event to the value read                about 65 ns, 86 ns with metastable stages
   event to ``irq`` with its enable set           about 106 ns
   CORE_READY rise to ``irq``, READY enabled      2 ``pclk`` edges after STATUS reads the rise
   ============================================== ===========================================

CFG_BUSY is produced on ``pclk`` and is current. ``prdata`` is 0 outside a read transfer.

Ready interrupt
---------------

READY (IRQ_STATUS bit 13) is set on the ``pclk`` edge after CORE_READY, as STATUS reads it, goes from 0
to 1. The register file keeps the CORE_READY bit that it read on the previous ``pclk`` edge, and a rise
is that bit at 0 with the current one at 1. A fall of CORE_READY sets nothing, and READY has no
counter. IRQ_ENABLE bit 13 enables it into ``irq`` like the other bits. ``presetn`` resets READY, its
enable and the kept CORE_READY bit to 0.

.. table:: READY latency, in ``pclk`` edges after the edge from which STATUS reads CORE_READY 1

   ============================================== ===========================================
   event                                          edges
   ============================================== ===========================================
   IRQ_STATUS reads READY 1                       1
   ``irq`` rises, with IRQ_ENABLE bit 13 set      2
   ============================================== ===========================================

READY follows the masked CORE_READY (section Status and counters), so it sees neither a stale snapshot
nor the cycles before the core holds a valid configuration. The cases between the parts are these.

- ``presetn`` released with the core ready. STATUS reads CORE_READY 0 during the reset and until the
  core's valid flag has crossed and a snapshot has arrived after it, within the bound of the first
  snapshot after the release (section Resets and initialization), and the bit then rises. READY is
  therefore set once after every ``presetn``, whether the core was ready already or becomes ready later.
  Software that enables bit 13 after the release takes ``irq`` as soon as the core is ready.
- Core reset. CORE_READY reads 0 at most 3 ``pclk`` cycles after ``core_rst_n`` is asserted and rises
  once when the core is initialized again, so READY is set once for each core reset that the core
  completes. The last snapshot before the reset is never unmasked in between, since the ready bits wait
  for a snapshot that arrives while the valid flag is set, and the first such snapshot is taken after
  the release and carries CORE_READY 0. This holds also when ``pclk`` stops across the reset, where the
  valid flag can cross one edge ahead of that snapshot. A core reset that is asserted again before the
  core is ready sets nothing.
- W1C write of bit 13 in the cycle of a rise. The rise wins and READY stays set, as for every event.
  A write of 1 in a later cycle clears it, and it is set again only by a new rise.
- Read of IRQ_STATUS in the access in which CORE_READY rises. The read shows READY as it was in the
  setup phase.

Resets and initialization
=========================

Each reset pin is asynchronous and active low. Every level synchronizes it into each clock that uses it.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 12 74

   * - reset
     - minimum
     - effect and return to operation
   * - ``core_rst_n``
     - 8 core cycles
     - Resets the engine, the fan-out and symbol count, the counters, the core copy of the configuration
       and the core side of every port. Tones in the FIFOs, in flight and in the output registers are
       discarded, and ``clean<p>_valid`` falls within 3 core cycles, and a tone taken before it falls is
       valid. ``tone<p>_ready`` falls at the assertion, so no tone is taken during the reset.
       The banks are cleared in 256 core cycles after the release, and ``tone<p>_ready`` of an enabled
       port rises again about 270 ns after the release. The covariance store writes ``P = DELTA * I`` in
       256 core cycles once the first configuration transfer after the release has arrived, and
       CORE_READY then rises. The APB registers keep their values and are sent to the core again without
       a new write, arriving about 130 ns after the release. With ``pclk`` stopped the configuration
       arrives only after ``pclk`` runs again, and the core copy holds the reset values until then.
       CFG_BUSY reads 1 and CORE_READY and PORT_READY read 0 from the third rising ``pclk`` edge after
       the assertion, which counts from the restart when ``pclk`` is stopped. The counters read their old
       values until the first snapshot, 150 to 170 ns after the release, and then 0 and the new counts.
       With ``pclk`` running CORE_READY reads 1 at most 1 us after the release.
   * - ``rx_rst_n<p>``
     - 4 ``rx_clk`` cycles
     - Resets port ``p``'s rx side and flushes both sides of its FIFO. Tones already read by the core
       side finish normally, and tones still in the FIFO are discarded. ``tone<p>_ready`` is 0 from the
       assertion until the core side has seen the release for 3 core
       edges and has cleared its read pointer, about 22 ns after a reset of 4 ``rx_clk`` cycles ends. The
       port's coefficients, reference buffer and queues are kept, and references are still written,
       and the port's gate opens for the flush also when the port is disabled.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Resets CTRL, UPDATE, DELTA, IRQ_STATUS, IRQ_ENABLE, ``irq``, ``prdata`` and ``pslverr`` to their
       reset values, and the kept CORE_READY bit of the ready interrupt to 0. ``irq``, ``prdata`` and
       ``pslverr`` are 0 from the assertion, with ``pclk`` running or stopped. The core keeps its
       configuration during the reset, so enabled ports stay enabled, and receives the reset configuration
       (every port disabled, offset 0, LAMBDA_SHIFT 6, DELTA 0x400000) by the transfer that starts at the
       release. The counters keep counting in the core. A snapshot that waited through the reset is not
       loaded, so they read 0 until the first snapshot taken after the release (at most about 90 ns)
       and then their current values. Events collected in the core before
       the release can be lost, as can the interrupt state they would have set.
   * - all together
     - the longest
     - The core starts from the reset configuration. Each side leaves reset on its own synchronized
       release, in any order.

An APB access that ends while the register file is in reset (``presetn`` low, or fewer than 2 rising
``pclk`` edges after its release) writes nothing and returns ``prdata`` 0 and ``pslverr`` 0. The first
access whose setup phase starts at the second rising ``pclk`` edge after the release or later is served
normally. A tone offered in the first ``rx_clk`` cycle after ``rx_rst_n<p>`` or ``core_rst_n`` ends is
not taken, because ``tone<p>_ready`` is 0 then. A reference in the first core cycle after ``core_rst_n``
ends is not written by any port, because no port is initialized yet.

Port enable and disable
=======================

ENABLE of port ``p`` going to 0 in the core starts the disable. In the next core cycle no new tone is
read and no reference is written. ``tone<p>_ready`` falls at most about 17 ns after the core copy of
ENABLE changes. Tones already read from the FIFO finish normally, cleaned or uncancelled, and pending
coefficient updates finish. From that cycle a gain is queued only when an error of its subband and age
(Adaptation) waits in the port, so the waiting errors' own gains still complete their updates and any
other gain is neither queued nor counted. Tones still in the FIFO are discarded, including a tone
transferred in the
``rx_clk`` cycle in which the rx side sees the disable. Then both sides of the FIFO, the reference buffer
and the gain and error queues are cleared, and the port's clock gate stays open until this is complete.
The coefficients, the pairing of the tone stream with the references (Reference rule) and the log of
update references (Adaptation) are kept. A gain that arrives while the port is disabled is not queued and
still takes its entry from the log.

ENABLE going to 1 raises ``tone<p>_ready`` after the flush is complete and the rx side has seen the
enable, at most about 28 ns after the core copy of ENABLE changes when the port's last drain and flush
are complete, and otherwise 28 ns after they complete. A disable and an enable in quick
succession always complete the drain and flush before the port opens again. References are written only
from the first enabled cycle, so the first tones after an enable may pass uncancelled and are counted.

The core copy of ENABLE changes 15 to 35 ns after the APB write (see Configuration).

Ordering and collisions
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - W1C write of an IRQ_STATUS bit and a new event for the same bit arriving with a snapshot in the
       same ``pclk`` cycle
     - The bit stays set.
   * - W1C write of a bit and an event in the core not yet sent
     - The bit is cleared and set again when the snapshot carrying the event arrives.
   * - W1C write and new events for other bits on the same edge
     - Both take effect.
   * - Read of IRQ_STATUS while an event arrives in the access cycle
     - The read shows the bit as it was in the setup phase, and the bit is set afterwards.
   * - Core reset shortly after an event was sent and cleared
     - The last snapshot before the reset can be taken a second time, so an event that occurred within
       about 50 ns before the reset and was cleared in that time can be set again. An event whose
       snapshot was sent less than one ``pclk`` period before the reset can be lost.
   * - Write of IRQ_ENABLE and a change of IRQ_STATUS in the same cycle
     - ``irq`` follows both one cycle later.
   * - W1C write of READY on the edge on which a rise of CORE_READY sets it
     - READY stays set.
   * - ``presetn`` released while the core is ready
     - CORE_READY reads 0 and then rises, and READY is set once.
   * - Core reset while the core is ready
     - CORE_READY falls and rises once when the core is ready again, and READY is set once.
   * - ``pclk`` stopped across a core reset and started after the core's release
     - The ready bits read 0 until a snapshot arrives after the valid flag, and READY is set once, when
       the core is ready.
   * - Several writes of configuration words while a transfer is in flight
     - Every write completes, and the last values reach the core in one further transfer. The core
       never sees a mixture of words from different transfers, and intermediate values may never
       appear there.
   * - Configuration write during a core reset or during SRAM initialization
     - The write completes at once. The core receives it with the transfer that follows its release or
       the write. ENABLE acts when the port's initialization is complete.
   * - UPDATE_OFFSET or LAMBDA_SHIFT written in mid-symbol
     - Takes effect at the next index-0 reference for the engine and every port together. Updates of
       the current symbol keep the latched offset and lambda.
   * - ENABLE or ADAPT written in mid-symbol
     - ENABLE to 0 runs the disable flush. ENABLE to 1 resumes after the flush with tones uncancelled
       until their references are written. ADAPT to 0 stops new errors and ignores new gains. Gains or
       errors already queued wait and may later be dropped and counted when the partner of a newer
       subband arrives.
   * - DELTA written while updates run
     - Acts at the next engine update. Not allowed to be lowered in operation (see Configuration).
   * - A tone at the tone pins and its reference at the reference pins in the same cycle
     - Order free. The reference reaches the buffer before the tone can be issued, and the tone is
       cancelled.
   * - A reference written into the entry that a tone looks up in the same cycle
     - The lookup sees the entry's previous content and the tone waits one cycle if that was older.
   * - Update reference with the engine's queue full
     - The request is dropped and counted (REQ_DROP). The errors of the adapting ports for that subband
       are later dropped and counted (ERROR_DROP).
   * - Update request for a subband whose ``P`` write is pending
     - The request waits for the write.
   * - Tone offered while ``core_rst_n`` is asserted
     - Not taken, because ``tone<p>_ready`` falls at the assertion.
   * - Tone held on ``tone<p>_valid`` through a core reset
     - Not taken until the banks are clear. The live source then offers the current index, and tones
       whose references were missed pass uncancelled and are counted.
   * - rx reset while tones of the port are in flight in the core
     - Tones already read finish and leave. Tones in the FIFO are discarded.
   * - ``clean<p>_ready`` outside the back-pressure contract
     - ``tone<p>_ready`` falls and the source drops tones. No tone inside the port is lost or reordered.
   * - References leading tones by more than the accepted lead
     - The affected tones pass uncancelled and are counted. After a pause of the tone stream, a tone that
       the Reference rule places takes the reference of its index that lies inside the accepted lead,
       where there is one, and is cancelled with it. The tones after it follow that pairing.
   * - Tone squashed, and its reference overwritten before the replay
     - The replay passes the tone uncancelled and counts it once.
   * - APB access to an unmapped or unaligned address
     - ``pslverr`` 1, ``prdata`` 0, nothing written.

Scan
====

In shift mode ``scan_en`` is 1, every clock runs at 100 MHz and every regional clock gate is open. Chains
``4p`` to ``4p + 2`` run through partition ``p`` on ``core_clk`` and chain ``4p + 3`` on ``rx_clk<p>``.
Chains 16 to 18 run through the top on ``core_clk`` and chain 19 on ``pclk``. ``scan_out`` is 0 until the
chains are stitched after placement. Every register of the RTL is on a chain, READY, its enable, the
kept CORE_READY bit and the snapshot's fresh bit included.
