#!/usr/bin/env python3
"""Placed standard cells of the whole block from the sign-off runs of both levels."""

import argparse
import json
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder or report")
    parser.add_argument("--top", required=True, help="the top's sign-off folder or report")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--max", type=int, required=True, help="most placed cells of the block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        partition_path, partition = placed_cells(args.partition)
        top_path, top = placed_cells(args.top)
    except InputError as error:
        lines.append("FAIL input: %s" % error)
        status = 1
    else:
        total = args.instances * partition + top
        lines.append("partition %s: %d placed cells" % (partition_path, partition))
        lines.append("top %s: %d placed cells" % (top_path, top))
        verdict = "PASS" if total <= args.max else "FAIL"
        lines.append("%s block: %d x %d + %d = %d placed cells (at most %d)"
                     % (verdict, args.instances, partition, top, total, args.max))
        status = 0 if verdict == "PASS" else 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
