#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

INSTANCE_NAME = 1
SMALL = "INVx1_ASAP7_75t_R"
LARGE = "INVx2_ASAP7_75t_R"
# added shapes: M3 may change, LISD must not, and 63/0 is no layer of the kit
SHAPE_LAYERS = {"metal_shape": (30, 0), "base_shape": (17, 0), "unknown_layer": (63, 0)}


def find_component(path):
    """First placed INVx1 and the site width of the rows in um."""
    units = step = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"] and step is None:
                step = int(words[words.index("STEP") + 1]) / units
            elif len(words) > 2 and words[0] == "-" and words[2] == SMALL and "PLACED" in words:
                return words[1], step, units
    sys.exit(f"no placed {SMALL} in {path}")


def edit_def(path, out, fault, name, step, units):
    edited = []
    with open(path) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if len(words) > 2 and words[:2] == ["-", name]:
                place = words.index("PLACED")
                if fault == "move":
                    words[place + 2] = str(int(words[place + 2]) + round(step * units))
                elif fault == "resize":
                    words[2] = LARGE
                elif fault == "def_unparsed":
                    del words[place + 5]
                line = "    " + " ".join(words) + "\n"
                edited.append(line.strip())
            target.write(line)
    if len(edited) != 1:
        sys.exit(f"{name} found {len(edited)} times in {path}")
    print(f"{out}: {fault} {name}: {edited[0]}")


def edit_gds(path, out, fault, name, step, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    found = [instance for instance in top.each_inst() if instance.property(INSTANCE_NAME) == name]
    if len(found) != 1:
        sys.exit(f"{name} found {len(found)} times in {path}")
    instance = found[0]
    before = f"{instance.cell.name} {instance.dcplx_trans}"

    if fault == "move":
        instance.transform(db.Trans(round(step / layout.dbu), 0))
    elif fault == "resize":
        larger = layout.cell(LARGE)
        if larger is None:
            sys.exit(f"{path} holds no {LARGE}")
        instance.cell_index = larger.cell_index()
    if fault in ("move", "resize"):
        print(f"{out}: {fault} {name}: {before} became {instance.cell.name} {instance.dcplx_trans}")
    else:
        layer = SHAPE_LAYERS[fault]
        box = instance.bbox()
        top.shapes(layout.layer(*layer)).insert(db.Box(box.left, box.bottom, box.left + box.width() // 2, box.top))
        print(f"{out}: box on {layer[0]}/{layer[1]} over {name}, {box.to_dtype(layout.dbu)} um")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(out, options)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a layout with one change that a metal-only ECO must not make.")
    parser.add_argument("--fault", required=True, choices=["move", "resize", "def_unparsed", *SHAPE_LAYERS])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-def")
    parser.add_argument("--out-gds")
    args = parser.parse_args()

    name, step, units = find_component(args.def_file)
    if args.out_def:
        edit_def(args.def_file, args.out_def, args.fault, name, step, units)
    if args.out_gds:
        edit_gds(args.gds, args.out_gds, args.fault, name, step, args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
