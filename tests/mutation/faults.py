"""Fault operators, the table of planted faults and the check of each file."""
import fnmatch
import functools
import json
import os
import random
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
TABLE = HERE / "faults.tsv"
OPERATORS = HERE / "operators"
COLUMNS = ["id", "file", "line", "anchor", "operator", "mutated", "check", "note"]

# Check of each file, and the lint that tells a fault that does not build from
# one that builds. The first pattern that matches decides. Files without a check
# that runs in a few minutes are left out of the draw, and so is the generated
# HEC table, which the table check compares with its generator.
CHECKS = [
    ("rtl/adm/*.sv", "build/adm/test.ok", "build/adm/lint.ok"),
    ("rtl/core/*.sv", "build/core/unit.ok", "build/core/lint.ok"),
    ("rtl/egress/*.sv", "build/egress/fault_check.ok", "build/egress/lint.ok"),
    ("rtl/regbus/*.sv", "build/regbus/test.ok", "build/regbus/lint.ok"),
    ("rtl/buf/*.sv", "build/buf/unit.ok", "build/buf/lint.ok"),
    ("rtl/stats/*.sv", "build/stats/unit.ok", "build/stats/lint.ok"),
    ("rtl/cellmgr/*.sv", "build/cellmgr/test.ok", "build/cellmgr/lint.ok"),
    ("rtl/top/reset_ctrl.sv", "build/top/unit/reset_ctrl.ok", "build/top/unit/reset_lint.ok"),
    ("rtl/top/rx_monitor.sv", "build/top/unit/reset_ctrl.ok", "build/top/unit/reset_lint.ok"),
    ("rtl/rx/rx_hec_pkg.sv", None, None),
    ("rtl/rx/rx_hec_decoder.sv", "build/rx/hec.ok", "build/rx/lint.ok"),
    ("rtl/rx/rx_lane_check.sv", "build/rx/lane_check.ok", "build/rx/lint.ok"),
    ("rtl/rx/rx_tap_engine.sv", "build/rx/training.ok", "build/rx/lint.ok"),
    ("rtl/rx/rx_*.sv", "build/rx/device.ok", "build/rx/lint.ok"),
    ("constraints/*.lpf", "build/top/pinout/lint.ok", None),
    ("flow/ooc_admission*", "ooc-admission", None),
    ("flow/ooc_buffer*", "buf-ooc", None),
]

POOLS = {
    "rtl": ("sv", ["rtl/*/*.sv"]),
    "constraints": ("lpf", ["constraints/*.lpf"]),
    "flow": ("flow", ["flow/*.sh", "flow/*_clocks.py"]),
}

# Faults that other lists already plant, by anchor line
EXISTING = [
    ("tests/cases/core/mutants.txt", re.compile(r"^find (.*)$")),
    ("tests/cases/pinout/bad_lpf.txt", re.compile(r"^[\w]+ \| (.*?) \| ")),
]

IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVDS", "LVCMOS18"]
TRELLIS_DB = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))


def load_operators():
    operators = []
    for line in OPERATORS.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, kind = line.split()[:2]
        operators.append((name, kind))
    return operators


def check_for(path):
    for pattern, check, lint in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check, lint
    return None, None


# table

def read_table():
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{TABLE}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        row["anchor"] = unescape(row["anchor"])
        row["mutated"] = unescape(row["mutated"])
        rows.append(row)
    return rows


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def format_row(row):
    values = dict(row, anchor=escape(row["anchor"]), mutated=escape(row["mutated"]))
    return "\t".join(str(values[c]) for c in COLUMNS)


# operators

def split_comment(line, kind):
    if kind == "flow":
        # a # inside a shell line is often not a comment, so only whole-line comments count
        return ("", line) if line.lstrip().startswith("#") else (line, "")
    index = line.find("//" if kind == "sv" else "#")
    return (line, "") if index < 0 else (line[:index], line[index:])


def replace_first(code, pattern, replacement):
    match = re.search(pattern, code)
    if not match:
        return None
    new = replacement(match) if callable(replacement) else match.expand(replacement)
    return code[:match.start()] + new + code[match.end():]


def invert_if(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    depth = 0
    start = match.end() - 1
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                condition = code[start + 1:index]
                return code[:start + 1] + "!(" + condition + ")" + code[index:]
    return None


def constant_plus_one(code, kind):
    if kind == "sv":
        sized = replace_first(code, r"(\d+'[dD])(\d+)\b",
                              lambda m: m.group(1) + str(int(m.group(2)) + 1))
        if sized is not None:
            return sized
        return replace_first(code, r"(?<![\w'.$\[:])(\d+)(?![\w'.])(?!\s*[:\]])",
                             lambda m: str(int(m.group(1)) + 1))
    return replace_first(code, r"(?<![\w.-])(\d+)(?![\w.])", lambda m: str(int(m.group(1)) + 1))


LVALUE = re.compile(r"(?:[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*|\{[^}]*\})\s*$")


def delete_nonblocking(code):
    if re.search(r"\b(assign|for|while)\b", code):
        return None
    for arrow in re.finditer(r"<=", code):
        lvalue = LVALUE.search(code[:arrow.start()])
        end = code.find(";", arrow.end())
        if not lvalue or end < 0:
            continue
        before = code[:lvalue.start()].rstrip()
        control = re.search(r"\b(if|case)\s*\(.*\)$|@\s*\(.*\)$", before)
        if before == "" or before.endswith((";", "begin", "else", ":")) or control:
            return code[:lvalue.start()] + ";" + code[end + 1:]
    return None


@functools.lru_cache(maxsize=None)
def pins():
    iodb = json.loads((TRELLIS_DB / "ECP5" / "LFE5U-85F" / "iodb.json").read_text())
    return tuple(sorted(iodb["packages"]["CABGA554"]))


def apply(operator, line, kind, rng=None):
    """Mutated line, or None when the operator does not fit the line."""
    code, comment = split_comment(line, kind)
    if not code.strip():
        return None
    new = None
    if operator == "eq_to_ne":
        new = replace_first(code, r"(?<![=!<>])==(?!=)", "!=")
    elif operator == "ne_to_eq":
        new = replace_first(code, r"!=(?!=)", "==")
    elif operator == "and_to_or":
        new = replace_first(code, r"&&", "||")
    elif operator == "or_to_and":
        new = replace_first(code, r"\|\|", "&&")
    elif operator == "invert_if":
        new = invert_if(code)
    elif operator == "constant_plus_one":
        new = constant_plus_one(code, kind)
    elif operator == "plus_to_minus":
        new = replace_first(code, r"(?<=[\w)\]] )\+(?= [\w(])", "-")
    elif operator == "minus_to_plus":
        new = replace_first(code, r"(?<=[\w)\]] )-(?= [\w(])", "+")
    elif operator == "delete_nonblocking":
        new = delete_nonblocking(code)
    elif operator == "drop_frequency":
        new = "" if re.match(r"\s*FREQUENCY\b", code) else None
    elif operator == "move_locate":
        match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(")', code)
        if match:
            others = [pin for pin in pins() if pin != match.group(2)]
            new = code[:match.start(2)] + (rng or random.Random(0)).choice(others) + code[match.end(2):]
    elif operator == "change_io_type":
        new = replace_first(code, r"IO_TYPE=(\w+)", lambda m: "IO_TYPE=" + IO_TYPES[
            (IO_TYPES.index(m.group(1)) + 1) % len(IO_TYPES)] if m.group(1) in IO_TYPES else m.group(0))
    elif operator == "drop_option":
        options = list(re.finditer(r"\s--[\w-]+(\s+(?!--)[^\s\\]+)?", code))
        if options:
            last = options[-1]
            new = code[:last.start()] + code[last.end():]
    if new is None or new == code:
        return None
    return new + comment if new else ""


def existing_anchors():
    anchors = set()
    for path, pattern in EXISTING:
        for line in (ROOT / path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                anchors.add(match.group(1).strip())
    return anchors


def row_random(seed, row_id):
    return random.Random(f"{seed}:{row_id}")
