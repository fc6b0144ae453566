#!/usr/bin/env python3
"""Tables of slot use, buffer reads, FIFO peaks, latency and the reference result from one rate run log."""
import re
import sys

PHASE = re.compile(r"^rates (.+?): (\d+) ns, (\d+) core cycles, write slots ([\d.]+) %, "
                   r"read slots ([\d.]+) %, (\d+) frames out(?:, ([\d.]+) Gb/s of frames)?$")
DR8_PHASE = re.compile(r"^dr8 (.+?): write slots ([\d.]+) %, read slots ([\d.]+) % over (\d+) core cycles, "
                       r"([\d.]+) Gb/s of frames out$")
FIFO = re.compile(r"^fifo peak (\d+) of (\d+): tb_top\.dut\.(.+)\.fifo_monitor$")
PEAK = re.compile(r"^slot peak over (\d+) core cycles: write ([\d.]+) %, read ([\d.]+) %, "
                  r"longest write run (\d+) cycles$")
LATENCY = re.compile(r"^\S+: latency last fragment in to header out, worst ([\d.]+) us, "
                     r"worst with the link idle ([\d.]+) us$")
SPEED = re.compile(r"walltime ([\d.]+) s; speed (.+)$")
SAMPLE = re.compile(r"^read sample (\d+) (edge|step) pause ([01]{2}) cycles (\d+) buffer (\d+) "
                    r"reads (\d+) (\d+) out (\d+) (\d+) frames (\d+) (\d+)$")
READ_LINE = re.compile(r"^read (frames|words|faults|output|requests|clocks|slot) link (\d): (.*)$")
FAULT = re.compile(r"(beyond|misaddressed|repeated cell|stray start|stray|after abandon|taken again|unmatched|"
                   r"length mismatch|short|long|left in a core reset) (\d+)")

# Drain phases start at the release of both pause pins or a whole number of
# microseconds after it, on the grid of the read samples.
DRAIN_OFFSET_NS = {"drain": 2000, "drain after the pause": 0}
CORE_NS = 10


def drain_windows(phases, samples):
    """Buffer reads of each drain phase split into reads of frames that left in it and reads still in flight."""
    rows = []
    for name, position, length_ns, tb_read in phases:
        if name not in DRAIN_OFFSET_NS:
            continue
        release = None
        edges = [s for s in samples if s["position"] < position and s["tag"] == "edge"]
        for previous, current in zip(edges, edges[1:]):
            if current["pause"] == "00" and previous["pause"] != "00":
                release = current["time"]
        if release is None:
            rows.append((name, None))
            continue
        start_ps = release + DRAIN_OFFSET_NS[name] * 1000
        end_ps = start_ps + length_ns * 1000
        start = [s for s in samples if s["time"] == start_ps]
        end = [s for s in samples if s["time"] == end_ps]
        if not start or not end:
            rows.append((name, None))
            continue
        start, end = start[-1], end[-1]
        cycles = end["cycles"] - start["cycles"]
        flight_start = sum(start["reads"]) - sum(start["out"])
        flight_end = sum(end["reads"]) - sum(end["out"])
        rows.append((name, {
            "cycles": cycles,
            "tb_read": tb_read,
            "buffer": 100.0 * (end["buffer"] - start["buffer"]) / cycles,
            "left": 100.0 * (sum(end["out"]) - sum(start["out"])) / cycles,
            "frames": sum(end["frames"]) - sum(start["frames"]),
            "flight_start": flight_start,
            "flight_end": flight_end,
        }))
    return rows


def main():
    if len(sys.argv) != 2:
        print("usage: rate_summary.py LOG", file=sys.stderr)
        return 2
    lines = open(sys.argv[1]).read().splitlines()
    phases, drain_phases, fifos, samples = [], [], [], []
    peak, latency, result, speed = None, None, None, None
    reads = {0: {}, 1: {}}
    errors = []
    for position, line in enumerate(lines):
        if m := PHASE.match(line):
            name, ns, cycles, write, read, frames, gbps = m.groups()
            phases.append((name, int(ns) / 1000, write, read, frames, gbps or ""))
            drain_phases.append((name, position, int(ns), float(read)))
        elif m := DR8_PHASE.match(line):
            name, write, read, cycles, gbps = m.groups()
            phases.append((name, int(cycles) * CORE_NS / 1000, write, read, "", gbps))
            drain_phases.append((name, position, int(cycles) * CORE_NS, float(read)))
        elif m := SAMPLE.match(line):
            values = [int(v) for v in m.group(4, 5, 6, 7, 8, 9, 10, 11)]
            samples.append({"position": position, "time": int(m.group(1)), "tag": m.group(2),
                            "pause": m.group(3), "cycles": values[0], "buffer": values[1],
                            "reads": values[2:4], "out": values[4:6], "frames": values[6:8]})
        elif m := READ_LINE.match(line):
            reads[int(m.group(2))][m.group(1)] = m.group(3)
        elif m := FIFO.match(line):
            fifos.append((m.group(3), int(m.group(1)), int(m.group(2))))
        elif m := PEAK.match(line):
            peak = m.groups()
        elif m := LATENCY.match(line):
            latency = m.groups()
        elif m := SPEED.search(line):
            speed = m.groups()
        elif line.startswith("tb_top ") and (" PASSED" in line or " FAILED" in line):
            result = line
        elif line.startswith("ERROR"):
            errors.append(line)
    summary = [line for line in lines if re.match(r"^\S+: \d+ frames queued", line)]
    admission = [line for line in lines if re.match(r"^\S+: admission \d+ events", line)]
    buffer = [line for line in lines if line.startswith("rates free cells")]

    if not phases or result is None or latency is None:
        print(f"{sys.argv[1]}: no phase, latency or result line, the run did not finish")
        return 1
    if not all(reads[link].get(kind) for link in (0, 1) for kind in ("frames", "words", "faults", "output", "slot")):
        print(f"{sys.argv[1]}: no read monitor totals, the monitor was not bound or the run stopped early")
        return 1

    print("| Phase | Length (us) | Write slots | Read slots | Frames out | Gb/s of frames |")
    print("|---|---|---|---|---|---|")
    for name, length_us, write, read, frames, gbps in phases:
        print(f"| {name} | {length_us:g} | {write} % | {read} % | {frames} | {gbps} |")
    print()
    if peak:
        print(f"Peak over any aligned window of {peak[0]} core cycles: write {peak[1]} %, read {peak[2]} %; "
              f"longest run of consecutive writes {peak[3]} cycles.")
        print()

    status = 0
    windows = drain_windows(drain_phases, samples)
    if windows:
        print("| Drain phase | Core cycles | Read slots, phase | Same from the samples | "
              "Reads of frames that left | Frames left | In flight at start | In flight at end |")
        print("|---|---|---|---|---|---|---|---|")
        for name, row in windows:
            if row is None:
                print(f"| {name} | no read samples at the edges of the phase | | | | | | |")
                status = 1
                continue
            print(f"| {name} | {row['cycles']} | {row['tb_read']:.1f} % | {row['buffer']:.1f} % | "
                  f"{row['left']:.1f} % | {row['frames']} | {row['flight_start']} | {row['flight_end']} |")
        print()

    print("| Link | Frames | Buffer reads | Faults | Output |")
    print("|---|---|---|---|---|")
    for link in (0, 1):
        record = reads[link]
        print(f"| {link} | {record['frames']} | {record['words']} | {record['faults']} | {record['output']} |")
        for kind in ("faults", "output", "slot"):
            for label, count in FAULT.findall(record[kind]):
                if int(count) != 0:
                    print(f"ERROR read monitor link {link}: {label} {count}")
                    status = 1
        # words of frames that a flush cut in the reader or left in its slot are never read
        words = re.match(r"(\d+) granted, (\d+) for the lengths taken, \d+ of frames at the output, "
                         r"(\d+) left unread by a flush$", record["words"])
        if not words or int(words.group(1)) + int(words.group(3)) != int(words.group(2)):
            print(f"ERROR read monitor link {link}: granted reads and words left unread by a flush differ from the words "
                  f"of the frames taken")
            status = 1
    for link in (0, 1):
        for kind in ("requests", "clocks", "slot"):
            if reads[link].get(kind):
                print(f"Link {link} {kind}: {reads[link][kind]}.")
    print()

    print("| FIFO | Peak | Depth |")
    print("|---|---|---|")
    for name, level, depth in fifos:
        print(f"| {name} | {level} | {depth} |")
    print()
    print(f"First byte out after the last fragment in: worst {latency[0]} us, "
          f"worst with the link idle {latency[1]} us.")
    for line in buffer + summary + admission:
        print(line)
    for line in errors[:10]:
        print(line)
    print(result)
    if speed:
        print(f"Verilator wall time {speed[0]} s ({speed[1]}).")
    return status


if __name__ == "__main__":
    sys.exit(main())
