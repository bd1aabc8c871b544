#!/usr/bin/env python3
"""Copies the frozen RTL, testbench, model and cases and applies the ECO's patches."""

import argparse
import json
import re
import pathlib
import shutil
import subprocess
import sys

FROZEN = ["rtl", "tb", "model", "tests", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--to", type=pathlib.Path, required=True)
    parser.add_argument("patches", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    if not args.patches:
        print("eco_copy: FAIL, no patches")
        return 1
    if args.to.exists():
        for name in FROZEN:
            target = args.to / name
            if target.is_dir():
                shutil.rmtree(target)
            elif target.exists():
                target.unlink()
    args.to.mkdir(parents=True, exist_ok=True)
    for name in FROZEN:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, args.to / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, args.to / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(args.to), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"eco_copy: FAIL, {patch} does not apply")
            return 1

    # the copy's design description names the copy's files
    design_path = args.to / "design.json"
    design = json.loads(design_path.read_text())
    prefix = args.to.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    design["bench"]["plusargs"] = [re.sub(r"\+cases=(\S+)", lambda match: "+cases=" + prefix + match.group(1), line)
                                   for line in design["bench"]["plusargs"]]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(args.patches)} patches applied in {args.to}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
