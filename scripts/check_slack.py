#!/usr/bin/env python3
"""Fails on negative setup or hold slack in a layout stage's report, and with --routed also on
global-route overflow, router DRC markers, unrouted nets or supply faults, unless signoff/pending
lists them."""

import argparse
import pathlib
import re
import sys

PENDING_KEY = "flow_slack"
ROUTING_KEY = "flow_routing"
# counts that a routed stage's report must hold, each to be 0
ROUTING_COUNTS = {
    "global route overflow": "gcells over capacity in global routing",
    "router drc": "router DRC markers",
    "unrouted nets": "signal nets without a wire",
    "supply faults": "supply pins on no net or supply grids found broken",
}


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--routed", action="store_true", help="the stage is routed: check its routing counts too")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"check_slack: {args.report} is missing")
        return 1

    # slack lines as the stage scripts write them, in ps
    slacks = {}
    for line in args.report.read_text().splitlines():
        found = re.match(r"worst slack (max|min) (\S+)$", line.strip())
        if found:
            slacks[found.group(1)] = float(found.group(2))
    missing = [side for side in ("max", "min") if side not in slacks]
    if missing:
        print(f"check_slack: {args.report} has no worst slack {' or '.join(missing)}")
        return 1

    counts = {}
    for line in args.report.read_text().splitlines():
        for name in ROUTING_COUNTS:
            found = re.match(re.escape(name) + r" (\d+)$", line.strip())
            if found:
                counts[name] = int(found.group(1))
    if args.routed:
        missing = [name for name in ROUTING_COUNTS if name not in counts]
        if missing:
            print(f"check_slack: {args.report} has no line for {', '.join(missing)}")
            return 1

    keys = pending_keys(args.pending)
    listed = PENDING_KEY in keys
    failed = False
    for side, name in (("max", "setup"), ("min", "hold")):
        slack = slacks[side]
        if slack >= 0:
            print(f"{name}: worst slack {slack:.2f} ps")
        elif listed:
            print(f"{name}: worst slack {slack:.2f} ps, listed as {PENDING_KEY} in {args.pending}")
        else:
            print(f"{name}: worst slack {slack:.2f} ps is negative and {args.pending} does not list {PENDING_KEY}")
            failed = True

    for name, meaning in ROUTING_COUNTS.items():
        if name not in counts:
            continue
        if counts[name] == 0:
            print(f"{name}: 0")
        elif ROUTING_KEY in keys:
            print(f"{name}: {counts[name]} {meaning}, listed as {ROUTING_KEY} in {args.pending}")
        else:
            print(f"{name}: {counts[name]} {meaning}, and {args.pending} does not list {ROUTING_KEY}")
            failed = True

    print("check_slack: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
