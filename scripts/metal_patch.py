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
        self.register_nets = {}
        self.register_outputs = {}
        self.registers = []
        self.distances = {}

    # changed points: register and clock gate data pins and output ports
    def changed_points(self):
        points = []
        self.new_registers = []
        for instance in sorted(self.patched.instances):
            if not self.patched.is_boundary(instance):
                continue
            if instance not in self.start.instances:
                master = self.patched.master(instance)
                if not master.startswith("DFF"):
                    raise SystemExit(f"{instance} ({master}) is new in the patched netlist: only a flop can come from a spare")
                self.new_registers.append(instance)
                continue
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
        if net in self.register_nets:
            return self.places[self.register_nets[net]]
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

    # new registers: a spare flop each, clocked from a leaf of the built tree
    def clock_root(self, register):
        """The layout net that carries the patched register's clock."""
        net = self.patched.instances[register][1]["CLK"]
        net = self.patched.aliases.get(net, net)
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise SystemExit(f"{register}: clock net {net} has no driver")
        if driver[0] == "PIN":
            return driver[1]
        instance, pin = driver
        if instance not in self.start.instances or not self.start.master(instance).startswith("ICG"):
            raise SystemExit(f"{register}: clock from {instance}, which is no clock gate of the layout")
        return self.start.instances[instance][1][pin]

    def clock_leaves(self, root):
        """Nets of the built tree below a root that clock registers, with their sinks."""
        leaves = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = []
            for instance, pin in self.start.loads.get(net, []):
                if instance == "PIN":
                    continue
                master = self.start.master(instance)
                if pin == "CLK" and SEQUENTIAL.match(master) and not master.startswith("ICG"):
                    sinks.append(instance)
                elif re.match(r"^(BUF|CLKBUF)", master) and instance.startswith("clkbuf"):
                    stack.append(self.start.output(instance)[1])
            if sinks:
                leaves.append((net, sinks))
        return leaves

    def place_registers(self, points, arrivals):
        spares = self.free_spares()
        flops = sorted(name for master, names in spares.items() if master.startswith("SDFH") for name in names)
        taken = set()
        for register in self.new_registers:
            output_pin, output_net = self.patched.output(register)
            output_net = self.patched.aliases.get(output_net, output_net)
            # changed points that read the register, where its output goes
            loads = []
            for instance, pin, net in points:
                if output_net in self.patched_inputs_of(net):
                    loads.append(self.places[instance])
            root = self.clock_root(register)
            best = None
            for net, sinks in self.clock_leaves(root):
                sink_places = [self.places[sink] for sink in sinks]
                cx = sum(p[0] for p in sink_places) / len(sink_places)
                cy = sum(p[1] for p in sink_places) / len(sink_places)
                for spare in flops:
                    if spare in taken:
                        continue
                    x, y = self.places[spare]
                    to_clock = abs(x - cx) + abs(y - cy)
                    if to_clock > self.reach:
                        continue
                    to_loads = sum(abs(x - lx) + abs(y - ly) for lx, ly in loads) / max(len(loads), 1)
                    cost = to_clock + to_loads
                    if best is None or (cost, spare) < best[0]:
                        best = ((cost, spare), spare, net, sinks, to_clock, to_loads)
            if best is None:
                raise SystemExit(f"{register}: no free spare flop within {self.reach / self.units:.0f} um of a leaf of its clock")
            _, spare, leaf, sinks, to_clock, to_loads = best
            taken.add(spare)
            layout_net = f"metal_register_{len(self.registers)}"
            self.register_nets[layout_net] = spare
            self.register_outputs[output_net] = layout_net
            leaf_arrivals = [arrivals[sink] for sink in sinks if sink in arrivals]
            # In shift the leaf's clock runs, so the spare takes the scan
            # enable of its neighbors and loads its tied-low scan input: it
            # holds 0 at capture and stays in no chain.
            # The scan enable tree has several branches, so the net of the
            # nearest sink serves.
            x, y = self.places[spare]
            scan_enables = [self.start.instances[sink][1]["SE"]
                            for _, sink in sorted((abs(self.places[sink][0] - x) + abs(self.places[sink][1] - y), sink)
                                                  for sink in sinks)
                            if "SE" in self.start.instances[sink][1]]
            self.registers.append({
                "register": register,
                "spare": spare,
                "group": re.match(r"^(spare_g\d+)_", spare).group(1),
                "output_pin": output_pin,
                "output_net": layout_net,
                "clock_root": root,
                "clock_net": leaf,
                "clock_sinks": len(sinks),
                "to_clock_sinks_um": round(to_clock / self.units, 2),
                "to_loads_um": round(to_loads / self.units, 2),
                "sink_arrival_ps": [round(min(leaf_arrivals), 1), round(max(leaf_arrivals), 1)] if leaf_arrivals else None,
                "scan_enable_net": scan_enables[0] if scan_enables else None,
            })
        # the register's data pins become changed points of its spare
        renamed = []
        for instance, pin, net in points:
            renamed.append((instance, pin, net))
        for entry in self.registers:
            for pin, net in data_pins(self.patched, entry["register"]):
                renamed.append((entry["spare"], pin, net))
        return renamed

    def patched_cone(self, net):
        """Every net of a patched net's cone, and those of them that come
        from registers, ports and constants."""
        return self.patched.walk(net)[1:]

    def patched_inputs_of(self, net):
        """Register, port and constant nets that a patched net's cone reads."""
        return self.patched_cone(net)[1]

    # the patch: patched cells between nets that the layout already has and the points
    def region_of(self, net, near, seen):
        """Cells and layout inputs that rebuild a patched net, past the nets
        already taken, or None where a net has no equal in the layout."""
        region = []
        inputs = {}
        seen = set(seen)
        stack = [net]
        while stack:
            current = stack.pop()
            current = self.patched.aliases.get(current, current)
            if current in seen:
                continue
            seen.add(current)
            if current in self.register_outputs:
                inputs[current] = self.register_outputs[current]
                continue
            value = self.patched_sim.value(current)
            match = None if self.reads_new_register(current) else self.nearest_start_net(value, near)
            if match is not None:
                inputs[current] = match
                continue
            driver = self.patched.drivers.get(current)
            if driver is None or driver[0] == "PIN" or self.patched.is_boundary(driver[0]):
                return None
            cell = driver[0]
            if cell not in region:
                region.append(cell)
            stack.extend(n for _, n in self.patched.inputs(cell))
        return region, inputs, seen

    # A point's new value is often its old one with one more term, as a
    # register bit or a decode ORed in. The old input then stays and only the
    # term is rebuilt, where that takes fewer cells than the whole cone.
    def decompose(self, instance, pin, net, near, seen):
        if instance not in self.start.instances or pin not in self.start.instances[instance][1]:
            return None
        old_net = self.start.instances[instance][1][pin]
        if old_net.startswith("spare_") or old_net.startswith("constant"):
            return None
        old = self.start_sim.value(old_net)
        new = self.patched_sim.value(net)
        whole = self.region_of(net, near, seen)
        best = None if whole is None else (len(whole[0]), None, (net,), whole)
        candidates = self.patched_cone(net)[0]
        operators = {"|": lambda a, b: a | b, "&": lambda a, b: a & b, "^": lambda a, b: a ^ b}
        needed = self.new_register_support(net)

        def covers(*terms):
            found = set()
            for term in terms:
                found |= self.new_register_support(term)
            return needed <= found
        values = {candidate: self.patched_sim.value(candidate) for candidate in sorted(candidates)}
        regions = {}

        def region(candidate):
            if candidate not in regions:
                regions[candidate] = self.region_of(candidate, near, seen)
            return regions[candidate]
        for candidate, value in values.items():
            for symbol, operator in operators.items():
                if operator(old, value) != new or not covers(candidate) or region(candidate) is None:
                    continue
                cost = len(region(candidate)[0]) + 1
                if best is None or cost < best[0]:
                    best = (cost, (symbol, old_net), (candidate,), region(candidate))
        # a term of two nets, as an AND ORed in or an OR ANDed in
        names = sorted(values)
        for first, a in enumerate(names):
            for b in names[first + 1:]:
                for symbol, term in (("|", values[a] & values[b]), ("&", values[a] | values[b])):
                    if operators[symbol](old, term) != new or not covers(a, b):
                        continue
                    if region(a) is None or region(b) is None:
                        continue
                    joined = self.region_of_all((a, b), near, seen)
                    cost = len(joined[0]) + 1
                    if best is None or cost < best[0]:
                        best = (cost, (symbol, old_net), (a, b), joined)
        return best

    # Random values can't tell a rare new term apart from a layout net that
    # happens to agree, so a net that reads a new register matches nothing.
    def new_register_support(self, net):
        if not self.register_outputs:
            return set()
        if not hasattr(self, "_support"):
            self._support = {}
        net = self.patched.aliases.get(net, net)
        if net not in self._support:
            self._support[net] = self.patched_inputs_of(net) & set(self.register_outputs)
        return self._support[net]

    def reads_new_register(self, net):
        return bool(self.new_register_support(net))

    def region_of_all(self, nets, near, seen):
        cells, inputs = [], {}
        for net in nets:
            region = self.region_of(net, near, seen)
            cells += [cell for cell in region[0] if cell not in cells]
            inputs.update(region[1])
            seen = region[2]
        return cells, inputs, seen

    def cut(self, points):
        self.inputs = {}
        self.region = []
        self.point_terms = {}
        seen = set()
        for number, (instance, pin, net) in enumerate(points):
            near = self.places.get(instance)
            best = self.decompose(instance, pin, net, near, seen)
            if best is None:
                best = (None, None, (net,), self.region_of(net, near, seen))
            _, term, roots, region = best
            if region is None:
                raise SystemExit(f"patched net {net} of {instance}/{pin} has no equal in the layout")
            cells, inputs, seen = region
            self.region += [cell for cell in cells if cell not in self.region]
            self.inputs.update(inputs)
            if term:
                symbol, old_net = term
                self.inputs[f"old {instance}/{pin}"] = old_net
                self.point_terms[number] = (symbol, f"old {instance}/{pin}", roots)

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
            if number in self.point_terms:
                symbol, old, terms = self.point_terms[number]
                inner = " | " if symbol == "&" else " & "
                term = inner.join(name(net) for net in terms)
                outputs.append((f"point{number}", f"{name(old)} {symbol} ({term})"))
            else:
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
            self.distances[best[1]] = round(best[0] / self.units, 2)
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
        # new registers: the clock from its leaf, the output onto a new net
        for entry in self.registers:
            lines.append(f"metal_connect {{{entry['spare']}}} CLK {{{entry['clock_net']}}}")
            lines.append(f"metal_connect {{{entry['spare']}}} {entry['output_pin']} {{{entry['output_net']}}}")
            touched.update({entry["clock_net"], entry["output_net"], entry["group"] + "_low"})
            if entry["scan_enable_net"]:
                lines.append(f"metal_connect {{{entry['spare']}}} SE {{{entry['scan_enable_net']}}}")
                touched.add(entry["scan_enable_net"])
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
    parser.add_argument("--clock-sinks", type=pathlib.Path, help="arrival of each clock sink of the layout (ps)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the plan")
    args = parser.parse_args()

    plan = MetalPlan(args)
    points = plan.changed_points()
    if not points:
        print("metal_patch: FAIL, the patched netlist changes nothing")
        return 1
    if plan.new_registers:
        if not args.clock_sinks or not args.clock_sinks.exists():
            print("metal_patch: FAIL, a new register needs the clock sinks' arrivals (--clock-sinks)")
            return 1
        arrivals = {}
        for line in args.clock_sinks.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                name = words[0].replace("[", "\\[").replace("]", "\\]")
                arrivals[name] = float(words[1])
        if not arrivals:
            print(f"metal_patch: FAIL, no arrivals in {args.clock_sinks}")
            return 1
        points = plan.place_registers(points, arrivals)
        for entry in plan.registers:
            print(f"new register {entry['register']} on {entry['spare']}, clock {entry['clock_net']}")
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
    spares_used = sorted(list(assignment.values()) + [entry["spare"] for entry in plan.registers])
    (args.out / "used.txt").write_text("".join(f"{spare}\n" for spare in spares_used))
    used = {}
    for spare in spares_used:
        used.setdefault(plan.start.master(spare), 0)
        used[plan.start.master(spare)] += 1
    summary = {
        "changed_points": [f"{instance}/{pin}" for instance, pin, _ in points],
        "spares_used": len(spares_used),
        "spares_by_kind": used,
        "groups_used": len({re.match(r"^(spare_g\d+)_", s).group(1) for s in spares_used}),
        "registers": plan.registers,
        "nets_touched": len(touched),
        "new_nets": new_nets,
        "layout_inputs": len(plan.inputs),
        "farthest_spare_um": round(farthest, 1),
    }
    # span of each new net, from the places of the cells that it joins
    spans = {}
    for line in lines:
        match = re.match(r"metal_connect \{(.+)\} \w+ \{(metal_\S+)\}$", line)
        if match:
            spans.setdefault(match.group(2), []).append(plan.places[match.group(1)])
    lengths = {net: (max(p[0] for p in places) - min(p[0] for p in places)
                     + max(p[1] for p in places) - min(p[1] for p in places)) / plan.units
               for net, places in spans.items()}
    longest = max(lengths, key=lambda net: (lengths[net], net)) if lengths else None
    summary["longest_new_net"] = [longest, round(lengths[longest], 1)] if longest else None
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    # plan report
    report = ["Metal-only plan (generated by scripts/metal_patch.py)", ""]
    report.append("changed points")
    report += [f"  {point}" for point in summary["changed_points"]]
    for entry in plan.registers:
        report += ["", f"new register {entry['register']}",
                   f"  spare flop {entry['spare']} (group {entry['group']})",
                   f"  clock net {entry['clock_net']} below {entry['clock_root']}, {entry['clock_sinks']} sinks",
                   f"  {entry['to_clock_sinks_um']} um from the sinks' center, {entry['to_loads_um']} um on average from the changed points it feeds"]
        if entry["sink_arrival_ps"]:
            low, high = entry["sink_arrival_ps"]
            report.append(f"  arrival of the net's sinks at SS {low} to {high} ps, the new clock pin's estimate")
        else:
            report.append("  arrival of the net's sinks: not in the clock report")
        report.append(f"  output onto {entry['output_net']}")
        if entry["scan_enable_net"]:
            report.append(f"  scan enable on {entry['scan_enable_net']}, as its clock net's sinks, and scan input on the "
                          "group's tie-low, so shift loads 0 and the register is in no chain")
        else:
            report.append("  scan enable and scan input on the group's tie-low, the clock net's sinks have none")
    report += ["", "spare cells of the patch, distance from the center of their connections (um)"]
    for cell, spare in sorted(assignment.items(), key=lambda item: item[1]):
        report.append(f"  {spare:28s} {plan.start.master(spare):22s} {plan.distances.get(spare, 0.0):7.2f}")
    report += ["", f"spares used {summary['spares_used']} in {summary['groups_used']} groups, "
               f"nets touched {summary['nets_touched']}, new nets {summary['new_nets']}, "
               f"farthest spare {summary['farthest_spare_um']} um"]
    if longest:
        report.append(f"longest new net {longest}, {lengths[longest]:.1f} um across its cells' places")
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print(json.dumps(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
