#!/usr/bin/env python3
"""Compares the workload power of two releases' sign-off reports."""

import argparse
import json
import sys


def read_power(path):
    with open(path) as text:
        report = json.load(text)
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    if status != "pass":
        raise ValueError(f"power check {status} in {path}")
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, bool) or not isinstance(power, (int, float)):
        raise ValueError(f"no power_mw figure in {path}")
    return float(power)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="report.json of the earlier release")
    parser.add_argument("--new", required=True, help="report.json of the release checked")
    parser.add_argument("--max-mw", type=float, default=0.5)
    args = parser.parse_args()

    try:
        base = read_power(args.base)
        new = read_power(args.new)
    except (OSError, ValueError, AttributeError) as error:
        print(f"compare_power: FAIL, {error}")
        return 1

    difference = new - base
    print(f"base power    {base:.3f} mW  {args.base}")
    print(f"new power     {new:.3f} mW  {args.new}")
    print(f"difference    {difference:+.3f} mW, bound {args.max_mw:g} mW")
    if abs(difference) > args.max_mw:
        print(f"compare_power: FAIL, power differs by {difference:+.3f} mW, more than {args.max_mw:g} mW")
        return 1
    print("compare_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
