#!/usr/bin/env python3
"""Checks the standard-cell power of a sign-off report against release 2.0's."""

import argparse
import json
import sys

# Release 2.0 at 1.475 GHz with the workload, TT: 225.94 mW in all, of which
# 193.20 mW in the SRAM macros, so 32.74 mW in the standard cells (run 040).
RELEASE_2_0_CELLS_MW = 32.74


def read_cell_power(path):
    with open(path) as text:
        report = json.load(text)
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    if status != "pass":
        raise ValueError(f"power check {status} in {path}")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise ValueError(f"no {name} figure in {path}")
        values[name] = float(value)
    return values["power_mw"], values["macro_power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the 1.475 GHz sign-off")
    parser.add_argument("--max-increase", type=float, default=0.0, help="percent over release 2.0")
    args = parser.parse_args()

    try:
        total, macros = read_cell_power(args.report)
    except (OSError, ValueError, AttributeError) as error:
        print(f"compare_power: FAIL, {error}")
        return 1

    cells = total - macros
    bound = RELEASE_2_0_CELLS_MW * (1 + args.max_increase / 100)
    change = 100 * (cells / RELEASE_2_0_CELLS_MW - 1)
    print(f"power         {total:.3f} mW, macros {macros:.3f} mW  {args.report}")
    print(f"cells         {cells:.3f} mW against release 2.0's {RELEASE_2_0_CELLS_MW:.3f} mW ({change:+.1f}%)")
    print(f"bound         {bound:.3f} mW ({args.max_increase:g}% more)")
    if cells > bound:
        print(f"compare_power: FAIL, standard cells take {change:+.1f}%, more than {args.max_increase:g}%")
        return 1
    print("compare_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
