#!/usr/bin/env python3
"""Every name the netlist build of the top-level testbench reaches through dut exists in the netlist."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the synthesized design")
    parser.add_argument("source", help="testbench sources preprocessed as the netlist build sees them")
    parser.add_argument("--top", default="marettimo_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        raise SystemExit("%s: no module %s" % (args.netlist, args.top))
    top = modules[args.top]
    names = set(top.get("ports", {})) | {name for name in top.get("netnames", {}) if not name.startswith("$")}

    with open(args.source) as handle:
        text = handle.read()
    # drop comments so that a name in a comment is not taken for a reference
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    references = re.findall(r"\bdut\.([A-Za-z_][A-Za-z0-9_]*)", text)
    binds = re.findall(r"^\s*bind\s+([A-Za-z_][A-Za-z0-9_]*)", text, flags=re.M)
    if not re.search(r"^\s*module\s+tb_top\b", text, flags=re.M):
        print("FAIL %s holds no module tb_top" % args.source)
        return 1

    failures = sorted({"dut.%s is not a port or net of the netlist" % name for name in references
                       if name not in names})
    failures += sorted({"bind into %s, which the netlist flattens" % name for name in binds if name != args.top})
    print("%d references through dut, %d distinct, %d bind statements, %d failures"
          % (len(references), len(set(references)), len(binds), len(failures)))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
