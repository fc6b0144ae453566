#!/usr/bin/env python3
"""Draw new planted faults and append them to faults.tsv."""
import argparse
import fnmatch
import re
import subprocess
import sys

sys.dont_write_bytecode = True

import faults


def committed_files():
    out = subprocess.run(["git", "-C", str(faults.ROOT), "ls-tree", "-r", "--name-only", "HEAD"],
                         check=True, capture_output=True, text=True).stdout
    return out.split()


def committed_text(path):
    return subprocess.run(["git", "-C", str(faults.ROOT), "show", f"HEAD:{path}"],
                          check=True, capture_output=True, text=True).stdout


def changed_lines(path, since):
    """Line numbers of the committed file that differ from the file at commit since."""
    out = subprocess.run(["git", "-C", str(faults.ROOT), "diff", "-U0", since, "HEAD", "--", path],
                         check=True, capture_output=True, text=True).stdout
    lines = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", out, re.M):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        lines.update(range(start, start + count))
    return lines


def candidates(pool, operators, taken, since=None):
    kind, patterns = faults.POOLS[pool]
    names = [name for name, op_kind in operators if op_kind == kind]
    skip = faults.existing_anchors()
    result = []
    for path in committed_files():
        if not any(fnmatch.fnmatch(path, pattern) for pattern in patterns):
            continue
        check, _ = faults.check_for(path)
        if check is None:
            continue
        changed = changed_lines(path, since) if since else None
        for number, line in enumerate(committed_text(path).splitlines(), 1):
            if changed is not None and number not in changed:
                continue
            if line.strip() in skip or (path, line) in taken:
                continue
            fitting = sorted(set(name for name in names if faults.apply(name, line, kind) is not None))
            if fitting:
                result.append((path, number, line, fitting, check))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--pool", choices=sorted(faults.POOLS), required=True)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--since", metavar="COMMIT", help="draw only from lines changed since this commit")
    parser.add_argument("--dry-run", action="store_true", help="print the rows without appending them")
    args = parser.parse_args()

    operators = faults.load_operators()
    rows = faults.read_table() if faults.TABLE.exists() else []
    taken = {(row["file"], row["anchor"]) for row in rows}
    pool = candidates(args.pool, operators, taken, args.since)
    kind = faults.POOLS[args.pool][0]

    new_rows = []
    # A row that left the table keeps its id, so numbering goes on from the highest.
    next_number = max((int(row["id"][1:]) for row in rows), default=0) + 1
    for _ in range(args.count):
        if not pool:
            print("draw: no line left in the pool", file=sys.stderr)
            return 1
        row_id = f"M{next_number:03d}"
        rng = faults.row_random(args.seed, row_id)
        path, number, line, fitting, check = pool.pop(rng.randrange(len(pool)))
        operator = rng.choice(fitting)
        mutated = faults.apply(operator, line, kind, rng)
        new_rows.append(dict(id=row_id, file=path, line=number, anchor=line, operator=operator,
                             mutated=mutated, check=check, note="-"))
        next_number += 1

    text = "".join(faults.format_row(row) + "\n" for row in new_rows)
    if args.dry_run:
        sys.stdout.write(text)
        return 0
    if not faults.TABLE.exists():
        faults.TABLE.write_text("\t".join(faults.COLUMNS) + "\n")
    with faults.TABLE.open("a") as table:
        table.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
