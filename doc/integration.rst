=================
Integration notes
=================

Soldotna-EC is delivered as one hard block, ``soldotna_ec``, which contains four copies of the hardened
partition ``ec_port`` and is instantiated once on the chip. Its ports, registers and their behaviour are
given in the interface specification, and its internal organisation in the specification. These notes
give what the chip needs to place, clock, reset, test and supply the block.

These notes describe release 1.9, which has release 1.8's function with a placement that no longer
holds the FIFO's read side until the live tone source drops tones, and both levels laid out afresh
(section Changes in release 1.9). Each table below names the release whose run gave it; the figures of
release 1.9 stand in runs/release.rst (Release 1.9) and in the README, which says what is signed off.

Changes in release 1.9
======================

Release 1.9 has new base layers at both levels, built from synthesis with release 1.8.1's floorplans,
pins, outlines and flow. Software and the chip see these changes (interface specification, sections
Registers, Reference rule and Cleaned tones):

.. table:: What release 1.9 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0700: BASE_REVISION 0x07, METAL_REVISION 0x00
   placed tones                    a tone placed after a withdrawal or a pause of the tone stream waits for a
                                   later candidate only while one can come inside the accepted lead, and is
                                   read at most 21 cycles after it reaches the FIFO's read side; a tone whose
                                   later candidate lies a whole symbol away takes the earlier at once
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.8.1
========================

Release 1.8.1 changes the top's GDS alone. The VDD strap of the layer's minimum width on M7 at the core's
east edge, beside the partitions' row, is 7 nm longer at each end, so that its end V7 cuts have the kit's
11 nm of M7 beyond them (runs/via_enclosure_1.8.1.rst). Every cell and every other wire of the top, the
partition's GDS, LEF and timing views, and the RTL are release 1.8's.

.. table:: What release 1.8.1 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              unchanged, 0x5EC4_0600: METAL_REVISION stays 0x00, so the ID does not
                                   tell release 1.8 from 1.8.1
   layout                          the top's GDS: one M7 strap of VDD at x = 360.464 um now runs from
                                   y = 5.353 to 186.967 um (5.360 to 186.960 in release 1.8)
   =============================== ===========================================================================

Changes in release 1.8
======================

Release 1.8 has new base layers at both levels, built from synthesis with release 1.7's floorplans,
pins and outlines. Software and the chip see these changes (interface specification, sections Registers
and Reference rule):

.. table:: What release 1.8 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0600: BASE_REVISION 0x06, METAL_REVISION 0x00
   withdrawn tone sources          in plans of up to 20 references a symbol, a tone after a withdrawal that
                                   the rx count missed is placed on the side of the tones before it, so it
                                   is cancelled with its own symbol's reference; a tone whose reference
                                   comes only as the 6th while it waits is placed too
   latency of a placed tone        up to 18 core cycles from its ``rx_clk`` edge to ``clean<p>_valid``
                                   (interface specification, Cleaned tones)
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.7
======================

Release 1.7 has new base layers at both levels, built from synthesis with release 1.6's floorplans,
pins and outlines. Software and the chip see these changes (interface specification, sections Registers
and Reference rule):

.. table:: What release 1.7 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0500: BASE_REVISION 0x05, METAL_REVISION 0x00
   withdrawn tone sources          a tone that was old by its position as the port took it from the FIFO
                                   is placed from the streams even when a reference counted one cycle later
                                   makes it read as ahead, and a tone that would meet a reference older than
                                   the last 17 counted is placed too; other withdrawals still leave tones
                                   uncancelled or cancelled with another symbol's reference (README, Open
                                   items)
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.6
======================

Release 1.6 has new base layers at both levels, built from synthesis with release 1.5's floorplans and
outlines. The partition has one more pin, ``ref_dropped``, placed with the other reference pins on its
north edge, and the top's pins are unchanged. Software and the chip see these changes (interface
specification, sections Registers, Reference rule, Adaptation, Port enable and disable):

.. table:: What release 1.6 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0400: BASE_REVISION 0x04, METAL_REVISION 0x00
   enables, rx resets and stalls   a port keeps the pairing of its tone symbols with its references through
                                   a disable and a stall of any length, and after an rx reset places its
                                   first tone after the last one, so no tone meets another symbol's reference
                                   in plans of a few subbands
   engine drops                    the error of a request that the engine dropped is dropped and counted,
                                   and every gain pairs with its own error
   disabled port                   its clock gate also opens for every gain beat and for the second cycle
                                   after an update reference, so that it keeps its log of the engine's
                                   requests
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.5
======================

Release 1.5 has new base layers at both levels, built from synthesis with release 1.4's floorplans, pins
and outlines. Software and the chip see these changes (interface specification, sections Registers,
Reference rule, Adaptation):

.. table:: What release 1.5 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0300: BASE_REVISION 0x03, METAL_REVISION 0x00
   plans that skip indices         every tone is cancelled at leads from -4 to 15 tone periods however far
                                   the plan jumps, and the first tone after an enable whose reference came
                                   before the port opened passes uncancelled at once
   long stalls                     tones taken after a stall that made the source drop a symbol or more
                                   keep their place and are cancelled
   gains and errors                each gain pairs with its own error also in symbols of a few subbands
   disabled port                   its clock gate opens for the cycle after each reference at the pins, so
                                   that it keeps counting them
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.4
======================

Release 1.4 has new base layers at both levels, built from synthesis with release 1.3's floorplans, pins
and outlines. The pins and their placement are unchanged. Software and the chip see these changes
(interface specification, sections Registers, Reference rule, Adaptation, Port enable and disable, Resets
and initialization):

.. table:: What release 1.4 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0200: BASE_REVISION 0x02, METAL_REVISION 0x00
   tones held past a reference     a tone held in a port until its reference is overwritten passes
                                   uncancelled and is counted, however long it waited, and leaves as soon as
                                   the port can issue it; it is never cleaned with a later symbol's reference
   gains and errors                paired by subband and age, so an entry that waited more than half a symbol
                                   or across symbols is dropped as the older and counted
   disable drain                   a gain whose error does not wait in the port is neither queued nor
                                   counted, so a disable no longer adds GAIN_DROP counts or sets their bits
   APB outputs and ``irq``         ``prdata``, ``pslverr`` and ``irq`` are 0 from the assertion of ``presetn``,
                                   with ``pclk`` running or stopped
   counters after ``presetn``      0 until the first snapshot taken after the release, then current values
   scan                            the READY logic's four registers are on the top's chains
   layout                          both levels new: GDS, the partition's LEF and its three timing views
   =============================== ===========================================================================

Changes in release 1.3.1
========================

Release 1.3.1 changes release 1.3's top in metal alone. No cell is added, removed, moved or resized, the
fill is unchanged, and the partition is release 1.3's, layout and views alike. Software sees three
changes (interface specification, sections Registers, Status and counters, Ready interrupt):

.. table:: What release 1.3.1 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   ID                              reads 0x5EC4_0101: METAL_REVISION is 0x01
   IRQ_STATUS, IRQ_ENABLE          bit 13 READY, set when CORE_READY in STATUS rises, W1C, enabled into
                                   ``irq`` by IRQ_ENABLE bit 13; both registers are 14 bits wide, and a
                                   read of IRQ_ENABLE after a write of all ones returns 0x0000_3FFF
   STATUS                          CORE_READY and PORT_READY read 0 until a snapshot has arrived while the
                                   core reports a valid configuration; with ``pclk`` running this delays
                                   nothing that software can see, and with ``pclk`` stopped across a core
                                   reset it removes a one-cycle read of the last snapshot's ready bits
   pins, outline, pin placement    none, at both levels
   partition                       release 1.3's GDS, LEF and timing views, unchanged
   top layout                      metal and via layers M2 to M6 only; frozen against release 1.3
   hand-off                        the change list, the stage's reports, the spare list marked used and
                                   left, and the top's GDS, netlists, SPEF and clock report anew
   =============================== ===========================================================================

After ``presetn`` READY is set once the core is ready, also when it was ready already, so software that
enables bit 13 after a reset of the register file takes ``irq`` at once. A W1C of bit 13 before the
enable clears that event.

Changes in release 1.3
======================

Release 1.3 changes no function at the pins or in any register. Both levels carry spare modules, and
ID[7:0] is read from strap pairs of tie cells, so a later fix or revision can be made in metal alone
(specification, section Spare cells and metal revision; interface specification, section Metal
revision). ID still reads 0x5EC4_0100.

.. table:: What release 1.3 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   pins, outline, pin placement    none, at both levels
   register map                    ID[7:0] is now the metal revision, 0x00; the value read is unchanged
   spares                          29 modules of 15 cells in each partition and 57 at the top, 2,595 cells
                                   in the block; every partition cell within 20 um of a module and every
                                   cell of the top's own logic within 30 um
   layout                          both levels new: GDS, the partition's LEF (unchanged in pins) and its
                                   three timing views
   hand-off                        the spare list of each level and the strap list of the top
   =============================== ===========================================================================

Metal-only changes
------------------

A fix after tape-out starts from the released routed databases. Its change list names, one line a
change, which spare pin joins which net (``join``), which spare input goes back to its module's tie net
or which output is left open (``leave``), which revision bit is strapped to which value (``strap``), and
any new net (``new``). ``make metal-eco-LEVEL`` applies ``eco/metal/LEVEL.changes`` to a copy of the
level's routed release, routes only the touched nets again, and fails if a cell was added, removed, moved
or resized or if the fill changed. It writes the GDS and, for the partition, its three views into
``build/metal-eco/LEVEL``. In release 1.3.1 the top's change lands on release 1.3's top as rebuilt from its
commit in ``build/base-1.3`` (``METAL_ECO_BASE``), and ``signoff/soldotna_ec.toml`` judges it with the
release's settings and a frozen check of the base layers against release 1.3's routed DEF. The
partition's stage keeps its trial list (``eco/metal/trial-1.3``) and ``signoff/ec_port_metal_eco.toml``. A spare flip-flop's CLK joins the
nearest leaf clock net (a net that a clock buffer or leaf gate drives into register clock pins) and its
SE stays on its module's low tie, so that it takes D. A change of the partition reaches the top through
``METAL_ECO_PARTITION``, which the top's stage then reads for its views and GDS. The RTL's ``REVISION``
parameter of ``ec_revision_strap`` follows a revision strap, so that the next rebuild matches it.

Changes in release 1.2
======================

Release 1.2 changes no function at the pins or in any register. Each partition clocks its rarely loaded
register banks through leaf clock gates below its regional gate (specification, section Leaf clock
gates), and both levels are laid out again from synthesis in the same outlines, with scan chains that
keep each gated bank whole, a two-level ``rx_clk`` tree at the partition's pin and hold repaired to
measured margins (run record Release 1.2: power and area recovery).

.. table:: What release 1.2 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   pins, outline, pin placement    none, at both levels
   register map, counters          none
   scan                            the same 20 chains and ports; the chains' lengths and order change, and
                                   ``scan_en`` also opens the 124 leaf clock gates of the four partitions
   clocks                          ``core_clk`` sinks at 504.8 to 544.2 ps at SS (518.0 to 544.7); the
                                   partition's ``rx_clk`` sinks at 99.5 to 139.7 ps from its pin, 164.8 ps
                                   at most from the block's (184.2)
   layout                          both levels new: GDS, the partition's LEF (unchanged in pins) and its
                                   three timing views
   power                           17.05 mW a partition and 96.0 mW for the block at the workload (21.59 and
                                   114.4 mW)
   placed standard cells           120,234 for the block, 22,594 a partition and 29,858 at the top (143,322,
                                   27,947 and 31,534)
   =============================== ===========================================================================

Changes in release 1.1
======================

Release 1.1 changes the function of the partition in one place: the port's error queue holds eight
errors instead of four, so that an update request that the engine drops costs each port only its own
subband's update (interface specification, section Error queue drops). The change was made as an ECO
on the routed layouts of release 1.0.

.. table:: What release 1.1 changes for the chip

   =============================== ===========================================================================
   item                            change
   =============================== ===========================================================================
   pins, outline, pin placement    none, at both levels (the sign-off's frozen check against release 1.0)
   register map                    none
   counters                        PORTp_ERROR_DROP and PORTp_GAIN_DROP count fewer drops after bursts of
                                   update references, as the table of error drops now gives; every other
                                   count is unchanged
   status snapshot                 the RTL is unchanged; the specification now gives the period that it
                                   always had: the ``pclk`` copy is renewed every 3 ``pclk`` cycles (30 ns),
                                   and a counter event reaches it within about 65 ns as before
   partition layout                1,189 cells added, 68 removed, none moved; the partition's GDS, LEF
                                   (unchanged in pins) and its three timing views are new
   top layout                      unchanged; the top's GDS holds the new partition
   power                           21.59 mW a partition at the workload (21.12 in release 1.0)
   =============================== ===========================================================================


Outline and pins
================

.. table:: Block outline

   ================================ ==============================================================
   item                             value
   ================================ ==============================================================
   die                              362.88 x 270.00 um, origin at the south-west corner
   core                             2.16 um inside the die on every side
   routing layers                   signals up to M7 (in the partitions up to M5), supply mesh up to M9
   pins                             M5, 0.024 x 0.084 um, on the north and south edges only
   supplies                         ``VDD`` and ``VSS``, fed at M9 (see Power)
   ================================ ==============================================================

The tone side of each port faces south and the reference, APB, clock and scan side faces north. The
south pins of port ``p`` lie directly below partition ``p``, at a pitch of 90.72 um from port to port.

.. table:: Pin placement, x in um from the west edge

   ============================================ ======= ============================
   pins                                         edge    x
   ============================================ ======= ============================
   ``tone<p>_*``                                south   18.73 to 42.54 + 90.72 p
   ``rx_clk<p>``                                south   28.04 + 90.72 p
   ``rx_rst_n<p>``                              south   36.20 + 90.72 p
   ``clean<p>_*``                               south   46.76 to 54.44 + 90.72 p
   ``scan_in``, ``scan_out``, ``scan_en``       north   123.47 to 145.07
   ``core_clk``                                 north   132.30
   ``ref_data``                                 north   155.92 to 174.64
   ``core_rst_n``                               north   184.72
   ``ref_valid``, ``ref_index``                 north   197.96 to 200.56
   APB3 (``paddr`` to ``pslverr``), ``irq``     north   217.74 to 239.44
   ``presetn``                                  north   221.10
   ``pclk``                                     north   223.02
   ============================================ ======= ============================

The modulator that drives the references should sit north of the block and the demodulator that takes
the cleaned tones south of it, because those budgets are a half and two fifths of the core cycle. The
converters connect at the south edge, each below its own port.

Clocks
======

.. table:: Clocks

   ================= ==================== ============= ============= ===============================
   clock             pin                  functional    scan shift    relation
   ================= ==================== ============= ============= ===============================
   ``core_clk``      north, x 132.30      1,024 MHz     100 MHz       reference of the modulator and
                                                                      demodulator interfaces
   ``rx_clk<p>``     south, below port p  204.8 MHz     100 MHz       asynchronous to every other
   ``pclk``          north, x 223.02      100 MHz       100 MHz       asynchronous to every other
   ================= ==================== ============= ============= ===============================

``core_clk`` runs from its pin down a placed trunk to six regional gates (one in each partition, one
for the engine and one for the covariance store) and through the trees below them to every register
and SRAM clock pin. ``rx_clk<p>`` stays inside partition ``p``, and ``pclk`` serves only the register
file at mid-north.

Every core sink sits inside the specification's insertion window of 480 to 580 ps at SS, so the block
behaves at its pins as one register bank whose clock arrives a fixed time after the pin. The chip's
tree must deliver ``core_clk`` to the clock pins of the modulator and demodulator registers that face
the block that much later than to the block's pin. Treated as a sink of the chip's tree, the pin takes
an insertion of 526.3 ps at SS and 292.5 ps at FF, which is the mean of the block's core sinks.

.. table:: Insertion from each clock pin to the block's sinks, nominal (``make clock-report``, release
   1.5)

   ====================================== ========== ============= ===========================
   figure                                 SS         FF            specification limit at SS
   ====================================== ========== ============= ===========================
   ``core_clk``, every sink (25,320)      500.5 to   266.4 to      480 to 580 ps
                                          537.9 ps   310.7 ps
   ``core_clk``, mean of the sinks        526.3 ps   292.5 ps
   ``core_clk`` skew, block-wide          37.3 ps    44.3 ps       100 ps
   ``core_clk`` skew, within a partition  28.8 ps    28.2 ps       80 ps
   arrival spread at the six gates        1.1 ps     5.1 ps        25 ps
   gated share of ``core_clk`` sinks      96.47%     96.47%        at least 95%
   ``rx_clk<p>``, every sink (535 each)   142.9 to   74.9 to       under 350 ps
                                          161.8 ps   94.8 ps
   ``rx_clk<p>`` skew                     18.9 ps    19.9 ps       80 ps
   ====================================== ========== ============= ===========================

Each partition's 3,145 leaf-gated sinks count behind its regional gate, and every partition sink lies
within the window at SS (508.1 to 537.9 ps). The top's own sinks lie at 500.5 to 534.2 ps.

In scan shift mode the trees are the same and the SS figures are unchanged. The ``pclk`` registers see
their clock 114.4 ps after the pin at SS, 78.9 ps at TT and 59.3 ps at FF, and the top's own ``core_clk``
registers 366.6 ps at TT (means from the top's whole sign-off run of release 1.3, not read again for
release 1.4). The clock report lists every sink with
its early and late arrival under the 5% derates, and the 839 ungated core sinks by kind (reset
synchronizers, gate enable registers, the reference input register, the configuration and status
crossings, the event counters, and in each partition the ``cfg_enable`` capture and the rx reset
request).

Port budgets
============

Each budget is the time outside the block, counted from the mean clock arrival at the block's registers
of the named clock, so the chip's paths to and from a pin have the budget from the clock edge at the
matching register on the chip, once the chip's tree matches the insertion above. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. No input has a minimum delay above 0, so the chip
must hold its data at least until the clock edge at the block's registers. Beyond its timing, the
demodulator must drive ``clean<p>_ready`` within the limits of the interface specification, section
Cleaned tones.

.. list-table:: Port budgets, functional mode (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - pins
     - clock
     - input max
     - output max
   * - ``ref_valid``, ``ref_data``, ``ref_index``
     - ``core_clk``
     - 490
     -
   * - ``clean<p>_valid``, ``clean<p>_i``, ``clean<p>_q``, ``clean<p>_index``
     - ``core_clk``
     -
     - 390
   * - ``clean<p>_ready``
     - ``core_clk``
     - 390
     -
   * - ``tone<p>_valid``, ``tone<p>_i``, ``tone<p>_q``, ``tone<p>_index``
     - ``rx_clk<p>``
     - 2,200
     -
   * - ``tone<p>_ready``
     - ``rx_clk<p>``
     -
     - 2,200
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 5,000
     -
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     -
     - 5,000
   * - ``scan_in``, ``scan_out`` of chains 4p to 4p + 2 and 16 to 18
     - ``core_clk``
     - 390.6
     - 390.6
   * - ``scan_in``, ``scan_out`` of chain 4p + 3
     - ``rx_clk<p>``
     - 1,953.1
     - 1,953.1
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``core_rst_n``, ``rx_rst_n<p>``, ``presetn``
     - the clock of their synchronizers
     - 0, and at most 900 to the synchronizers, no hold check
     -
   * - ``scan_en``
     -
     - held at 0
     -

.. list-table:: Port budgets, scan shift mode (ps)
   :header-rows: 1
   :widths: 46 36 18

   * - pins
     - clock
     - input and output max
   * - every data and scan pin
     - the clock of its interface or chain
     - 4,000
   * - ``scan_en``
     -
     - held at 1
   * - ``core_rst_n``, ``rx_rst_n<p>``, ``presetn``
     -
     - held at 1

Setup uncertainty is 30 ps on ``core_clk``, 100 ps on ``rx_clk<p>`` and 200 ps on ``pclk``, and hold
uncertainty 8 ps on each, with derates of 0.95 and 1.05 (0.90 and 1.10 on the SRAMs). Crossings between
``pclk`` and ``core_clk`` are bounded at 900 ps without clock latency and not checked for hold, and the
``rx_clk<p>`` crossings stay inside the partitions. Note that the constraint files take the mean clock
arrival from the procedure ``at_mean_arrival`` of the sign-off command's constraint library, which they
source. A chip flow without it must give each budget a reference of its own at the mean insertion above.

Resets
======

Every reset pin is active low and asynchronous. Each level asserts it at once and releases it through
its own synchronizer, after 3 edges of ``core_clk`` or 2 edges of ``rx_clk<p>`` or ``pclk``, so the chip
needs no sequencing between resets. The minimum lengths and effects are those of the interface
specification, section Resets and initialization.

.. table:: Resets

   ================= =============== ================== ========================================================
   reset             pin             minimum length     resets
   ================= =============== ================== ========================================================
   ``core_rst_n``    north, x 184.72 8 core cycles      the engine, the fan-out and symbol count, the counters, the
                                     (8 ns)             core copy of the configuration and the core side of every
                                                        port. The banks are cleared in 256 core cycles after the
                                                        release and the covariance store is written once the first
                                                        configuration transfer arrives. The APB registers keep
                                                        their values and are sent again.
   ``rx_rst_n<p>``   south, below    4 ``rx_clk``       port ``p``'s rx side, and flushes both sides of its FIFO.
                     port p          cycles (20 ns)     Its coefficients, reference buffer and queues are kept,
                                                        and ``tone<p>_ready`` returns about 22 ns after the
                                                        release.
   ``presetn``       north, x 221.10 4 ``pclk`` cycles  CTRL, UPDATE, DELTA, IRQ_STATUS, IRQ_ENABLE, ``irq``,
                                     (40 ns)            ``prdata`` and ``pslverr``. The core then receives the
                                                        reset configuration, every port disabled.
   ================= =============== ================== ========================================================

Resets are held released throughout scan shift.

Modes and scan
==============

The block has two modes. In functional mode ``scan_en`` is 0. In scan shift mode ``scan_en`` is 1,
which also opens every regional gate through its test enable, every clock runs at 100 MHz and the resets
are held released. Twenty chains run from ``scan_in[k]`` to ``scan_out[k]``, each on one clock, so no
chain changes clock and each shifts on the clock of its own interface. The scan flip-flops have only an
inverting output, so a chain with an odd count of registers delivers the complement of what was shifted
in. The reset synchronizers' flip-flops, which have an asynchronous reset, are on no chain.

.. table:: Scan chains (the placement logs of release 1.0 and the ECO's stitching report, confirmed by
   ``make scan-sim``)

   ====================== ================ ============= =========== ===============
   chains                 through          clock         registers   output
   ====================== ================ ============= =========== ===============
   4p                     partition p      ``core_clk``  1,749       inverted
   4p + 1                 partition p      ``core_clk``  1,632       as shifted in
   4p + 2                 partition p      ``core_clk``  1,630       as shifted in
   4p + 3                 partition p      ``rx_clk<p>`` 500         as shifted in
   16                     top              ``core_clk``  1,243       inverted
   17                     top              ``core_clk``  1,244       as shifted in
   18                     top              ``core_clk``  1,241       inverted
   19                     top              ``pclk``      454         as shifted in
   ====================== ================ ============= =========== ===============

A full load takes 1,749 shift cycles, 17.5 us at 100 MHz. In shift ``scan_en`` opens every clock gate,
the leaf gates included, and each bank behind a leaf gate lies whole on one chain.

Power
=====

The block's mesh runs from the partitions' M5 straps up to M9 and is fed by the chip's bumps. There is
one bump a rail every 50 um each way, seven columns by six rows, with the first ``VSS`` bump at (7.56,
10.16) um and each ``VDD`` bump 25 um east of its ``VSS`` bump. Each bump lands on an M9 pad of the
block's grid, and the chip's bump map must put a bump on every pad.

.. list-table:: Supply figures
   :header-rows: 1
   :widths: 40 12 18 30

   * - figure
     - limit
     - value
     - run
   * - M9 pad size
     -
     - 16 x 16 um, four 1.6 um straps 4.8 um apart, joined by 1.6 um bars along the north and south
       edges; clipped to the straps' ends at the die's edges, three straps in the west ``VSS`` column
     - the grid script of the top
   * - static IR drop of ``ec_port``, ``VDD`` / ``VSS``
     - 0.8%
     - 0.28% / 0.49%
     - the partition's whole sign-off run of release 1.5
   * - static IR drop of ``soldotna_ec``, ``VDD`` / ``VSS``, each partition at its own run's 17.64 mW
     - 1.7%
     - 0.71% / 0.86%
     - the top's whole sign-off run of release 1.5
   * - static IR drop, sum of both levels
     - 2.5%
     - 0.99% / 1.35%
     - ``make ir-sum`` in the sign-off of release 1.5

.. table:: Power at the workload at TT, in mW, over a 62.8 us workload

   ==================== ======= ======= ========== ============= ============ ===========
   level                total   clock   registers  combinational SRAMs,       of which
                                                                 estimated    leakage
   ==================== ======= ======= ========== ============= ============ ===========
   ``ec_port``, each    17.10   1.38    3.08       1.87          10.78        0.28
   ``soldotna_ec``, own 28.02   1.77    4.47       4.17          17.61        0.79
   block                96.4                                     60.7
   ==================== ======= ======= ========== ============= ============ ===========

The rows come from the whole sign-off runs of release 1.3 (release 1.2: 17.05 mW a partition, 27.85 mW
for the top's own cells and SRAMs, 96.0 mW for the block). Release 1.5's whole sign-off runs give 17.64
mW a partition and 98.7 mW for the block (release 1.4: 17.24 and 97.1 mW); their breakdown by kind was not
read again. The top's run counts each partition at its
own run's 17.10 mW, so the block's total is its figure, and the top's own row is that total less the four
partitions. The SRAM figures are estimates, because the SRAM has a typical view only and its power
is taken as the view's figure plus a stated 2.5 mW a macro.

Partition placement
===================

The partitions are placed by the block's own floorplan and are not moved at the chip level. The rules
below hold in the delivered layout and are checked by the floorplan and outline checks.

.. list-table:: Partition placement
   :header-rows: 1
   :widths: 30 70

   * - rule
     - delivered
   * - one row along the south edge, port 0 at the west
     - ``u_port0`` to ``u_port3`` at x = 4.32, 95.04, 185.76 and 276.48 um, y = 12.96 um
   * - orientation
     - R0 only, because the SRAMs must stand upright for their M4 pins
   * - outline
     - 81.54 x 163.08 um (1:2), routed on M1 to M5
   * - channels between partitions
     - 9.18 um, at most 12 um
   * - origins
     - on a 2.16 um step, where the rows and the M4 and M5 tracks of both levels meet
   * - strip below the row
     - 10.8 um for the port buffers, between the pins and the partitions
   * - halo
     - 2.16 um around every partition and SRAM

The six covariance SRAMs stand north of the row in two groups of three on either side of the engine,
with their pins facing it, and the trunk and the reference stream run down the channels.

Hand-off
========

``make handoff`` writes the views below into ``build/handoff/`` from the signed-off routed layouts, which
it reads as they stand and never rebuilds, and stops when an input is missing or older than the layout
it was made from. ``make flat-timing`` times the hand-off's netlists, SPEF and constraints of both levels
as one design, after checking them against the manifest. Nothing of ``build/handoff/`` is committed.

.. table:: Hand-off views

   ============================================= =================================================================
   file                                          content
   ============================================= =================================================================
   ``gds/soldotna_ec.gds``, ``gds/ec_port.gds``  layout, filled and merged, as signed off
   ``lef/ec_port.lef``                           abstract of the partition
   ``lib/ec_port_{slow,typical,fast}.lib``       timing of the partition at SS, TT and FF
   ``netlist/<level>.v``                         final netlist without fill, tap and decap cells, tie cells kept
   ``netlist/<level>_physical.v``                final netlist with every cell and the supply connections
   ``spef/<level>_rc0.spef``                     parasitics of the routed layout, one file for each model of the
                                                 kit's extraction rules (the ASAP7 rules hold one, which serves
                                                 SS, TT and FF)
   ``sdc/<level>_{func,shift}.sdc``              the constraints of each mode, as the sign-off reads them
   ``reports/clock_report.txt``                  the clock report, judged at SS and given at FF and in shift
   ``spares/<level>_spares.csv``                 every spare cell: instance, module, kind, master, place and
                                                 whether a metal-only change has used it
   ``eco/soldotna_ec.changes``                   release 1.3.1's change list of the top
   ``reports/metal_eco.rpt``,                    the metal-only stage's changes, touched and rerouted nets, the
   ``reports/metal_eco_paths.rpt``,              new logic's worst paths and the spares used and left
   ``reports/soldotna_ec_spares.txt``
   ``spares/soldotna_ec_straps.csv``             every revision bit: its value, the strapped and the idle tie
                                                 cell, and their place
   ``MANIFEST``                                  every file with its size and SHA-256, the layouts read, the
                                                 commit and whether the work tree was clean
   ============================================= =================================================================

The partition's three timing views are written each in a session of its own corner, so that the fast
view carries the fast corner's clock-to-output and no other corner's, and from the constraints without
their ``set_driving_cell`` lines, which would add the clock port's driver to every arc. In release 1.2
the views also carry the partition's new clock latencies: ``core_clk`` sinks 296.8 to 334.2 ps and
``rx_clk`` sinks 99.5 to 139.7 ps from the partition's pins at SS, so the tone pins ask the top for less
hold than in release 1.1.

Open items
==========

Both levels of release 1.8.1 are signed off (runs/release.rst, Release 1.8.1), and the sign-off's
pending list (``signoff/pending``) is empty. The items that stay open are listed in the README. Those that concern the chip are the port's
back-pressure contract (interface specification, section Back-pressure contract), which asks the
demodulator for ``clean_ready`` in one of any 3 cycles with one longer run of up to 16 cycles in 200, and
the burst of update references at a lead of 2 tone periods or more, which overwrites the buffer entries
of its own update tones (interface specification, section Error queue drops).

The hand-off's SPEF is the router's extraction of the routed DEF, which flat timing reads, and the
sign-off extracts the same layout with its own tool. The sign-off's extraction reads 7% less total net
capacitance at the top and 9% less in the partition (release 1.1's whole sign-off runs against its hand-off), so a
chip's timing should state which of the two it uses.
