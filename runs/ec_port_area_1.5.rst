Partition area after release 1.5
================================

Release 1.5's routed partition fills 56.3% of its core, over the outline check's band of 45 to 56%,
and the next release adds some RTL, so the layout is aimed at 55.0% or less with the outline as it is.
The release's build was measured by kind of cell, changes to the flow were tried on copies of its
databases, and three were built with ``make final-ec_port`` at 4 threads, all on release 1.5's RTL
(commit 2528c32). Release 1.6 takes the first two (commits 9bc3719 and 7581fdc); the third, synthesis of
the partition at high effort, came after release 1.6's layout run had started and is not in it
(record Partition utilization of release 1.6). Areas come from the kit's LEF
sizes and count as the outline check counts them: standard cells with flops at their scan twins' size,
the two SRAMs, and neither taps nor fillers. The core is 12,773.8 um2.

Area by kind
------------

Cells are sorted by the names that the steps give them (``hold*``, ``rebuffer*``, ``load_slew*``,
``max_cap*``, ``fanout*``, ``input*``, ``output*``, the clock tree's own names) and otherwise by master.

.. table:: Routed partition by kind of cell (final DEF)

   ========================== ================= ================= ==================================
   kind                       release 1.5       after the changes  note
   ========================== ================= ================= ==================================
   SRAMs                      2809.0            2809.0
   flops (5,928)              2162.8            2162.3
   logic                      1839.5 (16,475)   1773.0 (15,692)   synthesis at high effort
   clock tree                 102.8 (407)       93.4 (394)
   slew, load and fanout      74.2 (776)        83.9 (855)        scan enable tree 18 um2 of it
   hold buffers               64.7 (819)        24.7 (301)
   spare modules              56.7 (435)        54.7 (420)        29 and 28 modules
   setup repair buffers       41.2 (549)        54.7 (695)
   port buffers               23.1 (311)        23.1 (311)
   clock gates                13.9 (50)         13.9 (50)
   total                      7188.1, 56.3%     7092.9, 55.5%
   ========================== ================= ================= ==================================

The floorplan holds 53.3%, so layout added 5.5% over the scan netlist, where the plan counts 3.6% for
port, clock and hold buffers and the spare modules add another 0.8%.

Hold buffers
------------

With the release's 819 hold buffers taken out of its tree stage in memory, 2,117 ends at FF held less
than the tree stage's margin of 16 ps, and 1,384 of them were paths from the register tree into a leaf
gate's bank. Every leaf branch was padded to the register tree's mean at SS, but at FF the leaf
branches ran 18 ps late (208.0 against 190.1 ps). Along one leaf branch the wire from the leaf root
in the top row to a group buffer at the gates' centre took 40.6 ps at SS and 41.2 ps at FF, about
40 ps of bare wire that does not scale with the corner. The tree builder now carries the leaf root to
the 49 leaf gates with the register tree's buffers, and sees through each gate to the tree behind it.
At FF the leaf branches then run 11 ps late, and the tree stage placed 466 hold buffers at 16 ps.

The tree stage's margin of 16 ps was the largest fall of hold slack from the estimates to the
extracted routes (13 ps) plus 3 ps for the sign-off timer. On release 1.5 that fall was at most
8.2 ps (reference inputs at SS) and 6.3 ps at FF, and 6.7 ps on register paths in the new tree. The
margin is now 12 ps, and the routed repair takes the ends that fall further.

In the first build with both changes the routed repair took 388 buffers for ten ends that missed by up
to 4.5 ps (SRAM inputs below their 19 ps and reference inputs at SS), and left the worst 10.4 ps over
its margin. The
routed repair now pads only the ends that miss, as the tree stage already did, which took 12 buffers
for the same ends.

Synthesis
---------

Synthesis of the partition at high effort gives 6,263 um2 against 6,325 at medium (21,734 cells
against 22,450), and the synthesized and final netlists were proved equal to the RTL and to each other.
Its estimate misses the clock by 121 ps where medium missed by 50, so placement adds more setup
buffers, but the routed partition still ends 0.3% smaller. The top keeps medium effort.

.. table:: Utilization and timing of each build (eco stage, flow's timing)

   ===================================== ====== ====== ====== ========== ========== ========== ==========
   build                                 place  tree   routed setup SS   hold SS    setup FF   hold FF
   ===================================== ====== ====== ====== ========== ========== ========== ==========
   release 1.5                           55.0%  56.3%  56.3%  +29.4      +9.9       +211.5     +12.7
   leaf root by the tree builder, 12 ps  55.0%  55.9%  56.1%  +51.7      +27.6      +220.6     +10.4
   routed repair of missed ends only     55.0%  55.9%  55.9%  +51.8      +3.6       +220.7     +9.6
   synthesis at high effort              54.7%  55.5%  55.5%  +36.1      +3.3       +202.5     +9.3
   ===================================== ====== ====== ====== ========== ========== ========== ==========

Slacks are in ps, the worst of the functional and shift modes, whose figures match. The SRAM inputs
hold 20.0 ps after the last build, over their 19 ps. The pin-to-sink latency of the gated sinks at SS
reads 348.3 ps on the extracted routes against 345.5 ps in the release.

Tried and left out
------------------

None of these took more than 0.1% off the utilization at the tree stage or after routing, which is
within what a new placement changes by itself, and some added to it: a leaf tree of BUFx12f, BUFx8 or a mixed list, or with larger sink clusters (the
builder kept about 20 sinks a leaf buffer); a fanout limit of 28 or 32, or none, at placement; density
0.55, 0.70 and 0.80; setup repair at placement by sizing alone, left to the tree stage, or with
``spend_slack``; power recovery after the tree stage's setup repair; the ungated branch built apart
from the register tree (18 buffers where it had 28, and more hold buffers); synthesis at high effort with
the area goal, or at maximum effort (6,259 um2 either way).

Open
----

The routed partition holds 55.5%, 0.5% over the aim. What remains above the scan netlist is mostly what
the tools build to their own rules: 0.73% clock tree, 0.66% buffering for slew, load and fanout, 0.43%
setup repair, 0.43% spare modules and 0.18% port buffers. Of the ends that take hold buffers at the tree
stage, about 240 are tone inputs at FF and about 110 reference and gain inputs at SS, which the
partition's minimum input delays of 0 and 50 ps decide. The 50 ps is the earliest arrival on the routed
top at FF, and the same figure is used at SS, where the top's data arrive later. Neither constraint was
changed.

The sign-off command's slack and electrical checks pass on the last build (``--only
slack,electrical``, 4 minutes at 2 cores), with 40.5 ps of setup slack and 6.0 ps of hold slack, where
release 1.5 signed off with +7.0 ps of hold at SS. Its other checks, the top built again on the changed
partition, the clock report and the project's checks other than the outline check (55.5%, PASS) and the
floorplan check were not run. The router hook change also reaches the top's routed repair.
