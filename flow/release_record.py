#!/usr/bin/env python3
"""Release record of the full-chip runs: commit, tools, bitstream hashes, clocks, utilization, crossings."""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def command_line(args):
    try:
        return subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              check=False).stdout.strip().splitlines()[0]
    except (OSError, IndexError):
        return "not found"


def parse_summary(path):
    text = path.read_text()
    clocks, utilization, hold = {}, {}, None
    section = None
    for line in text.splitlines():
        if not line.startswith(" "):
            section = line.strip()
            continue
        if section == "Clocks":
            match = re.match(r"\s+(\S+)\s+([\d.]+) MHz for\s+([\d.]+) MHz\s+(met|FAILED)$", line)
            if not match:
                raise SystemExit(f"{path}: unparsed clock line: {line!r}")
            clocks[match[1]] = (float(match[2]), float(match[3]), match[4])
        elif section == "Utilization":
            match = re.match(r"\s+(\S+)\s+(\d+) of\s+(\d+)", line)
            if not match:
                raise SystemExit(f"{path}: unparsed utilization line: {line!r}")
            utilization[match[1]] = (int(match[2]), int(match[3]))
        elif section == "Hold":
            hold = line.strip()
    if not clocks or not utilization or hold is None:
        raise SystemExit(f"{path}: clocks, utilization or hold section missing")
    return clocks, utilization, hold


def parse_crossings(path):
    lines = path.read_text().splitlines()
    last = lines[-1] if lines else ""
    match = re.match(r"(\d+) crossing paths, (\d+) failures$", last)
    if not match:
        raise SystemExit(f"{path}: no crossing summary line")
    return int(match[1]), int(match[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=Path, help="full-chip flow folder")
    parser.add_argument("--run", action="append", required=True, help="run folder name, for example g8_s1")
    parser.add_argument("--release", action="append", default=[], help="runs whose bitstream is released")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], stdout=subprocess.PIPE, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], stdout=subprocess.PIPE,
                           text=True, check=True).stdout.strip()
    netlist = args.flow / "synth" / "marettimo.json"
    if not netlist.exists():
        raise SystemExit(f"missing netlist {netlist}")

    out = [f"commit {commit}{' with uncommitted changes' if dirty else ''}",
           f"yosys: {command_line(['yosys', '-V'])}",
           f"nextpnr-ecp5: {command_line(['nextpnr-ecp5', '--version'])}",
           f"netlist sha256 {sha256(netlist)}", ""]

    failures = []
    rows = []
    for run in args.run:
        folder = args.flow / run
        summary = folder / "summary.txt"
        crossings = folder / "crossings.txt"
        bitstream = folder / "marettimo.bit"
        for needed in (summary, crossings):
            if not needed.exists():
                raise SystemExit(f"{run}: missing {needed.name}")
        clocks, utilization, hold = parse_summary(summary)
        paths, crossing_failures = parse_crossings(crossings)
        met = all(state == "met" for _, _, state in clocks.values())
        hold_met = hold == "no hold violation reported"
        bit = sha256(bitstream) if bitstream.exists() else "none"
        rows.append((run, clocks, utilization, hold, paths, crossing_failures, bit))
        if run in args.release and not (met and hold_met and crossing_failures == 0 and bitstream.exists()):
            failures.append(run)

    names = sorted(rows[0][1])
    out.append("| Clock | Target | " + " | ".join(run for run, *_ in rows) + " |")
    out.append("|---|---|" + "---|" * len(rows))
    for name in names:
        target = rows[0][1][name][1]
        cells = []
        for _, clocks, *_ in rows:
            fmax, _, state = clocks.get(name, (0.0, 0.0, "missing"))
            cells.append(f"{fmax:.2f}" if state == "met" else f"**{fmax:.2f}**")
        out.append(f"| {name} | {target:.0f} | " + " | ".join(cells) + " |")
    out.append("| hold | | " + " | ".join("met" if hold == "no hold violation reported" else "**violated**"
                                           for _, _, _, hold, *_ in rows) + " |")
    out.append("| crossings | | " + " | ".join(f"{row[4]} paths, {row[5]} over" for row in rows) + " |")
    out.append("")
    run, _, utilization, *_ = rows[0]
    out.append("Utilization (" + run + "): " + ", ".join(f"{name} {used} of {total}"
                                                        for name, (used, total) in utilization.items()))
    out.append("")
    for run, *_, bit in rows:
        out.append(f"{run} bitstream sha256 {bit}")
    out.append("")
    out.append("released runs: " + ", ".join(args.release) + (f"; not met: {', '.join(failures)}" if failures else "; all met"))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
