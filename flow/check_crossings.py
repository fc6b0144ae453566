#!/usr/bin/env python3
"""Check every clock crossing of a routed design against its own bound."""
import argparse
import json
import re
import sys


def load_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit("%s:%d: expected 6 fields, found %d" % (path, number, len(fields)))
            source, target, pattern, bound, driver, name = fields
            if driver not in ("flop", "any"):
                raise SystemExit("%s:%d: driver '%s' is not flop or any" % (path, number, driver))
            match = re.fullmatch(r"([0-9.]+)\*(src|dst|min)", bound)
            if not match:
                raise SystemExit("%s:%d: bound '%s' is not N*src, N*dst or N*min" % (path, number, bound))
            rules.append({"source": source, "target": target, "pattern": re.compile(pattern),
                          "periods": float(match.group(1)), "of": match.group(2), "name": name, "driver": driver,
                          "line": number, "count": 0, "worst": None})
    if not rules:
        raise SystemExit("%s: no rules" % path)
    return rules


def clock_of(event):
    if event == "<async>":
        return "async"
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise SystemExit("unparsed timing event '%s'" % event)
    return re.sub(r"^\$glbnet\$", "", match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("rules", help="crossing rules: source, target, endpoint pattern, bound, name")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ", required=True,
                        help="period of each clock, for example core_clk=100")
    parser.add_argument("--output", help="summary file")
    args = parser.parse_args()

    periods = {}
    for item in args.clock:
        name, _, mhz = item.partition("=")
        periods[name] = 1000.0 / float(mhz)

    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report or "critical_paths" not in report:
        raise SystemExit("%s: no detailed net timings (run nextpnr with --detailed-timing-report)" % args.report)
    rules = load_rules(args.rules)

    # The delay of a sink in the detailed net timings is nextpnr's arrival time at that sink for
    # paths launched by the net's event, clock-to-out and every logic step included.
    crossings = []
    for net in report["detailed_net_timings"]:
        source = clock_of(net["event"])
        for end in net["endpoints"]:
            if end["event"] == net["event"]:
                continue
            target = clock_of(end["event"])
            from_flop = source == "async" or net["port"] == "Q"
            crossings.append((source, target, end["cell"], end["port"], net["net"], end["delay"][1],
                              from_flop, net["driver"]))

    failures = []
    lines = []
    for source, target, cell, port, net, delay, from_flop, driver in crossings:
        endpoint = "%s.%s" % (cell, port)
        rule = next((rule for rule in rules if rule["source"] in (source, "*") and
                     rule["target"] in (target, "*") and rule["pattern"].search(endpoint)), None)
        if rule is None:
            failures.append("unlisted crossing %s -> %s: %s (net %s, %.2f ns)" % (source, target, endpoint, net, delay))
            continue
        base = {"src": periods.get(source), "dst": periods.get(target)}
        base["min"] = None if None in base.values() else min(base.values())
        if base[rule["of"]] is None:
            failures.append("%s: no period for the %s side of %s -> %s" % (rule["name"], rule["of"], source, target))
            continue
        bound = rule["periods"] * base[rule["of"]]
        if rule["driver"] == "flop" and not from_flop:
            failures.append("%s: %s is driven through logic (%s), not from a flop" % (rule["name"], endpoint, driver))
        rule["count"] += 1
        if rule["worst"] is None or delay - bound > rule["worst"][0] - rule["worst"][1]:
            rule["worst"] = (delay, bound, endpoint, source, target)
        if delay > bound:
            failures.append("%s: %s -> %s %s takes %.2f ns, bound %.2f ns" % (rule["name"], source, target,
                                                                              endpoint, delay, bound))

    lines.append("%-28s %6s %9s %9s  %s" % ("crossing", "paths", "worst ns", "bound ns", "worst endpoint"))
    for rule in rules:
        if rule["worst"] is None:
            lines.append("%-28s %6d %9s %9s  (no path)" % (rule["name"], 0, "-", "-"))
        else:
            delay, bound, endpoint, source, target = rule["worst"]
            lines.append("%-28s %6d %9.2f %9.2f  %s -> %s %s" % (rule["name"], rule["count"], delay, bound,
                                                                source, target, endpoint))
    lines.append("%d crossing paths, %d failures" % (len(crossings), len(failures)))
    lines.extend("FAIL " + failure for failure in failures)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if not crossings:
        print("FAIL no crossing found in the report")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
