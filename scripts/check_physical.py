#!/usr/bin/env python3
"""Reads the hand-off's physical netlist against the final DEF and the cell
LEFs: the same instances with the same masters, every supply pin of every
instance tied to its rail (POWER pins to VDD, GROUND pins to VSS), and the
same signal ports. This compares two delivered views with each other; it is
not a layout-versus-schematic check, since nothing is extracted from the GDS."""

import argparse
import pathlib
import re
import sys

RAILS = {"POWER": "VDD", "GROUND": "VSS"}


def plain(name):
    """A name as DEF and Verilog both mean it: no escapes, no leading backslash."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def lef_supply_pins(paths):
    supplies = {}
    for path in paths:
        text = path.read_text()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1).upper() in RAILS:
                    pins[pin] = RAILS[use.group(1).upper()]
            supplies[macro] = pins
    return supplies


def def_design(path):
    text = path.read_text()
    components = {}
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        return None, None, "the DEF has no COMPONENTS section"
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[plain(name)] = master
    if len(components) != int(section.group(1)):
        return None, None, f"the DEF declares {section.group(1)} components and lists {len(components)}"
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if pins is None:
        return None, None, "the DEF has no PINS section"
    ports = set()
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+(.*?);", pins.group(1), re.S | re.M):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        ports.add(plain(name))
    return components, ports, None


def netlist_design(path):
    text = path.read_text()
    module = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if module is None:
        return None, None, None, "no module found"
    body = module.group(2)
    ports = set()
    supplies = set()
    instances = {}
    unparsed = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declared = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
            names = width.group(3) if width else declared
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    step = 1 if high >= low else -1
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + step, step))
                else:
                    ports.add(name)
            continue
        if keyword in ("wire", "assign", "supply0", "supply1", "tri"):
            if keyword.startswith("supply"):
                supplies.update(plain(name) for name in statement.split(None, 1)[1].split(","))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            unparsed.append(statement.splitlines()[0])
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = plain(net) if net.strip() else ""
        instances[plain(name)] = (master, pins)
    # The rails are ports of the physical netlist and special pins of the DEF.
    return ports - supplies - set(RAILS.values()), instances, unparsed, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    args = parser.parse_args()

    absent = [str(path) for path in [args.netlist, args.def_file, *args.lef] if not path.is_file()]
    if absent:
        print(f"check_physical: FAIL, missing input {', '.join(absent)}")
        return 1

    failures = []
    supplies = lef_supply_pins(args.lef)
    components, def_ports, error = def_design(args.def_file)
    if error:
        print(f"check_physical: FAIL, {error}")
        return 1
    ports, instances, unparsed, error = netlist_design(args.netlist)
    if error:
        print(f"check_physical: FAIL, {error}")
        return 1
    for statement in unparsed:
        failures.append(f"an unparsed statement in the netlist: {statement[:80]}")

    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing:
        failures.append(f"the netlist lacks {len(missing)} of the DEF's components, such as {missing[0]}")
    if extra:
        failures.append(f"the netlist has {len(extra)} instances that the DEF lacks, such as {extra[0]}")
    other = sorted(name for name in set(components) & set(instances) if components[name] != instances[name][0])
    if other:
        name = other[0]
        failures.append(f"{len(other)} instances have another master than in the DEF, such as {name} "
                        f"({instances[name][0]}, not {components[name]})")

    unknown = sorted({master for master, _ in instances.values() if master not in supplies})
    if unknown:
        failures.append(f"{len(unknown)} masters are in no LEF, such as {unknown[0]}")
    checked = 0
    wrong = []
    for name, (master, pins) in instances.items():
        for pin, rail in supplies.get(master, {}).items():
            checked += 1
            if pins.get(pin) != rail:
                wrong.append(f"{name}/{pin} on '{pins.get(pin, '')}', not {rail}")
    if wrong:
        failures.append(f"{len(wrong)} supply pins are not on their rail, such as {wrong[0]}")
    if checked == 0:
        failures.append("no supply pin was found to check")

    if ports != def_ports:
        lost = sorted(def_ports - ports)
        added = sorted(ports - def_ports)
        failures.append(f"ports differ from the DEF's pins: {len(lost)} missing, {len(added)} extra, "
                        f"such as {(lost or added)[0]}")

    print(f"FIGURE physical_instances {len(instances)}")
    print(f"FIGURE physical_supply_pins {checked}")
    print(f"FIGURE physical_ports {len(ports)}")
    for failure in failures:
        print(f"miss: {failure}")
    print("check_physical: FAIL" if failures else "check_physical: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
