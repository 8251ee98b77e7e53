Release 1.2: power and area recovery
====================================

Release 1.2 is a new implementation of release 1.1's function. Release 1.1 placed 143,322 standard
cells against about 106,000 planned and drew 114.4 mW at the workload, and its records name where the
surplus sits: register clock pins, hold padding beyond need, the reference and tone boundaries, and the
top's repair. Each cause below was found in release 1.1's reports (its clean release run, commit
f13a599) and fixed where it arises. Both levels were then laid out again from synthesis in the same
outlines. The figures after come from the release run of release 1.2 (runs/release.rst) unless a row
names another run; the release build's DEFs are byte for byte those of the development build on which
the intermediate runs below were made.

.. table:: Recovery targets

   ====================================== ============ ============ ============
   figure                                 release 1.1  release 1.2  target
   ====================================== ============ ============ ============
   block power at the workload, TT        114.4 mW     96.0 mW      108.0 mW
   placed standard cells of the block     143,322      120,234      135,000
   ====================================== ============ ============ ============

Register clock power and enable multiplexers
--------------------------------------------

The power report of release 1.1 (power/instances.tsv of the partition's run) gave 6.34 mW of the
partition's 10.81 mW of standard cells to registers, 97% of it internal power at the clock pin
(1.14 uW a register), because ASAP7 has no flip-flop with an enable and every enabled register is a
plain flip-flop clocked in every cycle of its regional gate. A workload run of release 1.1's RTL with a
counting monitor bound to each bank (seed 1, 65,359 core cycles, not committed) measured how often each
load enable is high. The reference buffer's 16 entries load in 1.18% of cycles each and drew 1.9 mW a
port, the queues 1.0 mW, the gain assembly and the update's operands 0.49 mW.

The specification (section Leaf clock gates) puts those banks behind 31 leaf gates a partition, each
opened by the bank's own load enable, so every register loads in the cycles it did. A review of that
plan before the RTL found eight faults (PR-1 to PR-8 in the review table): the tree stage and the clock
report assumed one gate a region, the enable budget was 140 ps generous, and the replay entries' enable
runs through the reference lookup, so they stay on the regional clock. The entry arrays were first
written as arrays under sixteen clocks, which the sign-off's mutant prover read as memories it cannot
map (0 survivors tried, 25 of 30 caught, below the 85% bar); as registers of their generate blocks the
prover runs again and the draw passes (26 of 30 and one proved equivalent).

Synthesis of the partition falls from 24,046 to 20,028 cells: the enable multiplexers go (AO32x1 from
4,023 to 2,387) and 31 gates come in. Release 1.2's synthesized partition is proved equivalent to release
1.1's, register by register with each leaf gate standing for its bank's load enable
(``make build/ec_port/equiv/release-1.1/pass``); the locked testbench passes all ten runs at both levels.

.. table:: Partition power at the workload, TT (mW)

   ================== ============ ============
   group              release 1.1  release 1.2
   ================== ============ ============
   total              21.59        17.05
   clock network      2.56         1.36
   registers          6.34         3.08
   combinational      1.91         1.83
   SRAMs, estimated   10.78        10.78
   of which leakage   0.28         0.28
   ================== ============ ============

Hold padding beyond need
------------------------

Release 1.1's top padded its endpoints to a median of 35.1 ps against a repair margin of 20 ps. Run
again on one tree-stage database with its hold buffers taken out, the router's hold repair kept slack in
hand beyond the margin at every end it padded: 3,200 buffers and a median of 32.6 ps by default, 2,557
buffers and 25.8 ps with the repair held to the margin (``-hold_missed_only``, wrapped as
``flow_repair_hold`` in tools/). ``-hold_beyond 0`` changed nothing.

The margins now come from measured differences between the flow's hold and sign-off's. At the top the
30 worst sign-off hold paths of each scene were timed again with the flow's global routes and its
extraction, on release 1.1 and on a trial layout of release 1.2. Global routes read hold up to 13.8 ps
above sign-off (SRAM write data at FF) and extracted routes up to 8.1 ps, so the tree and global-route
repair use 13.8 ps and the routed repair 8.1 ps. In the partition the hold slack fell by up to 12.9 ps
from the tree stage's estimate to the extracted routes and sign-off read up to 3.0 ps below the flow, so
the tree stage repairs to 16 ps and the routed stage to 3 ps.

References into the fan-out
---------------------------

The references' minimum input delay counts from the early arrival at the engine's register that
sign-off takes as the mean, while the fan-out's input registers sit on the ungated branch, 39 ps later
at FF. A branch of its own from the hub for the fan-out's 108 capture registers, tuned 30 ps early, cut
the reference hold buffers from 500 to 267 on release 1.1's views. Sign-off then failed setup at SS by
5.1 ps on ``ref_valid`` to ``u_fanout.out_lambda[2]``: the flow took a register on the new branch as the
reference (528.7 ps) where sign-off took ``u_engine.gain_re[3][21]`` (563.3 ps), so the flow read that
path at +21.0 ps. The branch was taken out. The references still take 543 hold buffers (849 in release
1.1), fewer only through the repair margin. This cause stays open.

Tones into the partitions
-------------------------

The tones' minimum delay of 0 counts from the ``rx_clk`` edge at the top's pin, against capture
registers about 180 ps down the clock at SS. The partition's tone FIFO registers within 60 um of the
pin now hang on a two-level tree at the pin (a root buffer and a leaf buffer for each 32 sinks), and the
top's ``rx_clk`` pin buffer is the fastest buffer the clock network may use (BUFx6f, 25 ps at SS where
the trunk buffer took 31). The view's hold requirement at the tone pins falls from about 40 to 17 ps at
FF, and the rx skew rises from 5.5 to 40.2 ps against its limit of 80. Removing the top's pin buffer
would save about 140 more buffers, but sign-off's clocks check counts the partitions' rx_clk pins among
the tree's pins, so it stays.

The top's setup, slew, capacitance and wire-length repair
---------------------------------------------------------

Traced on release 1.1's signed top by the pin that each repair cell serves, the SRAM write data take
1,626 cells (each bit drives the same word in both banks, 91 to 203 um apart), the covariance store's
read data 568 of the 584 wire-length cells, the references to the four partitions about 820 (one
register a bit drives four partitions across 354 um) and the gain buses about 300. A trial floorplan
with each word's two SRAMs side by side cut the placement's repair from 7,268 to 6,678 cells, but the
shorter write-data wires no longer covered the SRAM's 50 ps hold time, and hold buffers rose from 1,185
to 1,592, a net saving of about 180 cells. The floorplan was kept. The reference and gain buses follow
from one register a bit in the RTL, and no layout change was found that shortens them.

The partition
-------------

Scan chains are stitched by location after global placement, and each bank behind a leaf gate stays
whole on its chain. Location order alone interleaved the sixteen reference entries, whose trees end
up to 17 ps apart at FF, and the shift paths between them took 2,900 hold buffers in a first layout;
with the banks whole the partition takes 459 hold buffers (756 in release 1.1). The rebuild from
synthesis carries the smaller repair that a full rebuild of release 1.1 had shown (runs/eco.rst).

.. table:: Placed standard cells by kind, partition

   ============================= ============ ============
   kind                          release 1.1  release 1.2
   ============================= ============ ============
   synthesized logic             18,604       13,730
   registers                     5,521        5,521
   clock gates                   1            32
   clock tree                    158          290
   hold buffers                  756          459
   setup repair, buffers         751          607
   setup repair, rebuilt logic   706          806
   repair for slew               779          440
   repair for capacitance        235          248
   repair for fanout             124          149
   port buffers                  311          311
   scan-enable input             1            1
   **total**                     27,947       22,594
   ============================= ============ ============

Kinds are told apart by the names that each step gives its cells, on the final netlists of release
1.1's release run and of release 1.2's development build (identical DEF).

.. table:: Placed standard cells by kind, top (``make hold-breakdown``)

   ============================= ============ ============
   kind                          release 1.1  release 1.2
   ============================= ============ ============
   synthesized                   20,532       20,533
   hold buffers                  3,584        1,797
   repair for slew               1,726        1,766
   repair for capacitance        574          583
   repair for wire length        584          525
   repair for fanout             46           49
   setup repair, buffers         2,941        2,899
   setup repair, rebuilt logic   419          410
   port buffers                  717          717
   scan-enable tree              369          363
   clock network                 184          174
   reset distribution, ties      42           42
   **total**                     31,718       29,858
   ============================= ============ ============

Release 1.1's column is runs/hold_buffers.rst's breakdown of release 1.0's top, which release 1.1
kept; its release run counted 31,534 placed cells for the same layout.

.. table:: Top hold buffers by endpoint group

   ================================ ============ ============
   group                            release 1.1  release 1.2
   ================================ ============ ============
   tone data, index and valid       1,394        760
   references into the fan-out      849          543
   scan shift and scan_in ports     701          323
   SRAM inputs                      501          131
   register, APB and clean_ready    139          40
   **total**                        3,584        1,797
   ================================ ============ ============

Timing after
------------

.. table:: Sign-off slack in ps, every mode and corner, 5% derates

   ============ ====== ====== ============ ============ ============ ============
   level        mode   corner setup, 1.1   setup, 1.2   hold, 1.1    hold, 1.2
   ============ ====== ====== ============ ============ ============ ============
   ec_port      func   SS            +50.2        +53.3        +15.6         +3.9
   ec_port      func   TT           +193.9       +199.5        +16.8        +20.8
   ec_port      func   FF           +235.2       +236.6         +6.0        +11.4
   ec_port      shift  SS           +540.6       +627.0        +15.6         +3.9
   ec_port      shift  TT           +662.3       +718.2        +16.8        +20.8
   ec_port      shift  FF           +730.0       +768.6         +6.0        +11.4
   soldotna_ec  func   SS            +27.3        +19.8        +45.8        +19.2
   soldotna_ec  func   TT           +167.6       +159.0        +30.1        +14.2
   soldotna_ec  func   FF           +241.5       +231.6        +10.7         +7.7
   soldotna_ec  shift  SS           +457.0       +502.4        +45.8        +19.2
   soldotna_ec  shift  TT           +602.9       +635.4        +30.1        +14.2
   soldotna_ec  shift  FF           +683.8       +707.1        +10.7         +7.7
   ============ ====== ====== ============ ============ ============ ============

Flat timing of the hand-off (``make flat-timing``) gives +18.6 ps of setup at SS and +10.0 ps of hold at
FF (+16.6 and +9.3 in release 1.1).

The worst hold of each level at FF is the same path in both modes, since shift changes no clock tree:

- partition, +11.4 ps: ``u_update.u_gain_queue.g_entry[0].entry[110]`` to ``u_update.gain_terms[149]``,
  between two leaf-gated banks whose branches end a few picoseconds apart at FF (release 1.1: +6.0 ps
  on a scan path between two ECO registers, REL-1);
- top, +7.7 ps: ``u_engine.cov_write_data[112]`` into the write data of a covariance SRAM, whose
  typical view asks 50 ps of hold at every corner, the path that set the top's repair margin.

At SS the partition's worst hold is lower, +3.9 ps in both modes, on ``gain_data[34]`` into
``u_update.gain_data_q[34]``: the gain pins' minimum input delay of 50 ps counts from the mean clock
arrival of the partition's registers, and the partition's pin-to-sink latency grew with the leaf
branches. The flow read +10.1 ps on it after routing, 6.2 ps above sign-off, where the routed stage's
margin of 3 ps rests on a largest gap of 3.0 ps measured on release 1.1 and on development layouts, so
that margin did not act. The gap on port paths at SS is larger than the sample showed. The top's worst hold at SS is +19.2 ps (``ref_valid`` into ``u_engine.gate_enable``).

The worst setup path after is ``ref_valid`` into ``u_fanout.offset[1]`` at the top (+19.8 ps at SS at
sign-off, +18.6 ps in flat timing), and in the partition the canceller's multiplier,
``u_cancel.operand_x_i[0]`` into ``u_cancel.product_ii[21]`` (+53.3 ps).

Not checked
-----------

The register bank duty was measured on one seed of the workload. The power figures rest on the SRAM's
typical view and its stated 2.5 mW. The enable budget of the leaf gates is checked by sign-off's setup
at SS; the flow's own report gives its worst case as 120.6 ps. The trial of a reference branch and the
trial of paired SRAMs were judged at the tree stage and by one sign-off slack run, and were not routed
again once taken out.
