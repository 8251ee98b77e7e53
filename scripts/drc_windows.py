#!/usr/bin/env python3
"""Which wires of a metal-only change lie in the windows that a sign-off DRC run checked."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db



class InputError(Exception):
    pass


def read_die(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, box


def touched_nets(report):
    with open(report) as handle:
        text = handle.read()
    match = re.search(r"^touched nets (\d+)\n((?:  \S+\n)+)", text, re.M)
    if not match:
        raise InputError("%s: no list of touched nets" % report)
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        raise InputError("%s: %d touched nets listed, %s counted" % (report, len(names), match.group(1)))
    return names


def net_points(text, units, names):
    """Every point of each net's routed wires and vias, in um."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError("no NETS section")
    wanted = set(names)
    points = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        found = []
        for group in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x, y = group.groups()
            if x == "*" and found:
                x = found[-1][0] * units
            if y == "*" and found:
                y = found[-1][1] * units
            found.append((float(x) / units, float(y) / units))
        points[name] = found
    missing = sorted(wanted - set(points))
    if missing:
        raise InputError("nets not in the DEF: %s" % ", ".join(missing[:5]))
    return points


def checked_windows(folder):
    """The box of every window GDS in the DRC folder. A window's shapes are cut
    at its edges, so its box runs from the leftmost right edge of a shape to
    the rightmost left edge, and likewise in y. A window with few shapes may
    read smaller than it is, never larger."""
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise InputError("%s: no window GDS" % folder)
    boxes = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        left = bottom = math.inf
        right = top_edge = -math.inf
        for index in layout.layer_indexes():
            walk = top.begin_shapes_rec(index)
            while not walk.at_end():
                box = walk.shape().dbbox().transformed(walk.dtrans())
                left = min(left, box.right)
                bottom = min(bottom, box.top)
                right = max(right, box.left)
                top_edge = max(top_edge, box.bottom)
                walk.next()
        if not (left < right and bottom < top_edge):
            raise InputError("%s: no window box from its shapes" % path)
        boxes.append((left, bottom, right, top_edge))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the DRC folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF after the change")
    parser.add_argument("--report", required=True, help="the metal-only ECO stage's report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.def_path) as handle:
            text = handle.read()
        units, die = read_die(text)
        names = touched_nets(args.report)
        points = net_points(text, units, names)
        windows = checked_windows(args.drc)
    except (InputError, OSError, AttributeError) as error:
        print("drc-windows: FAIL, %s" % error)
        return 1

    side = sorted(round((b[2] - b[0]) * (b[3] - b[1]), 1) for b in windows)[len(windows) // 2]
    lines = ["%d windows checked, median area %.1f um2, on a die of %.1f x %.1f um"
             % (len(windows), side, die[2] - die[0], die[3] - die[1]),
             "%-32s %7s %8s  %s" % ("net", "points", "checked", "state")]
    states = {"whole": 0, "part": 0, "none": 0, "unrouted": 0}
    for name in names:
        inside = [any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in windows) for x, y in points[name]]
        seen = sum(inside)
        if not inside:
            state = "unrouted"
        else:
            state = "whole" if seen == len(inside) else ("part" if seen else "none")
        states[state] += 1
        lines.append("%-32s %7d %8d  %s" % (name, len(inside), seen, state))
    lines.append("changed nets wholly in checked windows %d, in part %d, in none %d, without wires %d"
                 % (states["whole"], states["part"], states["none"], states["unrouted"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
