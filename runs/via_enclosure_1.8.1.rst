Via enclosure at the top's east core edge (release 1.8.1)
========================================================

What was found
--------------

Release 1.8's top GDS (layouts rebuilt from commit 226b9ad in /work/main, routed DEF SHA-256
``ea263e58…``, final DEF ``3585d1c0…``) breaks the kit's rule V7.M7.EN.1, a V7 cut enclosed by M7 by
at least 11 nm on two opposite sides (ASAP7 design rule manual, V6-V7 rules), at two places:

::

    V7.M7.EN.1  V7 by M7 >= 11 nm: 450411 cuts, 2 break the rule
      at (360.464, 5.380) um, cut 32 x 32 nm, enclosure left 0 right 0 bottom 4 top 1000 nm
      at (360.464, 186.940) um, cut 32 x 32 nm, enclosure left 0 right 0 bottom 1000 top 4 nm
    via-enclosure: FAIL, 2 cuts break an enclosure rule

That is ``scripts/via_enclosure.py`` on the top's ``final.gds`` (2 min 15 s, every cut of V2 to V8
measured; the partition's GDS passed, 147,212 V2 cuts to 35,729 V4 cuts, in 18 s). The sign-off's DRC
reads a sample of the die's windows: ``signoff run signoff/soldotna_ec.toml --only drc --seed 5`` on
the same GDS read 200 of 999 windows, the first place among them, and failed (712 s):

::

    FAIL  drc          3 of 4 items passed, 712 s
            fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (360.46, 5.38) in soldotna_ec; stock blocks have none
            note: the deck ran on 200 of the die's 999 windows; --seed draws others

Cause
-----

Both cuts are the end cuts of the V7 arrays where a 32 nm VDD strap on M7, at x = 360.448 to 360.480 um,
crosses the first and the last M8 strap it meets (y = 5.36 to 6.96 and 185.36 to 186.96 um). The power
grid generator adds that strap and a VSS strap beside it, both at the layer's minimum width, at the core's
east edge beside the partitions' row, 4.6 um east of the centre line of the M7 mesh's last VDD stripe, and ends the VDD
strap at the M8 straps' outer edges. The via arrays fill the 1.6 um crossing with 21 cuts to 4 nm of its edges.
On a 0.544 um strap each cut is enclosed by 256 nm across; on the 32 nm strap only along it, and its two
end cuts have 4 nm beyond them. The VSS strap of 32 nm beside it (x = 360.512 to 360.544 um) ends on M6
straps whose V6 cuts sit 11 nm from its ends, which meets V6.M7.EN.2.

Change
------

The top's power grid script (``flow/soldotna_ec/pdn.tcl``, cut enclosure at strap ends), after the grid
is generated, finds each strap on M4 to M9 narrower than a cut and two enclosures, and extends it along
its length to the enclosure past its outermost cuts (11 nm on M4 to M7, 20 nm on M8 and M9). On this
floorplan it moves one strap:

::

    grid: VDD strap on M7 at (360.448 5.360)-(360.480 186.960) um extended to (360.448 5.353)-(360.480 186.967) um
    grid: 1 strap ends moved for cut enclosure

The partition's layout, the RTL and the other stages are unchanged.

Check
-----

``make via-enclosure`` runs the measurement on both levels' GDS and is one of ``make checks``. It takes
every cut of V2 to V8 and the merged metal below and above it, and fails a cut whose box grown by the
enclosure left and right and whose box grown bottom and top both leave the metal, for the rules that the
manual gives a figure: V2.M2.EN.1 and V3.M3.EN.1 (5 nm), V3.M4.EN.2, V4.M4.EN.1, V4.M5.EN.2, V5.M5.EN.1,
V6.M6.EN.1, V6.M7.EN.2 and V7.M7.EN.1 (11 nm), V8.M8.EN.1 and V8.M9.EN.2 (20 nm). The V1 rules, whose
figures pair two enclosures, and V2 by M3, V5 by M6 and V7 by M8, for which the manual gives none, are not
measured. It fails too when a level holds no cuts on a layer that its routing and grid must use (V2 to V4
at the partition, V2 to V8 at the top). ``make via-enclosure-bad`` shows it failing on a generated cell
with the fault's shape (tests/cases) and passing the cuts that meet the rules; CI runs it. It failed on
release 1.8's top as shown above.

Runs after the change
---------------------

The layouts rebuilt at commit 2d28fd3 in /work/main (4 router threads), and again in the release run's
clean clone of commit 56dfc0b, gave the same DEFs: the top's routed DEF ``7a34c929…`` and final DEF
``8fe5278a…``, the partition's routed DEF ``f134376d…`` and final DEF ``0bcc7005…``. A clone of commit
226b9ad built the top again beside them (4 router threads) and gave release 1.8's DEFs; the top's placed,
routed and final DEFs of the two commits differ in that one strap alone (``diff`` of each
pair: one line out, one line in)::

    <       NEW M7 32 + SHAPE STRIPE ( 360464 5360 ) ( 360464 186960 )
    >       NEW M7 32 + SHAPE STRIPE ( 360464 5353 ) ( 360464 186967 )

So the cells, their wires and every figure read from them before the GDS are release 1.8's.

- ``make via-enclosure`` on the new layouts: both levels PASS, the top with 450,411 V7 cuts and none
  breaking a rule; the cut counts of every layer are those of release 1.8's layouts.
- ``signoff run signoff/soldotna_ec.toml --only drc --seed 5`` on the new top: PASS, 3 of 3 items, the
  same 200 windows, 165,609 markers in the 15 rules that stock blocks break too, as before (1,736 s at
  4 cores beside the release run).
- Release run (runs/release.rst, Release 1.8.1): ``make signoff`` in the clean clone of commit 56dfc0b,
  both levels SIGNOFF PASS, their DRC in the default windows (200 of 999 at the top) and LVS among the
  checks, and ``make checks`` 9 of 9 with the via enclosure check.
