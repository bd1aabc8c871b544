#!/usr/bin/env python3
"""Plans a functional ECO: the fan-in cones of new and changed registers,
taken from the patched netlist and mapped onto the routed layout."""

import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = ("CLK", "clk")


def function_of(master):
    return re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_\w+$", "", master)


def odb_name(token):
    """A name as the layout database holds it: escaped identifiers lose
    their backslash and keep their brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


class Netlist:
    """A flat structural netlist with its drivers and loads."""

    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words[1], flags=re.S)
                names = width.group(3) if width else words[1]
                for name in names.split(","):
                    name = name.strip()
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword in ("wire", "reg"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[self.net(left)] = self.net(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise SystemExit(f"unparsed statement: {statement[:120]}")
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                    if net.strip():
                        connections[pin] = self.net(net)
                self.instances[odb_name(match.group(2))] = (match.group(1), connections)

        self.directions = directions
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("PIN", name)
            else:
                self.loads.setdefault(name, []).append(("PIN", name))
        for name, (master, connections) in self.instances.items():
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"no LEF for {master}")
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net(text):
        text = text.strip()
        constant = re.match(r"\d+'b([01])$", text)
        if constant:
            return "constant " + constant.group(1)
        return odb_name(text)

    def master(self, instance):
        return self.instances[instance][0]

    def is_boundary(self, instance):
        return bool(SEQUENTIAL.match(self.master(instance)))

    def is_output(self, instance, pin):
        return self.directions[self.master(instance)].get(pin) == "OUTPUT"

    def inputs(self, instance):
        master, connections = self.instances[instance]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.directions[master].get(pin) != "OUTPUT"]

    def output(self, instance):
        master, connections = self.instances[instance]
        outputs = [(pin, net) for pin, net in sorted(connections.items())
                   if self.directions[master].get(pin) == "OUTPUT"]
        if len(outputs) != 1:
            raise SystemExit(f"{instance} ({master}) has {len(outputs)} connected outputs")
        return outputs[0]

    def walk(self, net):
        """The combinational cells that drive a net, down to registers,
        macros, clock gates, ports and constants, with every net on the way
        and the nets where the walk stopped."""
        cells = set()
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            current = self.aliases.get(current, current)
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "PIN" or self.is_boundary(driver[0]):
                leaves.add(current)
                continue
            cells.add(driver[0])
            stack.extend(net for _, net in self.inputs(driver[0]))
        return cells, seen, leaves

    def cone(self, net):
        return self.walk(net)[0]


def register_polarity(path):
    """Instance and polarity of each register in a synthesis register record."""
    polarity = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 5:
            polarity[fields[2]] = fields[4]
    return polarity


def def_locations(path):
    """Origin and orientation of each placed component, and the database
    units per micron."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places, units


class Plan:
    def __init__(self, args):
        self.directions = lef_directions(args.lef)
        self.patched = Netlist(args.patched, self.directions)
        self.start = Netlist(args.start, self.directions)
        self.places, self.units = def_locations(args.start_def)
        self.changed = args.changed
        self.prefix = args.prefix
        self.cells = {}        # new cell: {"master", "pins": {pin: net}}
        self.nets = set()      # new nets
        self.connect = []      # (start instance, pin, net) rewired pins
        self.removed = []      # start cells swept
        self.touched = set()   # start nets whose pins change
        self.reused = 0
        self.root = {}
        self.members = {}

    # buffer trees of the start layout
    def root_of(self, net):
        seen = []
        current = net
        while current not in self.root:
            seen.append(current)
            driver = self.start.drivers.get(current)
            if driver is None or driver[0] == "PIN":
                break
            master = self.start.master(driver[0])
            if not PASS_THROUGH.match(master):
                break
            inputs = self.start.inputs(driver[0])
            if len(inputs) != 1:
                break
            current = inputs[0][1]
        root = self.root.get(current, current)
        for net in seen:
            self.root[net] = root
            self.members.setdefault(root, set()).add(net)
        self.root.setdefault(current, root)
        self.members.setdefault(root, set()).add(current)
        return root

    def driver_place(self, net):
        driver = self.start.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return None
        return self.places.get(driver[0])

    def clock_root(self, net, depth=0):
        """The clock port at the top of a start clock net."""
        while depth < 64:
            driver = self.start.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            instance = driver[0]
            master = self.start.master(instance)
            connections = self.start.instances[instance][1]
            if master.startswith("ICG"):
                net = connections.get("CLK")
            else:
                inputs = self.start.inputs(instance)
                if len(inputs) != 1:
                    return None
                net = inputs[0][1]
            depth += 1
        return None

    def build(self):
        patched, start = self.patched, self.start

        # endpoints: every input of a new register or clock gate but its
        # clock, and the data pins of the changed registers
        new_registers = sorted(name for name in patched.instances
                               if patched.is_boundary(name) and name not in start.instances)
        changed_registers = sorted(name for name in patched.instances if patched.is_boundary(name)
                                   and any(fnmatch.fnmatchcase(name, p) for p in self.changed))
        missing = [name for name in changed_registers if name not in start.instances]
        if missing or not changed_registers:
            raise SystemExit(f"changed registers not in the start layout: {missing or self.changed}")
        self.new_registers = new_registers
        self.changed_registers = changed_registers
        endpoints = []
        for name in new_registers:
            for pin, net in patched.inputs(name):
                if pin not in CLOCK_PINS:
                    endpoints.append((name, pin, net))
        for name in changed_registers:
            for pin, net in patched.inputs(name):
                if pin not in CLOCK_PINS:
                    endpoints.append((name, pin, net))

        cone = set()
        for _, _, net in endpoints:
            cone |= patched.cone(net)
        self.cone = cone

        # start cells by function and input roots, for reuse
        index = {}
        for name, (master, connections) in start.instances.items():
            if start.is_boundary(name) or TIE.match(master) or PASS_THROUGH.match(master):
                continue
            outputs = [n for p, n in connections.items() if start.is_output(name, p)]
            if len(outputs) != 1:
                continue
            key = (function_of(master), tuple((p, self.root_of(n)) for p, n in start.inputs(name)))
            index.setdefault(key, outputs[0])

        # patched nets to start roots or new nets, in topological order
        mapping = {}
        for name in new_registers:
            master, connections = patched.instances[name]
            for pin, net in connections.items():
                if patched.is_output(name, pin):
                    mapping[net] = ("new", self.new_net())

        def boundary(net):
            net = patched.aliases.get(net, net)
            if net in mapping:
                return mapping[net]
            if net.startswith("constant "):
                raise SystemExit(f"constant {net} in a cone: not handled")
            driver = patched.drivers.get(net)
            if driver is None:
                raise SystemExit(f"patched net {net} has no driver")
            if driver[0] == "PIN":
                mapped = ("start", self.root_of(driver[1]))
            elif patched.is_boundary(driver[0]):
                instance, pin = driver
                if instance not in start.instances:
                    raise SystemExit(f"{instance} is in neither layout")
                start_net = start.instances[instance][1].get(pin)
                if start_net is None:
                    raise SystemExit(f"{instance}/{pin} is unconnected in the start layout")
                mapped = ("start", self.root_of(start_net))
            else:
                return None
            mapping[net] = mapped
            return mapped

        pending = sorted(cone)
        done = set()
        while pending:
            progress = False
            waiting = []
            for cell in pending:
                inputs = patched.inputs(cell)
                mapped = []
                for pin, net in inputs:
                    value = boundary(net)
                    if value is None:
                        value = mapping.get(patched.aliases.get(net, net))
                    if value is None:
                        break
                    mapped.append((pin, value))
                else:
                    master = patched.master(cell)
                    out_pin, out_net = patched.output(cell)
                    key = (function_of(master), tuple((p, v[1]) for p, v in mapped))
                    if not TIE.match(master) and all(v[0] == "start" for _, v in mapped) and key in index:
                        mapping[out_net] = ("start", self.root_of(index[key]))
                        self.reused += 1
                    else:
                        name = self.new_cell_name()
                        self.cells[name] = {"master": master, "pins": dict(mapped), "source": cell}
                        net = self.new_net()
                        self.cells[name]["pins"][out_pin] = ("new", net)
                        self.cells[name]["output"] = out_pin
                        mapping[out_net] = ("new", net)
                    done.add(cell)
                    progress = True
                    continue
                waiting.append(cell)
            if not progress:
                raise SystemExit(f"{len(waiting)} cone cells could not be ordered")
            pending = waiting

        # new registers and clock gates
        for name in new_registers:
            master, connections = patched.instances[name]
            pins = {}
            for pin, net in connections.items():
                if patched.is_output(name, pin):
                    pins[pin] = mapping[net]
                elif pin in CLOCK_PINS:
                    driver = patched.drivers.get(net)
                    if driver and driver[0] != "PIN" and driver[0] in new_registers:
                        pins[pin] = mapping[net]
                    elif driver and driver[0] == "PIN":
                        pins[pin] = ("clock", driver[1])
                    else:
                        raise SystemExit(f"{name}/{pin}: clock from {driver}")
                else:
                    value = boundary(net) or mapping.get(net)
                    if value is None:
                        raise SystemExit(f"{name}/{pin}: {net} unmapped")
                    pins[pin] = value
            scan = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$", master)
            if scan:
                master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
                pins["SE"] = ("start", self.root_of("scan_en"))
                pins["SI"] = ("scan", None)
            self.cells[name] = {"master": master, "pins": pins, "register": True}

        # changed registers: their data pins move to the new cones
        old_nets = set()
        for name in changed_registers:
            for pin, net in patched.inputs(name):
                if pin in CLOCK_PINS:
                    continue
                value = boundary(net) or mapping.get(net)
                old = start.instances[name][1].get(pin)
                if value == ("start", self.root_of(old)):
                    continue
                self.connect.append((name, pin, value))
                old_nets.add(old)
                self.touched.add(old)

        # sweep: start cells left without loads, from the old data nets
        removed = set()
        loads_left = {}
        for (name, pin, value) in self.connect:
            old = start.instances[name][1][pin]
            loads_left.setdefault(old, set(start.loads.get(old, [])))
            loads_left[old].discard((name, pin))
        stack = sorted(old_nets)
        while stack:
            net = stack.pop()
            loads = loads_left.setdefault(net, set(start.loads.get(net, [])))
            if loads or self.used_by_new(net):
                continue
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "PIN" or start.is_boundary(driver[0]):
                continue
            cell = driver[0]
            if cell in removed:
                continue
            removed.add(cell)
            for pin, input_net in start.inputs(cell):
                loads_left.setdefault(input_net, set(start.loads.get(input_net, [])))
                loads_left[input_net].discard((cell, pin))
                self.touched.add(input_net)
                stack.append(input_net)
        self.removed = sorted(removed)
        self.dead_nets = sorted(n for n in loads_left if not loads_left[n] and not self.used_by_new(n)
                                and start.drivers.get(n, ("", ""))[0] in removed)

    def used_by_new(self, net):
        root = self.root_of(net)
        for cell in self.cells.values():
            for value in cell["pins"].values():
                if value == ("start", root):
                    return True
        for (_, _, value) in self.connect:
            if value == ("start", root):
                return True
        return False

    def new_cell_name(self):
        return f"{self.prefix}_{len(self.cells)}"

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.add(name)
        return name

    # placement: each new cell at the mean of what it connects to
    def place(self):
        anchors = {}
        for name, cell in self.cells.items():
            points = []
            for pin, value in cell["pins"].items():
                if value[0] == "start":
                    place = self.driver_place(value[1])
                    if place:
                        points.append(place)
            anchors[name] = points
        loads_of_new = {}
        for name, cell in self.cells.items():
            for pin, value in cell["pins"].items():
                if value[0] == "new" and pin != cell.get("output") and not (cell.get("register") and pin in ("QN", "GCLK")):
                    loads_of_new.setdefault(value[1], []).append(name)
        for (name, pin, value) in self.connect:
            if value[0] == "new":
                anchors.setdefault(("load", value[1]), []).append(self.places[name])
        driver_of = {}
        for name, cell in self.cells.items():
            for pin, value in cell["pins"].items():
                if value[0] == "new" and (pin == cell.get("output") or (cell.get("register") and pin in ("QN", "GCLK"))):
                    driver_of[value[1]] = name
        xs = [p[0] for p in self.places.values()]
        ys = [p[1] for p in self.places.values()]
        middle = (sum(xs) / len(xs), sum(ys) / len(ys))
        for name in self.cells:
            points = anchors[name]
            self.cells[name]["place"] = self.mean(points) if points else middle
        for _ in range(50):
            for name, cell in self.cells.items():
                points = list(anchors[name])
                for pin, value in cell["pins"].items():
                    if value[0] != "new":
                        continue
                    if value[1] in driver_of and driver_of[value[1]] != name:
                        points.append(self.cells[driver_of[value[1]]]["place"])
                    for load in loads_of_new.get(value[1], []):
                        if load != name:
                            points.append(self.cells[load]["place"])
                    points.extend(anchors.get(("load", value[1]), []))
                if points:
                    cell["place"] = self.mean(points)

    @staticmethod
    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest_member(self, root, place):
        best = None
        for net in sorted(self.members.get(root, {root})):
            if net != root and any(load[0] == "PIN" for load in self.start.loads.get(net, [])):
                continue
            where = self.driver_place(net)
            if where is None:
                where = place
            distance = abs(where[0] - place[0]) + abs(where[1] - place[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    # clock: a new gate joins the leaf net of the nearest gate of its clock,
    # a new flop the leaf net of the nearest flop that hangs on the tree
    def clocks(self):
        gates = []
        flops = []
        for name, (master, connections) in self.start.instances.items():
            clock = connections.get("CLK")
            if clock is None or name not in self.places:
                continue
            driver = self.start.drivers.get(clock)
            if driver is None or driver[0] == "PIN":
                continue
            if master.startswith("ICG"):
                # the tree puts one buffer below each gate
                below = self.start.loads.get(connections.get("GCLK"), [])
                if len(below) != 1 or below[0][0] == "PIN" or not self.start.master(below[0][0]).startswith("BUF"):
                    continue
                leaf = self.start.output(below[0][0])[1]
                flops_below = [load for load in self.start.loads.get(leaf, [])
                               if load[0] != "PIN" and self.start.master(load[0]).startswith("SDFH")]
                if len(flops_below) >= 16 and not self.gated(clock):
                    gates.append((name, clock))
            elif master.startswith("SDFH") and not self.gated(clock):
                flops.append((name, clock))
        self.clock_roots = {}
        leaf_buffers = []
        for name, cell in list(self.cells.items()):
            for pin, value in cell["pins"].items():
                if value[0] != "clock":
                    continue
                port = value[1]
                pool = gates if cell["master"].startswith("ICG") else flops
                best = None
                for other, net in pool:
                    if self.clock_port(net) != port:
                        continue
                    where = self.places[other]
                    distance = abs(where[0] - cell["place"][0]) + abs(where[1] - cell["place"][1])
                    if best is None or distance < best[0]:
                        best = (distance, other, net)
                if best is None:
                    raise SystemExit(f"no leaf of {port} for {name}")
                cell["pins"][pin] = ("net", best[2])
                cell["clock_sibling"] = best[1]
                if cell["master"].startswith("ICG"):
                    cell["master"] = self.start.master(best[1])
                    leaf_buffers.append((name, best[1]))
                self.touched.add(best[2])

        # a leaf buffer below each new gate, as the tree has below the others
        for gate, sibling in leaf_buffers:
            gated = self.cells[gate]["pins"]["GCLK"]
            sibling_gated = self.start.instances[sibling][1]["GCLK"]
            sibling_buffer = self.start.loads[sibling_gated][0][0]
            buffer_master = self.start.master(sibling_buffer)
            input_pin = self.start.inputs(sibling_buffer)[0][0]
            output_pin = self.start.output(sibling_buffer)[0]
            name = self.new_cell_name()
            leaf = ("new", self.new_net())
            sinks = []
            for other, cell in self.cells.items():
                if other != gate and cell["pins"].get("CLK") == gated:
                    cell["pins"]["CLK"] = leaf
                    sinks.append(cell["place"])
            self.cells[name] = {"master": buffer_master, "pins": {input_pin: gated, output_pin: leaf},
                                "output": output_pin, "place": self.mean(sinks) if sinks else self.cells[gate]["place"]}

    def gated(self, net):
        """Whether a clock gate lies between a start clock net and its port."""
        for _ in range(64):
            driver = self.start.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return False
            master = self.start.master(driver[0])
            if master.startswith("ICG"):
                return True
            inputs = self.start.inputs(driver[0])
            if len(inputs) != 1:
                return True
            net = inputs[0][1]
        return True

    def clock_port(self, net):
        if net not in self.clock_roots:
            self.clock_roots[net] = self.clock_root(net)
        return self.clock_roots[net]

    # scan: the new flops of one clock net follow each other in a chain, so
    # that their hops share the leaf; groups longer than MAX_RUN are split
    # over chains, so that the lengths stay within the floorplan check's
    # spread
    MAX_RUN = 17

    def stitch(self, chain_file):
        chains = []
        for line in pathlib.Path(chain_file).read_text().splitlines():
            if line.startswith("chain "):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip())
        flops = sorted(name for name, cell in self.cells.items()
                       if cell.get("register") and cell["pins"].get("SI") == ("scan", None))

        # hops between two flops of the clk domain, away from the chain ends
        candidates = []
        for chain, names in enumerate(chains):
            for index in range(1, len(names) - 2):
                first, second = names[index], names[index + 1]
                if first not in self.places or second not in self.places:
                    continue
                clock_first = self.start.instances[first][1].get("CLK")
                clock_second = self.start.instances[second][1].get("CLK")
                if not clock_first or not clock_second:
                    continue
                if self.clock_port(clock_first) != "clk" or self.clock_port(clock_second) != "clk":
                    continue
                candidates.append((chain, index, first))

        groups = {}
        for flop in flops:
            groups.setdefault(self.cells[flop]["pins"]["CLK"], []).append(flop)
        runs = []
        for clock, members in sorted(groups.items()):
            parts = math.ceil(len(members) / self.MAX_RUN)
            members = sorted(members, key=lambda f: (self.cells[f]["place"][0], f))
            size = math.ceil(len(members) / parts)
            for start in range(0, len(members), size):
                runs.append(members[start:start + size])
        runs.sort(key=lambda run: (-len(run), run[0]))

        used = set()
        inserted = {}
        for run in runs:
            centre = self.mean([self.cells[f]["place"] for f in run])
            ranked = sorted(candidates, key=lambda c: (abs(self.places[c[2]][0] - centre[0])
                                                        + abs(self.places[c[2]][1] - centre[1]), c[0], c[1]))
            choice = next((c for c in ranked if c[0] not in used), None) or ranked[0]
            chain, index, first = choice
            used.add(chain)
            # a nearest-neighbour walk from the flop that the run follows
            here = self.places[first]
            order = []
            left = list(run)
            while left:
                nearest = min(left, key=lambda f: (abs(self.cells[f]["place"][0] - here[0])
                                                   + abs(self.cells[f]["place"][1] - here[1]), f))
                order.append(nearest)
                left.remove(nearest)
                here = self.cells[nearest]["place"]
            inserted.setdefault((chain, index), []).extend(order)

        # rewire: each run between its flop and that flop's successor
        new_chains = []
        for chain, names in enumerate(chains):
            result = []
            for index, name in enumerate(names):
                result.append(name)
                if (chain, index) not in inserted:
                    continue
                successor = names[index + 1]
                successor_net = self.start.instances[successor][1]["SI"]
                previous = ("net", successor_net)
                for flop in inserted[(chain, index)]:
                    self.cells[flop]["pins"]["SI"] = previous
                    previous = self.cells[flop]["pins"]["QN"]
                    result.append(flop)
                self.connect.append((successor, "SI", previous))
                self.touched.add(successor_net)
            new_chains.append(result)
        self.chains = new_chains

    @staticmethod
    def flop_count(names):
        return sum(1 for name in names if not name.startswith("scan_lockup"))

    def write(self, out, chain_out):
        lines = ["# generated by scripts/eco_patch.py; do not edit"]
        for net in sorted(self.nets):
            lines.append(f"eco_net {{{net}}}")
        for name in sorted(self.cells):
            cell = self.cells[name]
            x, y = cell["place"]
            lines.append(f"eco_cell {{{name}}} {cell['master']} {int(round(x))} {int(round(y))}")
        for name in sorted(self.cells):
            cell = self.cells[name]
            for pin in sorted(cell["pins"]):
                kind, net = cell["pins"][pin]
                if kind == "start":
                    net = self.nearest_member(net, cell["place"])
                if kind in ("start", "net"):
                    self.touched.add(net)
                lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        for (name, pin, (kind, net)) in self.connect:
            if kind == "start":
                net = self.nearest_member(net, self.places[name])
            if kind in ("start", "net"):
                self.touched.add(net)
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
        for name in self.removed:
            lines.append(f"eco_remove {{{name}}}")
        for net in sorted(self.touched):
            lines.append(f"eco_touched {{{net}}}")
        pathlib.Path(out).write_text("\n".join(lines) + "\n")

        chain_lines = []
        for index, names in enumerate(self.chains):
            chain_lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {self.flop_count(names)}")
            chain_lines.extend("  " + name for name in names)
        pathlib.Path(chain_out).write_text("\n".join(chain_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed layout")
    parser.add_argument("--start-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--chains", required=True, help="scan chain file of the routed layout")
    parser.add_argument("--changed", nargs="+", required=True, help="registers whose fan-in the patch changes")
    parser.add_argument("--start-registers", required=True, help="register record of the frozen synthesis")
    parser.add_argument("--patched-registers", required=True, help="register record of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True, help="JSON summary: the estimate")
    parser.add_argument("--removed-out", help="list of the start cells that the sweep removes")
    args = parser.parse_args()

    # A register joined by name must hold its value in the same polarity in
    # both netlists, or its output would enter the new cones inverted.
    before = register_polarity(args.start_registers)
    after = register_polarity(args.patched_registers)
    flipped = sorted(name for name in before if name in after and before[name] != after[name])
    if flipped:
        print(f"eco_patch: {len(flipped)} registers changed polarity, first {flipped[0]}")
        return 1

    plan = Plan(args)
    plan.build()
    plan.place()
    plan.clocks()
    plan.stitch(args.chains)
    plan.write(args.out, args.chains_out)

    registers = [n for n, c in plan.cells.items() if c.get("register")]
    summary = {
        "new_registers": len(registers),
        "changed_registers": len(plan.changed_registers),
        "cone_cells_in_patched_netlist": len(plan.cone),
        "cells_reused": plan.reused,
        "cells_added": len(plan.cells),
        "cells_removed": len(plan.removed),
        "nets_added": len(plan.nets),
        "start_nets_touched": len(plan.touched),
        "chain_lengths": [plan.flop_count(c) for c in plan.chains],
    }
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    if args.removed_out:
        pathlib.Path(args.removed_out).write_text("".join(name + "\n" for name in plan.removed))
    for key, value in summary.items():
        print(f"{key}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
