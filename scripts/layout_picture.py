#!/usr/bin/env python3
"""Draws doc/layout.png from the routed GDS: SRAMs coloured by unit over pale standard cells and faint routing."""

import argparse
import os
import re
import xml.etree.ElementTree as ElementTree

import numpy

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

BACKGROUND = (255, 255, 255)
CORE_FILL = (238, 238, 238)
CELL_FILL = (200, 200, 200)
ROUTING = (90, 100, 120)
DIE_EDGE = (60, 60, 60)
MARK = (204, 0, 0)
SPARE = (117, 80, 123)

UNIT_COLOURS = {
    "u_pilot_store": (52, 101, 164),
    "u_power_map": (78, 154, 6),
    "u_eq_buffer": (230, 130, 20),
}


def gds_layers():
    layers = {}
    for entry in ElementTree.parse(os.path.join(PLATFORM, "KLayout", "asap7.lyp")).iter("properties"):
        name = entry.findtext("name", "")
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        if source:
            layers[" ".join(name.split()[3:])] = (int(source.group(1)), int(source.group(2)))
    return layers


def macro_size(cell_name):
    with open(os.path.join(PLATFORM, "lef", cell_name + ".lef")) as lef:
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups()
    return float(width), float(height)


def raster(region, origin, pixel, columns, rows):
    area = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    return numpy.minimum(numpy.array(area) / float(pixel * pixel), 1.0)


def smooth(values, radius):
    padded = numpy.pad(values, radius, mode="edge")
    total = numpy.zeros_like(values)
    size = 2 * radius + 1
    for dy in range(size):
        for dx in range(size):
            total += padded[dy:dy + values.shape[0], dx:dx + values.shape[1]]
    return total / (size * size)


def cell_outlines(layout, top, boundary, skipped):
    shapes = db.RecursiveShapeIterator(layout, top, boundary)
    for pattern in skipped:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def name_property(layout, prop_id, cache):
    if prop_id not in cache:
        cache[prop_id] = dict(layout.properties(prop_id)).get(1) if prop_id else None
    return cache[prop_id]


def blend(image, colour, alpha):
    # Coarse steps of opacity keep the PNG small.
    alpha = (alpha[..., None] * 8).round() / 8
    return image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", nargs="*", default=[], help="prefixes of instance names to mark in red")
    parser.add_argument("--spare", nargs="*", default=[], help="prefixes of instance names to mark in purple")
    parser.add_argument("--mark-list", help="file of instance names to mark in red, one a line")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    pixel = die.width() // args.width
    columns = args.width
    rows = die.height() // pixel
    origin = die.p1
    layers = gds_layers()

    # Core rows and logic cells
    boundary = layout.find_layer(*layers["BOUNDARY drawing"])
    core_region = cell_outlines(layout, top, boundary, [])
    logic_region = cell_outlines(layout, top, boundary, ["FILLER*", "TAPCELL*"])
    image = numpy.full((rows, columns, 3), BACKGROUND, dtype=float)
    image = blend(image, CORE_FILL, raster(core_region, origin, pixel, columns, rows))
    image = blend(image, CELL_FILL, smooth(raster(logic_region, origin, pixel, columns, rows), 2))

    # Signal routing
    # Nets that reach the M8/M9 grid are the supplies. Their rails and via stacks on M1 to M7 are
    # skipped because they would cover the whole core in an even mesh.
    names = {}
    supplies = set()
    for metal in (8, 9):
        for shape in top.shapes(layout.find_layer(*layers["M%d drawing" % metal])).each():
            supplies.add(name_property(layout, shape.prop_id, names))
    wiring = db.Region()
    for metal in range(1, 8):
        for shape in top.shapes(layout.find_layer(*layers["M%d drawing" % metal])).each():
            if name_property(layout, shape.prop_id, names) not in supplies:
                wiring.insert(shape.polygon)
    image = blend(image, ROUTING, numpy.minimum(0.4 * smooth(raster(wiring, origin, pixel, columns, rows), 1), 0.25))

    # SRAMs by unit
    # The SRAM cells in the GDS are empty, so each box takes its size from the macro LEF.
    sizes = {}
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if not cell_name.startswith("fakeram"):
            continue
        name = name_property(layout, instance.prop_id, names) or ""
        unit = next((prefix for prefix in UNIT_COLOURS if name.startswith(prefix)), None)
        if unit is None:
            raise SystemExit("SRAM %s belongs to no known unit" % name)
        if cell_name not in sizes:
            sizes[cell_name] = db.DBox(0, 0, *macro_size(cell_name))
        box = sizes[cell_name].transformed(instance.dcplx_trans).to_itype(layout.dbu)
        left, right = (box.left - origin.x) // pixel, (box.right - origin.x) // pixel
        bottom, top_row = (box.bottom - origin.y) // pixel, (box.top - origin.y) // pixel
        colour = numpy.array(UNIT_COLOURS[unit], dtype=float)
        image[bottom:top_row, left:right] = colour * 0.55 + 255 * 0.45
        image[bottom:top_row, left:left + 2] = colour
        image[bottom:top_row, right - 2:right] = colour
        image[bottom:bottom + 2, left:right] = colour
        image[top_row - 2:top_row, left:right] = colour

    # Marked cells, a dot each, since a standard cell is smaller than a pixel.
    # Spares go first, so that a used spare shows red over its group.
    listed = set()
    if args.mark_list:
        with open(args.mark_list) as names_file:
            listed = {line.strip() for line in names_file if line.strip()}
    counts = {"spare": 0, "marked": 0}
    for kind, colour, size in (("spare", SPARE, 1), ("marked", MARK, 2)):
        for instance in top.each_inst():
            name = name_property(layout, instance.prop_id, names) or ""
            if kind == "spare":
                chosen = any(name.startswith(prefix) for prefix in args.spare)
            else:
                chosen = name in listed or any(name.startswith(prefix) for prefix in args.mark)
            if not chosen:
                continue
            centre = instance.bbox().center()
            column, row = (centre.x - origin.x) // pixel, (centre.y - origin.y) // pixel
            image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour
            counts[kind] += 1
    if args.spare:
        print("%d spare cells marked" % counts["spare"])
    if args.mark or args.mark_list:
        print("%d cells marked" % counts["marked"])

    # Die edge
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = DIE_EDGE

    # Rows run bottom-up in the layout and top-down in the picture.
    pixels = numpy.flipud(image).round().astype(numpy.uint32)
    argb = 0xFF000000 | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
    header = numpy.array([columns, rows], dtype="<u4").tobytes()
    buffer = lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes())
    buffer.transparent = False
    buffer.write_png(args.png)


if __name__ == "__main__":
    main()
