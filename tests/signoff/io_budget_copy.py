#!/usr/bin/env python3
"""Broken copy of a routed run for the I/O budget script: one receive pair without its DELAYF."""
import argparse
import json
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder")
    parser.add_argument("copy", help="folder of the copy, named as the run (gN_sM)")
    parser.add_argument("--port", required=True, help="receive pin, for example mac_b_data[5]")
    parser.add_argument("--fault", required=True, choices=("delayg", "no_tap"))
    args = parser.parse_args()

    source = Path(args.run)
    target = Path(args.copy)
    target.mkdir(parents=True, exist_ok=True)
    for name in ("report.json", "inputs.hash"):
        shutil.copyfile(source / name, target / name)

    routed = json.loads((source / "routed.json").read_text())
    module = next(iter(routed["modules"].values()))
    cell = module["cells"].get(f"{args.port}$tr_io$IOL")
    if cell is None:
        print(f"no IOLOGIC for {args.port} in {source}", file=sys.stderr)
        return 1

    # DELAYG: the packer ties the three control pins to its ground net
    if args.fault == "delayg":
        ground = module["netnames"].get("$PACKER_GND_NET")
        if ground is None:
            print(f"no $PACKER_GND_NET in {source}", file=sys.stderr)
            return 1
        for pin in ("LOADN", "MOVE", "DIRECTION"):
            cell["connections"][pin] = [ground["bits"][0]]
    else:
        if cell["parameters"].pop("DELAY.DEL_VALUE", None) is None:
            print(f"{args.port} has no DELAY.DEL_VALUE in {source}", file=sys.stderr)
            return 1

    (target / "routed.json").write_text(json.dumps(routed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
