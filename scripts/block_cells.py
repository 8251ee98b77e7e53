#!/usr/bin/env python3
"""Placed standard cells of the whole block from the sign-off runs of both levels."""

import argparse
import json
import os
import re
import sys


class InputError(Exception):
    pass


def placed_cells(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("%s: %s" % (path, error))
    value = report.get("figures", {}).get("placed_cells")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError("%s: no placed_cells figure" % path)
    return path, int(value)


# The level's spare report from the final stage of the layout. A report of
# a metal-only ECO also counts the used spares, and one without that line
# has every spare left.
def spare_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("%s: %s" % (path, error))
    found = re.findall(r"^spare cells (\d+)$", text, re.MULTILINE)
    if len(found) != 1:
        raise InputError("%s: no spare cells line" % path)
    used = re.findall(r"^spare cells used (\d+)$", text, re.MULTILINE)
    if len(used) > 1 or len(used) != len(re.findall(r"^spare cells used\b", text, re.MULTILINE)):
        raise InputError("%s: cannot read its spare cells used line" % path)
    spares = int(found[0])
    if used and int(used[0]) > spares:
        raise InputError("%s: %d spare cells used, more than its %d spare cells" % (path, int(used[0]), spares))
    return spares, int(used[0]) if used else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder or report")
    parser.add_argument("--top", required=True, help="the top's sign-off folder or report")
    parser.add_argument("--partition-spares", required=True, help="the partition's spare report")
    parser.add_argument("--top-spares", required=True, help="the top's spare report")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--max", type=int, required=True, help="most placed cells of the block, spares included")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        partition_path, partition = placed_cells(args.partition)
        top_path, top = placed_cells(args.top)
        partition_spares, partition_used = spare_cells(args.partition_spares)
        top_spares, top_used = spare_cells(args.top_spares)
        for name, cells, spares in (("partition", partition, partition_spares), ("top", top, top_spares)):
            if spares > cells:
                raise InputError("%s: %d spare cells, more than its %d placed cells" % (name, spares, cells))
    except InputError as error:
        lines.append("FAIL input: %s" % error)
        status = 1
    else:
        total = args.instances * partition + top
        spares = args.instances * partition_spares + top_spares
        lines.append("partition %s: %d placed cells, %d of them spares (%s)"
                     % (partition_path, partition, partition_spares, args.partition_spares))
        lines.append("top %s: %d placed cells, %d of them spares (%s)" % (top_path, top, top_spares, args.top_spares))
        lines.append("logic: %d x %d + %d = %d placed cells"
                     % (args.instances, partition - partition_spares, top - top_spares, total - spares))
        line = "spares: %d x %d + %d = %d placed cells" % (args.instances, partition_spares, top_spares, spares)
        if partition_used is not None or top_used is not None:
            used = args.instances * (partition_used or 0) + (top_used or 0)
            line += ", of them %d used and %d left" % (used, spares - used)
        lines.append(line)
        verdict = "PASS" if total <= args.max else "FAIL"
        lines.append("%s block: %d x %d + %d = %d placed cells with spares (at most %d)"
                     % (verdict, args.instances, partition, top, total, args.max))
        status = 0 if verdict == "PASS" else 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
