#!/usr/bin/env python3
"""Gives each spare flop that a metal-only plan used for a new register the
register's name from the patched netlist, in a copy of the layout's netlist
that only the equivalence proof reads."""

import argparse
import json
import pathlib
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", type=pathlib.Path, required=True, help="summary.json of the plan")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    registers = json.loads(args.summary.read_text()).get("registers", [])
    text = args.netlist.read_text()
    for entry in registers:
        spare, register = entry["spare"], entry["register"]
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(register) + match.group(2), text)
        if count != 1:
            print(f"name_new_registers: FAIL, {spare} appears {count} times as an instance")
            return 1
        print(f"name_new_registers: {spare} named {register}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
