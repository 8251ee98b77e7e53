=================
Integration notes
=================

Soldotna-EC is delivered as one hard block, ``soldotna_ec``, which contains four copies of the hardened
partition ``ec_port``. The chip instantiates only the top. Its ports and registers are specified in the
interface specification, and its internal organisation in the specification.

Views
=====

``make final`` builds both levels to GDS, and ``make views-ec_port`` writes the partition's abstract and
timing views, which the top's flow and sign-off read. The views of a level are taken from its routed
database:

.. table:: Hand-off views

   ===========================  =================================================  ===================
   view                         file                                               made by
   ===========================  =================================================  ===================
   layout                       ``build/<level>/final.gds``                        ``make final``
   netlist                      ``build/<level>/final.v``                          ``make final``
   routed database and DEF      ``build/<level>/final.odb``, ``final.def``         ``make final``
   partition abstract           ``build/ec_port/views/ec_port.lef``                ``make views-ec_port``
   partition timing             ``build/ec_port/views/ec_port_{slow,typical,fast}.lib``  ``make views-ec_port``
   parasitics                   ``build/signoff/<level>/parasitics/<corner>.spef`` the sign-off run
   constraints                  ``constraints/<level>_{func,shift}.sdc``           committed
   ===========================  =================================================  ===================

None of these is committed. A clean checkout rebuilds them with the installed tools.

Placement at the chip level
===========================

The die is 354.24 x 270 um. The tone and cleaned-tone pins of port ``p`` lie on the south edge directly
below partition ``p``, port 0 at the west. The reference, APB, ``core_clk``, ``pclk`` and top scan pins
lie at mid-north beside the RLS engine. The modulator that drives the references should sit north of the
block, because the reference input budget is 490 ps, and the demodulator that takes the cleaned tones
south of it, because their output budget is 390 ps.

The block's supply mesh reaches M9. Its sign-off feeds each rail from M9 straps at a 50 um pitch, which
stand for the chip's bumps, so the chip's grid must feed those straps at that pitch or closer.

Clocks and resets
=================

``core_clk`` must arrive at the block's pin with the latency that the modulator and demodulator trees
are balanced to. Every ``core_clk`` sink inside the block lies 480 to 580 ps behind the pin at SS, which
the clock report (``make clock-report``) lists sink by sink. ``rx_clk0`` to ``rx_clk3`` come from the
converters and are asynchronous to everything, as is ``pclk``. Each clock has its own active-low reset,
asserted asynchronously and released inside the block through its own synchronizer, so the chip needs no
reset sequencing beyond the minimum pulse widths of the interface specification.

Port budgets count from the mean clock arrival at the block's registers: 490 ps of the core cycle on the
references, 390 ps on the cleaned tones and their ready, 2.2 ns of the ``rx_clk`` cycle on the tones and
their ready, and 5 ns of the ``pclk`` cycle on APB. Each port is timed with a BUFx4 driver and a 4 fF
load.

Test
====

In scan shift mode every clock pin runs at 100 MHz with ``scan_en`` at 1. Twenty chains run from
``scan_in[k]`` to ``scan_out[k]``: chains 4p to 4p+3 through partition ``p`` (three on ``core_clk``, one
on ``rx_clk<p>``) and chains 16 to 19 through the top (three on ``core_clk``, one on ``pclk``), so no chain
changes clock. The scan flops hold only an inverted output, so each chain inverts once at every flop. The
chain lengths and their parity come from the placement stage's log.
