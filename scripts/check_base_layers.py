#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

import klayout.db as db

# GDS numbers of the kit's KLayout layer properties and LEF/DEF layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V0": 18, "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
DRAWING, LABEL, PIN = 0, 2, 251

# front-end, implant and marker layers, every datatype
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
    12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 88: "SDT", 97: "SLVT", 98: "LVT",
    99: "SRAMDRC", 100: "boundary", 101: "text", 110: "SRAMVT", 235: "die area",
}

ROUTING = {}
for metal, number in METALS.items():
    ROUTING[(number, DRAWING)] = metal
    ROUTING[(number, LABEL)] = f"{metal} label"
    ROUTING[(number, PIN)] = f"{metal} pin"
for via, number in VIAS.items():
    ROUTING[(number, DRAWING)] = via

# the DEF reader's name for the cells that hold a via
VIA_PREFIX = "VIA_"
INSTANCE_NAME = 1
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_ARGUMENTS = {"SOURCE": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "WEIGHT": 1, "REGION": 1, "ROUTEHALO": 3}


def layer_label(key):
    if key in ROUTING:
        return f"{key[0]}/{key[1]} ({ROUTING[key]})"
    if key[0] in BASE_LAYERS:
        return f"{key[0]}/{key[1]} ({BASE_LAYERS[key[0]]})"
    return f"{key[0]}/{key[1]}"


def is_base(key):
    return key not in ROUTING and key[0] in BASE_LAYERS


class Findings:
    def __init__(self, limit):
        self.limit = limit
        self.counts = collections.Counter()

    def fail(self, text):
        group = " ".join(text.split()[:2])
        self.counts[group] += 1
        if self.counts[group] <= self.limit:
            print(f"FAIL: {text}")

    def close(self):
        for group, count in self.counts.items():
            if count > self.limit:
                print(f"FAIL: {count - self.limit} more {group} findings not listed")
        return sum(self.counts.values())


# DEF components

def take(words, index, count):
    fields = words[index:index + count]
    if len(fields) < count or "+" in fields:
        raise ValueError
    return fields


def parse_component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    status, place, orientation = "UNPLACED", None, None
    body = words[3:-1]
    index = 0
    try:
        while index < len(body):
            if body[index] != "+":
                return None
            keyword = take(body, index + 1, 1)[0]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                opening, x, y, closing, orientation = take(body, index, 5)
                if opening != "(" or closing != ")" or orientation not in ORIENTATIONS:
                    return None
                status, place = keyword, (int(x), int(y))
                index += 5
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in COMPONENT_ARGUMENTS:
                take(body, index, COMPONENT_ARGUMENTS[keyword])
                index += COMPONENT_ARGUMENTS[keyword]
            elif keyword == "HALO":
                index += body[index:index + 1] == ["SOFT"]
                take(body, index, 4)
                index += 4
            elif keyword == "PROPERTY":
                pairs = 0
                while index < len(body) and body[index] != "+":
                    take(body, index, 2)
                    index += 2
                    pairs += 1
                if pairs == 0:
                    return None
            else:
                return None
    except ValueError:
        return None
    return name, (master, status, place, orientation)


def describe_component(fields):
    master, status, place, orientation = fields
    if place is None:
        return f"{master} {status}"
    return f"{master} {status} ({place[0]} {place[1]}) {orientation}"


def read_components(path, findings):
    design = units = declared = None
    components = {}
    statement = []
    start = 0
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = words[3]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        findings.fail(f"def statement {path}:{number} not parsed: {line.strip()}")
                        declared = -1
                    else:
                        declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    findings.fail(f"def statement {path}:{start} not parsed: {' '.join(statement)[:160]}")
                finished = True
                break
            for word in words:
                if not statement:
                    start = number
                statement.append(word)
                if word != ";":
                    continue
                parsed = parse_component(statement)
                if parsed is None:
                    findings.fail(f"def statement {path}:{start} not parsed: {' '.join(statement)[:160]}")
                elif parsed[0] in components:
                    findings.fail(f"def statement {path}:{start} places {parsed[0]} a second time")
                else:
                    components[parsed[0]] = parsed[1]
                statement = []
    if declared is None:
        findings.fail(f"def section COMPONENTS missing in {path}")
    elif not finished:
        findings.fail(f"def section COMPONENTS of {path} has no end")
    elif declared >= 0 and declared != len(components):
        findings.fail(f"def section COMPONENTS of {path} declares {declared} components and lists {len(components)}")
    return design, units, components


def compare_components(base, eco, findings):
    for name in sorted(base.keys() - eco.keys()):
        findings.fail(f"def component {name} only in the base: {describe_component(base[name])}")
    for name in sorted(eco.keys() - base.keys()):
        findings.fail(f"def component {name} only in the ECO: {describe_component(eco[name])}")
    changed = 0
    for name in sorted(base.keys() & eco.keys()):
        if base[name] != eco[name]:
            changed += 1
            findings.fail(f"def component {name} is {describe_component(base[name])} in the base "
                          f"and {describe_component(eco[name])} in the ECO")
    return changed


# GDS cells and instances

class Gds:
    def __init__(self, path, top_name, side):
        self.path = path
        self.side = side
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            return
        self.cells = [self.layout.cell(index) for index in self.top.called_cells()]
        self.vias = [cell for cell in self.cells if cell.name.startswith(VIA_PREFIX)]
        self.masters = {cell.name: cell for cell in self.cells if not cell.name.startswith(VIA_PREFIX)}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.begin_shapes_rec(index).at_end():
                self.layers[(info.layer, info.datatype)] = index

    def count_shapes(self, key):
        index = self.layers[key]
        return sum(cell.shapes(index).size() for cell in [self.top] + self.cells)


def cell_layers(layout, cell):
    keys = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = index
    return keys


def loose_shapes(cell, index):
    shapes = collections.Counter()
    if index is not None:
        for shape in cell.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                shapes[shape.to_s()] += 1
    return shapes


def compare_shapes(base, base_cell, eco, eco_cell, keys):
    """Layers on which the two cells differ, with polygons only in the base and only in the ECO."""
    base_layers = cell_layers(base.layout, base_cell)
    eco_layers = cell_layers(eco.layout, eco_cell)
    differences = []
    for key in sorted((base_layers.keys() | eco_layers.keys()) & keys):
        base_index, eco_index = base_layers.get(key), eco_layers.get(key)
        base_region = db.Region(base_cell.shapes(base_index)) if base_index is not None else db.Region()
        eco_region = db.Region(eco_cell.shapes(eco_index)) if eco_index is not None else db.Region()
        removed = (base_region - eco_region).count()
        added = (eco_region - base_region).count()
        loose = loose_shapes(base_cell, base_index) != loose_shapes(eco_cell, eco_index)
        if removed or added or loose:
            differences.append((key, removed, added, loose))
    return differences


def instance_key(instance):
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return instance.cell.name, str(instance.cplx_trans), array


def describe_instance(key, dbu):
    name, trans, array = key
    placement = db.ICplxTrans.from_s(trans)
    orientation = str(placement.s_trans()).split()[0]
    text = f"{name} {orientation} at " \
           f"({placement.disp.x * dbu:.3f}, {placement.disp.y * dbu:.3f}) um"
    if placement.mag != 1:
        text += f" magnified {placement.mag:g}"
    if array:
        text += f" in an array {array}"
    return text


def placed_instances(gds):
    instances = collections.defaultdict(list)
    for instance in gds.top.each_inst():
        if not instance.cell.name.startswith(VIA_PREFIX):
            instances[instance_key(instance)].append(instance.property(INSTANCE_NAME))
    return instances


def compare_instances(base, eco, findings):
    base_instances, eco_instances = placed_instances(base), placed_instances(eco)
    dbu = base.layout.dbu
    removed, added = [], []
    for key in base_instances.keys() | eco_instances.keys():
        # the same count under other names is not a layout change
        base_names, eco_names = base_instances.get(key, []), eco_instances.get(key, [])
        if len(base_names) == len(eco_names):
            continue
        surplus = collections.Counter(base_names) - collections.Counter(eco_names)
        shortage = collections.Counter(eco_names) - collections.Counter(base_names)
        extra = len(base_names) - len(eco_names)
        if extra > 0:
            names = list(surplus.elements()) + [None] * extra
            removed += [(name, key) for name in names[:extra]]
        else:
            names = list(shortage.elements()) + [None] * -extra
            added += [(name, key) for name in names[:-extra]]

    # pair by instance name where the GDS carries it
    added_by_name = {name: key for name, key in added if name is not None}
    paired = set()
    for name, key in sorted(removed, key=lambda item: (str(item[0]), str(item[1]))):
        if name is not None and name in added_by_name and name not in paired:
            paired.add(name)
            findings.fail(f"gds instance {name} is {describe_instance(key, dbu)} in the base "
                          f"and {describe_instance(added_by_name[name], dbu)} in the ECO")
        else:
            findings.fail(f"gds instance {name or '(unnamed)'} only in the base: {describe_instance(key, dbu)}")
    for name, key in sorted(added, key=lambda item: (str(item[0]), str(item[1]))):
        if name not in paired:
            findings.fail(f"gds instance {name or '(unnamed)'} only in the ECO: {describe_instance(key, dbu)}")
    return sum(len(names) for names in base_instances.values()), len(removed) + len(added)


def check_layers(base, eco, findings):
    unknown = 0
    for gds in (base, eco):
        for key in sorted(gds.layers):
            if key not in ROUTING and key[0] not in BASE_LAYERS:
                unknown += 1
                findings.fail(f"gds layer {key[0]}/{key[1]} is neither routing nor base layer "
                              f"({gds.count_shapes(key)} shapes in the {gds.side} {gds.path})")
    return unknown


def check_vias(gds, findings):
    bad = 0
    for cell in gds.vias:
        layers = [key for key in cell_layers(gds.layout, cell) if key not in ROUTING]
        if layers or cell.child_cells():
            bad += 1
            where = ", ".join(layer_label(key) for key in sorted(layers)) or "cells of its own"
            findings.fail(f"gds via cell {cell.name} of the {gds.side} holds {where}")
    return bad


def check_cells(base, eco, findings):
    every_layer = set(base.layers) | set(eco.layers)
    changed = 0
    for name in sorted(base.masters.keys() & eco.masters.keys()):
        base_cell, eco_cell = base.masters[name], eco.masters[name]
        differences = compare_shapes(base, base_cell, eco, eco_cell, every_layer)
        for key, removed, added, loose in differences:
            findings.fail(f"gds cell {name} differs on {layer_label(key)}: {removed} polygons only in the base, "
                          f"{added} only in the ECO{', texts differ' if loose else ''}")
        base_children = collections.Counter(instance_key(instance) for instance in base_cell.each_inst())
        eco_children = collections.Counter(instance_key(instance) for instance in eco_cell.each_inst())
        if base_children != eco_children:
            findings.fail(f"gds cell {name} places other cells in the ECO")
        changed += bool(differences) or base_children != eco_children

    base_keys = {key for key in every_layer if is_base(key)}
    for key, removed, added, loose in compare_shapes(base, base.top, eco, eco.top, base_keys):
        findings.fail(f"gds top cell {base.top.name} differs on {layer_label(key)}: {removed} polygons "
                      f"only in the base, {added} only in the ECO{', texts differ' if loose else ''}")
        changed += 1
    return len(base.masters.keys() & eco.masters.keys()), changed


def compare_flat(base, eco, threads, tile, findings):
    """Flattened XOR of every base layer, in tiles."""
    keys = sorted(key for key in set(base.layers) | set(eco.layers) if is_base(key))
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
    processor.execute("base layers")
    differing = 0
    for key, region in results.items():
        if region.is_empty():
            continue
        differing += 1
        merged = region.merged()
        first = min(merged.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)).bbox()
        first = first.to_dtype(base.layout.dbu)
        findings.fail(f"gds flattened {layer_label(key)} differs in {merged.count()} polygons, "
                      f"first at ({first.left:.3f}, {first.bottom:.3f}; {first.right:.3f}, {first.top:.3f}) um")
    return len(keys), differing


def main():
    parser = argparse.ArgumentParser(description="Compares a metal-only ECO's DEF and GDS with its base layout.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge of the flattened XOR in um")
    parser.add_argument("--limit", type=int, default=20, help="findings listed per group")
    args = parser.parse_args()
    started = time.time()
    findings = Findings(args.limit)

    # inputs
    for path in (args.base_def, args.base_gds, args.def_file, args.gds):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            findings.fail(f"input file {path} cannot be read")
    if findings.counts:
        print(f"base layers: FAIL, {findings.close()} findings, nothing compared")
        return 1

    # DEF
    base_design, base_units, base_components = read_components(args.base_def, findings)
    eco_design, eco_units, eco_components = read_components(args.def_file, findings)
    for path, design in ((args.base_def, base_design), (args.def_file, eco_design)):
        if design != args.top:
            findings.fail(f"def header of {path} names design {design}, not {args.top}")
    if base_units != eco_units:
        findings.fail(f"def header units differ: {base_units} in the base, {eco_units} in the ECO")
    changed = compare_components(base_components, eco_components, findings)
    if not any(group.startswith("def") for group in findings.counts):
        print(f"ok: def {len(base_components)} components alike in name, master, status, place and orientation")
    else:
        print(f"def: components changed {changed}, "
              f"only on one side {len(base_components.keys() ^ eco_components.keys())}")

    # GDS
    try:
        base = Gds(args.base_gds, args.top, "base")
        eco = Gds(args.gds, args.top, "ECO")
    except RuntimeError as error:
        findings.fail(f"input file not read: {error}")
        print(f"base layers: FAIL, {findings.close()} findings")
        return 1
    for gds in (base, eco):
        if gds.top is None:
            findings.fail(f"input file {gds.path} has no cell {args.top}")
    if base.layout.dbu != eco.layout.dbu:
        findings.fail(f"input units differ: {base.layout.dbu} um in the base GDS, {eco.layout.dbu} um in the ECO's")
    if any(group.startswith("input") for group in findings.counts):
        print(f"base layers: FAIL, {findings.close()} findings")
        return 1

    unknown = check_layers(base, eco, findings)
    if not unknown:
        print(f"ok: gds every layer is routing or base ({len(set(base.layers) | set(eco.layers))} layers)")
    bad_vias = check_vias(base, findings) + check_vias(eco, findings)
    if not bad_vias:
        print(f"ok: gds {len(base.vias)} and {len(eco.vias)} via cells hold routing layers only")
    placed, moved = compare_instances(base, eco, findings)
    if not moved:
        print(f"ok: gds {placed} cell instances of {args.top} alike in cell, place and orientation")
    compared, changed = check_cells(base, eco, findings)
    if not changed:
        print(f"ok: gds {compared} cells alike on every layer, {args.top} alike on the base layers")
    print(f"gds: cells and instances compared in {time.time() - started:.0f} s")
    layers, differing = compare_flat(base, eco, args.threads, args.tile, findings)
    if not differing:
        print(f"ok: gds {layers} base layers alike after flattening")

    total = findings.close()
    verdict = "FAIL" if total else "PASS"
    groups = ", ".join(f"{group} {count}" for group, count in sorted(findings.counts.items()))
    print(f"base layers: {verdict}, {total} findings{f' ({groups})' if groups else ''}, "
          f"{len(base_components)} components, {time.time() - started:.0f} s")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
