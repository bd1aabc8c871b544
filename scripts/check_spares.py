#!/usr/bin/env python3
"""Checks the spare cells' share of the standard-cell area and their reach to every register."""

import argparse
import re
import sys

import layout_db

GROUP_NAME = re.compile(r"^(spare_g\d+)_")


def fail(reason):
    print(f"check_spares: FAIL, {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/spare.mk")
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--distance", type=float, default=30.0)
    parser.add_argument("--used-max", type=int,
                        help="after a metal-only change: at most this many spares used, and the reach only reported")
    args = parser.parse_args()

    try:
        settings = layout_db.read_settings(args.settings)
        mix = dict(layout_db.spare_group(settings))
        tie_master = settings["SPARE_TIE"]
        high_master = settings["SPARE_TIE_HIGH"]
        sizes = layout_db.read_lef_sizes(args.lef)
        inputs = layout_db.read_lef_inputs(args.lef)
        _, components = layout_db.read_def(args.def_path)
        nets, component_count = layout_db.read_def_nets(args.def_path)
    except (OSError, KeyError, ValueError) as error:
        return fail(f"cannot read the inputs ({error})")
    if len(components) != component_count:
        return fail(f"{component_count - len(components)} of {component_count} components unread in {args.def_path}")
    unknown = sorted({c.master for c in components} - set(sizes))
    if unknown:
        return fail(f"no LEF size for {' '.join(unknown[:5])}")

    def area(master):
        width, height, _ = sizes[master]
        return width * height

    # cells, spares and registers
    cell_area = 0.0
    spare_area = 0.0
    groups = {}
    registers = []
    for component in components:
        if not layout_db.standard_cell(component.master, sizes):
            continue
        cell_area += area(component.master)
        match = GROUP_NAME.match(component.name)
        if match:
            spare_area += area(component.master)
            groups.setdefault(match.group(1), []).append(component)
        elif layout_db.is_register(component.master):
            registers.append(component)
    spare_count = sum(len(cells) for cells in groups.values())
    share = 100 * spare_area / cell_area if cell_area else 0.0

    # pin to net, for the spares only
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if GROUP_NAME.match(instance):
                pin_net[instance, pin] = net

    # complete groups
    complete = {}
    used = 0
    for name, cells in sorted(groups.items()):
        tie_net = f"{name}_low"
        tie_driven = any(c.master == tie_master and pin_net.get((c.name, "L")) == tie_net for c in cells)
        high_free = False
        free = {}
        for cell in cells:
            pins = inputs.get(cell.master)
            if cell.master == high_master:
                if (cell.name, "H") in pin_net:
                    used += 1
                else:
                    high_free = True
            elif pins and all(pin_net.get((cell.name, pin)) == tie_net for pin in pins):
                free[cell.master] = free.get(cell.master, 0) + 1
            elif cell.master != tie_master:
                used += 1
        if tie_driven and high_free and all(free.get(master, 0) >= count for master, count in mix.items()):
            # The farthest cell of a group from (x, y) in Manhattan distance
            # follows from the extremes of x + y and x - y over its cells.
            sums = [sum(layout_db.center(c, sizes)) for c in cells]
            differences = [x - y for x, y in (layout_db.center(c, sizes) for c in cells)]
            complete[name] = (min(sums), max(sums), min(differences), max(differences))

    # each register to its nearest complete group
    worst = (0.0, None, None)
    beyond = 0
    for register in registers:
        x, y = layout_db.center(register, sizes)
        best = (float("inf"), None)
        for name, (low_sum, high_sum, low_difference, high_difference) in complete.items():
            farthest = max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
            if farthest < best[0]:
                best = (farthest, name)
        if best[0] > args.distance:
            beyond += 1
        if best[0] > worst[0] or worst[1] is None:
            worst = (best[0], register.name, best[1])

    print(f"groups                {len(groups)}")
    print(f"complete groups       {len(complete)}")
    print(f"spare cells           {spare_count}")
    print(f"spares used           {used}")
    print(f"spare area            {spare_area:.2f} um2, {share:.3f}% of the standard-cell area")
    print(f"standard-cell area    {cell_area:.2f} um2")
    print(f"registers             {len(registers)}")
    if complete:
        print(f"worst register        {worst[0]:.2f} um, {worst[1]} to {worst[2]}")
    print(f"beyond {args.distance:g} um          {beyond}")

    if not groups:
        return fail("no spare groups in the layout")
    if not registers:
        return fail("no registers in the layout")
    if not complete:
        return fail(f"none of {len(groups)} groups is complete")
    if not args.min_share <= share <= args.max_share:
        return fail(f"spare share {share:.3f}% outside {args.min_share}% to {args.max_share}%")
    if args.used_max is not None:
        if used == 0:
            return fail("no spare is used")
        if used > args.used_max:
            return fail(f"{used} spares used, more than {args.used_max}")
    elif beyond:
        return fail(f"{beyond} registers farther than {args.distance:g} um from a complete group, worst {worst[1]} at {worst[0]:.2f} um")
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
