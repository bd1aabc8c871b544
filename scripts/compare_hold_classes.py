#!/usr/bin/env python3
"""Compares the hold-buffer tables of two layouts, as written by
scripts/hold_classes.tcl (buffers.csv and flops.csv in each folder): for
each hold buffer of the second layout in a class, what the same driver pin
carried in the first, and how the scan flops' clock arrivals and places
moved between the two. A diagnosis, not a check: it fails only on missing
or unreadable tables."""

import argparse
import collections
import csv
import pathlib
import statistics
import sys


def read(path, columns):
    if not path.is_file():
        raise SystemExit(f"compare_hold_classes: FAIL, missing input {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(column not in rows[0] for column in columns):
        raise SystemExit(f"compare_hold_classes: FAIL, {path} lacks the columns {', '.join(columns)}")
    return rows


def by_driver(rows):
    drivers = collections.defaultdict(collections.Counter)
    for row in rows:
        drivers[row["driver"]][row["class"]] += 1
    return drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=pathlib.Path, help="folder with the first layout's tables")
    parser.add_argument("after", type=pathlib.Path, help="folder with the second layout's tables")
    parser.add_argument("--class", dest="kind", default="functional", help="class of the second layout to trace")
    args = parser.parse_args()

    before = by_driver(read(args.before / "buffers.csv", ("buffer", "class", "driver")))
    after = by_driver(read(args.after / "buffers.csv", ("buffer", "class", "driver")))
    count_before = sum(counts[args.kind] for counts in before.values())
    count_after = sum(counts[args.kind] for counts in after.values())
    print(f"{args.kind} hold buffers: {count_before} before, {count_after} after")

    origin = collections.Counter()
    for driver, counts in after.items():
        if not counts[args.kind]:
            continue
        earlier = before.get(driver)
        if earlier is None:
            key = "driver had no hold buffer before"
        elif counts[args.kind] and earlier[args.kind]:
            key = f"driver had {args.kind} buffers before too"
        else:
            key = "driver had buffers of " + ", ".join(sorted(earlier)) + " before"
        origin[key] += counts[args.kind]
    print(f"after, by what the same driver pin carried before:")
    for key, number in origin.most_common():
        print(f"  {number:6d}  {key}")
    gone = sum(counts[args.kind] for driver, counts in before.items()
               if counts[args.kind] and not after.get(driver, {}).get(args.kind))
    print(f"before, on drivers with no {args.kind} buffer after: {gone}")

    flops_before = {row["flop"]: row for row in read(args.before / "flops.csv", ("flop", "x_um", "y_um", "leaf", "arrival_ps"))}
    flops_after = {row["flop"]: row for row in read(args.after / "flops.csv", ("flop", "x_um", "y_um", "leaf", "arrival_ps"))}
    common = sorted(set(flops_before) & set(flops_after))
    if not common:
        raise SystemExit("compare_hold_classes: FAIL, the two layouts share no scan flop")
    change = [float(flops_after[name]["arrival_ps"]) - float(flops_before[name]["arrival_ps"]) for name in common]
    moved = sum(1 for name in common
                if (flops_before[name]["x_um"], flops_before[name]["y_um"]) != (flops_after[name]["x_um"], flops_after[name]["y_um"]))
    same_leaf = sum(1 for name in common if flops_before[name]["leaf"] == flops_after[name]["leaf"])
    size = [abs(value) for value in change]
    print(f"scan flops in both: {len(common)}; moved {moved}; on the same leaf net {same_leaf}")
    print(f"clock arrival change at FF, ps: mean {statistics.mean(change):.2f}, sd {statistics.pstdev(change):.2f}, "
          f"min {min(change):.2f}, max {max(change):.2f}; over 1 ps {sum(v > 1 for v in size)}, "
          f"over 2 ps {sum(v > 2 for v in size)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
