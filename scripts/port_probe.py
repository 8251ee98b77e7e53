#!/usr/bin/env python3
"""Run the partition probe cases and judge their summaries."""
import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"^SUMMARY (\S+) (.*) errors (\d+) notes (\d+)$")


def run_case(sim, files, top, out, line):
    words = line.split()
    name, extra = words[0], words[1:]
    log = out / f"{name}.log"
    command = shlex.split(sim) + ["-f", str(files), "--top", top, "--seed", "1", f"+case={name}"] + extra
    with open(log, "w") as channel:
        try:
            status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=1500).returncode
        except subprocess.TimeoutExpired:
            return name, None, "time-out"
    summary = None
    for text in log.read_text(errors="replace").splitlines():
        match = SUMMARY.match(text.strip())
        if match and match.group(1) == name:
            summary = match
    if status != 0:
        return name, summary, f"status {status}"
    if summary is None:
        return name, None, "no summary line"
    return name, summary, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, up to its file list")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [text.strip() for text in open(args.cases) if text.strip() and not text.startswith("#")]
    if not lines:
        sys.exit("port probe: no cases listed")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda line: run_case(args.sim, args.files, args.top, out, line), lines))

    failed = 0
    report = []
    for name, summary, problem in results:
        if problem is None and int(summary.group(3)) > 0:
            problem = f"{summary.group(3)} errors"
        figures = f"{summary.group(2)} errors {summary.group(3)} notes {summary.group(4)}" if summary else ""
        verdict = "FAIL" if problem else "PASS"
        failed += bool(problem)
        report.append(f"{verdict} {name} {figures}" + (f" ({problem})" if problem else ""))
    report.append(f"port probe: {len(results) - failed} of {len(results)} cases passed")
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
