Trial synthesis
===============

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with the
LVT, RVT and SLVT libraries together, registers kept as the RTL writes them,
and the functional constraints of each level. The top was built with
``ec_port`` as a black box, so its counts are the top's own cells. The
partition was also built with the coefficient word length cut to 15 and 14
bits, in a copy of the package under ``build/trial``. The worst paths below
were then read in OpenSTA on the netlists, with the functional SDC and its
derates, ideal clocks and no wires. All figures are estimates: nothing is
placed, hold is not meaningful before the clock tree, and the SRAM timing rests
on its typical view.

Cell counts
-----------

The first run took the RTL as it stood when the partition first elaborated;
the second followed the change that sizes the cancel multipliers by
``COEF_WIDTH``; the third is the RTL with the word length set to 14 bits and
the fan-out's offset taken off the pin path. Area counts standard cells and
SRAMs (1,376 um2 each in the Liberty view).

====================  ========  =========  ==========  ========  =====
Level                 Run       Cells      Registers   Area um2  SLVT
====================  ========  =========  ==========  ========  =====
ec_port, 16 bits      first     23,421     5,114       6,204     5.7%
ec_port, 15 bits      first     23,391     5,112       6,203     5.5%
ec_port, 14 bits      first     23,627     5,108       6,187     4.9%
soldotna_ec (own)     first     20,956     4,242       11,315    1.4%
ec_port, 16 bits      second    24,526     5,312       6,318     5.8%
ec_port, 15 bits      second    23,394     5,278       6,242     5.2%
ec_port, 14 bits      second    23,234     5,244       6,208     4.0%
soldotna_ec (own)     second    20,895     4,186       11,293    1.4%
ec_port, 14 bits      third     23,234     5,244       6,208     4.0%
soldotna_ec (own)     third     21,385     4,186       11,329    2.8%
====================  ========  =========  ==========  ========  =====

In the first run the word length moved nothing, because the cancel
multiply-accumulate and the update multiplier took the full 16-bit field and
used ``COEF_WIDTH`` only for rounding and the saturation bound. Once the
cancel operands followed the word length, 14 bits saved 5.3% of the
partition's cells and 1.7% of its area with the SRAMs, and the package now
holds 14 bits. The four partitions and the top then come to 114,321 cells
against the planned 106,000, and each level stays well inside the size check's
bar of 1.5 times its planned 22,000 and 18,000 cells (33,000 and 27,000).

SLVT is allowed only for logic gates, never for registers, clock gates,
buffers or inverters, and took 1.4% to 5.8% of the cells against the 35%
allowed.

Worst paths
-----------

The partition meets the core clock with room: its worst path is the update
multiplier's partial product, 106 ps positive in the second run. The tone
FIFO's words into the core side take 190 ps of the 900 ps crossing bound.

::

    u_update.u_multiplier.lower[1][35]$_DFF_P_/D  required 917.71  arrival 811.59  slack 106.12
    u_cancel.product_ii[22]$_DFF_P_/D             required 919.01  arrival 804.83  slack 114.18

The top's worst paths start at the reference pins, which arrive 490 ps into
the cycle. In the first run the update flag (zero detection of the index,
offset select and compare) reached ``u_fanout.out_update`` 21.7 ps late, and
the engine's wake register 13.1 ps late. The RTL then moved the offset into a
register, but computed that register from the pins, so the adder came behind
them and the second run is worse:

::

    first   ref_valid -> u_fanout.out_update$_SDFF_PP0_/D           arrival 938.30  slack -21.69
    second  ref_index[7] -> u_fanout.next_offset_zero$_SDFF_PP1_/D  arrival 995.26  slack -76.98
    second  ref_index -> u_fanout.next_offset[2]$_SDFF_PP0_/D       arrival 945.27  slack -29.43

The fix was to compute the next offset and its zero flag from registers only,
one cycle after each index-0 reference, so that the pins only select between
two registered results. The second run also showed the covariance store's
initialization flag driving 169 loads on its way to the six SRAM enables, 16
ps late before buffering. In the third run both are gone and every path meets
the clock without wires:

::

    third   u_fanout.symbol_count[2]$_SDFFE_PP0P_/D            arrival 865.83  slack  69.88
    third   u_engine.u_cmac.start_re[42]$_DFF_P_/D              arrival 823.27  slack  91.23
    third   u_update.u_multiplier.upper[3][27]$_DFF_P_/D (port) arrival 843.65  slack  75.18

At 14 bits the partition's worst path is still the update multiplier, now
75 ps positive, because its gain operand stays 24 bits wide.

Checks
------

Both synthesized netlists were proved equal to the RTL by the equivalence
checker (about 9 s and 6 s), and a copy of the partition netlist with one AND
gate changed to an OR failed the same job. The early sign-off run passed lock,
sdc, constrained and exceptions at both levels on the synthesized netlists,
and the crossing check passed on them with the listed crossings (the top
without the partition's timing view). The scan ports and the unused APB data
bits were the only structural findings, as expected before the chains are
stitched.
