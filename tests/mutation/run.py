#!/usr/bin/env python3
"""Plant each fault of faults.tsv in a copy of the repository and require its check to fail."""
import argparse
import concurrent.futures
import difflib
import os
import re
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
import tarfile
import time
from pathlib import Path

import faults

README = faults.HERE / "README.rst"
RESULTS = faults.HERE / "results.tsv"
RESULT_COLUMNS = ["id", "outcome", "caught_by", "seconds", "anchor_found", "evidence"]
FUZZY_RATIO = 0.85


def known_survivors():
    """Rows listed under Known survivors in the README, as id -> reason."""
    survivors = {}
    lines = README.read_text().splitlines()
    if "Known survivors" not in lines:
        raise SystemExit(f"{README}: no Known survivors section")
    for line in lines[lines.index("Known survivors") + 2:]:
        if re.fullmatch(r"[-=~]{3,}", line):
            break
        match = re.match(r"^\s+(M\d{3})\s+(.*)$", line)
        if match:
            survivors[match.group(1)] = match.group(2)
    return survivors


def make_copy(destination, source):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    if source == "head":
        archive = subprocess.run(["git", "-C", str(faults.ROOT), "archive", "--format=tar", "HEAD"],
                                 check=True, capture_output=True).stdout
        tar_path = destination / ".head.tar"
        tar_path.write_bytes(archive)
        with tarfile.open(tar_path) as tar:
            tar.extractall(destination)
        tar_path.unlink()
        return
    files = subprocess.run(["git", "-C", str(faults.ROOT), "ls-files", "-z"],
                           check=True, capture_output=True, text=True).stdout.split("\0")
    for name in filter(None, files):
        origin = faults.ROOT / name
        if origin.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(origin, target)


def kind_of(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


def find_anchor(copy, row):
    """(path, line index, mutated line, how) for the row in the copy, or None when gone."""
    kind = kind_of(row["file"])
    anchor = row["anchor"]
    hint = int(row["line"]) - 1

    def exact_in(path):
        lines = (copy / path).read_text().splitlines()
        return [i for i, line in enumerate(lines) if line == anchor], lines

    path = row["file"]
    if (copy / path).exists():
        hits, lines = exact_in(path)
        if len(hits) == 1:
            return path, hits[0], row["mutated"], "exact"
        if hits:
            best = min(hits, key=lambda i: abs(i - hint))
            return path, best, row["mutated"], f"exact, nearest of {len(hits)} to line {hint + 1}"
        squeezed = " ".join(anchor.split())
        hits = [i for i, line in enumerate(lines) if " ".join(line.split()) == squeezed]
        if len(hits) == 1:
            mutated = faults.apply(row["operator"], lines[hits[0]], kind, faults.row_random(0, row["id"]))
            if mutated is not None:
                return path, hits[0], mutated, "same text, spacing changed"

    # moved to another file of the same kind
    pool = [p.relative_to(copy).as_posix() for p in copy.rglob("*")
            if p.is_file() and kind_of(p.name) == kind and "build" not in p.relative_to(copy).parts]
    pool = [p for p in pool if faults.check_for(p)[0] is not None]
    moved = [(p, i) for p in pool if p != path for i in exact_in(p)[0]]
    if len(moved) == 1:
        p, i = moved[0]
        return p, i, row["mutated"], f"moved to {p}"

    # rewritten: the closest line on which the operator still fits
    search = [path] if (copy / path).exists() else pool
    scored = []
    for p in search:
        for i, line in enumerate((copy / p).read_text().splitlines()):
            if abs(len(line) - len(anchor)) > len(anchor) // 2 + 8:
                continue
            ratio = difflib.SequenceMatcher(None, anchor.strip(), line.strip()).ratio()
            if ratio >= FUZZY_RATIO:
                mutated = faults.apply(row["operator"], line, kind, faults.row_random(0, row["id"]))
                if mutated is not None:
                    scored.append((ratio, p, i, mutated))
    scored.sort(reverse=True)
    if scored and (len(scored) == 1 or scored[0][0] > scored[1][0]):
        ratio, p, i, mutated = scored[0]
        return p, i, mutated, f"rewritten, {p}:{i + 1} at similarity {ratio:.2f}"
    return None


def run_make(copy, target, timeout):
    env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES")}
    env["TMPDIR"] = env.get("TMPDIR", "/tmp")
    start = time.time()
    try:
        result = subprocess.run(["make", "-C", str(copy), "BUILD=build", target], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = "timeout"
    (copy / "build").mkdir(exist_ok=True)
    (copy / "build" / (target.replace("/", "_") + ".log")).write_text(output)
    return code, output, time.time() - start


COMMANDS = re.compile(r"^(python3|verilator|yosys|iverilog|vvp|g\+\+|cc|nextpnr|ecppack|grep|test|touch|mkdir|"
                      r"cp|rm|printf|for|sed|tail|awk|!|\$|TMPDIR|BUILD|\w+/\S+ )")


def evidence(output):
    """The first line of the output that says what failed."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith(("make:", "make[")) and not COMMANDS.match(line)]
    interesting = [line for line in lines if re.search(
        r"error|fail|mismatch|expected|assert|%Warning|not found|no such|problem|says|needs", line, re.IGNORECASE)
        and not re.search(r"\b0 failed\b|\b0 errors\b", line)]
    chosen = (interesting or lines[-1:] or ["(no output)"])[0]
    return chosen[:160].replace("\t", " ")


def build_error(output):
    return any(line.startswith("%Error") and "Exiting due to" not in line
               for line in output.splitlines())


def tidy(copy, keep):
    """Keep the make logs of a copy, and the copy itself only when asked."""
    logs = copy.parent / "logs"
    logs.mkdir(exist_ok=True)
    for log in (copy / "build").glob("*.log"):
        shutil.copy2(log, logs / f"{copy.name}_{log.name}")
    if not keep:
        shutil.rmtree(copy)


def run_row(row, work, source, timeout, keep):
    copy = work / row["id"]
    try:
        return judge_row(row, copy, source, timeout)
    finally:
        if copy.exists():
            tidy(copy, keep)


def judge_row(row, copy, source, timeout):
    make_copy(copy, source)
    found = find_anchor(copy, row)
    if found is None:
        return dict(outcome="gone", caught_by="-", seconds=0, anchor_found="not found",
                    evidence="anchor line not found, the row needs a decision")
    path, index, mutated, how = found
    target = copy / path
    lines = target.read_text().splitlines(keepends=True)
    ending = "\n" if lines[index].endswith("\n") else ""
    lines[index] = mutated + ending
    target.write_text("".join(lines))

    seconds = 0.0
    caught_by = []
    notes = []
    _, lint = faults.check_for(path)
    if lint:
        code, output, spent = run_make(copy, lint, timeout)
        seconds += spent
        if code != 0 and build_error(output):
            return dict(outcome="does not build", caught_by=lint, seconds=round(seconds),
                        anchor_found=how, evidence=evidence(output))
        if code != 0:
            caught_by.append(lint)
            notes.append(evidence(output))

    # the named check runs even when the lint has caught the fault, to show how strong it is
    code, output, spent = run_make(copy, row["check"], timeout)
    seconds += spent
    if code != 0:
        caught_by.append(row["check"] + (" (time-out)" if code == "timeout" else ""))
        notes.insert(0, evidence(output))
    if not caught_by:
        outcome = "survived"
    elif code == 0:
        outcome = "caught by lint only"
    else:
        outcome = "caught"
    return dict(outcome=outcome, caught_by=", ".join(caught_by) or "-", seconds=round(seconds),
                anchor_found=how, evidence=" | ".join(notes) or "check passed with the fault in place")


def baseline_one(check, work, source, timeout, keep):
    """Run one check on an unmutated copy of its own, so checks can run side by side."""
    copy = work / ("baseline_" + re.sub(r"[^\w.-]", "_", check))
    make_copy(copy, source)
    code, output, spent = run_make(copy, check, timeout)
    tidy(copy, keep)
    return code, output, spent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/mutation", help="folder for the copies")
    parser.add_argument("--ids", nargs="*", help="rows to run, all live rows by default")
    parser.add_argument("--ci", action="store_true",
                        help="every live row must be caught, three at least and one outside the RTL")
    parser.add_argument("--source", choices=["worktree", "head"], default="worktree",
                        help="copy the tracked files as they are, or as committed")
    parser.add_argument("--no-baseline", action="store_true", help="do not run the checks unmutated first")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=1, help="copies that run side by side")
    parser.add_argument("--keep", action="store_true", help="keep the copies, not only their logs")
    parser.add_argument("--results", help="write the results table here")
    parser.add_argument("--table", help="another fault table, for testing this script")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if args.table:
        faults.TABLE = Path(args.table).resolve()
    rows = faults.read_table()
    survivors = known_survivors()
    if args.ci:
        # CI judges every live row and accepts no survivor
        survivors = {}
    wanted = args.ids
    unknown = set(wanted or []) - {row["id"] for row in rows}
    if unknown:
        print(f"mutation: {', '.join(sorted(unknown))} not in the table")
        return 1
    selected = []
    for row in rows:
        if wanted and row["id"] not in wanted:
            continue
        if row["note"].startswith("equivalent"):
            print(f"{row['id']} skipped, {row['note']}")
            continue
        selected.append(row)
    if not selected:
        print("mutation: no rows selected")
        return 1

    # Baseline checks and rows run side by side, each in a copy of its own. The
    # rows are judged only if every baseline check passed.
    checks = [] if args.no_baseline else sorted(
        {row["check"] for row in selected} | {faults.check_for(row["file"])[1] for row in selected} - {None})
    baseline_ok = True
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        pending = {pool.submit(baseline_one, check, work, args.source, args.timeout, args.keep): ("baseline", check)
                   for check in checks}
        pending.update({pool.submit(run_row, row, work, args.source, args.timeout, args.keep): ("row", row)
                        for row in selected})
        for future in concurrent.futures.as_completed(pending):
            kind, item = pending[future]
            if kind == "baseline":
                code, output, spent = future.result()
                print(f"baseline {item}: {'pass' if code == 0 else 'FAIL'} ({spent:.0f} s)", flush=True)
                if code != 0:
                    print("\n".join(output.splitlines()[-20:]))
                    baseline_ok = False
                continue
            result = dict(id=item["id"], **future.result())
            results[item["id"]] = result
            print(f"{item['id']} {item['operator']} in {item['file']}: {result['outcome']}"
                  f" by {result['caught_by']} ({result['seconds']} s, anchor {result['anchor_found']})"
                  f"\n    {result['evidence']}", flush=True)
    results = [results[row["id"]] for row in selected]
    if not baseline_ok:
        print("mutation: a check fails without a fault, so no row can be judged")
        return 1

    if args.results:
        with open(args.results, "w") as table:
            table.write("\t".join(RESULT_COLUMNS) + "\n")
            for result in results:
                table.write("\t".join(str(result[c]) for c in RESULT_COLUMNS) + "\n")

    caught = [r for r in results if r["outcome"].startswith("caught")]
    files = {row["id"]: row["file"] for row in rows}
    outside_rtl = [r for r in caught if not files[r["id"]].endswith(".sv")]
    for r in results:
        if r["id"] in survivors and r["outcome"] == "survived":
            print(f"{r['id']} known survivor: {survivors[r['id']]}")
    bad = [r for r in results if not r["outcome"].startswith("caught")
           and not (r["id"] in survivors and r["outcome"] == "survived")]
    for r in caught:
        if r["id"] in survivors:
            print(f"{r['id']} is caught now, remove it from the known survivors in {README.name}")
            bad.append(r)
    print(f"mutation: {len(caught)} caught, {len(bad)} not caught"
          f" ({', '.join(r['id'] + ' ' + r['outcome'] for r in bad) or 'none'})")
    if bad:
        return 1
    if args.ci and (len(caught) < 3 or not outside_rtl):
        print("mutation: CI needs at least three caught faults, one of them in constraints or flow settings")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
