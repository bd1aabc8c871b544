#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the kit's cell layouts, cells kept as instances."""

import argparse
import os
import pathlib
import sys

import klayout.db as db

DESIGN = "datca_cim"
CELL_VTS = ("L", "SL", "R")
RAMS = ("fakeram_256x64", "fakeram_256x128")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, default=pathlib.Path("build/flow/eco/datca_cim.def"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/flow/eco/datca_cim.gds"))
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lef_files = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lef_files += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in CELL_VTS]
    lef_files += [platform / "lef" / f"{ram}.lef" for ram in RAMS]
    gds_files = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in CELL_VTS]
    for path in lef_files + gds_files + [args.def_file]:
        if not path.exists():
            print(f"stream_gds: {path} is missing")
            return 1

    # The layer map and DEF reader settings come from the platform's
    # technology. LEF paths are given whole, because the technology's own
    # are relative and would be looked for beside the DEF.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    # Cells come in as empty placeholders and take their layout from the
    # kit's GDS below. The SRAMs have no GDS and stay empty.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(DESIGN)
    if top is None:
        print(f"stream_gds: {args.def_file} has no cell {DESIGN}")
        return 1

    for path in gds_files:
        layout.read(str(path))

    # library cells that the design does not use
    for cell_index in list(layout.each_top_cell()):
        if cell_index != top.cell_index():
            layout.delete_cell(cell_index)

    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.is_empty())
    unexpected = [name for name in empty if name not in RAMS]
    if unexpected:
        print(f"stream_gds: no layout for {', '.join(unexpected)}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"stream_gds: {args.out} from {args.def_file}, {len(called)} cells under {DESIGN}, "
          f"empty: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
