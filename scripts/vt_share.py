#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a gate-level netlist, against 25%."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

LIMIT_PERCENT = 25.0
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram_\w+$")
SPARE = re.compile(r"^spare_g\d+_")
DEFAULT_INPUTS = [
    "build/flow/eco/datca_cim.def",
    "build/flow/route/datca_cim.def",
    "build/flow/repair/repair.def",
    "build/flow/stitch/stitch.def",
    "build/flow/cts/cts.def",
    "build/flow/place/place.def",
    "build/flow/synth/datca_cim.v",
]
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    masters = []
    declared = None
    with open_text(path) as lines:
        inside = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append((words[1], words[2]))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path} declares {declared} components and {len(masters)} were read")
    return masters


def verilog_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open_text(path) as lines:
        for line in lines:
            found = instance.match(line)
            if found and found.group(1) not in VERILOG_WORDS:
                masters.append((found.group(2).lstrip("\\"), found.group(1)))
    if not masters:
        raise ValueError(f"{path} holds no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", type=pathlib.Path,
                        help="DEF or Verilog; by default the latest stage that exists")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    design = args.design
    if design is None:
        design = next((pathlib.Path(p) for p in DEFAULT_INPUTS if pathlib.Path(p).exists()), None)
        if design is None:
            print("vt_share: FAIL, no DEF or netlist in " + ", ".join(DEFAULT_INPUTS))
            return 1
    if not design.exists():
        print(f"vt_share: FAIL, {design} is missing")
        return 1

    try:
        if ".def" in design.suffixes:
            masters = def_masters(design)
        else:
            masters = verilog_masters(design)
    except ValueError as error:
        print(f"vt_share: FAIL, {error}")
        return 1

    # Taps, fill and decaps have no logic and the SRAMs no flavor, so the
    # share is taken over the logic cells alone.
    # Spare cells are LVT and would dilute the share, so it is also taken
    # without them, and both must hold.
    flavors = collections.Counter()
    spare_flavors = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for name, master in masters:
        if PHYSICAL_CELL.match(master):
            left_out["physical"] += 1
        elif MACRO.match(master):
            left_out["macro"] += 1
        elif STANDARD_CELL.match(master):
            flavors[STANDARD_CELL.match(master).group(1)] += 1
            if SPARE.match(name):
                spare_flavors[STANDARD_CELL.match(master).group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt_share: FAIL, cells of unknown kind: {listed}")
        return 1

    total = sum(flavors.values())
    if total == 0:
        print(f"vt_share: FAIL, no standard cells in {design}")
        return 1
    share = 100.0 * flavors["SL"] / total
    functional = total - sum(spare_flavors.values())
    functional_share = 100.0 * (flavors["SL"] - spare_flavors["SL"]) / functional

    lines = [
        f"design {design}",
        f"left out: {left_out['physical']} tap and fill cells, {left_out['macro']} macros",
        f"FIGURE standard_cells {total}",
        f"FIGURE slvt_cells {flavors['SL']}",
        f"FIGURE lvt_cells {flavors['L']}",
        f"FIGURE rvt_cells {flavors['R']}",
        f"FIGURE slvt_share_percent {share:.2f}",
        f"FIGURE spare_cells {sum(spare_flavors.values())}",
        f"FIGURE slvt_share_without_spares_percent {functional_share:.2f}",
        f"limit {LIMIT_PERCENT:.0f}%",
    ]
    worst = max(share, functional_share)
    passed = worst <= LIMIT_PERCENT
    lines.append("vt_share: " + ("pass" if passed else f"FAIL, SLVT share {worst:.2f}% is over {LIMIT_PERCENT:.0f}%"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
