#!/usr/bin/env python3
"""Lists the GDS layers whose shapes differ between two streams of the block,
flattened, so that a metal-only change names the masks that it needs."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

TOP = "datca_cim"


def shapes(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"mask_diff: FAIL, no cell {TOP} in {path}")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    parser.add_argument("--technology", type=pathlib.Path, help="the kit's KLayout technology, for the layer names")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not path.exists():
            print(f"mask_diff: FAIL, {path} is missing")
            return 1
    names = {}
    if args.technology:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", args.technology.read_text()):
            names.setdefault((int(layer), int(datatype)), name)
    before = shapes(args.before)
    after = shapes(args.after)
    changed = 0
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        difference = old ^ new
        area = difference.area() / 1e6
        label = names.get(key, "")
        if difference.is_empty():
            print(f"layer {key[0]}/{key[1]} {label}: unchanged")
        else:
            changed += 1
            print(f"layer {key[0]}/{key[1]} {label}: CHANGED, {difference.count()} shapes, {area:.3f} um2 differ")
    print(f"mask_diff: {changed} layers changed of {len(set(before) | set(after))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
