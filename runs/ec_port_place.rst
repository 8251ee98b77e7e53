Partition outline and first placement
=====================================

The partition was taken through floorplan and placement at full size on the
first synthesized netlist of the port RTL: 23,421 cells, 5,114 of them
registers, and the two coefficient banks. The outline is sized by the
floorplan script from that netlist, with every plain flop counted at the size
of its scan twin, so the 54% utilization holds for the design as placed
rather than for the netlist without scan.

The cells and macros come to 6,633 um2 against 6,329 um2 in the plan's
estimate (22,000 cells near 0.16 um2 and 2,809 um2 of SRAM), so the outline is
3.8% longer on each side than the planned 77 x 154 um. The top's die width
follows from it.

::

    outline 79.92 x 159.84 um, cells and macros 6633 um2, utilization 54.1%
    scan: 5106 flops swapped for their scan twins
    scan: 10 synchronizers kept in stage order
    scan: chain 0 on core_clk, 1536 registers
    scan: chain 3 on rx_clk, 500 registers
    place: Design area 6845 um^2 56% utilization.
    worst slack max 53.4
    tns max 0.0

Setup is met at SS with the scan flops in place, the 5% derates of the
functional constraints and the 10% derate on the SRAM's typical view, with
ideal clocks and wires estimated from the placement. The worst paths end in
the cancel datapath's products and the coefficient update's multiplier:

::

    Startpoint: u_cancel.operand_x_q[2]$_DFFE_PP_ (core_clk)
    Endpoint: u_cancel.product_qq[26]$_DFF_P_ (core_clk)
    ...  partial products, FAx1 and MAJx2 carry chain, 27 stages
         859.7   data arrival time
          53.4   slack (MET)

    u_update.u_multiplier.lower[3][36]$_DFF_P_/D    57.2
    u_cancel.product_ii[26]$_DFF_P_/D               57.3
    u_update.u_multiplier.lower[3][28]$_DFF_P_/D    59.4

=====================  ===============  ===============
figure                 plan             placed
=====================  ===============  ===============
outline (um)           77 x 154         79.92 x 159.84
utilization at the
floorplan              54%              54.1%
cell area after
placement (um2)                         6,845 (56%)
setup WNS / TNS (ps)                    +53.4 / 0
SLVT share                              6.9%
scan chains            4                1,536 and 1,535 x 2
                                        (core_clk), 500 (rx_clk)
=====================  ===============  ===============

Placement follows the pins and the banks without fences. The tone FIFO
settles in the south band beside the tone pins and the reference buffer in
the north band beside the pins from the top. The coefficient update settles
by the banks at mid-height rather than in the north band, because its
read-modify-write to the banks has more wires than its gain inputs.

==================  =======  ==========================
unit                cells    centre (um)
==================  =======  ==========================
u_update            10,167   47.6, 55.6
u_refs               5,395   33.5, 138.4
u_cancel             5,242   31.1, 77.5
u_fifo               1,953   22.8, 12.6
==================  =======  ==========================

The early sign-off run on this placement (``signoff run --early``) gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passed. Hold, the clock tree and routing were not run, and the timing rests
on the SRAM's typical view, so the slack is an estimate.
