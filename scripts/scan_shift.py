#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the final netlist and checks each scan_out,
after tracing each link of each chain in the netlist against the chain file.

The simulator's command follows "--" and must read the file list that
--list names; the pattern's plusargs are added at its end.
"""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

CHAINS = 12
MARGIN_CYCLES = 256
DEFAULT_INPUTS = [
    "build/flow/eco/datca_cim.v",
    "build/flow/route/datca_cim.v",
    "build/flow/route/datca_cim.def",
    "build/flow/repair/repair.def",
    "build/flow/stitch/stitch.def",
    "build/flow/cts/cts.def",
    "build/flow/place/place.v",
    "build/flow/place/place.def",
]
LIBRARY_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


def run(command, log, timeout, **options):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited {result.returncode}, log in {log}")


def netlist_from_def(design, work, threads):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / f"lef/{ram}.lef" for ram in ("fakeram_256x64", "fakeram_256x128")]
    lines = [f"set_thread_count {threads}"]
    lines += [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {design.resolve()}", f"write_verilog {netlist.resolve()}"]
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log", 600)
    return netlist


def cell_models(netlist, work):
    library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    commands = []
    for vt in ("LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty file in {library_dir}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")

    # Clock gates have no function that read_liberty takes, so the
    # project's own model stands in for them.
    models = work / "cell_models.v"
    commands.append("delete ICG*")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cell_models.log", 600,
        env=dict(os.environ, TMPDIR="/tmp"))

    # Taps and fill have no Liberty view and nothing to simulate.
    physical = sorted({cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist.read_text(), re.M)
                       if PHYSICAL_CELL.match(cell)})
    with open(models, "a") as text:
        for cell in physical:
            text.write(f"\nmodule {cell};\nendmodule\n")
    return models


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line)
        if header:
            chain, port_in, port_out, length = (int(value) for value in header.groups())
            if not chain == port_in == port_out:
                raise CheckError(f"{path}:{number}: chain {chain} is not on its own scan ports")
            current = {"flops": 0, "lockups": 0, "listed": length, "order": []}
            chains[chain] = current
        elif line.startswith("  ") and current is not None:
            current["order"].append(line.strip().replace("\\", ""))
            if line.strip().startswith("scan_lockup_"):
                current["lockups"] += 1
            else:
                current["flops"] += 1
        elif line.strip():
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["flops"] != entry["listed"]:
            raise CheckError(f"{path}: chain {chain} has {entry['flops']} flops, its header says {entry['listed']}")
    return chains


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")


def check_order(text, chains):
    """Holds each link of each chain to the chain file's order.

    The scan input of every flop (the D of a lockup latch) must be driven,
    through buffers and inverters alone, by the output of the element
    before it in the file. Returns the number of links checked.
    """
    cells = {}
    pins = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            if net is None or net == "":
                continue
            net = net.lstrip("\\")
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    links = 0
    for chain, entry in sorted(chains.items()):
        order = entry["order"]
        for index, name in enumerate(order):
            if name not in pins:
                raise CheckError(f"chain {chain}: {name} is not in the netlist")
            if index == 0:
                continue
            input_pin = "D" if name.startswith("scan_lockup_") else "SI"
            net = pins[name].get(input_pin)
            previous = order[index - 1]
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None:
                    raise CheckError(f"chain {chain}: {name} {input_pin} net {net} has no driver")
                if driver[0] == previous:
                    break
                if not PASS_THROUGH.match(cells[driver[0]]):
                    raise CheckError(f"chain {chain}: {name} shifts from {driver[0]}, "
                                     f"not from {previous} as the chain file says")
                net = pins[driver[0]].get("A")
            else:
                raise CheckError(f"chain {chain}: {name} {input_pin} passes 64 buffers")
            links += 1
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", type=pathlib.Path,
                        help="netlist (.v) or DEF; by default the latest stage that exists")
    parser.add_argument("--chains", type=pathlib.Path,
                        help="chain file; by default the one that goes with the design: placement's chains "
                        "up to the clock tree, then the chains that the stitch stage ordered on the tree")
    parser.add_argument("--list", type=pathlib.Path, required=True, help="file list to write for the simulator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--held-low", nargs="*", default=[],
                        help="flops outside the chains that shift must leave holding 0")
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
    if not command:
        print("scan_shift: FAIL, no simulator command after --")
        return 1
    work = args.list.parent

    design = args.design
    if design is None:
        design = next((pathlib.Path(p) for p in DEFAULT_INPUTS if pathlib.Path(p).exists()), None)
        if design is None:
            print("scan_shift: FAIL, no netlist or DEF in " + ", ".join(DEFAULT_INPUTS))
            return 1
    if args.chains is None:
        stage = "place" if design.parent.name in ("place", "cts") else "stitch"
        args.chains = design.parent.parent / stage / "scan_chains.txt"
    for path in (design, args.chains):
        if not path.exists():
            print(f"scan_shift: FAIL, {path} is missing")
            return 1
    work.mkdir(parents=True, exist_ok=True)
    print(f"design {design}")
    print(f"chains {args.chains}")

    try:
        chains = read_chains(args.chains)
        netlist = netlist_from_def(design, work, args.threads) if design.suffix == ".def" else design
        text = netlist.read_text()
        # Spare registers (release 1.3 on) stay out of the chains until a
        # change uses one.
        in_chains = {name for entry in chains.values() for name in entry["order"]}
        spares = [name for name in re.findall(r"^\s*SDFH\w+\s+\\?(spare_g\d+_\S+)", text, re.M)
                  if name.replace("\\", "") not in in_chains]
        scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M)) - len(spares)
        plain_flops = len(re.findall(r"^\s*DFF\w+\s", text, re.M))
        chained = sum(entry["flops"] for entry in chains.values())
        if spares:
            print(f"spare registers outside the chains: {len(spares)}")
        if scan_flops != chained:
            raise CheckError(f"the netlist has {scan_flops} scan flops and the chains hold {chained}")
        links = check_order(text, chains)
        print(f"order: {links} links between neighbours in the chain file checked in the netlist")
        models = cell_models(netlist, work)

        # A pseudo-random pattern of its own a chain, so that a chain of the
        # wrong length or two crossed chains show as mismatches.
        longest = max(entry["flops"] for entry in chains.values())
        cycles = longest + MARGIN_CYCLES
        streams = []
        for chain in range(CHAINS):
            generator = random.Random(chain)
            streams.append([generator.getrandbits(1) for _ in range(cycles)])
        pattern = work / "pattern.mem"
        with open(pattern, "w") as words:
            for cycle in range(cycles):
                words.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

        # A flop that stays out of the chains but sees the shift clock is
        # printed with every cycle's chain outputs, from a copy of the
        # testbench.
        bench = pathlib.Path("tb/scan_shift_tb.sv")
        if args.held_low:
            text = bench.read_text()
            line = '      $display("SCAN %0d %b", cycle, scan_out);\n'
            shows = "".join(f'      $display("HELD %0d {name} %b", cycle, dut.\\{name} .QN);\n' for name in args.held_low)
            if line not in text:
                raise CheckError(f"{bench} has no SCAN line to print the held flops beside")
            bench = work / "scan_shift_tb.sv"
            bench.write_text(text.replace(line, line + shows))
        sources = [netlist, models, "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv",
                   "tb/models/icg_cell.sv", str(bench)]
        args.list.write_text("\n".join(str(source) for source in sources) + "\n")
        log = args.list.with_suffix(".log")
        run(command + [f"+pattern={pattern}", f"+cycles={cycles}"], log, 1200)
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    # compare
    seen = {}
    held = {}
    done = False
    for line in log.read_text().splitlines():
        found = re.match(r"SCAN (\d+) ([01xXzZ]{12})$", line)
        shown = re.match(r"\s*HELD (\d+) (\S+) ([01xXzZ])$", line)
        if shown:
            held.setdefault(shown.group(2), {})[int(shown.group(1))] = shown.group(3)
            continue
        if found:
            seen[int(found.group(1))] = found.group(2)
        elif line == "SCAN DONE":
            done = True
        elif line.startswith("SCAN"):
            print(f"scan_shift: FAIL, {line}")
            return 1
    if not done or sorted(seen) != list(range(cycles)):
        print(f"scan_shift: FAIL, the run printed {len(seen)} of {cycles} cycles, log in {log}")
        return 1

    checked = 0
    failed_chains = 0
    for chain in range(CHAINS):
        length = chains[chain]["flops"]
        inverted = length % 2
        mismatches = []
        for cycle in range(length, cycles):
            expected = str(streams[chain][cycle - length] ^ inverted)
            observed = seen[cycle][CHAINS - 1 - chain]
            checked += 1
            if observed != expected:
                mismatches.append(cycle)
        status = "pass" if not mismatches else f"{len(mismatches)} mismatches, first at cycle {mismatches[0]}"
        print(f"chain {chain:2d}: {length} flops, {chains[chain]['lockups']} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}, {cycles - length} bits checked, {status}")
        failed_chains += bool(mismatches)

    # QN is 1 where the flop holds 0, from the first shift edge on
    for name in args.held_low:
        values = held.get(name, {})
        wrong = [cycle for cycle in range(1, cycles) if values.get(cycle) != "1"]
        if len(values) != cycles:
            status = f"FAIL, printed in {len(values)} of {cycles} cycles"
        elif wrong:
            status = f"FAIL, not 0 in {len(wrong)} cycles, first at cycle {wrong[0]} ({values.get(wrong[0])} on QN)"
        else:
            status = f"holds 0 in cycles 1 to {cycles - 1}"
        print(f"held outside the chains: {name} {status}")
        failed_chains += bool(wrong) or len(values) != cycles

    print(f"FIGURE scan_chains {CHAINS}")
    print(f"FIGURE scan_flops {scan_flops}")
    print(f"FIGURE unscanned_flops {plain_flops}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_bits_checked {checked}")
    print(f"FIGURE scan_order_links {links}")
    print(f"FIGURE scan_failed_chains {failed_chains}")
    print("scan_shift: " + ("pass" if failed_chains == 0 else "FAIL"))
    return 1 if failed_chains else 0


if __name__ == "__main__":
    sys.exit(main())
