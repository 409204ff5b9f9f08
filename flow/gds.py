#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells, on the platform's layer map."""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which
    # would lose every via of a DEF streamed from elsewhere.
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.produce_regions = False
    config.produce_placement_blockages = False
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.def_file} has no design {args.top}")
        return 1

    # cells without a layout
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    allowed = re.compile(args.allow_empty)
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in drawn or cell.name.startswith(via_prefix):
            continue
        if allowed.match(cell.name):
            cell.clear_shapes()
            print(f"gds: {cell.name} has no layout and is left empty")
        else:
            missing.append(cell.name)
    if missing:
        print(f"FAIL: no layout for {', '.join(sorted(missing)[:10])}")
        return 1

    # pins
    # The pins of the design come in on the pin datatype alone, so their
    # shapes are copied to the drawn datatype as metal of the top cell.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")

    # vias
    cuts = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN_DATATYPE and info.layer in CUT_LAYERS:
            iterator = top.begin_shapes_rec(index)
            cuts += not iterator.at_end()
    if cuts == 0:
        print("FAIL: the streamed design has no via")
        return 1

    # Dates are left out of the library and cell headers, so that two merges
    # of one layout give the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
