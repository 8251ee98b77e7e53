First whole sign-off runs
=========================

Both levels were taken through a whole ``signoff run`` for the first time on
the routed databases of the second layout round (partition netlist of the
RTL with the constant-select engine write-back, synthesized at 04:27; top
routed at 04:31). The partition ran first, then the top.

Partition
---------

Every check passed except ``record``, which had no row for the partition in
``runs/signoff.csv`` because no run had been made with ``--record``:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
            note: 11379 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ec_port: run once with --record, and commit it
    SIGNOFF FAIL ec_port (not signed off): 28 passed; failed: record

==========================  ===========================
figure                      ec_port
==========================  ===========================
setup slack (func, SS)      +47.5 ps
hold slack (SS)             +13.4 ps
clock latency, skew         286 ps, 24.2 ps
line / branch coverage      99.5% / 99.4%
mutants caught              93.3%, control 85.0%
power (workload, TT)        21.1 mW
static IR drop              0.59% (4.1 mV), limit 0.8%
DRC                         0 judged, 11,379 stock markers
placed cells, utilization   26,826, 55.0% (taps counted)
==========================  ===========================

A run with ``--record`` followed, in a folder of its own, wrote the row to
``runs/signoff.csv`` and gave ``SIGNOFF PASS ec_port: 28 passed``.
The DRC deck ran on 36 of the die's 153 windows, as the command draws them,
and the LVS traced metal to the cells' pins, since the kit has no LVS deck.
Power and IR drop rest on the SRAM's typical view and its stated 2.5 mW, so
they are estimates.

Top
---

The top's run passed slack, clocks, electrical, constraints, crossings
(after the configuration crossing's two new signals were listed), routing,
placement, LVS, equivalence, RTL, coverage, the bench and gate simulation,
and failed its static IR drop:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2149 % (at most 1.7), 22.5 mV at clkbuf_leaf_29_clock_ungated9088 (205.2, 265.95)
            fail drop/VSS: 3.4704 % (at most 1.7), 24.3 mV at clkbuf_leaf_67_u_engine__01211_ (206.82, 180.9)
            note: static, with ideal supplies: VDD at the 42 points of power.sources

The worst drops sit in the engine's region at mid-north, between the M9
feed points and the engine's densest cells and clock buffers, with the four
partitions' current, counted at their own runs' power, also drawn through
the top's grid. The fix is a denser M8 and M9 mesh over the engine and the
covariance store and more M6 and M7 straps down to their rows; it was not
made in this round. The partition's own drop is 0.59%, so the sum is also
over the 2.5% that the two levels share.

The top's DRC and mutants passed too. Its ``levels`` check read the
partition's first run, which had failed on ``record``, and its ``record``
check found no row for the top, so the top's verdict was ``SIGNOFF FAIL: 26
passed; failed: crossings, ir, levels, record``. The power check counted the
partitions only at what their Liberty states, not at their own runs' power,
so the top's IR figure leaves their current out.

The first top run also found 41 crossings of the configuration crossing's
new request level and fresh bit that no [[crossing]] entry named; with the
two signals listed, the crossing check passes (run of 05:11).
