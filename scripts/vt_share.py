#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the whole design."""

import argparse
import re
import sys

LIMIT_PCT = 35.0
COPIES = 4
FLAVOURS = ("SL", "L", "R")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PARTITION = "ec_port"
SRAM = "fakeram_256x128"


class InputError(Exception):
    pass


def count_cells(path):
    """Cells of each threshold flavour in a DEF, fill, taps and macros aside."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("%s: no COMPONENTS section" % path)
    declared = int(section.group(1))
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    counts = dict.fromkeys(FLAVOURS + ("physical", "sram", "partition"), 0)
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError("%s: component not read: %s" % (path, statement[:80]))
        master = words[2]
        flavour = CELL.search(master)
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif master == SRAM:
            counts["sram"] += 1
        elif master == PARTITION:
            counts["partition"] += 1
        elif flavour:
            counts[flavour.group(1)] += 1
        else:
            raise InputError("%s: no threshold flavour in master %s" % (path, master))
    if len(statements) != declared:
        raise InputError("%s: %d components read, %d declared" % (path, len(statements), declared))
    return counts


def row(name, counts):
    cells = sum(counts[f] for f in FLAVOURS)
    share = 100.0 * counts["SL"] / cells if cells else float("nan")
    return cells, share, "%-30s %8d %8d %8d %8d %8.1f%%" % (name, cells, counts["SL"], counts["L"], counts["R"], share)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--top-stage", default="final", help="stage of the top's DEF, for the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        partition = count_cells(args.partition)
        top = count_cells(args.top)
        if top["partition"] != COPIES or partition["partition"] != 0:
            raise InputError("%s: %d partitions, not %d" % (args.top, top["partition"], COPIES))
    except InputError as error:
        failures.append("input: %s" % error)
    else:
        total = {f: COPIES * partition[f] + top[f] for f in FLAVOURS}
        lines.append("partition: %s" % args.partition)
        lines.append("top: %s (%s stage)" % (args.top, args.top_stage))
        lines.append("")
        lines.append("%-30s %8s %8s %8s %8s %9s" % ("level", "cells", "SLVT", "LVT", "RVT", "SLVT"))
        rows = [("ec_port", partition), ("soldotna_ec, own cells", top),
                ("design, %d x ec_port and top" % COPIES, total)]
        for name, counts in rows:
            cells, share, text = row(name, counts)
            lines.append(text)
            if cells == 0:
                failures.append("%s: no cells counted" % name)
            elif share > LIMIT_PCT:
                failures.append("%s: SLVT %.1f%% of %d cells, limit %.0f%%" % (name, share, cells, LIMIT_PCT))
        lines.append("")
        lines.append("Fill, tap and decap cells, SRAMs and partitions are not counted.")

    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("vt-share: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
