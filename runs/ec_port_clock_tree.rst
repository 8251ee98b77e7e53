Partition clock trees
=====================

The partition's core_clk enters at the north pin and meets the port's
regional gate (``u_control.u_gate.u_cell``, ICGx2) in the top row, with the
gate's enable register and the inverter behind its QN fixed beside it. Trees
are built only on three nets: the gate's output, a root buffer of its own for
the nine ungated sinks (enable register, cfg_enable capture, core and rx reset
synchronizers, flush request), and rx_clk. Clock wires are estimated on M5,
and skew is bounded at 40 ps. The two SRAM clock pins are taken off before the
tree and hung on the register tree after it.

First tree
----------

The first tree met the skew bound easily but missed the latency window. On
the extracted routes every gated sink came in at 247 to 269 ps at SS, so the
earliest registers lay below the partition's 280 +/- 30 ps. The SRAMs had been
joined straight to the nearest leaf net, where their 25 fF pins slowed that
leaf: the SRAMs and that leaf's registers were the latest sinks of the
partition, 21 ps after the gated mean at placement.

::

    CTS-0901  Latency 240.6 - 250.0 ps, skew 9.4 ps, largest slew at a register 63.7 ps
    clock: ss  gated   4603   247.4   268.7   252.4   21.3     (extracted)
    clock: ss  sram       2   270.1   270.8   270.4    0.7

Fix
---

Each SRAM now gets a buffer of its own beside its clock pin, a copy of the
nearest leaf buffer on that leaf's parent net, so it sees the same latency as
the leaf's registers and no leaf carries its pin. Buffers then go in between
the gate and its tree until the placement estimate of the gated mean is within
half a buffer of 290 ps, and at the ungated root until that branch matches.
The estimate reads about 10 ps above the extracted routes, which puts the
routed mean near the window's middle. One BUFx4 adds about 30 ps on either
branch. The delay buffers and the ungated root are dont_touch, so timing
repair leaves them.

Result
------

Figures are pin-to-sink latencies at the extracted routes, midway between the
early and late arrival (the nominal delay, as the 5% derates are symmetric).
The first tree was built on the first netlist of the port (23,421 cells), the
final one on the netlist of the current port RTL with COEF_WIDTH 14 (23,234
cells, 5,244 registers; ``build/ec_port/synth/ec_port.v`` sha256
936da333...). There one delay buffer went behind the gate, and the tree
builder had already brought the ungated branch to the gated one's latency, so
that branch needed none. Two other netlists of the RTL in between took one
or two delay buffers on each branch and landed inside the window as well.

=========================  ==============  ==============  ===========
core_clk sinks at SS       first tree      final           window
=========================  ==============  ==============  ===========
gated (registers)          247.4 to 268.7  277.5 to 292.7  250 to 310
ungated (9 registers)      242.0 to 244.0  275.4 to 276.9  250 to 310
SRAM clock pins (2)        270.1 to 270.8  291.6 to 295.6  250 to 310
gated mean                 252.4           287.1           280
spread over all sinks      28.8            20.2            60 at most
=========================  ==============  ==============  ===========

At FF the gated sinks lie at 151.9 to 160.6 ps (mean 156.1), the ungated at
144.1 to 145.5 and the SRAMs at 156.9 to 161.4. rx_clk has its own tree from
the south pin, 101.8 to 106.5 ps at SS (4.7 ps of skew).

The sign-off clocks check on the routed partition agrees: a mean arrival of
285.8 ps at SS, 16.9 ps of clock skew, port registers within 12.2 ps of the
mean (limit 48.8), and a worst clock-pin slew of 41.0 ps at typical (limit
60). The tree builder reports its own largest slew at a register as 60.2 ps
at SS.

One BUFx4 adds about 30 ps, so the routed gated mean can land up to 15 ps
either side of 280 ps. On the three netlists it landed at 272.4, 282.5 and
287.1 ps, inside the window each time, so no finer step was added.
