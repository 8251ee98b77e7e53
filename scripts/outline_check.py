#!/usr/bin/env python3
"""Outline targets on the routed partition and the top's channels."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402


class Findings(floorplan.Report):
    """Keeps the floorplan check's results by name instead of printing them."""

    def __init__(self):
        super().__init__()
        self.results = {}

    def check(self, name, passed, detail):
        self.results[name] = (bool(passed), detail)


def partition_outline(args, macros, lines, failures):
    design = floorplan.read_def(args.partition)
    settings = floorplan.read_settings(args.partition_setup)
    findings = Findings()
    floorplan.check_partition(findings, floorplan.TARGETS["ec_port"], settings, design, design, macros)

    passed, detail = findings.results["outline"]
    lines.append("partition outline: %s" % detail)
    if not passed:
        failures.append("partition outline: %s" % detail)

    # the same count of cells, taps and fill aside, plus macros over the core
    passed, detail = findings.results["utilization"]
    figure = re.match(r"([\d.]+)% of the core", detail)
    if not figure:
        raise floorplan.InputError("utilization not read from '%s'" % detail)
    low, high = floorplan.TARGETS["ec_port"]["utilization"]
    lines.append("partition utilization: %s%% of the core (target %.0f to %.0f)" % (figure.group(1), low, high))
    if not passed:
        failures.append("partition utilization: %s%%, target %.0f to %.0f" % (figure.group(1), low, high))


def top_channels(args, macros, lines, failures):
    design = floorplan.read_def(args.top)
    components = design["components"]
    partitions = sorted((name for name, c in components.items() if c["master"] == "ec_port"),
                        key=lambda name: components[name]["at"][0] if components[name]["at"] else 0.0)
    if len(partitions) != 4:
        raise floorplan.InputError("%d partitions in %s, not 4" % (len(partitions), args.top))
    unplaced = [name for name in partitions if components[name]["at"] is None]
    if unplaced:
        raise floorplan.InputError("%s is not placed" % unplaced[0])
    boxes = [floorplan.bbox(components[name], macros) for name in partitions]
    limit = floorplan.TARGETS["soldotna_ec"]["channel_um"]
    for (west, west_box), (east, east_box) in zip(zip(partitions, boxes), zip(partitions[1:], boxes[1:])):
        width = east_box[0] - west_box[2]
        lines.append("channel %s to %s: %.2f um (at most %.0f)" % (west, east, width, limit))
        if width < 0 or width > limit:
            failures.append("channel %s to %s: %.2f um, limit %.0f um" % (west, east, width, limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--partition-setup", required=True, help="the partition's setup.tcl")
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--top-stage", default="final", help="stage of the top's DEF, for the report")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["partition: %s" % args.partition, "top: %s (%s stage)" % (args.top, args.top_stage), ""]
    failures = []
    try:
        kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(kit, "*.lef")))
        if not lefs:
            raise floorplan.InputError("no LEF found under %s" % kit)
        if not os.path.exists(args.lef):
            raise floorplan.InputError("no such LEF: %s" % args.lef)
        macros = floorplan.read_lef(lefs + [args.lef])
        partition_outline(args, macros, lines, failures)
        top_channels(args, macros, lines, failures)
    except (floorplan.InputError, AttributeError, KeyError, ValueError, TypeError) as error:
        failures.append("input: %s" % error)

    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("outline-check: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
