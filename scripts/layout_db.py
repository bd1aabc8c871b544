"""DEF components, LEF cell sizes and flow settings for the spare-cell scripts."""

import pathlib
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:.*?)\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z_0-9]+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def spare_group(settings):
    group = []
    for item in settings["SPARE_GROUP"].split():
        master, count = item.split(":")
        group.append((master, int(count)))
    return group


def read_lef_sizes(paths):
    """Cell name -> (width, height, class) in um."""
    sizes = {}
    for path in paths:
        macro = None
        size = None
        kind = ""
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                size = None
                kind = ""
            elif macro and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                if size:
                    sizes[macro] = (size[0], size[1], kind)
                macro = None
    return sizes


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def read_def(path):
    """Die box and placed components, in um."""
    units = 1000.0
    die = None
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components.append(Component(name, match.group(2), int(match.group(4)) / units,
                                                int(match.group(5)) / units, match.group(6)))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, components


def is_filler(master):
    return master.startswith("FILLER") or master.startswith("DECAP")


def is_tap(master):
    return master.startswith("TAPCELL")


def is_macro(master, sizes):
    return sizes.get(master, (0, 0, ""))[2].startswith("BLOCK")


def is_register(master):
    return master.startswith(("SDFH", "SDFL", "DFFH", "DFFL", "DLL", "DHL", "ASYNC_DFF"))


def standard_cell(master, sizes):
    return not (is_filler(master) or is_tap(master) or is_macro(master, sizes))


def center(component, sizes):
    width, height, _ = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def read_lef_inputs(paths):
    """Cell name -> names of its signal and clock input pins."""
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = set()
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                inputs[macro].discard(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return inputs


def read_def_nets(path):
    """Net name -> [(instance, pin)], and the number of component statements.

    Raises ValueError on a connection it cannot read or on a section whose
    statements do not add up to its declared count.
    """
    declared = {}
    nets = {}
    component_count = 0
    section = None
    net = None
    connecting = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if line.lstrip().startswith("-"):
                    component_count += 1
                continue

            # net statements
            if net is None or connecting:
                words = line.split()
                index = 0
                while index < len(words):
                    word = words[index]
                    if net is None:
                        if word != "-" or index + 1 >= len(words):
                            raise ValueError(f"{path}:{number}: unreadable net statement")
                        net = words[index + 1].replace("\\", "")
                        nets[net] = []
                        connecting = True
                        index += 2
                    elif word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise ValueError(f"{path}:{number}: unreadable connection of net {net}")
                        nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                        index += 4
                    elif word == "+":
                        connecting = False
                        break
                    elif word == ";":
                        net = None
                        break
                    else:
                        raise ValueError(f"{path}:{number}: unreadable connection of net {net}")
            if net is not None and not connecting and line.rstrip().endswith(";"):
                net = None

    for section, count in (("COMPONENTS", component_count), ("NETS", len(nets))):
        if declared.get(section) != count:
            raise ValueError(f"{path}: {section} declares {declared.get(section)}, {count} read")
    return nets, component_count
