Partition utilization of release 1.6
====================================

Release 1.5's routed partition filled 56.3% of its core, over the outline check's band of 45 to 56%,
while its outline is fixed by the locked die area (13,300 um2, 81.54 x 163.08 um). Release 1.6 adds the
pairing, the FIFO's begin marks and the log's drop flag to the partition, so the cells had to come back
from the layout as well as from the RTL. The figures below are the outline check's own measure (cells and
macros over the core, flops at the size of their scan twins) on the DEFs of development layouts made with
``make final`` at 4 router threads. Each row is one layout; the RTL and flow are those of the named
commit.

.. table:: Development layouts of the partition

   ================================= ========= ========= ========= =========== ============ ===============
   layout                            placed    clock     routed    hold        logic cells  synthesis
                                               tree                buffers                  cells
   ================================= ========= ========= ========= =========== ============ ===============
   release 1.5 (run B)               55.0%     56.3%     56.3%     819         25,322       22,448
   01db49c, first RTL of release 1.6 55.5%     57.0%     57.1%     1,023       25,914       22,648
   bba3219, reference data gated     55.6%     57.0%     57.0%     1,364       26,217       22,993
   9bc3719 and 7581fdc, clock tree   55.3%     56.0%     56.02%    207 (tree)  24,762       22,563
   and routed hold repair
   94fae98, positions by symbol      54.9%     55.96%    55.98%    399         24,988       n/a
   (scratch clone)
   d6fbaf6                           55.0%     55.7%     55.7%     230         24,820       22,359
   ecbd5c0, release 1.6              55.1%     55.9%     55.9%     284         25,197       22,692
   ================================= ========= ========= ========= =========== ============ ===============

Hold buffers are counted in the routed layout, and at the clock tree stage where marked. Logic cells
exclude the 420 spare cells (28 modules; release 1.5 had 435 in 29). The first layouts of the new RTL added about 600
logic cells a partition, so the block would have held about 136,200 placed cells, over its limit of
135,000.

Causes and fixes
----------------

Hold buffers. In release 1.5 and the first layouts here, the clock tree stage repaired hold on 2,200 ends
or more. Most sat at registers behind the leaf clock gates: the reference entries (1,146 buffer sinks at
``u_refs.g_entry[].data`` in the first layout), the gain queue and the error queue, each loaded from a
register on the port's register tree. The leaf gates hung on hand-placed group buffers with about 40 ps of
bare wire behind them, so leaf branches that matched the register tree at SS ran 18 ps late at FF. The
tree builder now buffers the wires from the leaf root to the gates and balances each gate with the tree
behind it (9bc3719), and the hold margin at the tree is the measured drop from estimates to extracted
routes (8.2 ps) plus the sign-off timer's 3 ps, rounded to 12 ps. The routed repair now pads only the
ends that miss its margin (7581fdc, in tools/): without it, ten ends that missed by up to 4.5 ps took 388
buffers.

The reference input register's data moved behind a clock gate of its own (bba3219), opened by
``ref_valid``, so that its clock leaves the port's gate through the same kind of leaf as the entries it is
copied into. On its own, with the old tree, it did not lower the count (1,364 hold buffers in that layout,
the gain and error queues taking the place of the entries); with the new tree the entries take few.

RTL. The FIFO's per-entry counts of references and reference symbols (40 registers, about 150 cells)
became three write pointers taken at the last three reference symbol begins and a count at the read side
(3a057a5). Placement candidates keep only their symbol (e561db2), and the replay entries and the head keep
only the symbol of their position, since the index is the tone's own (94fae98).

What was not done
-----------------

The trials on release 1.5's layout (record Partition area after release 1.5) found that other leaf-tree
buffers, other fan-out limits and placement densities each gave 0.1% or less, and that synthesis of the
partition at high effort gave 0.4% more. Release 1.6 does not take the synthesis change, since its layout
run had started when it was measured. The last RTL change before the release (ecbd5c0, three registers and
a compare fewer in the placement) gave 333 more cells at synthesis and 0.2% more routed, which shows how
far one synthesis run lies from the next; the release's routed partition holds 55.94%, 0.06% inside the
band.
