#!/usr/bin/env python3
"""Routed wire of a DEF by net class, to set two layouts side by side: the
length of each net's routed segments (vias count nothing), summed over
clock nets, nets that touch a hold buffer, nets into a scan flop's SI pin,
and all other signal nets, each net in the first class of that list that it
fits. Special (supply) nets are left out. A diagnosis, not a check: it
fails only on a missing or unreadable DEF."""

import argparse
import collections
import pathlib
import re
import sys

CLASSES = ("clock", "hold buffer", "scan hop", "other")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def path_segments(path):
    """Yields the end points of each straight piece of one routed path."""
    last = None
    for x, y in POINT.findall(path):
        if last is None:
            last = (int(x), int(y))
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        yield last, point
        last = point


def net_length(routing, scale):
    total = 0
    for path in re.split(r"\bNEW\b", routing):
        for start, end in path_segments(path):
            total += abs(end[0] - start[0]) + abs(end[1] - start[1])
    return total / scale


def classify(head, pins):
    if "+ USE CLOCK" in head:
        return "clock"
    if any(inst.startswith("hold") for inst, _ in pins):
        return "hold buffer"
    if any(pin == "SI" for _, pin in pins):
        return "scan hop"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
    for path in args.defs:
        if not path.is_file():
            print(f"wire_by_class: FAIL, missing input {path}")
            return 1
    print(f"{'DEF':40s} " + " ".join(f"{c:>14s}" for c in CLASSES) + f" {'all':>14s}   (um; nets)")
    for path in args.defs:
        text = path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
        if units is None or section is None:
            print(f"wire_by_class: FAIL, {path} has no UNITS or NETS section")
            return 1
        scale = int(units.group(1))
        length = collections.Counter()
        count = collections.Counter()
        nets = 0
        for block in section.group(2).split(";"):
            block = block.strip()
            if not block.startswith("-"):
                continue
            nets += 1
            head, _, routing = block.partition("+ ROUTED")
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            kind = classify(head, pins)
            count[kind] += 1
            if routing:
                routing = re.split(r"\+ (?!ROUTED)", routing)[0]
                length[kind] += net_length(routing, scale)
        if nets != int(section.group(1)):
            print(f"wire_by_class: FAIL, {path} declares {section.group(1)} nets and lists {nets}")
            return 1
        cells = " ".join(f"{length[c]:14.0f}" for c in CLASSES)
        print(f"{str(path)[-40:]:40s} {cells} {sum(length.values()):14.0f}")
        print(f"{'':40s} " + " ".join(f"{count[c]:14d}" for c in CLASSES) + f" {nets:14d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
