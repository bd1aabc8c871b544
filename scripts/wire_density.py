#!/usr/bin/env python3
"""Routed signal wire of a DEF as a share of the routing tracks, in square
bins, to compare the congestion of two floorplans after routing. Horizontal
layers (M2, M4, M6) and vertical ones (M3, M5, M7) are summed apart, and
tracks under macro obstructions still count as capacity. A diagnosis, not a
check: it fails only on a missing or unreadable input."""

import argparse
import collections
import os
import re
import sys

from wire_by_class import path_segments

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_pitches(path):
    pitches = {}
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words and words[0] == "PITCH":
                pitches[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return pitches


def read_header(path):
    """DEF units per micron and the die box in microns."""
    units = die = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, [value / units for value in die]


def read_wires(path):
    """Yields (layer, x1, y1, x2, y2) of every routed signal segment, in DEF units."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    yield from segments(" ".join(statement))
                    statement = []


def segments(statement):
    for path in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", statement)[1:]:
        words = path.split()
        if not words:
            continue
        for start, end in path_segments(path):
            if start != end:
                yield words[0], start[0], start[1], end[0], end[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size, um")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--tech", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    try:
        pitches = read_pitches(args.tech)
        units, die = read_header(args.def_path)
        wire = collections.defaultdict(float)
        step = args.bin * units
        for layer, x1, y1, x2, y2 in read_wires(args.def_path):
            if layer not in HORIZONTAL + VERTICAL:
                continue
            low, high = sorted((x1, x2)) if y1 == y2 else sorted((y1, y2))
            fixed = y1 if y1 == y2 else x1
            position = low
            while position < high:
                end = min(high, (position // step + 1) * step)
                if y1 == y2:
                    key = (layer, int(position // step), int(fixed // step))
                else:
                    key = (layer, int(fixed // step), int(position // step))
                wire[key] += (end - position) / units
                position = end
    except (OSError, ValueError) as error:
        print(f"wire_density: FAIL, {error}")
        return 1

    columns = int(die[2] // args.bin) + 1
    rows = int(die[3] // args.bin) + 1
    for name, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        capacity = sum(args.bin * args.bin / pitches[layer] for layer in layers)
        shares = {}
        for column in range(columns):
            for row in range(rows):
                width = min(args.bin, die[2] - column * args.bin)
                height = min(args.bin, die[3] - row * args.bin)
                if width <= 0 or height <= 0:
                    continue
                used = sum(wire[(layer, column, row)] for layer in layers)
                shares[(column, row)] = 100.0 * used / (capacity * width * height / args.bin / args.bin)
        values = sorted(shares.values())
        print(f"{name} ({' '.join(layers)}): mean {sum(values) / len(values):.1f}%, "
              f"90th percentile {values[int(0.9 * len(values))]:.1f}%, worst {values[-1]:.1f}% of tracks "
              f"in {args.bin:g} um bins")
        for row in reversed(range(rows)):
            print(" ".join(f"{shares.get((column, row), 0):3.0f}" for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
