#!/usr/bin/env python3
"""GDS of a level from its final DEF and the cells' own layouts, by KLayout."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

PARTITIONS = ("aida_lane", "aida_fe")
VT_FLAVORS = ("R", "L", "SL")
MACROS = ("fakeregfile_64x64", "fakeram_256x64")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    build = Path(args.def_path).resolve().parents[2]
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_FLAVORS]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    gds_files = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in VT_FLAVORS]
    if args.level == "aida_mvu":
        lefs += [build / block / "final" / f"{block}.lef" for block in PARTITIONS]
        gds_files += [build / block / "final" / f"{block}.gds" for block in PARTITIONS]
    for path in lefs + gds_files:
        if not path.is_file():
            sys.exit(f"merge_gds: {path} is missing")

    # Take layer map and units from the kit's technology
    tech = db.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    cell_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(str(path))
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    print(f"merge_gds: reading {args.def_path}")
    layout = db.Layout()
    layout.read(args.def_path, options)

    # The SRAM models have no layout of their own, as in the kit's flow
    for macro in MACROS:
        cell = layout.cell(macro)
        if cell is not None:
            cell.clear()

    top = layout.top_cells()
    if len(top) != 1 or top[0].name != args.level:
        sys.exit(f"merge_gds: expected one top cell {args.level}, found {[cell.name for cell in top]}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in MACROS]
    if empty:
        sys.exit(f"merge_gds: cells without a layout: {', '.join(sorted(empty)[:10])}")
    # Write no time stamps, so that the same layout gives the same file and a level's sign-off still matches
    # the GDS that the level above reads after a rebuild
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
