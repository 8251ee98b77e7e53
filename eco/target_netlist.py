#!/usr/bin/env python3
"""Target netlist of a functional ECO: the resynthesized netlist with the scan chains of the routed one.

The routed netlist's registers are scan flops on stitched chains, while synthesis
writes plain flops. Every register that both netlists have takes the routed
master and the routed chain order, so that the layout keeps its chains; new
registers are stitched in after a register of the routed chains.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master = match.group(2)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(3).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        found[name] = {"master": master, "pins": pins, "span": match.span(), "indent": match.group(1)}
    return found


def drivers(cells):
    by_net = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in ("QN", "Q", "Y") and net:
                by_net[net] = (name, pin)
    return by_net


def chain_source(net, cells, by_net):
    """Register or port behind a scan input, through buffers and inverter pairs."""
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        if re.fullmatch(r"scan_in\[\d+\]", net) or net in by_net and by_net[net][1] == "QN":
            if inverted:
                raise SystemExit(f"scan net {net} reaches its source through an odd number of inverters")
            return net if net.startswith("scan_in") else by_net[net][0]
        if net not in by_net:
            raise SystemExit(f"scan net {net} has no driver")
        name, pin = by_net[net]
        cell = cells[name]
        if INVERTER.match(cell["master"]):
            inverted = not inverted
        elif not BUFFER.match(cell["master"]):
            raise SystemExit(f"scan net {net} is driven by {cell['master']} {name}")
        net = cell["pins"]["A"]
    raise SystemExit(f"scan net {net} runs in a loop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--after", required=True, help="routed register after which new registers join its chain")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    routed_text = open(args.routed).read()
    synth_text = open(args.synth).read()
    routed = instances(routed_text)
    synth = instances(synth_text)
    routed_drivers = drivers(routed)

    # the routed chains: each scan flop's predecessor, and the register behind each scan output
    scan_flops = {name: cell for name, cell in routed.items() if cell["master"].startswith("SDFH")}
    predecessor = {name: chain_source(cell["pins"]["SI"], routed, routed_drivers) for name, cell in scan_flops.items()}
    outputs = {}
    for name, cell in routed.items():
        net = cell["pins"].get("Y", "")
        if re.fullmatch(r"scan_out\[\d+\]", net):
            outputs[net] = chain_source(cell["pins"]["A"], routed, routed_drivers)

    kept = [name for name in scan_flops if name in synth]
    lost = [name for name in scan_flops if name not in synth]
    if lost:
        raise SystemExit(f"{len(lost)} routed scan flops are gone from the new netlist, such as {lost[:3]}")
    added = sorted(name for name, cell in synth.items()
                   if re.match(r"DFFHQN", cell["master"]) and name not in routed)
    if args.after not in scan_flops:
        raise SystemExit(f"{args.after} is no scan flop of the routed netlist")

    # new registers follow the given one; its successor, or the scan output, follows the last
    successor = [name for name, source in predecessor.items() if source == args.after]
    tail = [port for port, source in outputs.items() if source == args.after]
    if len(successor) + len(tail) != 1:
        raise SystemExit(f"{args.after} is followed by {successor + tail}")
    order = [args.after] + added
    for first, second in zip(order, order[1:]):
        predecessor[second] = first
    if successor:
        predecessor[successor[0]] = order[-1]
    else:
        outputs[tail[0]] = order[-1]

    def output_net(source):
        if source.startswith("scan_in"):
            return source
        return synth[source]["pins"]["QN"]

    # rewrite the synthesized instances, from the last so that spans stay valid
    edits = []
    for name in kept + added:
        cell = synth[name]
        master = scan_flops[name]["master"] if name in scan_flops else re.sub(r"^DFFHQN(x\d)", r"SDFH\1", cell["master"])
        start, end = cell["span"]
        text = synth_text[start:end]
        text = text.replace(cell["master"], master, 1)
        si = output_net(predecessor[name])
        si = si + " " if si.startswith("\\") else si
        body_end = text.rindex(")")
        text = text[:body_end].rstrip() + f",\n    .SE({args.enable}),\n    .SI({si})\n  " + text[body_end:]
        edits.append((start, end, text))
    for port, source in outputs.items():
        buffers = [name for name, cell in synth.items() if cell["pins"].get("Y") == port]
        if len(buffers) != 1:
            raise SystemExit(f"{port} has {len(buffers)} drivers in the new netlist")
        cell = synth[buffers[0]]
        start, end = cell["span"]
        text = synth_text[start:end]
        net = output_net(source)
        text = re.sub(r"\.A\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda m: f".A({net}{' ' if net.startswith(chr(92)) else ''})", text, count=1)
        edits.append((start, end, text))
    for start, end, text in sorted(edits, reverse=True):
        synth_text = synth_text[:start] + text + synth_text[end:]
    open(args.out, "w").write(synth_text)

    with open(args.report, "w") as report:
        report.write(f"scan flops kept on their chains: {len(kept)}\n")
        report.write(f"registers added: {len(added)}, stitched after {args.after}\n")
        for port in sorted(outputs):
            report.write(f"{port} from {outputs[port]}\n")
        for name in added:
            report.write(f"added {name}\n")
    print(f"target: {len(kept)} scan flops kept, {len(added)} registers added after {args.after}")


if __name__ == "__main__":
    sys.exit(main())
