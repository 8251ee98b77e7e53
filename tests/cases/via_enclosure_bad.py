#!/usr/bin/env python3
"""Write a small GDS with cuts that break and that meet the via enclosure rules.

Generator of the via enclosure check's bad input (make via-enclosure-bad);
the GDS it writes is a build product and is not committed. Layer numbers
are those of the kit's GDS map that the check reads.

Cell "bad", coordinates in um:
- a V7 cut at the end of a 32 nm M7 strap, 4 nm in from the strap's end and
  from the edge of a 1.6 um M8 strap across it: the shape of the fault
  found at the top's east core edge. Breaks V7.M7.EN.1 at (1.016, 0.020).
- the same cut 11 nm in from the strap's end: meets it.
- a V7 cut 4 nm from the end of a 544 nm M7 strap, enclosed 256 nm on both
  long sides: meets it.
- a V6 cut at the end of a 32 nm M7 strap 10 nm in: breaks V6.M7.EN.2 at
  (3.016, 0.026). The same 11 nm in: meets it.
- a V4 cut on M4 and M5 with 11 nm on all sides: meets V4.M4.EN.1 and
  V4.M5.EN.2.
Cell "good" holds the cuts of "bad" that meet the rules, and no others.
"""

import argparse

import klayout.db as db

M4, V4, M5, M6, V6, M7, V7, M8 = 40, 45, 50, 60, 65, 70, 75, 80


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    for name in ("bad", "good"):
        cell = layout.create_cell(name)
        faults = name == "bad"

        def box(layer, x0, y0, x1, y1):
            cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

        if faults:
            # V7 at a narrow M7 strap's end, 4 nm in: the fault
            box(M7, 1.000, 0.000, 1.032, 2.000)
            box(M8, 0.500, 0.000, 1.500, 1.600)
            box(V7, 1.000, 0.004, 1.032, 0.036)
        # the same 11 nm in
        box(M7, 2.000, 0.000, 2.032, 2.000)
        box(M8, 1.800, 0.000, 2.500, 1.600)
        box(V7, 2.000, 0.011, 2.032, 0.043)
        # a wide M7 strap: enclosed across
        box(M7, 5.000, 0.000, 5.544, 2.000)
        box(M8, 4.800, 0.000, 5.800, 1.600)
        box(V7, 5.256, 0.004, 5.288, 0.036)
        if faults:
            # V6 at a narrow M7 strap's end, 10 nm in
            box(M7, 3.000, 0.000, 3.032, 2.000)
            box(M6, 2.800, 0.000, 3.300, 0.288)
            box(V6, 3.000, 0.010, 3.032, 0.042)
        # the same 11 nm in
        box(M7, 4.000, 0.000, 4.032, 2.000)
        box(M6, 3.800, 0.000, 4.300, 0.288)
        box(V6, 4.000, 0.011, 4.032, 0.043)
        # V4 with 11 nm on every side in both metals
        box(M4, 6.000, 0.000, 6.054, 0.054)
        box(M5, 6.000, 0.000, 6.054, 0.054)
        box(V4, 6.011, 0.011, 6.043, 0.043)

    layout.write(args.out)


if __name__ == "__main__":
    main()
