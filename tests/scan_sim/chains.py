#!/usr/bin/env python3
"""Scan chain table of a level for the shift simulation, from its layout and stitching report."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

STITCHED = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) registers$", re.M)
PARTITION_CHAINS = 4


class ChainError(Exception):
    pass


def stitched(log):
    """{chain: (clock, length)} from the placement log's stitching report."""
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        raise ChainError(str(error))
    chains = {int(index): (clock, int(length)) for index, clock, length in STITCHED.findall(text)}
    if not chains:
        raise ChainError("%s: no stitching report" % log)
    return chains


def trace(netlist, index):
    """Registers of a chain in shift order, and the inversions on its wires."""
    chain, ended = floorplan.follow_chain(netlist, index)
    if not ended:
        raise ChainError("chain %d does not reach scan_out[%d] after %d registers" % (index, index, len(chain)))
    inversions = 0
    previous = ("PIN", "scan_in[%d]" % index)
    for inst in chain + ["PIN"]:
        pin = "SI" if inst != "PIN" else "scan_out[%d]" % index
        driver, inverted = netlist.source(inst, pin, inverted=True)
        if driver != previous:
            raise ChainError("chain %d: %s/%s is driven by %s" % (index, inst, pin, driver))
        inversions += inverted
        previous = (inst, "QN")
    return chain, inversions


def level_chains(design_def, log, lefs):
    """{chain: (length, inverted)}: every SDFH register inverts, and so may a wire."""
    netlist = floorplan.Netlist(floorplan.read_def(design_def), floorplan.read_lef(lefs))
    table = {}
    for index, (clock, length) in sorted(stitched(log).items()):
        chain, inversions = trace(netlist, index)
        if len(chain) != length:
            raise ChainError("chain %d: %d registers in the layout, %d stitched" % (index, len(chain), length))
        table[index] = (length, (length + inversions) % 2 == 1, clock)
    return netlist, table


def top_chains(args, lefs):
    netlist, table = level_chains(args.top_def, args.top_log, lefs)
    _, partition = level_chains(args.partition_def, args.partition_log, lefs)
    for port in range(4):
        instance = "u_port%d" % port
        for chain in range(PARTITION_CHAINS):
            index = PARTITION_CHAINS * port + chain
            driver, into = netlist.source(instance, "scan_in[%d]" % chain, inverted=True)
            if driver != ("PIN", "scan_in[%d]" % index):
                raise ChainError("%s/scan_in[%d] is driven by %s" % (instance, chain, driver))
            driver, out = netlist.source("PIN", "scan_out[%d]" % index, inverted=True)
            if driver != (instance, "scan_out[%d]" % chain):
                raise ChainError("scan_out[%d] is driven by %s" % (index, driver))
            length, inverted, clock = partition[chain]
            table[index] = (length, inverted ^ into ^ out, "%s in %s" % (clock, instance))
    return table


def rewire(netlist_in, netlist_out, design_def, lefs, index, position, source):
    """Copy of a netlist in which one register of a chain takes SI from another register's QN."""
    netlist = floorplan.Netlist(floorplan.read_def(design_def), floorplan.read_lef(lefs))
    chain, _ = trace(netlist, index)
    target, driver = chain[position], chain[source]
    with open(netlist_in) as handle:
        text = handle.read()

    def statement(name):
        match = re.search(r"^\s*\w+\s+\\?%s\s*\((.*?)\);" % re.escape(name), text, re.S | re.M)
        if not match:
            raise ChainError("%s not found in %s" % (name, netlist_in))
        return match

    qn = re.search(r"\.QN\(([^()]*)\)", statement(driver).group(1))
    if not qn:
        raise ChainError("QN of %s not found" % driver)
    found = statement(target)
    body, count = re.subn(r"\.SI\([^()]*\)", lambda _: ".SI(%s)" % qn.group(1), found.group(1))
    if count != 1:
        raise ChainError("SI of %s not found" % target)
    with open(netlist_out, "w") as handle:
        handle.write(text[:found.start(1)] + body + text[found.end(1):])
    print("chain %d: SI of %s (register %d) now from the QN of %s (register %d)" %
          (index, target, position, driver, source))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-log", required=True, help="the partition's placement log")
    parser.add_argument("--top-def", help="the top's DEF; without it, the partition's table")
    parser.add_argument("--top-log", help="the top's placement log")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views")
    parser.add_argument("--out", required=True, help="SystemVerilog include with the table")
    parser.add_argument("--rewire", nargs=5, metavar=("NETLIST", "COPY", "CHAIN", "POSITION", "SOURCE"),
                        help="write a copy of the partition netlist with one SI moved, for a failing case")
    args = parser.parse_args()

    try:
        kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(kit, "*.lef"))) + args.lef
        if args.rewire:
            netlist_in, netlist_out, index, position, source = args.rewire
            rewire(netlist_in, netlist_out, args.partition_def, lefs, int(index), int(position), int(source))
        if args.top_def:
            table = top_chains(args, lefs)
        else:
            _, table = level_chains(args.partition_def, args.partition_log, lefs)
    except (ChainError, floorplan.InputError, OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print("ERROR %s" % error)
        return 1

    indexes = sorted(table)
    if indexes != list(range(len(indexes))):
        print("ERROR chains %s are not numbered from 0" % indexes)
        return 1
    with open(args.out, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(indexes))
        handle.write("localparam int LONGEST = %d;\n" % max(table[i][0] for i in indexes))
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(table[i][0]) for i in indexes))
        handle.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(int(table[i][1])) for i in indexes))
    for index in indexes:
        length, inverted, clock = table[index]
        print("chain %d: %d registers on %s, %s" % (index, length, clock, "inverting" if inverted else "not inverting"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
