#!/usr/bin/env python3
"""Plans a metal-only change: what differs between the layout's netlist and
the patched RTL's, resynthesized onto spare kinds and mapped onto spares."""

import argparse
import gzip
import hashlib
import json
import os
import pathlib
import random
import re
import subprocess
import sys

from eco_patch import Netlist, def_locations, lef_directions

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
HELD_LOW = ("scan_en",)
WIDTH = 256
# Each draw sets an input to 1 with this chance, so that wide ANDs and ORs
# (an all-ones count, a full decode) take both values in some draws.
DRAWS = [("and", 6), ("and", 4), ("and", 2), ("plain", 1), ("or", 2), ("or", 4), ("or", 6)]


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def draw(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for number, (kind, count) in enumerate(DRAWS):
        words = [generator.getrandbits(WIDTH) for _ in range(count)]
        word = words[0]
        for other in words[1:]:
            word = word & other if kind == "and" else word | other
        value |= word << (number * WIDTH)
    return value


MASK = (1 << (WIDTH * len(DRAWS))) - 1


class Simulation:
    """Values of every net from random register outputs and inputs."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {"constant 0": 0, "constant 1": MASK}
        self.compiled = {}

    def cut_value(self, instance, pin):
        return draw(f"{instance}/{pin}")

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = netlist.aliases.get(stack[-1], stack[-1])
            if current in self.values:
                self.values[stack.pop()] = self.values[current]
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                continue
            instance, pin = driver
            if instance == "PIN":
                # functional mode: scan held off
                self.values[current] = 0 if pin in HELD_LOW else draw(f"port/{pin}")
                continue
            master, connections = netlist.instances[instance]
            if SEQUENTIAL.match(master):
                self.values[current] = self.cut_value(instance, pin)
                continue
            if TIE.match(master):
                self.values[current] = MASK if master.startswith("TIEHI") else 0
                continue
            waiting = [n for p, n in netlist.inputs(instance)
                       if netlist.aliases.get(n, n) not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"no function for {master}/{pin}")
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(expression, key[0], "eval")
            scope = {p: self.values[netlist.aliases.get(n, n)] for p, n in netlist.inputs(instance)}
            self.values[current] = eval(self.compiled[key], {}, scope) & MASK
        return self.values[netlist.aliases.get(net, net)]


def data_pins(netlist, instance):
    master = netlist.master(instance)
    pins = []
    for pin, net in netlist.inputs(instance):
        if pin in ("CLK", "clk") or (master.startswith("SDF") and pin in ("SI", "SE")):
            continue
        pins.append((pin, net))
    return pins


class MetalPlan:
    def __init__(self, args):
        directions = lef_directions(args.lef)
        self.functions = read_functions(args.lib)
        self.start = Netlist(args.start, directions)
        self.patched = Netlist(args.patched, directions)
        self.directions = directions
        self.places, self.units = def_locations(args.start_def)
        self.reach = args.reach * self.units
        self.start_sim = Simulation(self.start, self.functions)
        self.patched_sim = Simulation(self.patched, self.functions)

    # changed points: register and clock gate data pins and output ports
    def changed_points(self):
        points = []
        for instance in sorted(self.patched.instances):
            if not self.patched.is_boundary(instance):
                continue
            if instance not in self.start.instances:
                raise SystemExit(f"{instance} is new in the patched netlist: a spare register would be needed")
            start_pins = dict(self.start.inputs(instance))
            for pin, net in data_pins(self.patched, instance):
                if pin not in start_pins:
                    raise SystemExit(f"{instance}/{pin} is not connected in the layout")
                if self.patched_sim.value(net) != self.start_sim.value(start_pins[pin]):
                    points.append((instance, pin, net))
        for port, direction in sorted(self.patched.ports.items()):
            if direction != "output" or port.startswith("scan_out"):
                continue
            if self.patched_sim.value(port) != self.start_sim.value(port):
                raise SystemExit(f"output {port} changes: not a register input, not planned")
        return points

    # start nets by value, nearest driver first
    def index_start(self):
        index = {}
        for net, driver in self.start.drivers.items():
            if net.startswith("spare_") or net.startswith("constant"):
                continue
            if driver[0] != "PIN" and self.start.master(driver[0]).startswith(("ICG", "fakeram")):
                continue
            if any(load[0] == "PIN" for load in self.start.loads.get(net, [])):
                continue
            value = self.start_sim.value(net)
            if value in (0, MASK):
                continue
            index.setdefault(value, []).append(net)
        self.index = index

    def place_of_driver(self, net):
        driver = self.start.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        return self.places.get(driver[0])

    def nearest_start_net(self, value, near):
        candidates = self.index.get(value, [])
        if not candidates:
            return None

        def distance(net):
            place = self.place_of_driver(net)
            if place is None or near is None:
                return 0
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(candidates, key=lambda net: (distance(net), net))

    # the patch: patched cells between nets that the layout already has and the points
    def cut(self, points):
        self.inputs = {}
        self.region = []
        seen = set()
        for instance, pin, net in points:
            near = self.places.get(instance)
            stack = [net]
            while stack:
                current = stack.pop()
                current = self.patched.aliases.get(current, current)
                if current in seen:
                    continue
                seen.add(current)
                value = self.patched_sim.value(current)
                match = self.nearest_start_net(value, near)
                if match is not None:
                    self.inputs[current] = match
                    continue
                driver = self.patched.drivers.get(current)
                if driver is None or driver[0] == "PIN" or self.patched.is_boundary(driver[0]):
                    raise SystemExit(f"patched net {current} has no equal in the layout")
                cell = driver[0]
                if cell not in self.region:
                    self.region.append(cell)
                stack.extend(n for _, n in self.patched.inputs(cell))

    # the region as a module of plain expressions
    def write_module(self, points, path):
        names = {}

        def name(net):
            net = self.patched.aliases.get(net, net)
            if net.startswith("constant "):
                return "1'b" + net[-1]
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]
        lines = []
        for cell in self.region:
            master, connections = self.patched.instances[cell]
            for pin, net in connections.items():
                if not self.patched.is_output(cell, pin):
                    continue
                expression = self.functions[master][pin]
                scope = {p: name(n) for p, n in self.patched.inputs(cell)}
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: scope.get(m.group(1), m.group(1)), expression)
                lines.append(f"  assign {name(net)} = {expression};")
        inputs = [name(net) for net in self.inputs]
        outputs = []
        for number, (_, _, net) in enumerate(points):
            outputs.append((f"point{number}", name(net)))
        declared = set(inputs)
        wires = [n for n in names.values() if n not in declared]
        with open(path, "w") as module:
            module.write("// generated by scripts/metal_patch.py: the patched logic between the layout's nets and the changed points\n")
            ports = inputs + [port for port, _ in outputs]
            module.write(f"module patch ({', '.join(ports)});\n")
            for net in inputs:
                module.write(f"  input {net};\n")
            for port, _ in outputs:
                module.write(f"  output {port};\n")
            for wire in wires:
                module.write(f"  wire {wire};\n")
            module.write("\n".join(lines) + "\n")
            for port, net in outputs:
                module.write(f"  assign {port} = {net};\n")
            module.write("endmodule\n")
        self.module_names = {value: key for key, value in names.items()}

    # free spares: every input on the group's tie net
    def free_spares(self):
        spares = {}
        for instance, (master, connections) in self.start.instances.items():
            match = re.match(r"^(spare_g\d+)_", instance)
            if not match or TIE.match(master):
                continue
            tie = f"{match.group(1)}_low"
            if all(net == tie for _, net in self.start.inputs(instance)):
                spares.setdefault(master, []).append(instance)
        return spares

    def map_onto_spares(self, netlist, points, spares):
        """Spare instance for each cell of the resynthesized patch, or the kind that ran out."""
        patch = Netlist(netlist, self.directions)
        source = {}
        for net in patch.ports:
            if patch.ports[net] == "input":
                source[net] = ("start", self.inputs[self.module_names[net]])
        taken = set()
        farthest = 0.0
        assignment = {}
        places = {}
        order = []
        pending = sorted(patch.instances)
        while pending:
            waiting = []
            for cell in pending:
                nets = [patch.aliases.get(n, n) for _, n in patch.inputs(cell)]
                if all(n in source or n.startswith("constant") for n in nets):
                    order.append(cell)
                    _, out = patch.output(cell)
                    source[patch.aliases.get(out, out)] = ("cell", cell)
                else:
                    waiting.append(cell)
            if len(waiting) == len(pending):
                raise SystemExit("patch netlist has a loop")
            pending = waiting
        point_places = {f"point{number}": self.places[instance] for number, (instance, _, _) in enumerate(points)}
        for cell in order:
            master = patch.master(cell)
            anchors = []
            for _, net in patch.inputs(cell):
                value = source.get(patch.aliases.get(net, net))
                if value and value[0] == "start":
                    place = self.place_of_driver(value[1])
                elif value:
                    place = places.get(value[1])
                else:
                    place = None
                if place:
                    anchors.append(place)
            _, out = patch.output(cell)
            for port, place in point_places.items():
                if patch.aliases.get(port, port) == out or port == out:
                    anchors.append(place)
            if not anchors:
                anchors = list(point_places.values())
            x = sum(p[0] for p in anchors) / len(anchors)
            y = sum(p[1] for p in anchors) / len(anchors)
            best = None
            for spare in spares.get(master, []):
                if spare in taken:
                    continue
                place = self.places[spare]
                distance = abs(place[0] - x) + abs(place[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is None or best[0] > self.reach:
                return None, master
            taken.add(best[1])
            farthest = max(farthest, best[0] / self.units)
            assignment[cell] = best[1]
            places[cell] = self.places[best[1]]
        return (patch, assignment, source, farthest), None

    def edits(self, patch, assignment, source, points):
        lines = ["# generated by scripts/metal_patch.py: pin connections of the metal-only change"]
        touched = set()
        net_of = {}
        new_nets = 0

        high_nets = {}

        # A constant 1 comes from the tie-high of the group that holds the
        # spare, or for a changed point from the nearest free tie-high.
        def tie_high(group):
            if group not in high_nets:
                tie = f"{group}_tiehi"
                if tie not in self.start.instances or self.start.instances[tie][1].get("H"):
                    raise SystemExit(f"a constant 1 in the patch: no free tie-high in {group}")
                high_nets[group] = f"{group}_high"
                lines.append(f"metal_connect {{{tie}}} H {{{high_nets[group]}}}")
                touched.add(high_nets[group])
            return high_nets[group]

        def nearest_group(instance):
            x, y = self.places[instance]
            best = None
            for name, place in self.places.items():
                match = re.match(r"^(spare_g\d+)_tiehi$", name)
                if match and not self.start.instances.get(name, (None, {}))[1].get("H"):
                    distance = abs(place[0] - x) + abs(place[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, match.group(1))
            if best is None:
                raise SystemExit("a constant 1 in the patch: no free tie-high")
            return best[1]

        def layout_net(net, group=None, near=None):
            nonlocal new_nets
            net = patch.aliases.get(net, net)
            if net.startswith("constant 0"):
                return None
            if net.startswith("constant"):
                return tie_high(group or nearest_group(near))
            value = source.get(net)
            if value and value[0] == "start":
                return value[1]
            if net not in net_of:
                net_of[net] = f"metal_net_{new_nets}"
                new_nets += 1
            return net_of[net]
        for cell, spare in sorted(assignment.items(), key=lambda item: item[1]):
            master, connections = patch.instances[cell]
            group = re.match(r"^(spare_g\d+)_", spare).group(1)
            for pin, net in sorted(connections.items()):
                target = layout_net(net, group)
                if target is None:
                    continue
                lines.append(f"metal_connect {{{spare}}} {pin} {{{target}}}")
                touched.add(target)
            touched.add(re.match(r"^(spare_g\d+)_", spare).group(1) + "_low")
        for number, (instance, pin, _) in enumerate(points):
            port = f"point{number}"
            driver = layout_net(port, near=instance)
            old = self.start.instances[instance][1][pin]
            lines.append(f"metal_connect {{{instance}}} {pin} {{{driver}}}")
            touched.add(driver)
            touched.add(old)
        lines.append("")
        return lines, touched, new_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed layout with spares")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the cells' functions")
    parser.add_argument("--synthesize", required=True, help="command that maps PATCH_SOURCE onto PATCH_CELLS")
    parser.add_argument("--reach", type=float, default=60.0, help="um from a gate's pins to its spare")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the plan")
    args = parser.parse_args()

    plan = MetalPlan(args)
    points = plan.changed_points()
    if not points:
        print("metal_patch: FAIL, the patched netlist changes nothing")
        return 1
    for instance, pin, _ in points:
        print(f"changed point {instance}/{pin}")
    plan.index_start()
    plan.cut(points)
    args.out.mkdir(parents=True, exist_ok=True)
    plan.write_module(points, args.out / "patch.v")
    print(f"patch: {len(plan.inputs)} inputs from the layout, {len(plan.region)} patched cells between")

    spares = plan.free_spares()
    kinds = sorted(spares)
    for attempt in range(len(kinds)):
        environment = dict(os.environ, PATCH_SOURCE=str(args.out / "patch.v"),
                           PATCH_NETLIST=str(args.out / "patch_mapped.v"), PATCH_CELLS=" ".join(kinds))
        result = subprocess.run(args.synthesize, shell=True, env=environment, capture_output=True, text=True)
        (args.out / f"synthesis_{attempt}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(f"metal_patch: FAIL, resynthesis exited {result.returncode}")
            return 1
        mapped, short = plan.map_onto_spares(args.out / "patch_mapped.v", points, spares)
        if mapped:
            break
        print(f"no free {short} within reach: resynthesized without it")
        kinds.remove(short)
    else:
        print("metal_patch: FAIL, the spares within reach cannot hold the patch")
        return 1

    patch, assignment, source, farthest = mapped
    lines, touched, new_nets = plan.edits(patch, assignment, source, points)
    (args.out / "patch.tcl").write_text("\n".join(lines))
    (args.out / "used.txt").write_text("".join(f"{spare}\n" for spare in sorted(assignment.values())))
    used = {}
    for spare in assignment.values():
        used.setdefault(plan.start.master(spare), 0)
        used[plan.start.master(spare)] += 1
    summary = {
        "changed_points": [f"{instance}/{pin}" for instance, pin, _ in points],
        "spares_used": len(assignment),
        "spares_by_kind": used,
        "groups_used": len({re.match(r"^(spare_g\d+)_", s).group(1) for s in assignment.values()}),
        "nets_touched": len(touched),
        "new_nets": new_nets,
        "layout_inputs": len(plan.inputs),
        "farthest_spare_um": round(farthest, 1),
    }
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(json.dumps(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
