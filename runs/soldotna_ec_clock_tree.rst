Top clock trunk and trees
=========================

core_clk enters at mid-north and a root buffer at the pin drives the spine
to a hub in the channel between the partitions and the covariance SRAMs, at
(173.75, 178.20) um above the middle of the four partition core_clk pins.
The hub drives a west and an east buffer, each halfway between two partition
pins, a middle buffer under the engine's and the store's gates, and the
ungated branch. The two gates stand side by side at the height of the
engine's register centroid, each with its enable register and inverter
fixed beside it. Trees are built only on the two gated nets, the ungated
root's net and pclk. The six SRAM clock pins are taken off before the tree
and get a branch of their own from the store's gate. Delay buffers are then
added ahead of each branch until its sinks reach 530 ps at SS.

First tree: placement estimates
-------------------------------

The first tree was tuned on placement estimates with the clock wires priced
as M5. On the extracted routes every branch came out 26 to 38 ps early and
unevenly so, which put the top's gates 17 ps behind the partitions' gates:

::

    clock: ss  partition_pins   4   223.1  227.9  225.6   (target 257.6)
    clock: ss  top_gates        2   246.7  246.8  246.8
    clock: ss  engine_tree   2512   502.1  508.4  505.3

Global routes with the kit's extraction rules read within 1 ps of the
extracted routes on the trunk and 6 to 9 ps above them on the trees, so the
tuning now runs on a fresh global route after every change. Each branch
first tries the sizes of its first buffer and of its last delay buffer, and
stops where one more delay buffer would not come closer.

Two faults of the first tree were found on the way. The SRAMs had been hung
on the store's nearest leaf, 60 to 126 um away; they then sat 50 ps behind
the store's registers, and one bank buffer carrying three 25 fF pins gave
114 ps of slew at them. Each SRAM now has its own buffer beside its pin
behind one buffer for each bank. The trunk's non-default rule asked for
double width on M6 and M7, which the kit's width table does not hold (0.032
then 0.16 um, with no via for the latter), so the router wrote 678 um of
trunk at the least width without the rule's spacing. The rule now asks for
double spacing at the minimum width of 0.032 um, the only legal width below
0.16 um there, and 8 um remain tapered at pins.

Result
------

Figures from the clock report on the routed top (extracted, SS, nominal
midway between the early and late arrival), with the partition's own
pin-to-sink latencies from its routed database (mean 287.1 ps over 4,744
sinks, gate 4.9 ps behind the pin):

==============================  ==============  ==============
figure                          first tree      final
==============================  ==============  ==============
partition pins (ps)             223.1 to 227.9  235.1 to 237.4
arrival spread, six gates (ps)  17              2.4
engine sinks (ps)               502 to 508      520.4 to 525.9
store sinks, SRAMs incl. (ps)   492 to 498      510.8 to 527.3
ungated top sinks (ps)          500 to 504      526.2 to 531.4
all 22,715 sinks (ps)                           510.5 to 533.0
block-wide skew (ps)                            22.5 (99.8 derated)
skew in a partition (ps)                        20.2
gated share                                     96.31%
rx_clk insertion (ps)                           132.5 to 137.3
==============================  ==============  ==============

The first tree's sink figures are for the partition of that time (272.4 ps
mean) and were not carried through the partition. The derated skew is the
latest late arrival less the earliest early one, with no common path
credit. The mean of all sinks is 523.3 ps, below the 530 ps aimed at,
because the trees extract some 7 ps shorter than their global routes.

Each gate's enable register is clocked at leaf latency and its gate about
280 ps earlier. The enable paths still meet with room: 411.4 ps of slack at
the engine's gate and 401.7 ps at the store's (SS, derated).

The clock network holds 182 buffers besides the two gates: 6 trunk
buffers, 18 delay buffers, 9 in the SRAM branch, 4 rx_clk input buffers and
145 tree buffers (pclk's included). Hold repair
with a 20 ps margin added 3,110 buffers, mostly on scan-in pins, on the
tone inputs of the partitions and ahead of the SRAM write data.
