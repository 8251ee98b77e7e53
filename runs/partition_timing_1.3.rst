Partition timing of release 1.3
===============================

Two timing findings of release 1.3's partition (commit e2536d2) were traced on the databases of its
release run: the hold figure of ``ref_data[22]``, which the flow reads below the routed repair's margin
although the repair left it alone (R13-1), and the partition's setup at SS, which fell by 4.7 ps from
release 1.2 (R13-5).
The release's layout was not changed. Its stage databases, logs and reports and its sign-off run were
read where the release run left them, and the sign-off run's input ``final.def`` (sha256 b4599bba...)
is the one read here.

Flow figures come from sessions of the router that load a stage's database as the stages do, each
corner in a timing mode of its own (``load_stage_corners`` and ``read_corner_modes`` of flow/lib/stage.tcl),
with the constraints of constraints/ and the kit's extraction rules from routing on and placement
estimates before it. Sign-off figures come from the timing folders of the sign-off runs
(``timing/MODE/CORNER/sta.tsv`` and the path reports beside it). Slacks are in ps at SS in the
functional mode unless a table says otherwise. The scratch sessions and their logs are in
``build/h-r13-trace``.

Hold on ref_data[22] (R13-1)
----------------------------

The partition's SDC counts its port budgets from one register, the one whose clock arrival, midway
between early and late, lies nearest the mean of all registers at the corner. The register is chosen
when a session reads the SDC (``at_mean_arrival``). A hold check from an input counts the 50 ps minimum
input delay from that register's early arrival. The registers that tie for the choice differ by
several picoseconds in early arrival, since their early and late arrivals lie 53 to 61 ps apart.

.. table:: Registers near the mean clock arrival, final.odb, flow timing

   ======  ==================================  ===============================
   corner  registers within 0.05 ps of mean    their early arrival
   ======  ==================================  ===============================
   SS      22 (468 within 1 ps)                290.91 to 295.18 ps (4.28 ps)
   FF      33 (417 within 1 ps)                160.34 to 162.68 ps (2.33 ps)
   ======  ==================================  ===============================

The routed repair stage read the SDC on ``route.odb``. There ``u_update.u_multiplier.upper[3][10]`` lay
0.001 ps from the mean at SS, with an early arrival of 294.38 ps, and ``ref_data[22]`` had +4.32 ps,
above the stage's 3 ps margin. The path was therefore not among the 21 ends that the repair found
short. The repair stopped on none of its limits. Its hold repair resized no cell and added 28 hold
buffers (26 on the SRAM inputs and the gates ahead of them, and one each on ``ref_data[46]`` and
``ref_data[6]``), and the round that it kept ended at a worst hold of +3.2 ps on its own parasitics. In
the same session the path still read +4.30 ps after the repair, on the repair's parasitics and again
after a new extraction.

The hold buffers and the rerouted wires moved the clock arrivals by about 0.1 ps. On ``eco.odb`` the
same register lies 0.14 ps from the mean and ranks 56th, so any later session that reads the SDC on
``eco.odb`` or ``final.odb`` takes ``u_refs.g_entry[8].data[18]`` instead. Its early arrival is 290.93
ps, 3.31 ps before the stage's reference, and the path reads +0.98 ps. The stage's own report
(reports/eco_slack.rpt, +4.3 ps at SS) and every later timing of the same layout, the hold-class table
among them, disagree by that step. At FF the step goes the other way (``u_update.gain_terms[175]`` at
160.47 ps in the stage, ``u_cancel.mac_x[59]`` at 162.67 ps afterwards).

The stage was run again on a copy of ``route.odb`` with path reports added at each step. It wrote an
``eco.def`` with the release's sha256 (e71eab4d...), so the figures below are those of the release's
stage. The stage's own summary lines, before and after the repair::

    timing: func_ss ss            44.1        0.0      -0.8       -0.8
    timing: func_ff ff           221.6        0.0      10.9        0.0
    timing: func_ss ss            44.4        0.0       4.3        0.0
    timing: func_ff ff           221.2        0.0      12.3        0.0

The path on ``final.odb`` in a new session, SS::

     290.93 ^ u_refs.g_entry[8].data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     340.93 v input external delay
     379.40 v input79/Y (BUFx2_ASAP7_75t_R)
     381.21   data arrival time
     362.50 ^ u_refs.input_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     380.23   data required time
       0.98   slack (MET)

.. table:: Hold slack of ref_data[22] to u_refs.input_data[22] (ps, shift mode reads the same)

   =====================================  ===========================================  ======  ======
   timing                                 reference register, SS / FF                  SS      FF
   =====================================  ===========================================  ======  ======
   ECO stage on route.odb, before repair  multiplier upper[3][10] / gain_terms[175]    +4.32   +22.70
   ECO stage, after repair                same                                         +4.30   +22.79
   same session, extracted again          same                                         +4.30   +22.79
   eco.odb, new session                   u_refs.g_entry[8].data[18] / mac_x[59]       +0.98   +24.99
   final.odb, new session                 same                                         +0.98   +24.99
   sign-off, release run                  error queue entry[19] / gain_data_q[31]      +3.58   +24.81
   =====================================  ===========================================  ======  ======

Sign-off reads +3.58 ps, 2.60 ps above the flow's later figure. Its session at SS chose
``u_update.u_error_queue.g_entry[2].entry[19]`` from its own extraction, a register that the flow ranks
352nd at 0.73 ps from the mean. The input delay (50 ps), the driving cell (``BUFx4_ASAP7_75t_R``), the
slew at the pin (14.8 ps) and the SS libraries are the same in both. The rest of the gap is the
parasitics, since the flow's extraction reads about 4% more capacitance on the capture clock's nets
(32.97 against 31.73 fF on ``clkbuf_leaf_24__2518_``).

.. table:: The flow's +0.98 ps against sign-off's +3.58 ps, final.odb, SS

   ===========================================  ======  ========  =================
   item                                         flow    sign-off  effect on slack
   ===========================================  ======  ========  =================
   early arrival at the reference register      290.93  292.0     -1.1
   port to D, after the input delay             40.28   39.7      +0.6
   clock at u_refs.input_data[22]/CLK           362.50  360.6     -1.9
   library hold time                            9.73    9.5       -0.2
   slack                                        +0.98   +3.58     -2.6
   ===========================================  ======  ========  =================

Sign-off prints 0.1 ps, so the items add up to 2.62 ps against the 2.60 ps gap.

For the next base-layer release, the routed repair stage (flow/ec_port/eco.tcl) should extract the
parasitics after the repair and call ``read_corner_modes`` again, so that the port budgets count from
the register that the repaired layout gives, as every later session does. The stage should report its
slacks from that state and run the hold repair again while any scene is below ``hold_margin``, stopping
with an error after a second pass. Because sign-off chooses its own register from its own extraction,
the inputs from the top (``ref_*``, ``gain_*``, ``cfg_*``) should also get a margin of their own in the
repair, as the SRAM inputs have: ``hold_margin`` plus the spread of early arrival in the table above,
about 7.3 ps at SS and 5.3 ps at FF. On release 1.3's ``final.odb`` that margin would pad 4 of the 172
port paths at SS and none at FF. Only ``ref_data[22]`` is under 3 ps there.

Setup on the canceller's multiplier (R13-5)
-------------------------------------------

The worst setup at sign-off fell from +53.31 ps (release 1.2) to +48.59 ps (release 1.3). Both paths
start at ``u_cancel.operand_x_i[0]``, but they end at different registers of the multiplier,
``u_cancel.product_ii[21]`` in release 1.2 and ``u_cancel.product_qi[25]`` in release 1.3. In the flow's
timing of ``final.odb`` the end ``product_qi[25]`` lost 45.4 ps and ``product_ii[21]`` gained 6.4 ps, so
the 4.7 ps is the difference between two ends of one cone and not a slower path.

.. table:: Sign-off's worst setup path of each release, func SS (ps)

   =====================================  ===========  ===========  ================
   item                                   1.2 ii[21]   1.3 qi[25]   change of slack
   =====================================  ===========  ===========  ================
   launch clock at operand_x_i[0]/CLK     360.0        362.6        -2.6
   CLK to D                               820.3        826.6        -6.3
   capture clock at the end's CLK         283.7        285.9        +2.2
   clock reconvergence pessimism          30.3         30.5         +0.2
   library setup time                     27.1         25.2         +1.9
   slack                                  +53.3        +48.6        -4.7
   =====================================  ===========  ===========  ================

Release 1.2's partition was rebuilt in a clone of eccab2c with ``make final-ec_port ROUTER_THREADS=4``.
Its synthesized netlist (cc694069...) and floorplan DEF (5b4fcf13...) are byte for byte those of
release 1.3. ``signoff run --only timing`` on the rebuild read +53.308 ps setup and +3.919 ps hold,
the recorded figures of release 1.2, and its stage summaries match those of the earlier
``make signoff-1.2`` rebuild line for line.

.. table:: Setup slack by stage, flow timing at SS (ps; placement with ideal clocks)

   ========  =========  =========  =========  =========  =========  =========
   stage     1.2 worst  1.2 ii21   1.2 qi25   1.3 worst  1.3 ii21   1.3 qi25
   ========  =========  =========  =========  =========  =========  =========
   place     +53.86     +81.76     +85.02     +38.98     +87.68     +71.56
   cts       +42.57     +42.57     +81.31     +43.22     +59.18     +43.32
   route     +51.02     +52.56     +94.76     +44.08     +58.88     +49.08
   eco       +51.02     +52.56     +94.76     +44.43     +58.92     +49.33
   final     +51.02     +52.56     +94.76     +44.43     +58.92     +49.33
   sign-off  +53.31     +53.31     +93.7      +48.59     +60.16     +48.59
   ========  =========  =========  =========  =========  =========  =========

Sign-off's figure for ``product_qi[25]`` in release 1.2 is that end's worst path, which starts at
``operand_x_i[7]``. The flow's worst of release 1.3 after routing is a path of the coefficient update,
``u_update.u_multiplier.upper[2][23]`` into ``product_q[47]`` at +44.43 ps, which sign-off reads at
+51.76 ps.

Placement. Global placement is the same in both releases (81,817.80 um of HPWL at iteration 136).
Release 1.3 then inserts its 29 spare modules (435 cells) and legalizes. At the end of the stage 18,218
of the 21,616 cells that both releases hold stand where they stood in release 1.2, and 90% of them
moved by at most 0.11 um. The placement repair started 0.2 ps apart (WNS -286.37 against -286.18 ps),
kept its fourth round of buffering in release 1.2 and took it back in release 1.3, and ended at +38.98
against +53.86 ps. On the path, every cell stands within 2 um of its place in release 1.2, and no
spare cell lies within 4.7 um of any of them. In both releases the launch register sits at y = 145 um
and the multiplier at y = 38 to 47 um, and one ``BUFx6f`` (``load_slew617``) drives the 107 um between
them (HPWL 107.4 and 107.8 um, routed 114.2 and 108.7 um), about 52 ps of buffer and wire. The path's
nets add up to 182.6 um routed in release 1.2 and 173.1 um in release 1.3.

Clock tree. The tree stage's setup repair started at +4.4 ps against its aim in release 1.2 and at
-12.6 ps (12 ends) in release 1.3. Release 1.2's repair resized 4,110 cells and rebuilt 173 cones of
logic and ended at +25.7 ps. Release 1.3's resized 3,846 and rebuilt 64, and its round of rebuilt
logic left ``product_qi[25]`` as the worst end at +7.3 ps against the aim. It ended at +22.8 ps.
The cells on that path where the releases differ, with the delay through each at the tree stage:

.. table:: Cells on the path to product_qi[25] after the tree stage (delay in ps)

   ===========================  ===============================  =====================================
   node                         release 1.2                      release 1.3
   ===========================  ===============================  =====================================
   u_cancel._05999_             OR2x2 SLVT, 1 load, 36.8         OR2x4 SLVT, 16 loads, 55.6
   u_cancel._08946_             AO222x2 LVT, 54.8                AO222x2 SLVT, 44.1
   u_cancel._08948_             NAND2x1 SLVT, 23.3               NAND2x1 LVT, 26.2
   u_cancel._08964_             FAx1 SLVT, 38.1                  FAx1 LVT, 45.8
   u_cancel._08974_             FAx1 SLVT, 27.7                  FAx1 LVT, 38.1
   driver of u_cancel._05068_   remap2915, AO21x2 SLVT, 31.7     u_cancel._09113_, AO221x2 SLVT, 41.0
   driver of u_cancel._05134_   remap2941, OA21x2 SLVT, 31.0     u_cancel._09169_, AO32x1 SLVT, 38.7
   ===========================  ===============================  =====================================

At placement the six cells below ``_05999_`` in this table had the same size and threshold in both
releases.

To see which change of release 1.3 drives the tree stage's result, each release's tree stage was run
on the other's placement, from copies of the stage scripts with the final check left out, since each
refuses the other release's database (release 1.2's constraint check fails on the unclocked spare
flip-flops, release 1.3's spare check on a database without spares). Release 1.3's script on its own
placement reproduced the release's repair table and +43.2 ps.

.. table:: Tree stage on each placement, flow timing at SS (ps)

   =========  ==============  ===========  ========  ========
   placement  tree stage      stage worst  ii[21]    qi[25]
   =========  ==============  ===========  ========  ========
   1.2        1.2 (release)   +42.57       +42.57    +81.31
   1.3        1.3 (release)   +43.22       +59.18    +43.32
   1.3        1.2             +25.82       +54.12    +45.07
   1.2        1.3             +20.25       +34.18    +37.99
   =========  ==============  ===========  ========  ========

Routing. Routing changed no cell on the path. The clocks at the two ends of the path moved by a few
picoseconds with the tree and the extraction, and took 1.4 ps net from release 1.3 at ``final.odb``.

.. table:: Clock latency on the path to product_qi[25], flow timing at SS (ps)

   ======  ==================  ==================  ===================  ===================
   stage   launch, 1.2         launch, 1.3         capture, 1.2         capture, 1.3
   ======  ==================  ==================  ===================  ===================
   cts     356.86              355.63              292.85               295.57
   route   359.87              364.35              283.70               286.53
   final   359.88              364.24              283.70               286.65
   ======  ==================  ==================  ===================  ===================

Launch is the late arrival at ``operand_x_i[0]/CLK`` and capture the early arrival at
``product_qi[25]/CLK``.

As far as the data show, the loss lies in the cells that the setup repairs chose on the multiplier's
cone and not in placement, wires or clocks. Release 1.2's tree stage rebuilt two gates of the cone,
which release 1.3's left as synthesized, and release 1.3's moved two full adders from SLVT to LVT, which
cost them 18 ps. ``_05999_`` drives 16 loads in release 1.3, where release 1.2 split them.
Which ends a repair improves follows from its whole course, and release 1.3 changed that course at two
stages: the spare modules, which are the only difference at placement, and the timing modes of one
corner each, which the tree stage reads its constraints into. The cross runs show that either change
alone gives yet another result, with the stage's worst between +20.3 and +43.2 ps, so the 4.7 ps at
sign-off lies within the spread of the repair's outcome. No change to the flow follows from this data.
A candidate for a later base-layer release, not tried here, is to place the canceller's operand
registers beside the multiplier, since the 107 um wire from ``operand_x_i[0]`` is the largest single
delay on the path in both releases.

Not determined: why the tree stage's repair rebuilt 64 cones in release 1.3 and not the two on this
path, which its log does not show, and which of the two changes would have produced release 1.3's
result on its own, since neither cross run reproduces it.

Not checked
-----------

- The top's routed repair, which also reads its constraints only before the repair, for the same
  reference flip.
- The fix above, which was described and not run, and the hold buffers it would add at the top.
- Sign-off's choice of reference register, which was read from its run and not reproduced.
- Which nets make up the 1.9 ps on the capture clock beyond the leaf net named above.
- The 7.3 ps by which the flow reads the coefficient update's path below sign-off.
- Why the operand registers sit 100 um from the multiplier.
- The cross runs of the tree stage, which were not routed.
- The TT corner, in either finding.
