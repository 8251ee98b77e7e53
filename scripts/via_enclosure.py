#!/usr/bin/env python3
"""Via enclosure on two opposite sides, measured on every cut of a GDS.

The ASAP7 design rule manual (tables of the V1-V3, V4-V5, V6-V7 and V8-V9
rules) asks each cut of a via layer to be enclosed by its metal by at least a
given distance on two opposite sides: left and right, or bottom and top. This
script takes every cut of the whole layout, flattened, and the merged metal
of each layer, and measures both pairs of sides of each cut. A cut whose
left-and-right box and whose bottom-and-top box both leave the metal breaks
the rule. Nothing is sampled: every cut of the layout is measured.

Not measured: the V1 rules by M1 and by M2 (their figures pair two
enclosures, 5 and 2 nm or 5 and 0 nm, on the two pairs of sides), and the
enclosures that the manual does not give a figure for (V2 by M3, V5 by M6,
V7 by M8).
"""

import argparse
import sys

import klayout.db as db

# rule, cut layer, metal layer, enclosure in nm (layer numbers of the kit's
# GDS map: Mn on 10n + 10 ... as the flow's layer map gives them)
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V4.M5.EN.2", "V4", "M5", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V6.M7.EN.2", "V6", "M7", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
]


def region(layout, cell, name):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the layout's top cell")
    parser.add_argument("--expect", default="", help="cut layers that must hold cuts, such as V2,V3,V4")
    parser.add_argument("--places", type=int, default=20, help="places listed for each rule")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print("via-enclosure: FAIL, no cell %s in %s" % (args.top, args.gds))
        return 1
    dbu = layout.dbu
    lines = ["via enclosure on two opposite sides, %s (cell %s), every cut measured" % (args.gds, args.top)]
    expected = [name for name in args.expect.split(",") if name]
    unknown = [name for name in expected if name not in LAYERS or not name.startswith("V")]
    if unknown:
        print("via-enclosure: FAIL, unknown cut layers %s" % ",".join(unknown))
        return 1

    metals = {}
    cut_regions = {}
    faults = 0
    empty = []
    for rule, cut_name, metal_name, nm in RULES:
        if cut_name not in cut_regions:
            cut_regions[cut_name] = region(layout, cell, cut_name).merged()
        if metal_name not in metals:
            metals[metal_name] = region(layout, cell, metal_name).merged()
        cuts = cut_regions[cut_name].dup()
        metal = metals[metal_name]
        count = cuts.count()
        if count == 0:
            lines.append("%-11s %s by %s >= %d nm: no cuts" % (rule, cut_name, metal_name, nm))
            if cut_name in expected and cut_name not in empty:
                empty.append(cut_name)
            continue
        grow = int(round(nm * 1e-3 / dbu))
        cuts.merged_semantics = False
        across = cuts.sized(grow, 0, 2)
        along = cuts.sized(0, grow, 2)
        across.merged_semantics = False
        along.merged_semantics = False
        open_across = across.not_inside(metal)
        open_along = along.not_inside(metal)
        bad = cuts.interacting(open_across).interacting(open_along)
        boxes = sorted((polygon.bbox() for polygon in bad.each()), key=lambda box: (box.left, box.bottom))
        lines.append("%-11s %s by %s >= %d nm: %d cuts, %d break the rule" % (
            rule, cut_name, metal_name, nm, count, len(boxes)))
        for box in boxes[:args.places]:
            centre = box.center()
            # the enclosure on each side, measured on the metal polygon under the cut
            sides = enclosure_sides(metal, box, int(round(1.0 / dbu)))
            lines.append("  at (%.3f, %.3f) um, cut %.0f x %.0f nm, enclosure left %s right %s bottom %s top %s nm" % (
                centre.x * dbu, centre.y * dbu, box.width() * dbu * 1e3, box.height() * dbu * 1e3,
                *[fmt(side * dbu * 1e3) for side in sides]))
        if len(boxes) > args.places:
            lines.append("  and %d more" % (len(boxes) - args.places))
        faults += len(boxes)

    verdict = "PASS"
    if faults:
        verdict = "FAIL, %d cuts break an enclosure rule" % faults
    elif empty:
        verdict = "FAIL, no cuts on %s, which must hold cuts" % ",".join(empty)
    lines.append("via-enclosure: %s" % verdict)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def fmt(value):
    return "none" if value is None else "%.0f" % value


def enclosure_sides(metal, box, reach):
    """Metal beyond each side of the cut, along the cut's centre lines, up to reach (1 um)."""
    centre = box.center()
    sides = []
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        if dx:
            start = box.left if dx < 0 else box.right
            probe = db.Box(min(start, start + dx * reach), centre.y, max(start, start + dx * reach), centre.y + 1)
        else:
            start = box.bottom if dy < 0 else box.top
            probe = db.Box(centre.x, min(start, start + dy * reach), centre.x + 1, max(start, start + dy * reach))
        covered = (db.Region(probe) & metal).merged()
        length = None
        for polygon in covered.each():
            piece = polygon.bbox()
            if dx < 0 and piece.right == start:
                length = start - piece.left
            elif dx > 0 and piece.left == start:
                length = piece.right - start
            elif dy < 0 and piece.top == start:
                length = start - piece.bottom
            elif dy > 0 and piece.bottom == start:
                length = piece.top - start
        sides.append(0 if length is None else length)
    return sides


if __name__ == "__main__":
    sys.exit(main())
