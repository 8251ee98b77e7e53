Top floorplan and first placement
=================================

The top was taken through floorplan and placement on the first synthesized
netlist of the top RTL (six covariance SRAMs and four ec_port instances),
with the partition's abstract and slow timing view written from its placed
database.

The four partitions stand in one row along the south edge above a 10.8 um
strip for the port buffers, with 8.64 um channels. The die width follows from
the partition: four outlines of 79.92 um, three channels and a halo at each
end give 354.24 um, and the height stays at the planned 270 um. The
covariance SRAMs stand flush with the north edge of the core in two groups of
three, 90.7 um apart, bank 0 mirrored west of the engine and bank 1 east of
it, so that all pin edges face the engine.

::

    outline 354.24 x 270.00 um
    PASS partitions        4 in a row at y 12.96, channels 8.64 8.64 8.64 um
    PASS covariance SRAMs  3 on each side of the engine, pin edges facing it
    scan: chain 16 on core_clk, 1261 registers
    scan: chain 19 on pclk, 451 registers
    worst slack max 58.4
    tns max 0.0

The pin placer puts each of the 124 tone and cleaned-tone pins of a port
within 0.05 um of the x of the partition pin it joins, so those wires run
straight up through the buffer strip.

The worst paths are in the engine's complex multiply-accumulate:

::

    u_engine.u_cmac.product_im[31]$_DFF_P_/D          58.4
    u_engine.u_cmac.partial_rr_sum[29]$_DFF_P_/D      61.3
    u_engine.u_reciprocal.divisor_q[20]$_DFFE_PP_/D   67.1

==========================  =============  ================
figure                      plan           placed
==========================  =============  ================
die (um)                    354 x 270      354.24 x 270.00
channels (um)               at most 12     8.64
setup WNS / TNS (ps)                       +58.4 / 0
buffers added by repairs                   8,009
SLVT share                                 1.5%
==========================  =============  ================

Repair added 4,688 buffers for slew and fanout and 3,321 for setup. Paths into the partitions are timed against the placed partition's view, with
ideal clocks on both levels, so the figures are estimates until the trunk and
the partition's own tree exist.
