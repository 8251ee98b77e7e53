#!/usr/bin/env python3
"""Write an eqcheck job: a netlist against the RTL reference, or against a netlist proved equal to it."""

import argparse
import pathlib
import re
import shutil


def without_scan_outputs(path, top):
    text = pathlib.Path(path).read_text()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"module {top} not found in {path}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise SystemExit(f"{path}: {top} has no port scan_out")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{path}: no single declaration of scan_out")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="job folder; the reference is already in WORK/in")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--golden", help="a netlist already proved equal to the RTL, compared register by register")
    parser.add_argument("--ignore", action="append", default=[], help="cells that carry no logic")
    parser.add_argument("--boxes", help="black-box stubs for the modules that both netlists leave undefined")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="a library clock gate may stand for the load enable of its registers")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    inputs = work / "in"

    # scan outputs are rewired by the chains, so the netlist copies keep them as plain wires
    (inputs / "net.v").write_text(without_scan_outputs(args.netlist, args.top))
    if args.golden:
        (inputs / "golden.v").write_text(without_scan_outputs(args.golden, args.top))

    if args.hints:
        shutil.copytree(args.hints, inputs / "stages", dirs_exist_ok=True)
    if args.boxes:
        shutil.copyfile(args.boxes, inputs / "boxes.v")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    if args.golden:
        # placed against synthesized: registers keep their names, so they pair one to one
        boxes = ", 'in/boxes.v'" if args.boxes else ""
        lines = ["input_paths:", f"  - ['in/golden.v'{boxes}]", f"  - ['in/net.v'{boxes}]"]
    else:
        lines = ["input_paths:", "  - ['in/ref.v', 'in/ref.v.boxes']", "  - ['in/net.v', 'in/ref.v.boxes']"]
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"clock: {quoted(args.clock)}",
        # several asynchronous clocks: crossings are left to the sign-off's crossing check
        "control_rule: off",
        "constants: {scan_en: 0}",
        "threads: 4",
        "budget_wall_s: 1800",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if not args.golden:
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    if args.ignore:
        lines.append(f"ignored_cells: {quoted(args.ignore)}")
    if args.hints:
        lines.append("hints: ['in/stages']")
    if args.gates_as_enables:
        lines.append("clock_gates: as_enables")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
