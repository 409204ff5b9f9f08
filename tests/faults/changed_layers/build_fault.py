#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
STACK = [name for pair in zip(VIAS, METALS) for name in pair]
NUMBERS = {**METALS, **VIAS}
NET_NAME = 1
# added box and the clearance that it keeps from shapes of its layer, in um
BOX, CLEARANCE = 0.2, 1.0


def changed_masks(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"masks changed: (.*) \(\d+ of \d+ routing layers\)$", line)
            if found:
                return [] if found.group(1) == "none" else found.group(1).split()
    sys.exit(f"{path}: no line of masks changed")


def window_of(box, die, columns, rows):
    centre = box.center()
    return (int((centre.x - die.left) // (die.width() / columns)),
            int((centre.y - die.bottom) // (die.height() / rows)))


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of an ECO's GDS with one shape added or removed on a layer that the ECO leaves alone.")
    parser.add_argument("--fault", required=True, choices=["added_shape", "removed_shape"])
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--listing", required=True, help="the listing of the ECO against its base")
    parser.add_argument("--top", required=True)
    parser.add_argument("--grid", type=int, nargs=2, default=(21, 17))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masks = changed_masks(args.listing)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = top.bbox_per_layer(layout.layer(235, 0))
    dbu = layout.dbu

    # added: a box on the lowest via layer left alone, in a clear place
    # removed: a wire on the highest metal left alone
    if args.fault == "added_shape":
        name = next(name for name in STACK if name in VIAS and name not in masks)
        index = layout.layer(NUMBERS[name], 0)
        size, clearance = round(BOX / dbu), round(CLEARANCE / dbu)
        step = round(5.0 / dbu)
        for offset in range(0, die.width() // 2, step):
            box = db.Box(die.center().x + offset, die.center().y, die.center().x + offset + size, die.center().y + size)
            if top.begin_shapes_rec_touching(index, box.enlarged(clearance, clearance)).at_end():
                break
        else:
            sys.exit(f"no clear place on {name}")
        top.shapes(index).insert(box)
        counts, net = "1 shapes added, 0 removed", "(no net): 1 added, 0 removed"
    else:
        # Pin shapes are copied onto the drawn layer, so a wire may lie under
        # another shape; take one that leaves a hole.
        def uncovered(index):
            wires = [shape for shape in top.shapes(index).each() if shape.property(NET_NAME) is not None]
            wires.sort(key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
            for shape in wires:
                others = list(db.Region(top.begin_shapes_rec_touching(index, shape.bbox())).each())
                others.remove(shape.polygon)
                if not (db.Region(shape.polygon) - db.Region(others)).is_empty():
                    return shape
            return None

        for name in reversed(STACK):
            if name in METALS and name not in masks:
                index = layout.layer(NUMBERS[name], 0)
                shape = uncovered(index)
                if shape is not None:
                    break
        else:
            sys.exit("no wire that no other shape covers on a metal left alone")
        box = shape.bbox()
        net = f"{shape.property(NET_NAME)}: 0 added, 1 removed"
        top.shapes(index).erase(shape)
        counts = "0 shapes added, 1 removed"

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    number = NUMBERS[name]
    column, row = window_of(box, die, *args.grid)
    expected = sorted(masks + [name], key=STACK.index)
    print(f"{args.out}: {args.fault} on {name} ({number}/0) at {box.to_dtype(dbu)} um")
    print(f"expect masks: {' '.join(expected)} ({len(expected)} of {len(STACK)} routing layers)")
    # a line of the listing that starts with the first part and holds the second
    print(f"expect: layer {name} ({number}/0): |, {counts}")
    print(f"expect:   net {net}|")
    print(f"expect: window {column} {row} (| {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
