#!/usr/bin/env python3
"""Static IR drop of the partition and the top, each against its share and summed per rail."""

import argparse
import json
import os
import re
import sys
import tomllib

SUM_LIMIT_PCT = 2.5
POWER_NOTE = re.compile(r"^each ec_port counts with the (\S+) mW of its own run$")
ESTIMATE_NOTE = re.compile(r"^the power of .*\bec_port\b.* is only what Liberty")
DROP = re.compile(r"^([-+\d.eE]+) % \(at most ")


class InputError(Exception):
    pass


def read_report(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as handle:
            return path, json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("%s: %s" % (path, error))


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError("%s: no ir_drop_pct limit (%s)" % (path, error))


def check_of(report, path, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        raise InputError("%s: no %s check" % (path, name))
    return check


def drops(report, path):
    """{supply net: drop in percent of the supply} from the ir check's items."""
    check = check_of(report, path, "ir")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if not match:
            raise InputError("%s: ir item %s has no figure: %s" % (path, item["name"], item.get("text", "")))
        found[net] = float(match.group(1))
    if not found:
        raise InputError("%s: the ir check has no drop figure (status %s)" % (path, check.get("status")))
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        raise InputError("%s: no ir_drop_pct figure" % path)
    if abs(worst - max(found.values())) > 1e-3:
        raise InputError("%s: ir_drop_pct %.4g is not the worst net's %.4g" % (path, worst, max(found.values())))
    return found


def partition_power(top, top_path, partition, partition_path):
    """The partition's power as the top's power check counted it, against the partition's own run."""
    notes = check_of(top, top_path, "power").get("notes", [])
    counted = [POWER_NOTE.match(note) for note in notes]
    counted = [float(match.group(1)) for match in counted if match]
    if any(ESTIMATE_NOTE.match(note) for note in notes):
        raise InputError("%s: the top's power leaves the partitions' own power out" % top_path)
    if len(counted) != 1:
        raise InputError("%s: no note that each ec_port counts with its own run's power" % top_path)
    own = check_of(partition, partition_path, "power").get("figures", {}).get("power_mw", {}).get("value")
    if own is None:
        raise InputError("%s: no power_mw figure" % partition_path)
    return counted[0], float(own)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="the partition's sign-off report or its folder")
    parser.add_argument("--top", required=True, help="the top's sign-off report or its folder")
    parser.add_argument("--partition-limits", required=True, help="the partition's limits TOML")
    parser.add_argument("--top-limits", required=True, help="the top's limits TOML")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        partition_path, partition = read_report(args.partition)
        top_path, top = read_report(args.top)
        partition_limit = read_limit(args.partition_limits)
        top_limit = read_limit(args.top_limits)
        lines.append("partition: %s" % partition_path)
        lines.append("top: %s" % top_path)
        partition_drops = drops(partition, partition_path)
        top_drops = drops(top, top_path)

        lines.append("")
        lines.append("%-8s %10s %10s %10s" % ("rail", "ec_port", "top", "sum"))
        for net in sorted(set(partition_drops) | set(top_drops)):
            if net not in partition_drops or net not in top_drops:
                failures.append("%s: analysed at one level only" % net)
                continue
            total = partition_drops[net] + top_drops[net]
            lines.append("%-8s %9.3f%% %9.3f%% %9.3f%%" % (net, partition_drops[net], top_drops[net], total))
            if partition_drops[net] > partition_limit:
                failures.append("%s: ec_port %.3f%%, limit %.1f%%" % (net, partition_drops[net], partition_limit))
            if top_drops[net] > top_limit:
                failures.append("%s: top %.3f%%, limit %.1f%%" % (net, top_drops[net], top_limit))
            if total > SUM_LIMIT_PCT:
                failures.append("%s: sum %.3f%%, limit %.1f%%" % (net, total, SUM_LIMIT_PCT))
        lines.append("limits: ec_port %.1f%%, top %.1f%%, sum %.1f%%" % (partition_limit, top_limit, SUM_LIMIT_PCT))

        counted, own = partition_power(top, top_path, partition, partition_path)
        lines.append("")
        lines.append("partition power in the top's run: %.4g mW each, its own run: %.4g mW" % (counted, own))
        if abs(counted - own) > 5e-4 * own:
            failures.append("partition power: the top counts %.4g mW, the partition's run gives %.4g mW" % (counted, own))
    except InputError as error:
        failures.append("input: %s" % error)

    lines.append("")
    lines.extend("FAIL %s" % failure for failure in failures)
    lines.append("ir-sum: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
