#!/usr/bin/env python3
import argparse
import os
import re
import sys

results = {"PASS": 0, "FAIL": 0}


def report(passed, message):
    verdict = "PASS" if passed else "FAIL"
    results[verdict] += 1
    print(f"{verdict} {message}", flush=True)


def fail(message):
    report(False, message)


def bits_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def shape(pins):
    """{base: (direction, indices)} from {bit name: direction}; indices is None for a single pin."""
    buses = {}
    for name, direction in pins.items():
        base, index = bits_of(name)
        entry = buses.setdefault(base, [set(), set()])
        entry[0].add(direction)
        entry[1].add(index)
    shaped = {}
    for base, (directions, indices) in buses.items():
        direction = directions.pop() if len(directions) == 1 else "mixed"
        if indices == {None}:
            shaped[base] = (direction, None)
        else:
            shaped[base] = (direction, tuple(sorted(index if index is not None else -1 for index in indices)))
    return shaped


# abstract
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    in_obs = False
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == "pdec"
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == "pdec":
            in_macro = False
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return macro


def read_layer_types(path):
    types = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            types.setdefault(layer, words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return types


def covered(boxes, die):
    """True when the boxes together cover the die box."""
    left, bottom, right, top = die
    xs = sorted({left, right} | {x for box in boxes for x in (box[0], box[2]) if left < x < right})
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        reach = bottom
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach < top - 1e-6:
            return False
    return True


# timing models
def read_liberty(path):
    types = {}
    cell = {"pins": {}, "buses": {}, "supplies": {}, "tree": {}}
    stack = []
    current_type = None
    in_cell = False
    bus = None
    pin = None
    timing_type = None
    for line in open(path):
        text = line.strip()
        header = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if header:
            kind, name = header.groups()
            depth = len(stack)
            stack.append(kind)
            if kind == "type" and depth == 1:
                current_type = types.setdefault(name, {})
            elif kind == "cell" and depth == 1:
                in_cell = name == "pdec"
            elif in_cell and kind == "bus" and depth == 2:
                bus = cell["buses"].setdefault(name, {"type": None, "direction": None, "bits": {}})
            elif in_cell and kind == "pin" and depth == 2:
                pin = name
                cell["pins"][name] = None
            elif in_cell and kind == "pin" and depth == 3 and bus is not None:
                pin = name
                bus["bits"][name] = None
            elif in_cell and kind == "pg_pin" and depth == 2:
                pin = name
                cell["supplies"][name] = None
            elif in_cell and kind == "timing":
                timing_type = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and stack:
            key, value = attribute.groups()
            kind = stack[-1]
            if kind == "type" and current_type is not None:
                current_type[key] = value
            elif in_cell and kind == "bus" and bus is not None and key in ("bus_type", "direction"):
                bus["type" if key == "bus_type" else "direction"] = value
            elif in_cell and kind == "pin" and key == "direction":
                if len(stack) == 4 and bus is not None:
                    bus["bits"][pin] = value
                elif len(stack) == 3:
                    cell["pins"][pin] = value
            elif in_cell and kind == "pg_pin" and key == "pg_type":
                cell["supplies"][pin] = value
            elif in_cell and kind == "timing" and key == "timing_type":
                timing_type = value
        values = re.match(r'values\s*\(\s*"([^"]*)"', text)
        if values and in_cell and timing_type in ("min_clock_tree_path", "max_clock_tree_path") and pin:
            numbers = [float(value) for value in values.group(1).split(",")]
            cell["tree"].setdefault((pin, timing_type), []).extend(numbers)
        opened = text.count("{") - (1 if header else 0)
        closed = text.count("}")
        if closed and not opened:
            for _ in range(closed):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell":
                    in_cell = False
                elif kind == "bus" and len(stack) == 2:
                    bus = None
                elif kind == "type":
                    current_type = None
    return cell, types


def liberty_pins(cell, types, name):
    pins = {pin: direction for pin, direction in cell["pins"].items()}
    problems = []
    for base, bus in cell["buses"].items():
        width = types.get(bus["type"], {})
        try:
            start, end = int(width["bit_from"]), int(width["bit_to"])
        except (KeyError, ValueError):
            problems.append(f"{name}: bus {base} has no usable bus_type {bus['type']}")
            continue
        declared = {f"{base}[{index}]" for index in range(min(start, end), max(start, end) + 1)}
        if set(bus["bits"]) != declared:
            problems.append(f"{name}: bus {base} declares {start} to {end} but holds {len(bus['bits'])} pins")
        for bit in declared:
            pins[bit] = bus["bits"].get(bit) or bus["direction"]
    return pins, problems


# netlist
def read_verilog_ports(path):
    text = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or \
                    (re.match(r"\s*[A-Za-z_]\w*\s+[\\A-Za-z_]\S*\s*\(", line)
                     and not re.match(r"\s*(module|input|output|inout)\b", line)):
                break
            text.append(line)
    header = "".join(text)
    module = re.search(r"\bmodule\s+pdec\s*\((.*?)\);(.*)", header, re.S)
    if not module:
        return None
    ports = {}
    order = [name.strip() for name in module.group(1).split(",")]
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, None if msb == "" else (int(msb), int(lsb)))
    return order, ports


def write_wrapper(path, order, ports):
    lines = [f"module pdec_top ({', '.join(order)});"]
    for name in order:
        direction, width = ports[name]
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in order)
    lines.append(f"  pdec u_pdec (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# integration reference
def read_document(path):
    text = re.sub(r"\s+", " ", open(path).read())
    facts = {}
    size = re.search(r"hard macro, ``pdec``, of ([\d.]+) x ([\d.]+) um", text)
    straps = re.search(r"Their pins are (\d+) vertical (M\d+) straps each, ([\d.]+) um wide, from y = ([\d.]+) to ([\d.]+)\.", text)
    edges = re.search(r"The left edges of the ``VDD`` straps lie at x = ([\d.]+) \+ ([\d.]+) k and those of the "
                      r"``VSS`` straps at x = ([\d.]+) \+ ([\d.]+) k, for k = 0 to (\d+)\.", text)
    blocked = re.search(r"every layer from (M\d+) to (M\d+) blocked (?:over the die )?outside the pins", text)
    pins = re.search(r"Every signal pin is ([\d.]+) um wide and reaches ([\d.]+) um into the die\.", text)
    edge_layers = re.search(r"Its signal pins lie on (M\d+) and (M\d+) at the die edge", text)
    for name, match in (("size", size), ("straps", straps), ("edges", edges), ("blocked", blocked),
                        ("pins", pins), ("edge layers", edge_layers)):
        if not match:
            fail(f"document: the statement of the {name} was not found in {path}")
        else:
            facts[name] = match.groups()
    return facts


def check_lef(lef, layer_types, facts):
    width, height = lef["size"] or (0, 0)
    die = (0.0, 0.0, width, height)
    if "size" in facts:
        expected = tuple(float(value) for value in facts["size"])
        report(abs(width - expected[0]) < 1e-3 and abs(height - expected[1]) < 1e-3,
               f"abstract: outline {width:.3f} x {height:.3f} um, the document gives {expected[0]:.3f} x {expected[1]:.3f}")

    # supply pins
    if "straps" in facts and "edges" in facts:
        count, layer, strap_width, low, high = facts["straps"]
        count, strap_width, low, high = int(count), float(strap_width), float(low), float(high)
        vdd_start, vdd_pitch, vss_start, vss_pitch, last = (float(value) for value in facts["edges"])
        for supply, use, start, pitch in (("VDD", "POWER", vdd_start, vdd_pitch), ("VSS", "GROUND", vss_start, vss_pitch)):
            pin = lef["pins"].get(supply)
            if pin is None:
                fail(f"abstract: no supply pin {supply}")
                continue
            problems = []
            if pin["use"] != use:
                problems.append(f"use {pin['use']}, not {use}")
            if int(last) + 1 != count:
                problems.append(f"the document gives {count} straps but k = 0 to {int(last)}")
            lefts = sorted(box[0] for _, box in pin["shapes"])
            expected = [start + pitch * k for k in range(count)]
            if len(lefts) != count or any(abs(a - b) > 1e-3 for a, b in zip(lefts, expected)):
                problems.append(f"{len(lefts)} straps at x = {', '.join(f'{x:g}' for x in lefts[:4])} ...")
            for shape_layer, box in pin["shapes"]:
                if shape_layer != layer or abs(box[2] - box[0] - strap_width) > 1e-3 or \
                        abs(box[1] - low) > 1e-3 or abs(box[3] - high) > 1e-3:
                    problems.append(f"strap {shape_layer} {box} is not {strap_width} um of {layer} from y = {low} to {high}")
                    break
            report(not problems, f"abstract: {supply} has {len(lefts)} {layer} straps of {strap_width} um from y = {low} "
                                 f"to {high} at x = {start:g} + {pitch:g} k" + (": " + "; ".join(problems) if problems else ""))

    # obstructions
    if "blocked" in facts:
        first, last = (int(name[1:]) for name in facts["blocked"])
        blocked = [f"M{index}" for index in range(first, last + 1)]
        routing = [name for name, kind in layer_types.items() if kind in ("ROUTING", "CUT")]
        for layer in blocked:
            boxes = list(lef["obstructions"].get(layer, []))
            boxes += [box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
            report(covered(boxes, die), f"abstract: {layer} is blocked over the die outside the pins")
        extra = [layer for layer in lef["obstructions"] if layer not in blocked]
        extra_routing = [layer for layer in extra if layer in routing]
        report(not extra_routing, "abstract: no routing or cut layer is blocked beyond "
                                  f"{blocked[0]} to {blocked[-1]}" + (f": {', '.join(extra_routing)}" if extra_routing else ""))
        unknown = [layer for layer in extra if layer not in layer_types]
        if unknown:
            fail(f"abstract: obstructions on layers that the kit does not define: {', '.join(unknown)}")
        others = [layer for layer in extra if layer not in routing and layer in layer_types]
        if others:
            print(f"INFO abstract: obstructions also on {', '.join(others)}, which carry no wires")
        overlapped = sum(1 for pin in lef["pins"].values() for shape_layer, box in pin["shapes"]
                         if any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3]
                                for o in lef["obstructions"].get(shape_layer, [])))
        if overlapped:
            print(f"INFO abstract: {overlapped} pin shapes lie under an obstruction of their own layer")

    # signal pins
    if "pins" in facts and "edge layers" in facts:
        pin_width, depth = (float(value) for value in facts["pins"])
        layers = set(facts["edge layers"])
        problems = []
        edge_layers = {"west and east": set(), "north and south": set()}
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if len(pin["shapes"]) != 1:
                problems.append(f"{name} has {len(pin['shapes'])} shapes")
                continue
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            if abs(x0) < 1e-6 or abs(x1 - width) < 1e-6:
                edge, reach, across = "west and east", x1 - x0, y1 - y0
            elif abs(y0) < 1e-6 or abs(y1 - height) < 1e-6:
                edge, reach, across = "north and south", y1 - y0, x1 - x0
            else:
                problems.append(f"{name} is off the die edge")
                continue
            edge_layers[edge].add(layer)
            if layer not in layers or abs(reach - depth) > 1e-6 or abs(across - pin_width) > 1e-6:
                problems.append(f"{name} is {layer}, {across:.3f} wide, {reach:.3f} deep")
        for edge, found in edge_layers.items():
            if len(found) > 1:
                problems.append(f"the {edge} pins mix {', '.join(sorted(found))}")
        summary = ", ".join(f"{' '.join(sorted(found))} {edge}" for edge, found in edge_layers.items())
        report(not problems, f"abstract: every signal pin lies on the die edge ({summary}), {pin_width} um wide and "
                             f"{depth} um deep" + (": " + "; ".join(problems[:5]) if problems else ""))


# constraints
NUMBER = r"-?\d+(?:\.\d+)?"
DELAY = re.compile(rf"^\s*(set_input_delay|set_output_delay)\s+(.*?)\s*$")


def flatten(path):
    lines = []
    for line in open(path):
        match = re.match(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$", line)
        if match:
            lines.extend(flatten(os.path.join(os.path.dirname(path), match.group(1))))
        else:
            lines.append(line)
    return lines


def grade_values(path):
    """{name: value} of the numbers that the speed grade's file sets, such as clk_period."""
    values = {}
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(rf"set\s+(\w+)\s+({NUMBER})", text)
        if not match:
            fail(f"{path}: a grade's file only sets numbers: {text}")
            continue
        values[match.group(1)] = match.group(2)
    if not values:
        fail(f"{path}: sets nothing")
    return values


def with_grade(lines, values):
    """The reference lines with the grade's numbers written in for their variables."""
    written = []
    for line in lines:
        for name, value in values.items():
            line = re.sub(r"\$" + name + r"\b", value, line)
        written.append(line)
    return written


def statements(lines):
    joined = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        joined.append(text)
    return joined


def split_delay(text, clocks):
    """(command, clock, side, value, the rest) of a port delay, or None."""
    match = DELAY.match(text)
    if not match:
        return None
    command, rest = match.groups()
    clock = None
    spread = re.match(r"\{\*\}\$(\w+)\s+(.*)", rest)
    if spread:
        clock, rest = clocks.get(spread.group(1)), spread.group(2)
    else:
        named = re.match(r"-clock\s+(\w+)\s+(.*)", rest)
        if named:
            clock, rest = named.groups()
    bound = re.findall(rf"(-max|-min)\s+({NUMBER})\b", rest)
    if clock is None or len(bound) != 1:
        return None
    side, value = bound[0]
    rest = re.sub(rf"(-max|-min)\s+{NUMBER}\b", side, rest, count=1)
    return command, clock, side, float(value), rest


PORT_SPEC = re.compile(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]|\$(\w+)")
PORT_VARIABLE = re.compile(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]$")


def expand_ports(patterns, ports):
    """The port bits that get_ports patterns name, where only * and ? are wild."""
    found = set()
    for pattern in patterns.strip("{}").split():
        wild = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
        named = {port for port in ports if wild.fullmatch(port)}
        if not named:
            return None
        found |= named
    return found


def port_delay(text, clocks, variables, ports):
    """(command, clock, side, value, the rest without its ports, the ports) of a port delay, or None."""
    delay = split_delay(text, clocks)
    if not delay:
        return None
    command, clock, side, value, rest = delay
    spec = PORT_SPEC.search(rest)
    if not spec:
        return None
    patterns = spec.group(1) if spec.group(1) else variables.get(spec.group(2))
    named = expand_ports(patterns, ports) if patterns else None
    if named is None:
        return None
    return command, clock, side, value, (rest[:spec.start()] + "PORTS" + rest[spec.end():]).strip(), named


def check_sdc(path, reference, grade, tree, name, ports):
    lines = open(path).read().splitlines()
    outside = [line for line in lines if not line.lstrip().startswith("#")
               and re.search(r"\bsource\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|\$::env|\{\*\}", line)]
    report(not outside, f"{name}: names nothing outside the views and the kit"
                        + (f": {outside[0].strip()}" if outside else ""))

    stated = {}
    for line in lines:
        match = re.match(rf"#\s*(\w+) reaches its registers ({NUMBER}) ps after the edge at its port", line)
        if match:
            stated[match.group(1)] = float(match.group(2))

    clocks = {}
    variables = {}
    expected_delays = []
    expected_other = []
    for text in statements(with_grade(flatten(reference), grade)):
        mean = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", text)
        if mean:
            clocks[mean.group(1)] = mean.group(2)
            continue
        if re.match(r"source\s+/opt/signoff/sdc\.tcl$", text):
            continue
        listed = PORT_VARIABLE.match(text)
        if listed:
            variables[listed.group(1)] = listed.group(2)
        delay = port_delay(text, clocks, variables, ports)
        if delay:
            expected_delays.append(delay)
        elif DELAY.match(text):
            fail(f"{name}: the reference line is not understood: {text}")
        else:
            expected_other.append(text)

    delays = []
    other = []
    variables = {}
    for text in statements(lines):
        # the register lists of the hand-off keep the pins of their own clock only
        text = re.sub(r'\[get_pins -filter "clocks == (\w+)" \[all_registers -clock \1 -clock_pins\]\]',
                      r"[all_registers -clock \1 -clock_pins]", text)
        listed = PORT_VARIABLE.match(text)
        if listed:
            variables[listed.group(1)] = listed.group(2)
        delay = port_delay(text, {}, variables, ports)
        if delay:
            delays.append(delay)
        elif DELAY.match(text):
            fail(f"{name}: the port delay is not understood: {text}")
        else:
            other.append(text)

    differing = [(a, b) for a, b in zip(other, expected_other) if a != b]
    if len(other) != len(expected_other):
        differing.append((f"{len(other)} lines", f"{len(expected_other)} lines"))
    report(not differing, f"{name}: clocks, margins, derates, loads and exceptions are those of {reference}"
                          + (f": '{differing[0][0]}' where the reference has '{differing[0][1]}'" if differing else ""))

    # Each reference delay comes back as one line or as several that split its
    # ports, each with the budget moved by a clock arrival.
    arrivals = {}
    problems = []
    position = 0
    for command, clock, side, budget, rest, named in expected_delays:
        covered = set()
        while covered != named and position < len(delays):
            got = delays[position]
            if got[:3] != (command, clock, side) or got[4] != rest or not got[5] <= named - covered:
                break
            covered |= got[5]
            arrival = got[3] - budget if command == "set_input_delay" else budget - got[3]
            arrivals.setdefault(clock, []).append((arrival, f"{command} {side} {sorted(got[5])[0]}"))
            position += 1
        if covered != named:
            problems.append(f"'{command} -clock {clock} {side} {rest}' of the reference is not given for "
                            f"{len(named - covered)} of its {len(named)} ports")
            break
    if not problems and position != len(delays):
        problems.append(f"{len(delays) - position} port delays beyond those of the reference")
    report(not problems, f"{name}: every port keeps its budget of {reference}, moved by a clock arrival"
                         + (": " + "; ".join(problems[:3]) if problems else ""))

    # the arrivals must lie within the timing model's own clock tree delays
    for clock in sorted(set(stated) | set(arrivals)):
        early = tree.get((clock, "min_clock_tree_path"))
        late = tree.get((clock, "max_clock_tree_path"))
        values = [value for value, _ in arrivals.get(clock, [])]
        if clock in stated:
            values.append(stated[clock])
        else:
            fail(f"{name}: no comment states the mean arrival of {clock}")
        if not early or not late:
            report(all(value == 0 for value in values),
                   f"{name}: the model has no clock tree for {clock}, and the arrivals are {min(values):.3f} to {max(values):.3f} ps")
            continue
        report(min(early) <= min(values) and max(values) <= max(late),
               f"{name}: the arrivals of {clock}, {min(values):.3f} to {max(values):.3f} ps with the mean at "
               f"{stated.get(clock, float('nan')):.3f} ps, lie within the model's clock tree delays of "
               f"{min(early):.2f} to {max(late):.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the integration reference.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--files", required=True, help="names that the views folder must hold, and nothing else")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the block's own constraints")
    parser.add_argument("--grade", required=True, help="the speed grade's file, which sets the clock period")
    parser.add_argument("--wrapper", required=True, help="top netlist to write")
    arguments = parser.parse_args()
    views = arguments.views

    # files
    expected = arguments.files.split()
    present = sorted(os.listdir(views)) if os.path.isdir(views) else []
    missing = [name for name in expected if name not in present]
    unexpected = [name for name in present if name not in expected]
    report(not missing, f"views: {len(expected) - len(missing)} of {len(expected)} files present"
                        + (f", missing {' '.join(missing)}" if missing else ""))
    report(not unexpected, "views: no other files" + (f": {' '.join(unexpected)}" if unexpected else ""))

    # pins of the abstract, the models and the netlist
    sets = {}
    lef = None
    if "pdec.lef" not in missing:
        lef = read_lef(os.path.join(views, "pdec.lef"))
        if not lef["pins"] or lef["size"] is None:
            fail("pdec.lef: no macro pdec with pins and a size")
        signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        sets["pdec.lef"] = shape(signal)
        supplies = sorted(f"{name} {pin['use']}" for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
        report(supplies == ["VDD POWER", "VSS GROUND"], f"pdec.lef: supply pins {', '.join(supplies) or 'none'}")
    if "pdec.v" not in missing:
        header = read_verilog_ports(os.path.join(views, "pdec.v"))
        if header is None:
            fail("pdec.v: no module pdec")
        else:
            order, ports = header
            if sorted(order) != sorted(ports):
                fail("pdec.v: the port list and the declarations differ")
            bits = {}
            for name, (direction, width) in ports.items():
                if width is None:
                    bits[name] = direction
                else:
                    if width[1] != 0 or width[0] < width[1]:
                        fail(f"pdec.v: bus {name} is [{width[0]}:{width[1]}], not [N:0]")
                    for index in range(min(width), max(width) + 1):
                        bits[f"{name}[{index}]"] = direction
            sets["pdec.v"] = shape(bits)
            os.makedirs(os.path.dirname(os.path.abspath(arguments.wrapper)), exist_ok=True)
            write_wrapper(arguments.wrapper, order, ports)
    trees = {}
    for name in expected:
        if not name.endswith(".lib") or name in missing:
            continue
        cell, types = read_liberty(os.path.join(views, name))
        if not cell["pins"] and not cell["buses"]:
            fail(f"{name}: no cell pdec with pins")
            continue
        pins, problems = liberty_pins(cell, types, name)
        for problem in problems:
            fail(problem)
        sets[name] = shape(pins)
        trees[name] = cell["tree"]
        supplies = sorted(f"{pin} {kind}" for pin, kind in cell["supplies"].items())
        report(supplies == ["VDD primary_power", "VSS primary_ground"], f"{name}: supply pins {', '.join(supplies) or 'none'}")

    if "pdec.v" in sets:
        reference = sets["pdec.v"]
        for name, found in sorted(sets.items()):
            if name == "pdec.v":
                continue
            problems = []
            for base in sorted(set(reference) | set(found)):
                if base not in found:
                    problems.append(f"{base} missing")
                elif base not in reference:
                    problems.append(f"{base} not in the netlist")
                elif found[base][0] != reference[base][0]:
                    problems.append(f"{base} is {found[base][0]}, the netlist has {reference[base][0]}")
                elif found[base][1] != reference[base][1]:
                    width = "a single pin" if found[base][1] is None else f"{len(found[base][1])} bits"
                    problems.append(f"{base} is {width}, the netlist has "
                                    + ("a single pin" if reference[base][1] is None else f"{len(reference[base][1])} bits"))
            count = sum(1 if value[1] is None else len(value[1]) for value in reference.values())
            report(not problems, f"{name}: the same {len(reference)} ports ({count} pins) as pdec.v, with the same directions "
                                 f"and widths" + (": " + "; ".join(problems[:5]) if problems else ""))
    else:
        fail("pins: no netlist to compare the pins with")

    # abstract against the integration reference
    if lef is not None:
        facts = read_document(arguments.document)
        check_lef(lef, read_layer_types(arguments.tech_lef), facts)

    # hand-off constraints against the block's own
    for name in expected:
        match = re.fullmatch(r"pdec_(func|shift)_(\w+)\.sdc", name)
        if not match or name in missing:
            continue
        mode, corner = match.groups()
        model = f"pdec_{'' if mode == 'func' else 'shift_'}{corner}.lib"
        check_sdc(os.path.join(views, name), os.path.join(arguments.constraints, f"pdec_{mode}.sdc"),
                  grade_values(arguments.grade), trees.get(model, {}), name, set(bits) if "pdec.v" in sets else set())

    print(f"{results['PASS']} passed, {results['FAIL']} failed")
    return 1 if results["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
