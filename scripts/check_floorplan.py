#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
import tomllib
from collections import defaultdict

from layout_common import Checker, core_box, layer_number
from spare_cells import check_spares, edited_instances

TOLERANCE_UM = 0.005


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_interface(path):
    """Port name to edge, and the asynchronous inputs, from the Ports table."""
    text = open(path).read()
    section = text.split("\nPorts\n", 1)[1].split("\nHandshakes\n", 1)[0]
    edges = {}
    asynchronous = set()
    for row in re.split(r"\n\s*\* - ", section)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*-(?:[ \t]+|(?=\n)|$)", row)]
        name = cells[0].strip("`")
        if len(cells) >= 5 and name != "Port":
            edges[name] = cells[3]
            if cells[4] == "asynchronous":
                asynchronous.add(name)
    return edges, asynchronous


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.routed_layers = set()
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"-?\d+$", word)]
                    self.die = [number / self.units for number in numbers[:4]]
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count, step = int(words[7]), float(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            getattr(self, "_" + section.lower())(statement)
            statement = []

    def _components(self, words):
        name, master = words[1], words[2]
        status, x, y, orientation = None, 0.0, 0.0, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x = float(words[index + 2]) / self.units
                y = float(words[index + 3]) / self.units
                orientation = words[index + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y,
                                 "orient": orientation}

    def _pins(self, words):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["x"] = float(words[index + 2]) / self.units
                pin["y"] = float(words[index + 3]) / self.units
        self.pins[name] = pin

    def _nets(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                self.routed_layers.add(words[index + 1])

    def _specialnets(self, words):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                self.special_layers.add(words[index + 1])

    def core(self):
        return core_box(self.rows)


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE_UM and second[0] < first[2] - TOLERANCE_UM and
            first[1] < second[3] - TOLERANCE_UM and second[1] < first[3] - TOLERANCE_UM)


def macro_group(name):
    match = re.search(r"(u_app|u_msg|u_ref)(\d*)[./]u_mem$", name.replace("\\", ""))
    if not match:
        return None, None
    return match.group(1), int(match.group(2) or 0)


def check_floorplan(checker, floorplan, macros, settings):
    left, bottom, right, top = floorplan.core()
    width, height = right - left, top - bottom
    ratio = width / height
    checker.check(abs(ratio - settings["aspect_ratio"]) <= 0.02,
                  f"core {width:.2f} x {height:.2f} um, aspect {ratio:.3f}",
                  f"core aspect {ratio:.3f}, not {settings['aspect_ratio']}")
    area = 0.0
    for component in floorplan.components.values():
        size = macros.get(component["master"], {"size": (0.0, 0.0)})["size"]
        area += size[0] * size[1]
    utilization = area / (width * height)
    target = settings["target_utilization"]
    checker.check(abs(utilization - target) <= 0.01,
                  f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * target:.0f}%)",
                  f"utilization at the floorplan {100 * utilization:.1f}%, not {100 * target:.0f}% within 1 point")


def check_macros(checker, placed, macros, settings):
    left, bottom, right, top = placed.core()
    expected = {"u_ref": ("fakeram_256x64", "FN", 1), "u_app": ("fakeregfile_64x64", "FN", 4),
                "u_msg": ("fakeram7_64x256", "N", 3)}
    found = defaultdict(dict)
    for name, component in placed.components.items():
        if component["master"] not in ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_64x256"):
            continue
        group, index = macro_group(name)
        master, orientation, _ = expected.get(group, (None, None, None))
        checker.check(master == component["master"], f"{name} is a {component['master']}",
                      f"{name} ({component['master']}) has no expected place")
        if master != component["master"]:
            continue
        found[group][index] = (name, component, box_of(component, macros))
        checker.check(component["orient"] == orientation and component["status"] == "FIXED",
                      f"{name} fixed at {component['orient']}",
                      f"{name} is {component['status']} {component['orient']}, not FIXED {orientation}")
        box = found[group][index][2]
        checker.check(box[0] >= left - TOLERANCE_UM and box[1] >= bottom - TOLERANCE_UM and
                      box[2] <= right + TOLERANCE_UM and box[3] <= top + TOLERANCE_UM,
                      f"{name} inside the core", f"{name} leaves the core")
    for group, (_, _, count) in expected.items():
        checker.check(sorted(found[group]) == list(range(count)),
                      f"{count} macros {group}N", f"macros {group}: {sorted(found[group])}")
    boxes = [entry[2] for group in found.values() for entry in group.values()]
    clashes = sum(overlaps(first, second) for index, first in enumerate(boxes) for second in boxes[index + 1:])
    checker.check(clashes == 0, "macros do not overlap", f"{clashes} macro overlaps")

    if len(found["u_ref"]) == 1:
        box = found["u_ref"][0][2]
        middle = (box[1] + box[3]) / 2 - (bottom + top) / 2
        checker.check(abs(box[0] - left) <= TOLERANCE_UM and abs(middle) <= 1.0,
                      "reference macro against the west edge at mid-height",
                      f"reference macro at x {box[0] - left:.2f} um from the west edge, {middle:.2f} um off mid-height")
    app_low = left + settings["resync_band"]
    app_high = app_low + settings["app_band"]
    for group, column_low, column_high in (("u_app", app_low, app_high), ("u_msg", None, None)):
        entries = [found[group][index] for index in sorted(found[group])]
        tops = [entry[2][3] for entry in entries]
        checker.check(tops == sorted(tops, reverse=True), f"{group} macros numbered north to south",
                      f"{group} macros are not numbered north to south")
        for name, _, box in entries:
            if column_low is not None:
                checker.check(box[0] >= column_low - TOLERANCE_UM and box[2] <= column_high + TOLERANCE_UM,
                              f"{name} in the APP band", f"{name} outside the APP band")
    for name, _, box in found["u_msg"].values():
        strip = right - box[2]
        checker.check(strip >= 14.0 and abs(strip - settings["east_strip"]) <= 0.1,
                      f"{name} leaves an east strip of {strip:.2f} um",
                      f"{name} leaves an east strip of {strip:.2f} um, under 14 um or off {settings['east_strip']}")
    return boxes


def check_keepouts(checker, placed, macros, boxes, settings):
    halo = settings["macro_halo"]
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    intruders = []
    for name, component in placed.components.items():
        master = macros.get(component["master"])
        if master is None or component["master"].startswith("fake") or component["status"] is None:
            continue
        box = box_of(component, macros)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    checker.check(not intruders, f"no cell within {halo} um of a macro",
                  f"{len(intruders)} cells within {halo} um of a macro, such as {intruders[:3]}")


def check_pass_stages(checker, placed, macros, settings):
    left, bottom, right, top = placed.core()
    depth = settings["pass_stage_depth"]
    band = left + settings["resync_band"]
    for key, low, high in (("pass_first_stage", top - depth, top), ("pass_second_stage", bottom, bottom + depth)):
        pattern = str(settings[key])
        flops = [component for name, component in placed.components.items()
                 if fnmatch.fnmatchcase(name, pattern) and component["status"]]
        astray = []
        for component in flops:
            box = box_of(component, macros)
            if box[1] < low - TOLERANCE_UM or box[3] > high + TOLERANCE_UM or box[2] > band + TOLERANCE_UM:
                astray.append(component)
        checker.check(flops and not astray,
                      f"{len(flops)} cells {pattern} within {depth} um of their edge in the resync band",
                      f"{len(astray)} of {len(flops)} cells {pattern} away from their edge of the resync band")


def check_lane_order(checker, placed, macros, settings):
    groups = defaultdict(list)
    prefix = re.escape(str(settings["lane_cells"]))
    for name, component in placed.components.items():
        match = re.match(prefix + r"\[(\d+)\]", name.replace("\\", ""))
        if match and component["status"]:
            box = box_of(component, macros)
            groups[int(match.group(1)) // 8].append((box[1] + box[3]) / 2)
    apps = {}
    for name, component in placed.components.items():
        group, index = macro_group(name)
        if group == "u_app" and component["master"] in macros:
            apps[index] = box_of(component, macros)
    astray = []
    for group, heights in sorted(groups.items()):
        middle = sum(heights) / len(heights)
        box = apps.get(group)
        if box is None or not box[1] <= middle <= box[3]:
            astray.append(f"lanes {8 * group} to {8 * group + 7} centred at y {middle:.1f} um")
    checker.check(groups and not astray, f"{len(groups)} groups of eight lanes, each centred beside its APP macro",
                  f"lanes away from their APP macro: {astray}")


def check_east_strip(checker, placed, macros, boxes, settings):
    right = placed.core()[2]
    strip_left = max(box[2] for box in boxes) + settings["macro_halo"] if boxes else right
    patterns = str(settings["east_strip_cells"]).split()
    cells = [component for name, component in placed.components.items()
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and component["status"]]
    astray = [component for component in cells if box_of(component, macros)[0] < strip_left - TOLERANCE_UM]
    checker.check(cells and not astray, f"{len(cells)} cells {' '.join(patterns)} in the east strip",
                  f"{len(astray)} of {len(cells)} cells {' '.join(patterns)} west of the east strip")


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(checker, placed, edges, settings, limits):
    die = placed.die
    left = placed.core()[0]
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = settings["supply_pin_layer"]
    wrong = []
    high = []
    unplaced = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        expected = edges.get(base)
        if expected is None or edge_of(pin, die) != expected:
            wrong.append(f"{name} on {edge_of(pin, die)}, not {expected}")
        if any(layer_number(layer) is None or layer_number(layer) > top_layer for layer in pin["layers"]):
            high.append(name)
    checker.check(not unplaced, "every signal pin placed", f"unplaced pins {unplaced[:5]}")
    checker.check(not wrong, "every signal pin on its edge of the interface",
                  f"{len(wrong)} pins on the wrong edge: {wrong[:5]}")
    checker.check(not high, f"signal pins on M{top_layer} or below", f"signal pins above M{top_layer}: {high[:5]}")

    band = left + settings["resync_band"]
    apart = []
    outside = []
    for name, pin in placed.pins.items():
        if not name.startswith("pt_in_") or pin["x"] is None:
            continue
        mate = placed.pins.get(name.replace("pt_in_", "pt_out_"))
        if mate is None or mate["x"] is None or abs(mate["x"] - pin["x"]) > TOLERANCE_UM:
            apart.append(name)
        if pin["x"] > band:
            outside.append(name)
    checker.check(not apart, "each pass-through bit at one x on the north and south edges",
                  f"{len(apart)} pass-through bits change x, such as {apart[:3]}")
    checker.check(not outside, "pass-through pins in the resync band",
                  f"{len(outside)} pass-through pins east of the resync band")

    for net in ("VDD", "VSS"):
        layers = set(placed.pins.get(net, {"layers": []})["layers"])
        checker.check(layers == {supply_layer}, f"{net} pins on {supply_layer}",
                      f"{net} pins on {sorted(layers) or 'nothing'}, not {supply_layer}")


def check_layers(checker, placed, settings, limits):
    signal_top = layer_number(str(settings["signal_layers"]).split("-")[-1])
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_top = layer_number(limits["routing"]["top_supply_layer"])
    checker.check(signal_top is not None and signal_top <= top_layer,
                  f"signal routing up to M{signal_top}", f"signal routing set to {settings['signal_layers']}")
    routed = [layer for layer in placed.routed_layers if (layer_number(layer) or 0) > top_layer]
    checker.check(not routed, "no signal wire above the top layer", f"signal wires on {routed}")
    special = [layer for layer in placed.special_layers if (layer_number(layer) or 0) > supply_top]
    checker.check(not special, f"supply wires up to M{supply_top}", f"supply wires on {special}")


class Netlist:
    def __init__(self, placed, macros):
        self.placed = placed
        self.macros = macros
        self.pin_net = {}
        self.port_net = {}
        for net, connections in placed.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.placed.components[instance]["master"]
        return self.macros.get(master, {"pins": {}})["pins"].get(pin)

    def inputs(self, instance):
        master = self.placed.components[instance]["master"]
        return [pin for pin, direction in self.macros[master]["pins"].items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]

    def driver(self, net):
        ports = []
        for instance, pin in self.placed.nets.get(net, []):
            if instance == "PIN":
                ports.append(pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return ("PIN", ports[0]) if ports else None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.placed.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def is_flop(self, instance):
        return self.placed.components[instance]["master"].startswith("SDFH")

    def through(self, instance):
        inputs = self.inputs(instance)
        return inputs[0] if len(inputs) == 1 else None

    def source(self, net, clock=False):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin)
            if self.is_flop(instance) and not clock:
                return ("flop", instance)
            following = "CLK" if clock and pin == "GCLK" else self.through(instance)
            if following is None or (instance, following) not in self.pin_net:
                return None
            net = self.pin_net[(instance, following)]
        return None

    def chain_loads(self, net, seen):
        """SI pins fed by a net, through buffers that repair may have added."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if pin == "SI" and self.is_flop(instance):
                    found.append(instance)
                elif not self.is_flop(instance) and self.through(instance) == pin:
                    for output, direction in self.macros[self.placed.components[instance]["master"]]["pins"].items():
                        if direction == "OUTPUT" and (instance, output) in self.pin_net:
                            stack.append(self.pin_net[(instance, output)])
        return found

    def reaches_port(self, net, port, seen):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.port_net.get(port) == current:
                return True
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if not self.is_flop(instance) and self.through(instance) == pin:
                    for output, direction in self.macros[self.placed.components[instance]["master"]]["pins"].items():
                        if direction == "OUTPUT" and (instance, output) in self.pin_net:
                            stack.append(self.pin_net[(instance, output)])
        return False


def check_port_buffers(checker, placed, macros, settings):
    netlist = Netlist(placed, macros)
    clocks = {settings["chain_clock"], settings["ring_chain_clock"]}
    bare = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND") or name in clocks:
            continue
        cells = [(instance, terminal) for instance, terminal in placed.nets.get(netlist.port_net.get(name), [])
                 if instance != "PIN"]
        if len(cells) != 1 or not placed.components[cells[0][0]]["master"].startswith("BUF"):
            bare.append(name)
    checker.check(not bare, "every switching port has a buffer of its own",
                  f"{len(bare)} ports without a buffer of their own, such as {bare[:5]}")


def check_chains(checker, placed, macros, settings, asynchronous):
    netlist = Netlist(placed, macros)
    flops = [name for name in placed.components if netlist.is_flop(name)]
    plain = [name for name, component in placed.components.items()
             if re.match(r"(DFF|SDFL|DHL|DLL)", component["master"])]
    checker.check(not plain, f"every one of {len(flops)} registers is a scan flop",
                  f"{len(plain)} registers are not scan flops, such as {plain[:3]}")

    domain = {}
    for flop in flops:
        net = netlist.pin_net.get((flop, "CLK"))
        root = netlist.source(net, clock=True) if net else None
        domain[flop] = root[1] if root and root[0] == "port" else None

    count = int(settings["scan_chains"])
    chains = []
    problems = []
    for index in range(count + 1):
        expected = settings["chain_clock"] if index < count else settings["ring_chain_clock"]
        net = netlist.port_net.get(f"scan_in[{index}]")
        if net is None:
            problems.append(f"scan_in[{index}] is on no net")
        chain = []
        visited = set()
        while net is not None:
            following = netlist.chain_loads(net, set())
            if len(following) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops ({len(following)} SI loads)")
                break
            flop = following[0]
            if flop in visited:
                problems.append(f"chain {index} loops at {flop}")
                break
            visited.add(flop)
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is not None and netlist.reaches_port(net, f"scan_out[{index}]", set()):
                break
        if chain and netlist.pin_net.get((chain[-1], "QN")) and \
                not netlist.reaches_port(netlist.pin_net[(chain[-1], "QN")], f"scan_out[{index}]", set()):
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        clocks = {domain[flop] for flop in chain}
        if chain and clocks != {expected}:
            problems.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
        if chain:
            last = chain[-1]
            source = netlist.source(netlist.pin_net.get((last, "D"), ""))
            if source and ((source[0] == "port" and source[1] in asynchronous) or
                           (source[0] == "flop" and domain.get(source[1]) != domain[last])):
                problems.append(f"chain {index} ends on the synchronizer first stage {last}")
        chains.append(chain)
    for problem in problems:
        checker.check(False, "", problem)
    lengths = [len(chain) for chain in chains]
    covered = sum(lengths)
    checker.check(covered == len(flops) and len(set().union(*map(set, chains))) == covered,
                  f"{len(chains)} chains hold all {len(flops)} scan flops once",
                  f"chains hold {covered} flops of {len(flops)}")
    core_lengths = lengths[:count]
    spread = max(core_lengths) - min(core_lengths) if core_lengths else 0
    checker.check(spread <= settings["scan_balance"],
                  f"chain lengths {lengths}, core chains within {spread} flops",
                  f"core chain lengths {core_lengths} differ by {spread}, over {settings['scan_balance']:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, for utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spares", help="the spare cells as placed, by default spares.tsv beside the DEF")
    parser.add_argument("--changes", help="a metal-only change, whose spares are taken into use")
    parser.add_argument("--limits", default="signoff/pdec.limits.toml")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    edges, asynchronous = read_interface(arguments.interface)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lefs = [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
            for vt in str(settings["vt_flavours"]).split()]
    lefs += [os.path.join(arguments.platform, "lef", f"{master}.lef")
             for master in str(settings["macro_masters"]).split()]
    macros = read_lef_macros(lefs)
    floorplan = Def(arguments.floorplan_def)
    placed = Def(arguments.placed)

    checker = Checker()
    check_floorplan(checker, floorplan, macros, settings)
    boxes = check_macros(checker, placed, macros, settings)
    check_keepouts(checker, placed, macros, boxes, settings)
    check_pass_stages(checker, placed, macros, settings)
    check_east_strip(checker, placed, macros, boxes, settings)
    check_lane_order(checker, placed, macros, settings)
    check_pins(checker, placed, edges, settings, limits)
    check_layers(checker, placed, settings, limits)
    check_port_buffers(checker, placed, macros, settings)
    check_chains(checker, placed, macros, settings, asynchronous)
    check_spares(checker, arguments.placed,
                 arguments.spares or os.path.join(os.path.dirname(arguments.placed), "spares.tsv"),
                 arguments.settings, lefs, used=edited_instances(arguments.changes) if arguments.changes else ())
    if checker.failures:
        print(f"{len(checker.failures)} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
