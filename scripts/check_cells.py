#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from layout_common import Checker, core_box, layer_number
from spare_cells import check_spares

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Masters with their class and size, and vias with their layers."""
    masters = {}
    vias = {}
    for path in paths:
        name = None
        via = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif words[0] == "END" and len(words) > 1 and words[1] in (name, via):
                name = via = None
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters, vias


class Def:
    def __init__(self, path, vias):
        self.units = 1000.0
        self.rows = []
        self.components = []
        self.pins = {}
        self.vias = dict(vias)
        self.net_layers = {}
        section = None
        statement = []
        net = None
        supplies = set()
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count, step = int(words[7]), float(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # wires are read line by line, because a routed net runs to thousands of lines
                if words[0] == "-":
                    net = words[1]
                    self.net_layers[net] = set()
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        self.net_layers[net].add(words[index + 1])
                    elif word in self.vias:
                        self.net_layers[net].update(self.vias[word])
                    elif word == "USE" and index + 1 < len(words) and words[index + 1] in ("POWER", "GROUND"):
                        supplies.add(net)
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                self.components.append((statement[1], statement[2]))
            elif section == "PINS":
                self._pin(statement)
            elif section == "VIAS":
                self._via(statement)
            statement = []

        for net in supplies:
            del self.net_layers[net]

    def _pin(self, words):
        pin = {"net": words[1], "use": "SIGNAL", "layers": set()}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
        self.pins[words[1]] = pin

    def _via(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        self.vias[words[1]] = layers

    def core(self):
        return core_box(self.rows)


def flavor(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVORS[match.group(1)] if match else None


def check_flavors(checker, layout, masters, limit):
    counts = {name: 0 for name in FLAVORS.values()}
    unknown = set()
    for _, master in layout.components:
        info = masters.get(master)
        if info is None:
            unknown.add(master)
            continue
        if info["class"].startswith(PHYSICAL_CLASSES) or info["class"].startswith("BLOCK"):
            continue
        if flavor(master) is None:
            unknown.add(master)
        else:
            counts[flavor(master)] += 1
    total = sum(counts.values())
    checker.check(not unknown, "every cell has a LEF view and a flavor",
                  f"cells without a LEF view or flavor: {', '.join(sorted(unknown)[:5])}")
    if total == 0:
        checker.check(False, "", "no logic cells in the layout")
        return
    shares = ", ".join(f"{name} {100.0 * count / total:.1f}%" for name, count in counts.items())
    share = counts["SLVT"] / total
    checker.check(share <= limit, f"SLVT {100 * share:.1f}% of {total} cells, at most {100 * limit:.0f}% ({shares})",
                  f"SLVT {100 * share:.1f}% of {total} cells, over {100 * limit:.0f}% ({shares})")


def check_utilization(checker, floorplan, layout, masters, target, tolerance):
    def filled(design, physical):
        area = 0.0
        for _, master in design.components:
            info = masters.get(master)
            if info and (physical or not info["class"].startswith("CORE SPACER")):
                area += info["size"][0] * info["size"][1]
        return area

    left, bottom, right, top = floorplan.core()
    core = (right - left) * (top - bottom)
    start = filled(floorplan, True) / core
    checker.check(abs(start - target) <= tolerance,
                  f"floorplan utilization {100 * start:.1f}% of {core:.0f} um2, target {100 * target:.0f}%",
                  f"floorplan utilization {100 * start:.1f}% of {core:.0f} um2, not within "
                  f"{100 * tolerance:.0f} point of {100 * target:.0f}%")
    left, bottom, right, top = layout.core()
    now = filled(layout, False) / ((right - left) * (top - bottom))
    print(f"note: the layout fills {100 * now:.1f}% of its core without fillers and decaps")


def check_routing(checker, layout, top_layer):
    routed = {net: layers for net, layers in layout.net_layers.items() if layers}
    checker.check(bool(routed), f"{len(routed)} signal nets carry wires", "no signal net is routed")
    high = {}
    for net, layers in routed.items():
        for layer in layers:
            number = layer_number(layer)
            if number is not None and number > top_layer:
                high.setdefault(layer, []).append(net)
    summary = "; ".join(f"{layer} in {len(nets)} nets ({nets[0]})" for layer, nets in sorted(high.items()))
    checker.check(not high, f"signal wires and vias on M1 to M{top_layer} only",
                  f"signal routing above M{top_layer}: {summary}")


def check_pins(checker, pins, top_layer, supply_layer, source):
    for net in ("VDD", "VSS"):
        layers = set().union(*[pin["layers"] for pin in pins.values() if pin["net"] == net] or [set()])
        checker.check(layers == {supply_layer}, f"{source}: {net} pins on {supply_layer}",
                      f"{source}: {net} pins on {sorted(layers) or 'nothing'}, not {supply_layer} alone")
    high = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")
                  and any((layer_number(layer) or 0) > top_layer for layer in pin["layers"]))
    checker.check(not high, f"{source}: signal pins on M{top_layer} or below",
                  f"{source}: signal pins above M{top_layer}: {', '.join(high[:5])}")


def read_abstract(path):
    pins = {}
    pin = None
    in_port = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"net": pin, "use": "SIGNAL", "layers": set()}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            pins[pin]["layers"].add(words[1])
        elif pin and words[0] == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Flavor share, utilization and layers of a layout.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap")
    parser.add_argument("--lef", help="the block's abstract, whose pins are checked too")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--spares", help="the spare cells as placed, by default spares.tsv beside the DEF")
    parser.add_argument("--changes", help="a metal-only change, whose spares are taken into use")
    parser.add_argument("--limits", default="signoff/pdec.limits.toml")
    parser.add_argument("--slvt-share", type=float, default=0.32)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    lefs = [os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
             for vt in settings["vt_flavours"].split()]
    lefs += [os.path.join(arguments.platform, "lef", f"{master}.lef") for master in settings["macro_masters"].split()]
    masters, vias = read_lef(lefs)
    layout = Def(arguments.layout, vias)
    floorplan = Def(arguments.floorplan_def, vias)

    checker = Checker()
    check_flavors(checker, layout, masters, arguments.slvt_share)
    check_utilization(checker, floorplan, layout, masters, float(settings["target_utilization"]),
                      arguments.utilization_tolerance)
    check_routing(checker, layout, top_layer)
    check_pins(checker, layout.pins, top_layer, supply_layer, "layout")
    used = set()
    if arguments.changes:
        for line in open(arguments.changes):
            words = line.split("#")[0].split()
            if words and words[0] in ("connect", "disconnect"):
                used.add(words[1])
    plan = check_spares(checker, arguments.layout,
                        arguments.spares or os.path.join(os.path.dirname(arguments.layout), "spares.tsv"),
                        arguments.settings, lefs[1:], used=used)
    area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1] for entry in plan.values())
    print(f"spare cells: {len(plan)} in {len({entry['group'] for entry in plan.values()})} groups, "
          f"{area:.1f} um2, {len(used & plan.keys())} taken into use")
    if arguments.lef:
        check_pins(checker, read_abstract(arguments.lef), top_layer, supply_layer, "abstract")
    if checker.failures:
        print(f"{len(checker.failures)} cell checks failed")
        return 1
    print("cell checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
