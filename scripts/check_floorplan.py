#!/usr/bin/env python3
"""Holds the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import collections
import os
import re
import sys

# targets of the specification (Floorplan, Compact floorplan, Power grid,
# Clocking and test), each outline its own
OUTLINES = {
    "release-2.0": {"utilization": 63.0, "channel": 12.0, "die_area": 76151.0},
    "compact": {"utilization": 73.5, "channel": 8.64, "die_area": 64727.0},
}
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
FLUSH_REACH_UM = 14.0
SCAN_CHAINS = 12
CHAIN_SPREAD = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
PIN_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
MACRO_COUNTS = {
    ("u_pilot_store", "fakeram_256x64"): 16,
    ("u_power_map", "fakeram_256x64"): 8,
    ("u_eq_buffer", "fakeram_256x128"): 12,
}
SYNCHRONIZERS = ("u_core_rst_sync", "u_axi_rst_sync")

# placement grid: sites in x, M4 tracks in y (the SRAM pins are on M4)
SITE_WIDTH = 54
M4_PITCH = 48

LEF_FILES = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, group, message):
        if not ok:
            self.items.append(f"{group}: {message}")
        return ok


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = os.environ.get(match.group(1), match.group(2))
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def def_statements(path, section):
    """Yields the statements of one DEF section, each joined into one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith(section + " ")
                continue
            if stripped.startswith("END " + section):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break

    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][words[1]] = {"cell": words[2], "place": place}

    for statement in def_statements(path, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][words[1]] = {
            "net": words[4],
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in def_statements(path, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|FIXED|NEW)\s+(M\d+)", statement))
        design["nets"][name] = {"terms": terms, "layers": layers}

    for statement in def_statements(path, "SPECIALNETS"):
        name = statement.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|FIXED|NEW)\s+(M\d+)", statement))
    return design


def core_box(design):
    rows = design["rows"]
    height = 270
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def macro_box(design, cells, name):
    component = design["components"][name]
    width, height = cells[component["cell"]]["size"]
    x, y, orient = component["place"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(design, floorplan, settings, cells, targets, failures):
    dbu = design["dbu"]
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    failures.check(die_area <= targets["die_area"], "outline",
                   f"die of {die_area:.0f} um2, over {targets['die_area']:.0f} um2")
    print(f"outline: die area {die_area:.1f} um2")
    core = core_box(design)
    for label, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        failures.check(abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, "outline",
                       f"{label} is {ratio:.4f}:1, not {ASPECT_RATIO}:1")
        print(f"outline: {label} {(box[2] - box[0]) / dbu:.3f} x {(box[3] - box[1]) / dbu:.3f} um, {ratio:.4f}:1")
    failures.check(float(settings["CORE_ASPECT_RATIO"]) == ASPECT_RATIO, "settings",
                   f"CORE_ASPECT_RATIO is {settings['CORE_ASPECT_RATIO']}")

    # Starting utilization is that of the netlist as read, before taps,
    # scan flops and repair: the floorplan's DEF holds exactly that.
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    start_area = 0.0
    for component in floorplan["components"].values():
        cell = cells.get(component["cell"])
        if cell is not None and "WELLTAP" not in cell["class"]:
            start_area += cell["size"][0] * cell["size"][1]
    start = 100.0 * start_area / core_area
    target = targets["utilization"]
    failures.check(abs(start - target) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                   f"starting utilization {start:.1f}%, not {target}%")
    failures.check(float(settings["CORE_UTILIZATION"]) == target, "settings",
                   f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}")
    placed_area = sum(cells[c["cell"]]["size"][0] * cells[c["cell"]]["size"][1]
                      for c in design["components"].values() if c["cell"] in cells)
    print(f"utilization: {start:.1f}% at the floorplan, {100.0 * placed_area / core_area:.1f}% placed (taps included)")


def check_macros(design, cells, targets, failures):
    dbu = design["dbu"]
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if cells.get(component["cell"], {}).get("class", "").startswith("BLOCK")}
    boxes = {name: macro_box(design, cells, name) for name in macros}

    counts = collections.Counter()
    for name, component in macros.items():
        for (unit, cell) in MACRO_COUNTS:
            if unit in name and component["cell"] == cell:
                counts[(unit, cell)] += 1
    for key, count in MACRO_COUNTS.items():
        failures.check(counts[key] == count, "macros", f"{key[0]} has {counts[key]} {key[1]}, expected {count}")
    failures.check(len(macros) == sum(MACRO_COUNTS.values()), "macros", f"{len(macros)} macros in the design")

    # data flow order, west to east
    def west_edge(unit):
        return min((boxes[n][0] for n in macros if unit in n), default=0)

    def east_edge(unit):
        return max((boxes[n][2] for n in macros if unit in n), default=0)

    failures.check(east_edge("u_pilot_store") < west_edge("u_power_map"), "macros", "pilot store is not west of the power map")
    failures.check(east_edge("u_power_map") < west_edge("u_eq_buffer"), "macros", "power map is not west of the buffer")

    for name, component in sorted(macros.items()):
        x, y, orient = component["place"]
        box = boxes[name]
        failures.check(orient in ("N", "FN"), "orientation", f"{name} is {orient}, only R0 (N) and MY (FN) are allowed")
        failures.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                       "macros", f"{name} leaves the core")
        failures.check((x - core[0]) % SITE_WIDTH == 0, "grid", f"{name} x {x / dbu} is off the site grid")
        failures.check(y % M4_PITCH == 0, "grid", f"{name} y {y / dbu} puts its pins off the M4 tracks")
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.check(False, "macros", f"{name} overlaps {other}")

        # edges that come near the core boundary are flush with it
        for gap, edge in ((box[0] - core[0], "west"), (core[2] - box[2], "east"),
                          (box[1] - core[1], "south"), (core[3] - box[3], "north")):
            if gap < FLUSH_REACH_UM * dbu:
                step = SITE_WIDTH if edge in ("west", "east") else 270
                failures.check(gap < step, "flush", f"{name} stands {gap / dbu:.3f} um off the {edge} core edge")

        # the pin edge faces a channel shared with a facing macro
        if orient not in ("N", "FN"):
            continue
        facing_west = orient == "N"
        pin_x = box[0] if facing_west else box[2]
        neighbours = [(n, b) for n, b in boxes.items() if n != name and b[1] < box[3] and box[1] < b[3]
                      and (b[2] <= pin_x if facing_west else b[0] >= pin_x)]
        wall = core[0] if facing_west else core[2]
        if neighbours:
            nearest, nearest_box = min(neighbours, key=lambda item: abs((item[1][2] if facing_west else item[1][0]) - pin_x))
            wall = nearest_box[2] if facing_west else nearest_box[0]
            nearest_orient = macros[nearest]["place"][2]
            failures.check(nearest_orient == ("FN" if facing_west else "N"), "channels",
                           f"{name} faces the back of {nearest}")
        channel = abs(pin_x - wall) / dbu
        failures.check(channel >= targets["channel"] - 0.01, "channels", f"{name} pin edge has a channel of {channel:.2f} um")
    print(f"macros: {len(macros)} checked for orientation, grid, overlap, flush edges and pin channels")


def check_halos(design, cells, settings, failures):
    dbu = design["dbu"]
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    failures.check(halo_x > 0 and halo_y > 0, "keep-outs", "macro halos are not set")
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
             for b in (macro_box(design, cells, n) for n, c in design["components"].items()
                       if cells.get(c["cell"], {}).get("class", "").startswith("BLOCK"))]
    intruders = 0
    for name, component in design["components"].items():
        cell = cells.get(component["cell"])
        if cell is None or cell["class"].startswith("BLOCK") or component["place"] is None:
            continue
        x, y, _ = component["place"]
        right = x + round(cell["size"][0] * dbu)
        top = y + round(cell["size"][1] * dbu)
        if any(x < z[2] and z[0] < right and y < z[3] and z[1] < top for z in zones):
            intruders += 1
            if intruders <= 5:
                failures.check(False, "keep-outs", f"{name} sits in a macro halo")
    failures.check(intruders <= 5, "keep-outs", f"{intruders} cells sit in macro halos")
    print(f"keep-outs: halos of {halo_x / dbu} x {halo_y / dbu} um, {intruders} cells inside")


def pin_edge(design, place):
    die = design["die"]
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, failures):
    width = design["die"][2] - design["die"][0]
    half = design["die"][0] + width / 2
    rules = [
        (r"clk|axi_clk", "south", None),
        (r"fft_\w+", "north", "west"),
        (r"eq_\w+", "north", "east"),
        (r"dm_\w+", "east", None),
        (r"s_axi_\w+", "south", "west"),
        (r"rst_n|axi_rst_n|scan_en|scan_in|scan_out", "west", None),
    ]
    placed = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        base = name.split("[")[0].replace("\\", "")
        rule = next((r for r in rules if re.fullmatch(r[0], base)), None)
        if not failures.check(rule is not None, "pins", f"{name} has no side in the plan"):
            continue
        if not failures.check(pin["place"] is not None, "pins", f"{name} is not placed"):
            continue
        placed += 1
        edge = pin_edge(design, pin["place"])
        failures.check(edge == rule[1], "pins", f"{name} is on the {edge} edge, not the {rule[1]}")
        if rule[2] == "west":
            failures.check(pin["place"][0] <= half, "pins", f"{name} is not in the west half")
        elif rule[2] == "east":
            failures.check(pin["place"][0] >= half, "pins", f"{name} is not in the east half")
        failures.check(pin["layer"] == PIN_LAYERS[edge], "pins", f"{name} is on {pin['layer']}, not {PIN_LAYERS[edge]}")

    # the clocks are the leftmost pins of the south edge
    south = sorted((pin["place"][0], name) for name, pin in design["pins"].items()
                   if not pin["special"] and pin["place"] and pin_edge(design, pin["place"]) == "south")
    first_two = {name for _, name in south[:2]}
    failures.check(first_two == {"clk", "axi_clk"}, "pins", f"leftmost south pins are {sorted(first_two)}")
    print(f"pins: {placed} placed and checked for edge, half and layer")


def check_layers(design, settings, failures):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    failures.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "layers",
                   f"signal routing {low} to {high} leaves M1 to M7")
    failures.check(settings["POWER_LAYERS"].split() == POWER_LAYERS, "layers",
                   f"power layers are {settings['POWER_LAYERS']}")
    for name, net in design["nets"].items():
        above = net["layers"] - set(SIGNAL_LAYERS)
        failures.check(not above, "layers", f"signal net {name} is routed on {sorted(above)}")
    for name, pin in design["pins"].items():
        if not pin["special"]:
            failures.check(pin["layer"] in SIGNAL_LAYERS, "layers", f"pin {name} is on {pin['layer']}")
    for supply in ("VDD", "VSS"):
        layers = design["special"].get(supply, set())
        failures.check(set(POWER_LAYERS) <= layers, "layers", f"{supply} has no mesh on {POWER_LAYERS}")
        pin = design["pins"].get(supply)
        failures.check(pin is not None and pin["layers"] and pin["layers"] <= set(POWER_LAYERS),
                       "layers", f"{supply} pins are not on {POWER_LAYERS}")
    print(f"layers: signals {low} to {high}, supply pins and mesh on {' '.join(POWER_LAYERS)}")


def check_chains(design, cells, settings, failures):
    failures.check(int(settings["SCAN_CHAINS"]) == SCAN_CHAINS, "settings", f"SCAN_CHAINS is {settings['SCAN_CHAINS']}")
    components = design["components"]
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = name

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return cells[components[inst]["cell"]]["pins"].get(pin, "INPUT")

    # Timing repair puts buffers and pairs of inverters on the chains, and
    # each chain ends in a gate that scan_en opens.
    def is_repeater(inst):
        return (re.match(r"(BUF|INV|CKINVDC|HB\d)", components[inst]["cell"]) is not None
                or inst.startswith("scan_out_gate_"))

    def sinks(net):
        """Loads of a net, followed through buffers and inverters."""
        found = []
        for inst, pin in design["nets"].get(net, {"terms": []})["terms"]:
            if direction(inst, pin) == "OUTPUT":
                continue
            if inst != "PIN" and is_repeater(inst):
                found += sinks(net_of.get((inst, "Y"), ""))
            else:
                found.append((inst, pin))
        return found

    clock_cache = {}

    def clock_port(net):
        if net in clock_cache:
            return clock_cache[net]
        clock_cache[net] = None
        port = None
        for inst, pin in design["nets"].get(net, {"terms": []})["terms"]:
            if inst == "PIN":
                port = pin
            elif direction(inst, pin) == "OUTPUT":
                for source in ("A", "CLK"):
                    if (inst, source) in net_of:
                        port = clock_port(net_of[(inst, source)])
        clock_cache[net] = port
        return port

    scan_flops = {n for n, c in components.items() if c["cell"].startswith("SDFH")}
    for name in scan_flops:
        failures.check(not name.startswith(SYNCHRONIZERS), "scan", f"synchronizer flop {name} is scanned")

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        domains = []
        lockups = 0
        ended = False
        while net is not None:
            scan_loads = [(i, p) for i, p in sinks(net)
                          if (i == "PIN" and p == f"scan_out[{chain}]") or (i != "PIN" and p == "SI")
                          or (i != "PIN" and p == "D" and components[i]["cell"].startswith("DLL"))]
            if len(scan_loads) != 1:
                failures.check(False, "scan", f"chain {chain} branches or stops after {length} flops ({len(scan_loads)} scan loads)")
                break
            inst, pin = scan_loads[0]
            if inst == "PIN":
                ended = True
                break
            if components[inst]["cell"].startswith("DLL"):
                lockups += 1
                net = net_of.get((inst, "Q"))
                continue
            if not failures.check(inst not in seen, "scan", f"{inst} is in a chain twice"):
                break
            seen.add(inst)
            length += 1
            domain = clock_port(net_of.get((inst, "CLK"), ""))
            if not domains or domains[-1] != domain:
                domains.append(domain)
            net = net_of.get((inst, "QN"))
        lengths.append(length)
        failures.check(ended, "scan", f"chain {chain} does not reach scan_out[{chain}]")
        failures.check(len(domains) <= 2, "scan", f"chain {chain} changes clock {len(domains) - 1} times")
        failures.check(lockups == len(domains) - 1, "scan",
                       f"chain {chain} changes clock {len(domains) - 1} times with {lockups} lockup latches")
    # Spare registers (release 1.3 on) stay out of the chains until a change uses one.
    spares = {n for n in scan_flops - seen if re.match(r"spare_g\d+_", n)}
    if spares:
        print(f"spare registers outside the chains: {len(spares)}")
    failures.check(seen == scan_flops - spares, "scan", f"{len(scan_flops - seen - spares)} scan flops are in no chain")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        failures.check(spread <= CHAIN_SPREAD, "scan", f"chain lengths spread {100 * spread:.1f}% ({min(lengths)} to {max(lengths)})")
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", default="build/flow/place/place.def")
    parser.add_argument("--floorplan", default="build/flow/floorplan/floorplan.def")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="compact")
    args = parser.parse_args()

    settings = read_settings(args.config)
    outline = os.path.join(os.path.dirname(args.config), "outline", args.outline + ".mk")
    if not os.path.isfile(outline):
        print(f"FAIL: {outline} is missing")
        return 1
    settings.update(read_settings(outline))
    targets = OUTLINES[args.outline]
    print(f"outline {args.outline}")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    failures = Failures()
    for path in (args.placed, args.floorplan):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    cells = read_lef([os.path.join(platform, lef) for lef in LEF_FILES])
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan)

    check_outline(design, floorplan, settings, cells, targets, failures)
    check_macros(design, cells, targets, failures)
    check_halos(design, cells, settings, failures)
    check_pins(design, failures)
    check_layers(design, settings, failures)
    check_chains(design, cells, settings, failures)

    for item in failures.items[:50]:
        print(f"FAIL {item}")
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} violations")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
