#!/usr/bin/env python3
"""Reads the hand-off views back as the chip would: each mode's SDC with the
delivered netlist and SPEF in a fresh timer session at each corner, each
Liberty view alone, and the port list of netlist, LEF, Liberty and pin order."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SUPPLIES = {"VDD", "VSS"}
READ_BACK = pathlib.Path(__file__).with_name("read_back_sdc.tcl")
MARKER = "read_back: reading the delivered parasitics and constraints"


def run_timer(script, environment):
    result = subprocess.run(["sta", "-no_init", "-exit", str(script)], env={**os.environ, **environment},
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def judged_lines(output, marker=None):
    lines = output.splitlines()
    if marker is not None:
        if marker not in lines:
            return None
        lines = lines[lines.index(marker) + 1:]
    return [line for line in lines if re.match(r"\s*(warning|error)\b", line, re.IGNORECASE)]


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path):
    ports = {}
    text = path.read_text().split("endmodule", 1)[0]
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    return ports


def lef_ports(path):
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", path.read_text(), re.S | re.M):
        if name in SUPPLIES:
            continue
        match = re.search(r"DIRECTION\s+(\w+)", body)
        ports[name] = match.group(1).lower() if match else "none"
    return ports


def liberty_ports(path):
    ports = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', path.read_text()):
        ports[name] = direction
    return ports


def pin_order_ports(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0] != "pin,edge,layer,x_um,y_um":
        return None
    return {row.split(",")[0]: "placed" for row in rows[1:] if row}


def compare(label, found, reference, failures, directions=True):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    if missing:
        failures.append(f"{label} lacks {len(missing)} ports of the netlist, such as {missing[0]}")
    if extra:
        failures.append(f"{label} has {len(extra)} ports that the netlist lacks, such as {extra[0]}")
    if directions:
        wrong = sorted(name for name in set(found) & set(reference) if found[name] != reference[name])
        if wrong:
            failures.append(f"{label} gives {len(wrong)} ports another direction, such as {wrong[0]} "
                            f"({found[wrong[0]]}, not {reference[wrong[0]]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=MODES)
    args = parser.parse_args()
    folder = args.handoff
    failures = []

    needed = ["datca_cim.v", "datca_cim.spef", "datca_cim.lef", "pin_order.csv"]
    needed += [f"datca_cim_{corner}.lib" for corner in CORNERS] + [f"{mode}.sdc" for mode in args.modes]
    absent = [name for name in needed if not (folder / name).is_file()]
    if absent:
        print(f"check_handoff: FAIL, {folder} lacks {', '.join(absent)}")
        return 1

    # constraints that stand alone
    for mode in args.modes:
        for number, line in enumerate((folder / f"{mode}.sdc").read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if words and words[0] in ("source", "read_sdc", "open", "load", "package"):
                failures.append(f"{mode}.sdc line {number} reads another file: {line.strip()}")

    # timer sessions, one a mode and corner
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for mode in args.modes:
            for corner in CORNERS:
                environment = {"HANDOFF_DIR": str(folder), "MODE": mode, "CORNER": corner}
                jobs[(mode, corner)] = pool.submit(run_timer, READ_BACK, environment)
        for corner in CORNERS:
            script = folder / f"read_liberty_{corner}.tcl"
            script.write_text(f"read_liberty {folder / f'datca_cim_{corner}.lib'}\nputs \"{MARKER}\"\n")
            jobs[("liberty", corner)] = pool.submit(run_timer, script, {})
    for (mode, corner), job in jobs.items():
        code, output = job.result()
        log = folder / f"read_back_{mode}_{corner}.log"
        log.write_text(output)
        if mode == "liberty":
            (folder / f"read_liberty_{corner}.tcl").unlink()
            lines = judged_lines(output)
            done = MARKER in output
        else:
            lines = judged_lines(output, MARKER)
            done = f"read_back: {mode} {corner} done" in output
        if code != 0 or lines is None or not done:
            failures.append(f"{log.name}: the session did not finish (exit {code})")
        for line in lines or []:
            failures.append(f"{log.name}: {line.strip()}")
        for line in output.splitlines():
            if line.startswith("read_back:") and "slack" in line:
                print(line)

    # ports of every view against the netlist
    reference = netlist_ports(folder / "datca_cim.v")
    if not reference:
        failures.append("no ports found in datca_cim.v")
    compare("datca_cim.lef", lef_ports(folder / "datca_cim.lef"), reference, failures)
    for corner in CORNERS:
        compare(f"datca_cim_{corner}.lib", liberty_ports(folder / f"datca_cim_{corner}.lib"), reference, failures)
    order = pin_order_ports(folder / "pin_order.csv")
    if order is None:
        failures.append("pin_order.csv has no header line 'pin,edge,layer,x_um,y_um'")
    else:
        compare("pin_order.csv", order, reference, failures, directions=False)
    print(f"FIGURE handoff_ports {len(reference)}")

    for failure in failures:
        print(f"miss: {failure}")
    print("check_handoff: FAIL" if failures else "check_handoff: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
