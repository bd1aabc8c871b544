#!/usr/bin/env python3
"""Four-state run from X: no control output may be unknown once reset has acted.

The simulator's command follows "--" and must read the file list that
--list names, for example from the Makefile:
  reset_xcheck.py --list build/checks/xcheck/rtl.f -- $(call SIMULATE,build/checks/xcheck/rtl.f,reset_xcheck_tb,)
"""

import argparse
import json
import pathlib
import subprocess
import sys

from scan_shift import CheckError, cell_models, netlist_from_def

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/icg_cell.sv"]
TIMEOUT_SECONDS = 1200


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--list", type=pathlib.Path, required=True, help="file list to write for the simulator")
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist or DEF in place of the RTL")
    parser.add_argument("--design-json", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description whose RTL files are simulated")
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not command:
        print("reset_xcheck: FAIL, no simulator command after --")
        return 1
    work = args.list.parent
    work.mkdir(parents=True, exist_ok=True)

    try:
        if args.netlist:
            if not args.netlist.exists():
                raise CheckError(f"{args.netlist} is missing")
            netlist = netlist_from_def(args.netlist, work, 4) if args.netlist.suffix == ".def" else args.netlist
            design = [str(netlist), str(cell_models(netlist, work))]
        else:
            design = json.load(open(args.design_json))["files"]
    except CheckError as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 1
    files = design + MODELS + ["tb/reset_xcheck_tb.sv"]
    missing = [name for name in files if not pathlib.Path(name).exists()]
    if missing:
        print("reset_xcheck: FAIL, missing " + ", ".join(missing))
        return 1
    args.list.write_text("\n".join(files) + "\n")

    log = args.list.with_suffix(".log")
    print(f"design {args.netlist or 'RTL'}, log in {log}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"reset_xcheck: FAIL, the simulator ran past {TIMEOUT_SECONDS} s")
        return 1

    # The simulator's warnings can come after the bench's last line, so the
    # verdict is the bench's own line together with the exit status.
    lines = log.read_text().splitlines()
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    for line in lines:
        if line.startswith("XCHECK FAIL") or line.startswith("FIGURE"):
            print(line)
    if result.returncode != 0 or failures or "XCHECK PASS" not in lines:
        print(f"reset_xcheck: FAIL, exit {result.returncode}, {len(failures)} failure lines, log in {log}")
        return 1
    print("reset_xcheck: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
