#!/usr/bin/env python3
"""Prove a mutant copy of one unit equal to the same unit of rtl/ with Yosys and ABC.

Both copies are flattened with every register brought out as an output, and a
wrapper asserts in every cycle that each output and each register is equal in
the two copies, except the register bits named with --apart. The lemma file
adds assertions about those bits, which the proof must also show, and may
define signals that --drive uses. Every register and latch starts at zero.
Exit 0 only for a proof; a difference or a failed lemma exits 1, no answer
exits 2, and a tool or argument error exits 3, so that a run that could not be
made never reads as a difference.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(3)


def run(command, log, cwd):
    with open(os.path.join(cwd, log), "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def source_paths(files, rtl):
    paths = []
    for name in files:
        if os.path.isfile(os.path.join(HERE, name)):
            paths.append(os.path.join(HERE, name))
        else:
            paths.append(os.path.join(rtl, name))
    return paths


def build_copy(name, top, paths, shown, out):
    # register outputs get names that Verilog takes without escapes
    script = (f"read_slang {' '.join(paths)} --top {top} --ignore-assertions; proc; flatten; "
              f"tee -q -o {name}.outputs select -list o:*; "
              f"delete t:free_source; hierarchy -top {top}; expose -input w:*free_word; memory_map; setundef -zero -init; "
              "opt_clean; "
              f"expose w:*compare_* {' '.join('w:' + wire for wire in shown)}; expose -dff; rename -unescape; "
              f"rename {top} {name}; write_rtlil {name}.il; write_json {name}.json")
    if run(["yosys", "-q", "-p", script], f"{name}.log", out) != 0:
        fail(f"{name}: yosys failed, see {out}/{name}.log")
    with open(os.path.join(out, f"{name}.json")) as handle:
        module = json.load(handle)["modules"][name]
    ports = {port: (entry["direction"], len(entry["bits"])) for port, entry in module["ports"].items()}
    with open(os.path.join(out, f"{name}.outputs")) as handle:
        outputs = {line.strip().split("/", 1)[1] for line in handle if "/" in line}
    return ports, outputs


def apart_masks(items, ports, outputs):
    masks = {}
    for item in items:
        match = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\d+)(?::(\d+))?\])?", item)
        if not match or match.group(1) not in ports or match.group(1) in outputs:
            fail(f"--apart {item}: not a register of the unit")
        port = match.group(1)
        width = ports[port][1]
        if match.group(2) is None:
            low, high = 0, width - 1
        else:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) else high
        masks[port] = masks.get(port, 0) | (((1 << (high - low + 1)) - 1) << low)
    return masks


def write_wrapper(path, ports, masks, lemmas, drives, copies):
    lines = ["`default_nettype none", "", "module pair ("]
    inputs = [port for port, (direction, _) in ports.items() if direction == "input"]
    lines.append(",\n".join(f"  input wire [{ports[port][1] - 1}:0] {port}" for port in inputs))
    lines.append(");")
    lines.append("")
    outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
    for port in outputs:
        width = ports[port][1]
        for copy in copies:
            lines.append(f"  wire [{width - 1}:0] {copy}_{port};")
    lines.append("")
    if lemmas:
        with open(lemmas) as handle:
            lines.append(handle.read())
    for port, expression in drives.items():
        lines.append(f"  wire [{ports[port][1] - 1}:0] driven_{port} = {expression};")
    lines.append("")
    for copy in copies:
        connections = [f"    .{port}({'driven_' + port if port in drives else port})" for port in inputs]
        connections += [f"    .{port}({copy}_{port})" for port in outputs]
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  always @* begin")
    for port in outputs if len(copies) == 2 else []:
        width = ports[port][1]
        if port in masks:
            keep = ((1 << width) - 1) & ~masks[port]
            if keep:
                lines.append(f"    assert ((gold_{port} & {width}'h{keep:x}) == (gate_{port} & {width}'h{keep:x}));")
        else:
            lines.append(f"    assert (gold_{port} == gate_{port});")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_model(out, copies, multiclock):
    # single clock: every flip-flop becomes an AIGER latch on the one clock
    clocks = "clk2fflogic; setundef -zero -init; " if multiclock else ""
    # Start values are set before any optimization, which may otherwise pick
    # a constant for a register whose start is undefined.
    script = ("".join(f"read_rtlil {copy}.il; " for copy in copies) + "read_verilog -formal pair.sv; hierarchy -top pair; "
              "proc; flatten; memory_map; setundef -zero -init; opt_clean; delete t:$scopeinfo; "
              f"{clocks}async2sync; opt -fast; techmap; opt -fast; dffunmap; aigmap; "
              "setundef -zero -init; setundef -zero; opt_clean; write_aiger -zinit -ywmap pair.ywa pair.aig")
    if run(["yosys", "-q", "-p", script], "model.log", out) != 0:
        fail(f"model: yosys failed, see {out}/model.log")


def abc(out, log, commands, seconds):
    try:
        with open(os.path.join(out, log), "w") as handle:
            subprocess.run(["yosys-abc", "-c", commands], cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=seconds)
    except subprocess.TimeoutExpired:
        pass
    with open(os.path.join(out, log), errors="replace") as handle:
        return handle.read()


def first_failure(out):
    # a short search on the separate assertions names the one that fails first
    log = abc(out, "first.log", "read_aiger pair.aig; fold; strash; bmc3 -T 120", 180)
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", log)
    if not match:
        return "assertion not named within 120 s"
    with open(os.path.join(out, "pair.ywa")) as handle:
        asserts = json.load(handle)["asserts"]
    return f"{' '.join(asserts[int(match.group(1))])} in frame {match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch", help="mutant patch, or - for none")
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("files", nargs="+", help="paths below rtl/, or files of tests/mutants")
    parser.add_argument("--apart", action="append", default=[], help="register bits left out, NAME or NAME[H:L]")
    parser.add_argument("--alone", action="store_true", help="one copy, the patched one or rtl/, and the lemmas")
    parser.add_argument("--show", action="append", default=[], help="internal wire brought out for the lemmas")
    parser.add_argument("--lemmas", help="assertions added to the wrapper")
    parser.add_argument("--drive", action="append", default=[],
                        help="INPUT=EXPRESSION, an input of both copies limited to what the partition gives it")
    parser.add_argument("--multiclock", action="store_true", help="several clocks, a clock gate or latches")
    parser.add_argument("--seconds", type=int, default=900, help="limit of each search")
    parser.add_argument("--search", type=int, metavar="FRAMES",
                        help="look only for a difference in so many frames, as a bad patch needs")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    copies = ["gold"] if args.alone else ["gold", "gate"]
    if args.patch == "-":
        os.makedirs(out, exist_ok=True)
    else:
        prepare = subprocess.run([os.path.join(HERE, "prepare.sh"), os.path.abspath(args.patch), out], cwd=ROOT)
        if prepare.returncode != 0:
            return 3

    # alone, the one copy is rtl/ or the patched copy
    gold_rtl = os.path.join(out if args.alone and args.patch != "-" else ROOT, "rtl")
    gold_ports, outputs = build_copy("gold", args.top, source_paths(args.files, gold_rtl), args.show, out)
    if len(copies) == 2:
        gate_ports, _ = build_copy("gate", args.top, source_paths(args.files, os.path.join(out, "rtl")), args.show, out)
        if gold_ports != gate_ports:
            fail("the two copies have different ports or registers")

    lemmas = os.path.abspath(args.lemmas) if args.lemmas else None
    drives = dict(item.split("=", 1) for item in args.drive)
    for port in drives:
        if gold_ports.get(port, ("", 0))[0] != "input":
            fail(f"--drive {port}: no such input")
    write_wrapper(os.path.join(out, "pair.sv"), gold_ports, apart_masks(args.apart, gold_ports, outputs), lemmas, drives,
                  copies)
    write_model(out, copies, args.multiclock)
    if len(copies) == 2:
        compared = sum(width for direction, width in gold_ports.values() if direction == "output")
        print(f"{args.top}: {compared} bits of outputs and registers compared a copy, {len(args.apart)} apart")
    else:
        print(f"{args.top}: the lemmas on {'rtl/' if args.patch == '-' else 'the patched copy'} alone")

    # every assertion is one bad output and the clock's own constraint is folded in
    started = time.time()
    prepare_abc = "read_aiger pair.aig; fold; strash; orpos; print_stats; &get; &scorr; &put; print_stats"
    if args.search:
        log = abc(out, "bmc.log", f"read_aiger pair.aig; fold; strash; orpos; bmc3 -F {args.search}", args.seconds)
        match = re.search(r"was asserted in frame (\d+)", log)
        if match:
            print(f"{args.top}: differs or a lemma fails in frame {match.group(1)} ({time.time() - started:.0f} s)")
            return 1
        print(f"{args.top}: no difference in {args.search} frames ({time.time() - started:.0f} s)")
        return 2

    log = abc(out, "dprove.log", f"{prepare_abc}; dprove -r -m -j -F 2 -V 0 -A 8 -E 500", args.seconds + 60)
    if "Networks are equivalent" in log:
        print(f"{args.top}: proved by dprove in {time.time() - started:.0f} s")
        return 0
    if re.search(r"NOT EQUIVALENT|not equivalent", log):
        print(f"{args.top}: differs or a lemma fails (dprove, {time.time() - started:.0f} s), "
              f"first {first_failure(out)}")
        return 1

    started = time.time()
    log = abc(out, "pdr.log", f"{prepare_abc}; pdr -T {args.seconds}", args.seconds + 60)
    if "Property proved" in log:
        print(f"{args.top}: proved by pdr in {time.time() - started:.0f} s")
        return 0
    if "was asserted" in log:
        print(f"{args.top}: differs or a lemma fails (pdr, {time.time() - started:.0f} s), "
              f"first {first_failure(out)}")
        return 1
    print(f"{args.top}: undecided after {args.seconds} s of pdr")
    return 2


if __name__ == "__main__":
    sys.exit(main())
