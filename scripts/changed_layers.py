#!/usr/bin/env python3
import argparse
import collections
import math
import re
import os
import sys
import time

import klayout.db as db

# GDS numbers of the kit's KLayout layer properties and LEF/DEF layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
DRAWING, LABEL, PIN = 0, 2, 251
BASE_LAYERS = (1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 88, 97, 98, 99, 100, 101, 110, 235)

NAMES = {}
for metal, number in METALS.items():
    NAMES[(number, DRAWING)] = metal
    NAMES[(number, LABEL)] = f"{metal} label"
    NAMES[(number, PIN)] = f"{metal} pin"
for via, number in VIAS.items():
    NAMES[(number, DRAWING)] = via
# in the order of the stack, V0 below M1
MASKS = [(number, DRAWING) for pair in zip(VIAS.values(), METALS.values()) for number in pair]

DIE_AREA = (235, 0)
VIA_PREFIX = "VIA_"
NET_NAME = 1


def label(key):
    return f"{NAMES.get(key, 'not a routing layer')} ({key[0]}/{key[1]})"


def plain(name):
    return name.replace("\\", "")


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um"


class Gds:
    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.begin_shapes_rec(index).at_end():
                self.layers[(info.layer, info.datatype)] = index

    def wires(self, keys):
        """Shapes of the top cell by layer, as (shape, net) with counts."""
        shapes = {key: collections.Counter() for key in keys}
        for key in keys:
            if key not in self.layers:
                continue
            for shape in self.top.shapes(self.layers[key]).each():
                if shape.is_text():
                    text = shape.text
                    shapes[key][(f"text {text.string} {text.trans}", (text.string,))] += 1
                else:
                    shapes[key][(str(shape.polygon), (shape.property(NET_NAME) or "(no net)",))] += 1
        return shapes

    def vias(self, keys, signatures):
        """Via instances of the top cell as (content, placement) with counts."""
        # A via goes by its content, not its cell name, so that a via cell
        # renamed between the two layouts is no change.
        content = {}
        self.via_shapes = {}
        for cell in self.layout.each_cell():
            if not cell.name.startswith(VIA_PREFIX):
                continue
            layers = tuple((key, tuple(sorted(str(shape.polygon) for shape in cell.shapes(self.layers[key]).each())))
                           for key in keys if key in self.layers and not cell.shapes(self.layers[key]).is_empty())
            content[cell.cell_index()] = signatures.setdefault(layers, len(signatures))
            self.via_shapes[content[cell.cell_index()]] = layers
        instances = collections.Counter()
        for instance in self.top.each_inst():
            if instance.cell_index in content:
                instances[(content[instance.cell_index], str(instance.cplx_trans))] += 1
        return instances

    def expand(self, instances):
        """Shapes of some via instances by layer, with the nets of the wires that they touch."""
        shapes = collections.defaultdict(collections.Counter)
        for (signature, trans), count in instances.items():
            placement = db.ICplxTrans.from_s(trans)
            layers = [(key, [db.Polygon.from_s(text).transformed(placement) for text in texts])
                      for key, texts in self.via_shapes[signature]]
            nets = set()
            for key, polygons in layers:
                if key[0] in METALS.values():
                    for polygon in polygons:
                        nets |= self.nets_at(key, polygon)
            nets = tuple(sorted(nets)) or ("(via on no wire)",)
            for key, polygons in layers:
                for polygon in polygons:
                    shapes[key][(str(polygon), nets)] += count
        return shapes

    def nets_at(self, key, polygon):
        """Nets of the top cell's wires that touch a shape on its own metal."""
        nets = set()
        index = self.layers.get(key)
        if index is not None:
            for shape in self.top.shapes(index).each_touching(polygon.bbox()):
                if shape.property(NET_NAME) is not None and db.Region(shape.polygon).interacting(db.Region(polygon)).count():
                    nets.add(shape.property(NET_NAME))
        return nets


def flat_xor(base, eco, keys, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = base.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    script = []
    for number, key in enumerate(keys):
        for prefix, gds in (("base", base), ("eco", eco)):
            if key in gds.layers:
                processor.input(f"{prefix}{number}", gds.top.begin_shapes_rec(gds.layers[key]))
            else:
                processor.input(f"{prefix}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.queue("; ".join(script))
    processor.execute("routing layers")
    return {key: region.merged() for key, region in results.items()}


def touched_nets(path):
    """Nets that the ECO stage routed again, from its report."""
    nets = set()
    inside = ended = False
    routed = None
    with open(path) as stream:
        for line in stream:
            fields = line.split("\t")
            found = re.match(r"metal eco: (\d+) edits, (\d+) nets to route$", line.strip())
            if found:
                routed = int(found.group(2))
            elif fields[0] == "net":
                inside = True
            elif fields[0].strip() == "total":
                ended = True
                break
            elif inside:
                nets.add(plain(fields[0]))
    if routed is None or not ended:
        raise RuntimeError(f"{path} has no count of nets to route or no table of nets")
    if len(nets) != routed:
        raise RuntimeError(f"{path} lists {len(nets)} nets, its count says {routed}")
    return nets


def list_windows(eco, changes, columns, rows):
    """Windows of the die grid that the ECO's shapes cross, and those where shapes were removed only."""
    index = eco.layers.get(DIE_AREA)
    if index is None:
        raise RuntimeError(f"{eco.path} has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
    die = eco.top.bbox_per_layer(index)
    width, height = die.width() / columns, die.height() / rows
    found = {"added": collections.defaultdict(collections.Counter),
             "removed": collections.defaultdict(collections.Counter)}
    for key, sides in changes.items():
        for side, shapes in zip(("added", "removed"), sides):
            for (text, _), count in shapes.items():
                if text.startswith("text "):
                    continue
                box = db.Polygon.from_s(text).bbox()
                for column in range(max(int((box.left - die.left) // width), 0),
                                    min(math.ceil((box.right - die.left) / width), columns)):
                    for row in range(max(int((box.bottom - die.bottom) // height), 0),
                                     min(math.ceil((box.top - die.bottom) / height), rows)):
                        found[side][(column, row)][NAMES.get(key, f"{key[0]}/{key[1]}")] += count
    dbu = eco.layout.dbu
    for window in sorted(found["added"].keys() | found["removed"].keys(), key=lambda item: (item[1], item[0])):
        column, row = window
        box = db.DBox(die.left * dbu + column * width * dbu, die.bottom * dbu + row * height * dbu,
                      die.left * dbu + (column + 1) * width * dbu, die.bottom * dbu + (row + 1) * height * dbu)
        parts = []
        for side in ("added", "removed"):
            layers = found[side].get(window)
            if layers:
                parts.append(f"{sum(layers.values())} shapes {side} on {' '.join(sorted(layers))}")
        print(f"window {column} {row} {box_text(box)}: {', '.join(parts)}")
    only_removed = found["removed"].keys() - found["added"].keys()
    print(f"windows crossed by shapes of the ECO: {len(found['added'])} of {columns * rows}, "
          f"with shapes removed alone: {len(only_removed)}")


def main():
    parser = argparse.ArgumentParser(description="Lists the routing layers, and so the masks, on which an ECO's GDS differs from its base.")
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--touched", help="the ECO stage's report, whose nets are expected to change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--grid", type=int, nargs=2, metavar=("COLUMNS", "ROWS"),
                        help="DRC windows of the die to list by the shapes that cross them")
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge of the flattened XOR in um")
    args = parser.parse_args()
    started = time.time()

    for path in (args.base_gds, args.gds, args.touched):
        if path and not (os.path.isfile(path) and os.access(path, os.R_OK)):
            print(f"FAIL: input file {path} cannot be read")
            return 1
    base = Gds(args.base_gds, args.top)
    eco = Gds(args.gds, args.top)
    if base.layout.dbu != eco.layout.dbu:
        print(f"FAIL: units differ, {base.layout.dbu} um in the base and {eco.layout.dbu} um in the ECO")
        return 1
    dbu = base.layout.dbu
    expected = touched_nets(args.touched) if args.touched else None

    # every layer but the base layers, which the base-layer check holds
    others = {key for key in set(base.layers) | set(eco.layers) if key[0] not in BASE_LAYERS} - set(MASKS)
    keys = MASKS + sorted(others)
    xor = flat_xor(base, eco, keys, args.threads, args.tile)
    base_shapes, eco_shapes = base.wires(keys), eco.wires(keys)
    signatures = {}
    base_vias, eco_vias = base.vias(keys, signatures), eco.vias(keys, signatures)
    for key, shapes in base.expand(base_vias - eco_vias).items():
        base_shapes[key] += shapes
    for key, shapes in eco.expand(eco_vias - base_vias).items():
        eco_shapes[key] += shapes

    changed_masks = []
    nets_changed = collections.Counter()
    changes = {}
    for key in keys:
        removed = base_shapes[key] - eco_shapes[key]
        added = eco_shapes[key] - base_shapes[key]
        changes[key] = (added, removed)
        if xor[key].is_empty() and not removed and not added:
            continue
        if xor[key].is_empty():
            state = "shapes redrawn, geometry alike"
        else:
            state = f"differs in {xor[key].count()} polygons over {box_text(xor[key].bbox().to_dtype(dbu))}"
            if key in MASKS or key not in NAMES:
                changed_masks.append(key)
        print(f"layer {label(key)}: {state}, {sum(added.values())} shapes added, {sum(removed.values())} removed")

        by_net = collections.defaultdict(lambda: [0, 0])
        for side, shapes in (("added", added), ("removed", removed)):
            if not shapes:
                continue
            box = db.Box()
            for (text, nets), count in shapes.items():
                if not text.startswith("text "):
                    box += db.Polygon.from_s(text).bbox()
                for name in nets:
                    by_net[name][side == "removed"] += count
            if not box.empty():
                print(f"  {side} in {box_text(box.to_dtype(dbu))}")
        for name, (added_count, removed_count) in sorted(by_net.items()):
            note = ""
            if expected is not None and plain(name) not in expected:
                note = " (not routed again by the ECO stage)"
            print(f"  net {name}: {added_count} added, {removed_count} removed{note}")
            nets_changed[name] += 1
        unexplained = xor[key] - xor[key].interacting(
            db.Region([db.Polygon.from_s(text) for text, _ in list(added) + list(removed)
                       if not text.startswith("text ")]))
        if not unexplained.is_empty():
            print(f"  {unexplained.count()} differing polygons lie off the top cell's wires and vias, "
                  f"first over {box_text(unexplained.bbox().to_dtype(dbu))}")

    print(f"nets with shapes changed: {len(nets_changed)}")
    if expected is not None:
        neighbours = sorted(name for name in nets_changed if plain(name) not in expected)
        print(f"nets changed that the ECO stage did not route again: {len(neighbours)}"
              f"{': ' + ' '.join(neighbours) if neighbours else ''}")
        unchanged = sorted(expected - {plain(name) for name in nets_changed})
        if unchanged:
            print(f"nets routed again without a shape changed: {' '.join(unchanged)}")
    if args.grid:
        list_windows(eco, changes, *args.grid)
    names = " ".join(NAMES.get(key, f"{key[0]}/{key[1]}") for key in changed_masks) or "none"
    print(f"masks changed: {names} ({len(changed_masks)} of {len(MASKS)} routing layers)")
    print(f"changed layers: listed in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: listing stopped: {type(error).__name__}: {error}")
        sys.exit(1)
