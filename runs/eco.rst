Release 1.1 ECO: error queue of eight
=====================================

Release 1.1 deepens the port's error queue from four entries to eight, so that an update request that
the engine drops costs each port only its own subband's update (interface specification, section Error
queue drops). The change was made as an ECO on release 1.0's routed layouts, which make builds unchanged
from the committed sources. This record covers the first ECO run at commit 6cc5e08 and its first whole
sign-off. The figures below come from the clean release run of commit f13a599 (runs/release.rst), whose
ECO stages printed the same footprint and timing as the first run; its frozen check counted 2,118 nets
rerouted, against 2,076 in the first whole sign-off.

Cause
-----

With four entries, ``+test=drops`` showed a burst of four update references in four consecutive tone
periods making a port at a lead up to about 1.5 tone periods push out its oldest error, whose gain was
on its way. The mismatches that followed cost five errors and four gains (release 1.0 RTL with the
release 1.1 testbench, every one of its 32 cases failing)::

    drops case 0 port 0: PORT0_ERROR_DROP 5, expected 1
    drops case 0 port 0: PORT0_GAIN_DROP 4, expected 0
    drops: 0 of 32 cases pass

The same run on scratch copies of the RTL with depths of 5, 6 and 7 showed that the burst leaves at most
six errors waiting: 6 and 7 gave the results of 8, and 5 overflowed in 11 cases. Eight leaves two
spare entries.

Method
------

The first try gave the router's netlist update the plain synthesized netlist. It swapped all 5,263 scan
flops back to plain flops and dropped their chains, so the target netlist now carries the released scan
masters and chain order (eco/target_netlist.py). The second try hung the 248 new registers on the two
nearest leaves of the gated tree, which grew to 118 and 147 sinks against 46 to 64 elsewhere and spread
the partition's gated arrivals from 10.0 to 49.9 ps at SS. The new registers now get six leaf buffers of
their own, copies of the leaf that took them. The netlist also hung their scan enables on existing
nets of the enable tree (fanout up to 80 against the limit of 24); each run of 24 new registers now has
its own enable buffer. Finally, the new nets came unbuffered, and the queue's shift enables over eight
entries left setup at -838 ps after routing, which the routed repair could not take back in one round.
They are now repaired on global routes before detailed routing, with the released cells untouched.

Footprint
---------

Figures of the sign-off's frozen check, against the released partition (the top's against its routed
and repaired database before fill):

==================== ============ ===========
figure               ec_port      soldotna_ec
==================== ============ ===========
cells added          1,189        0
cells removed        68           0
cells resized        0            0
cells moved          0            0
nets rerouted        2,118        0
==================== ============ ===========

The 68 cells removed are 62 gates of the old queue and six load buffers of release 1.0 on the nets the
queue now drives anew. Of the cells added, 1,066 come from the netlist (248 registers), 6 are leaf clock
buffers, 11 scan enable buffers, and the rest repair buffers. The placed cells of the partition go from
26,828 to 27,949 (4.2%), and the changed share of its 29,713 placed cells, added and removed together, is
4.2%. No released cell moved: repair shifted six, which the stage put back before legalizing the new
cells around them.

Before and after
----------------

Both columns come from the clean sign-off runs of the two releases (runs/release.rst).

======================================== ================ ================
figure                                   release 1.0      ECO
======================================== ================ ================
ec_port setup at SS / hold (ps)          +47.5 / +13.4    +50.2 / +6.0
ec_port power (mW)                       21.12            21.59
ec_port cell area (um2)                  4,170.6          4,336.5
ec_port timed endpoints                  21,770           22,762
soldotna_ec setup at SS / hold (ps)      +27.3 / +15.0    +27.3 / +10.7
block power (mW)                         112.5            114.4
flat timing, setup at SS / hold at FF    +16.0 / +15.9    +16.6 / +9.3
static IR drop summed, VDD / VSS         1.03% / 1.51%    1.04% / 1.50%
core_clk sinks                           22,824           23,816
core_clk insertion (ps)                  518.0 to 544.7   518.0 to 544.7
block-wide skew / within a partition     26.7 / 21.8      26.7 / 20.8
gated share                              96.32%           96.48%
rx_clk insertion / skew (ps)             184.2 / 5.5      184.2 / 5.5
======================================== ================ ================

The partition's hold at FF falls to +6.0 ps at sign-off (+9.0 ps in the stage's own timing), on the
scan path between two new registers (``data[7][5]`` to ``data[7][60]``, SI), which the target netlist
chains by name and not by place. That is above the stage's hold margin of 5 ps, so its repair did not
run. The top's hold at FF falls from +15.0 to +10.7 ps on ``clean0_ready`` into the partition, a path
that ends in the partition's new fast view.

Full rebuild for comparison
---------------------------

The same RTL change was also taken through the normal flow from synthesis, in a scratch copy of the
repository with the patch applied (``make final views-ec_port``). The figures are the flow's own, at
the end of its routed repair stage:

======================================== ================ ================
figure                                   ECO              full rebuild
======================================== ================ ================
ec_port setup at SS / hold at FF (ps)    +45.2 / +9.0     +39.1 / +17.0
ec_port placed cells                     27,949           26,998
ec_port gated arrivals at SS (ps)        281.3 to 298.6   279.5 to 292.1
soldotna_ec setup at SS / hold at FF     +22.6 / +17.0    +11.6 / +18.5
soldotna_ec placed cells                 31,544           31,757
======================================== ================ ================

The full rebuild places every cell anew and reaches a partition with 951 fewer cells and more hold
margin, but its top loses 11 ps of setup against release 1.0 and needs a new clock tree, pin placement
and sign-off of everything. The ECO keeps every released cell and wire outside the queue. The ECO
database is the release.

Not checked
-----------

The ECO stage times both modes at SS and FF in one session, as the release's repair stage does; the
sign-off's figures above are the ones that count.
