#!/usr/bin/env python3
"""Writes one simulation model file for the kit's cells in all three threshold flavours."""

import glob
import os
import re
import sys

# The kit ships models of the RVT cells only, and the LVT and SLVT cells
# share their function. Each model file repeats the same primitives.
# Register and latch outputs get 10 ps, so that a register behind a deeper
# clock tree in a zero-delay simulation never takes its neighbour's new value.
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cells.py OUTPUT.v")
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit("no cell models under %s" % models)
    primitives = {}
    modules = []
    for path in files + [os.path.join(models, "empty.v")]:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(REGISTER_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", match.group(0)))
    if not primitives or len(modules) < 200:
        sys.exit("the cell models were not read: %d modules, %d primitives" % (len(modules), len(primitives)))

    parts = ["`timescale 1ns/1ps"] + list(primitives.values())
    for flavour in ("R", "L", "SL"):
        parts.extend(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module) for module in modules)
    with open(sys.argv[1], "w") as handle:
        handle.write("\n\n".join(parts) + "\n")


if __name__ == "__main__":
    main()
