#!/usr/bin/env python3
"""Power of a run by unit, by kind, by clock group and by macro access, as reStructuredText tables."""

import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

KIT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIB_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                   "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                   "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
MACROS = ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64"]
PHYSICAL_CELLS = re.compile(r"(DECAPx\d+|FILLERxp5|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")
CLOCKS = ["clk", "ring_clk"]

# top-level names that belong to no unit, from synthesis and from the layout
TOP_LEVEL_NAMES = re.compile(
    r"(_\d+_|hold\d+|rebuffer\d+|remap\d+|input\d+|output\d+|load_slew\d+|macro_clock\d+|macro_branch_\d+|"
    r"clkbuf_\w+|clkload\d+|split\d+|wire\d+|max_length\d+|spare\d+_\w+|FILLER_\w+|TAP_\w+|PHY_\w+|ANTENNA_\w+)$")

KINDS = [
    ("macro_clock", "Macro clock pins"),
    ("macro_rest", "Macro data pins and the rest of each macro"),
    ("macro_spec", "Specification's macro figures"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("register", "Registers"),
    ("hold", "Hold buffers (hold<N>)"),
    ("combinational", "Other combinational cells"),
    ("physical", "Fill, tap and decap cells"),
]


class RecordError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number") from None


# liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.register = False
        self.latch = False
        self.clock_gate = False
        self.clock_energy = {}

    def output_pins(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]

    def follower(self):
        """Buffer or inverter, with one input and one output that is A or !A."""
        inputs = [pin for pin, (direction, _) in self.pins.items() if direction == "input"]
        outputs = self.output_pins()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (self.pins[outputs[0]][1] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Pins, directions and functions of every cell; flops, latches and gates; clock-pin energies."""
    with open_text(need_file(path)) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"\\\s*\n", " ", source)
    stack = []
    cell = None
    pin = None
    types = {}
    type_name = None
    voltage = 1.0
    capacitance = None
    table = None
    for number_of_line, line in enumerate(source.split("\n"), 1):
        stripped = line.strip()
        group = re.match(r"(\w+)\s*\((.*?)\)\s*\{", stripped)
        if group:
            kind = group.group(1)
            name = group.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            depth = len(stack)
            if kind == "cell" and depth == 2:
                cell = cells.setdefault(name, LibertyCell(name))
                cell.energy_scale = None
            elif kind in ("pin", "bus") and cell is not None and depth == 3:
                pin = name
                cell.pins[pin] = ["input", None]
                if kind == "bus":
                    cell.buses[pin] = None
            elif kind in ("ff", "ff_bank") and cell is not None:
                cell.register = True
            elif kind in ("latch", "latch_bank") and cell is not None:
                cell.latch = True
            elif kind == "type" and depth == 2:
                type_name = name
                types[type_name] = {}
            elif kind in ("rise_power", "fall_power") and pin is not None:
                table = kind
            stripped = stripped[group.end():].strip()
            if not stripped.endswith("}"):
                continue
        closes = stripped.count("}") - stripped.count("{")
        if stripped.startswith("}") or (group and closes > 0):
            for _ in range(closes):
                if not stack:
                    raise RecordError(f"{path}:{number_of_line}: unbalanced brace")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind == "type" and len(stack) == 1:
                    type_name = None
                elif kind in ("rise_power", "fall_power"):
                    table = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?", stripped)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if type_name is not None:
                types[type_name][key] = value
            elif cell is not None and pin is not None and len(stack) == 3:
                if key == "direction":
                    cell.pins[pin][0] = value
                elif key == "function":
                    cell.pins[pin][1] = value
                elif key == "clock" and value == "true":
                    cell.clock_energy[pin] = []
                elif key == "bus_type":
                    cell.buses[pin] = value
            elif cell is not None and len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif cell is None and key == "voltage_unit":
                voltage = unit_value(value, {"V": 1.0, "mV": 1e-3}, path)
            continue
        load_unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
        if load_unit:
            scale = {"pf": 1e-12, "ff": 1e-15}.get(load_unit.group(2).lower())
            if scale is None:
                raise RecordError(f"{path}: capacitance unit {load_unit.group(2)} is not understood")
            capacitance = number(load_unit.group(1), path) * scale
            continue
        if table is not None and stripped.startswith("values") and cell is not None and pin in cell.clock_energy:
            numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", stripped.split("(", 1)[1])
            cell.clock_energy[pin].append((table, [float(value) for value in numbers]))
    if stack:
        raise RecordError(f"{path}: {len(stack)} groups left open")
    if capacitance is None:
        raise RecordError(f"{path} gives no capacitive_load_unit")
    for cell in cells.values():
        for bus, type_name in cell.buses.items():
            if isinstance(type_name, str):
                if type_name not in types or "bit_width" not in types[type_name]:
                    raise RecordError(f"{path}: bus {bus} of {cell.name} has no type {type_name}")
                cell.buses[bus] = int(types[type_name]["bit_width"])
        if cell.energy_scale is None:
            cell.energy_scale = capacitance * voltage * voltage
    return cells


def unit_value(text, units, where):
    match = re.match(r"([\d.]+)\s*(\w+)$", text)
    if not match or match.group(2) not in units:
        raise RecordError(f"{where}: unit '{text}' is not understood")
    return float(match.group(1)) * units[match.group(2)]


def clock_pin_energy(cell, pin):
    """Energy of one edge on a clock pin in J, which must not depend on the slew."""
    tables = cell.clock_energy.get(pin)
    if not tables:
        raise RecordError(f"{cell.name} has no internal power on its clock pin {pin}")
    by_edge = defaultdict(float)
    for edge, numbers in tables:
        if not numbers:
            raise RecordError(f"{cell.name} pin {pin}: empty {edge} table")
        if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
            raise RecordError(f"{cell.name} pin {pin}: the {edge} energy depends on the slew, "
                              "which this split does not model")
        by_edge[edge] += numbers[0]
    if set(by_edge) != {"rise_power", "fall_power"}:
        raise RecordError(f"{cell.name} pin {pin} lacks a rise or fall energy")
    return (by_edge["rise_power"] + by_edge["fall_power"]) / 2 * cell.energy_scale


def cell_libraries(macro_libs):
    paths = [os.path.join(KIT_LIB_DIR, "asap7sc7p5t_" + group.format(vt=vt))
             for vt in ("RVT", "LVT", "SLVT") for group in CELL_LIB_GROUPS]
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    for path in macro_libs:
        read_liberty(path, cells)
    for macro in MACROS:
        if macro not in cells:
            raise RecordError(f"no Liberty of the macro {macro} was read")
    return cells


# netlist

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, integer, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif integer is not None:
            yield ("integer", integer)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}


def read_netlist(path):
    """Flat gate netlist: ports and, for every instance, its cell and pin connections."""
    with open(need_file(path)) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    stream = list(tokens(source))
    netlist = Netlist()
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise RecordError(f"{path}: the netlist ends early")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise RecordError(f"{path}: expected {value or kind} and found '{token[1]}' "
                              f"(token {position})")
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def net_expression():
        kind, value = peek()
        if kind == "symbol" and value == "{":
            take()
            bits = []
            while True:
                bits.extend(net_expression())
                if peek()[1] == ",":
                    take()
                    continue
                take("symbol", "}")
                return bits
        if kind == "constant":
            take()
            if not re.match(r"1'[bB][01]$", value):
                raise RecordError(f"{path}: constant {value} is wider than one bit")
            return [value]
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            index = take("integer")[1]
            if peek()[1] == ":":
                raise RecordError(f"{path}: part select on {name} is not supported")
            take("symbol", "]")
            name = f"{name}[{index}]"
        elif name in netlist.ports and netlist.ports[name][1] > 1:
            width = netlist.ports[name][1]
            return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
        return [name]

    take("name", "module")
    take("name")
    while take()[1] != ";":
        pass
    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            width = 1
            if peek()[1] == "[":
                take()
                high = int(take("integer")[1])
                take("symbol", ":")
                low = int(take("integer")[1])
                take("symbol", "]")
                if low != 0:
                    raise RecordError(f"{path}: range [{high}:{low}] does not end at 0")
                width = high + 1
            while True:
                name = take("name")[1]
                if value != "wire":
                    netlist.ports[name] = (value, width)
                if take()[1] == ";":
                    break
            continue
        if value == "assign":
            raise RecordError(f"{path}: assign statements are not supported")
        if kind != "name":
            raise RecordError(f"{path}: unexpected '{value}' at token {position}")
        cell = value
        instance = take("name")[1]
        take("symbol", "(")
        pins = {}
        while peek()[1] != ")":
            take("symbol", ".")
            pin = take("name")[1]
            take("symbol", "(")
            pins[pin] = [] if peek()[1] == ")" else net_expression()
            take("symbol", ")")
            if peek()[1] == ",":
                take()
        take("symbol", ")")
        take("symbol", ";")
        if instance in netlist.instances:
            raise RecordError(f"{path}: instance {instance} appears twice")
        netlist.instances[instance] = (cell, pins)
    return netlist


def pin_bits(cells, cell_name, pin, nets):
    """Names of the bits of a pin as the timer writes them, with their nets."""
    cell = cells.get(cell_name)
    if cell is None:
        raise RecordError(f"no Liberty for the cell {cell_name}")
    if pin not in cell.pins:
        raise RecordError(f"{cell_name} has no pin {pin}")
    if pin in cell.buses:
        width = cell.buses[pin] or len(nets)
        if len(nets) != width:
            raise RecordError(f"{cell_name} bus {pin} has {width} bits and {len(nets)} connections")
        return [(f"{pin}[{width - 1 - offset}]", net) for offset, net in enumerate(nets)]
    if len(nets) > 1:
        raise RecordError(f"{cell_name} pin {pin} takes {len(nets)} nets")
    return [(pin, net) for net in nets]


class Connectivity:
    def __init__(self, netlist, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, width) in netlist.ports.items():
            for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
                if direction == "input":
                    self.driver[bit] = (None, bit)
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise RecordError(f"no Liberty for the cell {cell_name} of {instance}")
            for pin, nets in pins.items():
                direction = cell.pins[pin][0] if pin in cell.pins else None
                for bit, net in pin_bits(cells, cell_name, pin, nets):
                    if direction == "output":
                        if net in self.driver:
                            raise RecordError(f"net {net} has two drivers")
                        self.driver[net] = (instance, bit)
                    else:
                        self.loads[net].append((instance, bit))


# run folder

def read_instances(path):
    rows = {}
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise RecordError(f"{path}: header {header} is not {expected}")
        for number_of_line, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RecordError(f"{path}:{number_of_line}: {len(fields)} fields, 6 expected")
            where = f"{path}:{number_of_line}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise RecordError(f"{where}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise RecordError(f"{where}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise RecordError(f"{path} lists no instance")
    return rows


TCL_SETTING = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def tcl_unescape(text, where):
    def replace(match):
        if match.group(1) not in '\\[]${}"':
            raise RecordError(f"{where}: escape \\{match.group(1)} is not understood")
        return match.group(1)
    return re.sub(r"\\(.)", replace, text)


def read_activity(path):
    """Toggle rate (transitions per second) and duty of every pin and port."""
    activity = {}
    with open(need_file(path)) as text:
        lines = text.read().split("\n")
    if path.endswith(".tcl"):
        depth = 0
        for number_of_line, line in enumerate(lines, 1):
            where = f"{path}:{number_of_line}"
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            if not line.strip() or line.startswith("#"):
                continue
            # the annotation loop at the end applies the settings above it
            if line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
                continue
            match = TCL_SETTING.match(line)
            if not match:
                raise RecordError(f"{where}: line not understood: {line[:80]}")
            activity[tcl_unescape(match.group(1), where)] = (number(match.group(2), where),
                                                             number(match.group(3), where))
        if depth:
            raise RecordError(f"{path}: unbalanced braces at the end")
    else:
        if not lines or lines[0] != "pin\tdensity_per_s\tduty":
            raise RecordError(f"{path}: header is not 'pin, density_per_s, duty'")
        for number_of_line, line in enumerate(lines[1:], 2):
            if not line:
                continue
            fields = line.split("\t")
            where = f"{path}:{number_of_line}"
            if len(fields) != 3:
                raise RecordError(f"{where}: {len(fields)} fields, 3 expected")
            activity[fields[0]] = (number(fields[1], where), number(fields[2], where))
    if not activity:
        raise RecordError(f"{path} holds no activity")
    return activity


def read_figures(path):
    with open(need_file(path)) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            raise RecordError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "period_clk_ns", "period_ring_clk_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise RecordError(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def macro_figures(path):
    with open(need_file(path), "rb") as text:
        limits = tomllib.load(text)
    figures = limits.get("power", {}).get("macro_mw", {})
    missing = [macro for macro in MACROS if macro not in figures]
    if missing:
        raise RecordError(f"{path} gives no macro_mw for {', '.join(missing)}")
    return figures


# classification

def unit_of(instance):
    if instance.startswith("g_lane["):
        return "g_lane"
    match = re.match(r"(u_\w+)\.", instance)
    if match:
        return match.group(1)
    if TOP_LEVEL_NAMES.match(instance):
        return "top level"
    raise RecordError(f"instance {instance} belongs to no unit and has no known top-level name")


class ClockGroup:
    def __init__(self, name, clock, gate=None):
        self.name = name
        self.clock = clock
        self.gate = gate
        self.registers = []
        self.macro_pins = []
        self.tree = []


def trace_clocks(netlist, cells, wiring):
    """Follow each clock port through buffers, inverters and gates to its registers and macro pins."""
    groups = {}
    clock_of = {}
    tree = {}
    for clock in CLOCKS:
        if clock not in wiring.driver:
            raise RecordError(f"the netlist has no input port {clock}")
        pending = [(clock, None)]
        while pending:
            net, gate = pending.pop()
            for instance, pin in wiring.loads.get(net, []):
                cell_name, pins = netlist.instances[instance]
                cell = cells[cell_name]
                if cell.clock_gate and pin == "CLK":
                    if instance in groups:
                        raise RecordError(f"{instance} is reached twice by the clocks")
                    groups[instance] = ClockGroup(instance, clock, instance)
                    tree[instance] = gate
                    gated = [bit_net for bit, bit_net in pin_bits(cells, cell_name, "GCLK", pins["GCLK"])]
                    pending.extend((bit_net, instance) for bit_net in gated)
                    continue
                if cell.follower():
                    if instance in tree:
                        raise RecordError(f"{instance} is reached twice by the clocks")
                    tree[instance] = gate
                    clock_of[instance] = clock
                    output = cell.output_pins()[0]
                    pending.extend((bit_net, gate) for _, bit_net in pin_bits(cells, cell_name, output,
                                                                              pins.get(output, [])))
                    continue
                key = gate or (clock, unit_of(instance))
                group = groups.setdefault(key, ClockGroup(key, clock, gate))
                if cell.register and pin == "CLK":
                    group.registers.append(instance)
                    clock_of[instance] = clock
                elif cell_name in MACROS and pin in cell.clock_energy:
                    group.macro_pins.append((instance, pin))
                    clock_of[(instance, pin)] = clock
                else:
                    raise RecordError(f"clock {clock} reaches {instance} pin {pin} ({cell_name}), "
                                      "which is no register, gate, buffer or macro clock pin")
    for instance, gate in tree.items():
        if instance in groups:
            continue
        key = gate if gate else (clock_of[instance], unit_of(instance))
        groups.setdefault(key, ClockGroup(key, clock_of[instance], gate)).tree.append(instance)
    return groups, tree, clock_of


# tables

def mw(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(title, header, rows, notes=()):
    columns = list(zip(*([header] + rows))) if rows else [[cell] for cell in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule,
             "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    lines += [note for note in notes] + ([""] if notes else [])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="power run folder (power/instances.tsv, activity/, report.json)")
    parser.add_argument("netlist", help="final gate netlist of the layout")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(__file__), "..",
                                                         "signoff/pdec.limits.toml"))
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="typical macro Liberty (default: the run's power/macro*.lib, else the kit's)")
    parser.add_argument("--merge-lanes", action="store_true",
                        help="one row for each gate of the lanes, over all lanes")
    parser.add_argument("--gating-plan", action="store_true",
                        help="savings of the clock gates of release 1.1 at this run's duties")
    parser.add_argument("--against", metavar="RUN",
                        help="another run of the same layout whose instance power this run must match")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent, for --against")
    args = parser.parse_args()

    try:
        print(record(args))
    except (RecordError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def record(args):
    instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    activity_path = os.path.join(args.run, "activity", "activity.tcl")
    if not os.path.exists(activity_path):
        activity_path = os.path.join(args.run, "activity", "activity.tsv")
    if not os.path.exists(activity_path):
        raise RecordError(f"{args.run}/activity holds neither activity.tcl nor activity.tsv")
    activity = read_activity(activity_path)
    figures = read_figures(os.path.join(args.run, "report.json"))
    spec = macro_figures(args.limits)

    macro_libs = args.macro_lib
    if not macro_libs:
        copies = sorted(os.path.join(args.run, "power", name) for name in os.listdir(os.path.join(args.run, "power"))
                        if re.match(r"macro\d+\.lib$", name))
        macro_libs = copies or [os.path.join(KIT_LIB_DIR, f"{macro}.lib") for macro in MACROS]
    cells = cell_libraries(macro_libs)
    netlist = read_netlist(args.netlist)
    wiring = Connectivity(netlist, cells)
    groups, tree, clock_of = trace_clocks(netlist, cells, wiring)
    periods = {clock: figures[f"period_{clock}_ns"] * 1e-9 for clock in CLOCKS}

    def pin_activity(key):
        if key not in activity:
            raise RecordError(f"the activity has no entry for {key}")
        return activity[key]

    # every instance of the power run gets a unit and a kind
    missing = [name for name in netlist.instances if name not in instances]
    if missing:
        raise RecordError(f"{len(missing)} netlist instances are not in the power run, "
                          f"for example {missing[0]}")
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    power_of = {}
    macros = []
    for name, (cell_name, internal, switching, leakage, total) in instances.items():
        power_of[name] = total
        unit = unit_of(name)
        if name not in netlist.instances:
            if not PHYSICAL_CELLS.match(cell_name):
                raise RecordError(f"{name} ({cell_name}) is in the power run but not in the netlist")
            if total != 0.0:
                raise RecordError(f"physical cell {name} draws {total} W")
            kind = "physical"
        elif netlist.instances[name][0] != cell_name:
            raise RecordError(f"{name} is a {cell_name} in the power run and a "
                              f"{netlist.instances[name][0]} in the netlist")
        elif cell_name in MACROS:
            macros.append(name)
            kind = None
        elif re.fullmatch(r"hold\d+", name):
            kind = "hold"
        elif cells[cell_name].clock_gate:
            kind = "clock_gate"
        elif name in tree:
            kind = "clock_tree"
        elif cells[cell_name].register:
            kind = "register"
        elif cells[cell_name].latch:
            raise RecordError(f"{name} is a latch outside a clock gate, which no kind covers")
        elif cell_name in cells:
            kind = "combinational"
        else:
            raise RecordError(f"{name}: no Liberty for {cell_name}")
        for row in (by_unit[unit],) + ((by_kind[kind],) if kind else ()):
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += total

    # macro clock pins from the view's edge energy, the rest as left over
    macro_rows = []
    clock_pin_power = {}
    for name in sorted(macros):
        cell_name, internal, switching, leakage, total = instances[name]
        cell = cells[cell_name]
        clock_power = 0.0
        edges = []
        for pin in sorted(cell.clock_energy):
            density, _ = pin_activity(f"{name}.{pin}")
            power = clock_pin_energy(cell, pin) * density
            clock_pin_power[(name, pin)] = power
            clock_power += power
            clock = clock_of.get((name, pin))
            if clock is None:
                raise RecordError(f"{name} pin {pin} is reached by no clock")
            edges.append(f"{pin} {density * periods[clock]:.3f}")
        if clock_power > internal * (1 + 1e-9):
            raise RecordError(f"{name}: its clock pins draw {clock_power} W, more than its internal {internal} W")
        enables = [pin for pin in ("ren_in", "wen_in", "ce_in", "we_in") if pin in cell.pins]
        duties = ", ".join(f"{pin} {pin_activity(f'{name}.{pin}')[1]:.3f}" for pin in enables)
        for kind, values in (("macro_clock", (clock_power, 0.0, 0.0, clock_power)),
                             ("macro_rest", (internal - clock_power, switching, leakage, total - clock_power))):
            row = by_kind[kind]
            row[0] += 1
            for index, value in enumerate(values, 1):
                row[index] += value
        by_kind["macro_spec"][0] += 1
        by_kind["macro_spec"][4] += spec[cell_name] * 1e-3
        by_kind["macro_spec"][1] += spec[cell_name] * 1e-3
        macro_rows.append([name, cell_name, duties, ", ".join(edges), mw(clock_power),
                           mw(total - clock_power), f"{spec[cell_name]:.3f}"])

    # the tables must give the run's own figures
    spec_total = sum(spec[instances[name][0]] for name in macros) * 1e-3
    sums = [sum(row[index] for row in by_unit.values()) for index in range(1, 5)]
    expected = [figures["internal_power_mw"], figures["switching_power_mw"],
                figures["leakage_power_mw"], figures["power_mw"] - spec_total * 1e3]
    for label, found, wanted in zip(("internal", "switching", "leakage", "total"), sums, expected):
        if abs(found * 1e3 - wanted) > 1e-3:
            raise RecordError(f"the instances' {label} power is {found * 1e3:.4f} mW, "
                              f"the run reports {wanted:.4f} mW")
    kind_total = sum(row[4] for row in by_kind.values())
    if abs(kind_total * 1e3 - figures["power_mw"]) > 1e-3:
        raise RecordError(f"the kinds add up to {kind_total * 1e3:.4f} mW, "
                          f"the run reports {figures['power_mw']:.4f} mW")
    total = figures["power_mw"] * 1e-3

    def share(watts):
        return f"{100 * watts / total:.1f}"

    output = [rst_table("Totals", ["Figure", "mW"], [
        ["Power with the specification's macro figures", mw(total)],
        ["Power without them", mw(total - spec_total)],
        ["Internal, switching and leakage", f"{mw(sums[0])}, {mw(sums[1])}, {mw(sums[2])}"]])]
    if args.against:
        output.append(comparison(args.against, instances, args.tolerance))
    rows = []
    for unit in sorted(by_unit, key=lambda unit: (unit == "top level", unit)):
        count, internal, switching, leakage, power = by_unit[unit]
        rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(power), share(power)])
    rows.append(["specification's macro figures", len(macros), mw(spec_total), "", "", mw(spec_total),
                 share(spec_total)])
    rows.append(["total", sum(row[0] for row in by_unit.values()), mw(sums[0] + spec_total), mw(sums[1]),
                 mw(sums[2]), mw(total), "100.0"])
    output.append(rst_table("Power by unit", ["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW",
                                              "Total mW", "Share %"], rows))

    rows = []
    for kind, label in KINDS:
        count, internal, switching, leakage, power = by_kind.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(power), share(power)])
    rows.append(["total", "", "", "", "", mw(kind_total), "100.0"])
    output.append(rst_table("Power by kind", ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW",
                                              "Total mW", "Share %"], rows,
                            ["The specification's figures count as internal power of the macros."]))

    output.append(clock_group_table(groups, power_of, clock_pin_power, pin_activity, args.merge_lanes))

    output.append(rst_table("Macro accesses", ["Macro", "Cell", "Enable duty", "Clock edges per cycle",
                                               "Clock pins mW", "Rest mW", "Specification mW"],
                            macro_rows))

    if args.gating_plan:
        output.append(gating_plan(groups, instances, macros, cells, clock_pin_power, pin_activity, periods))
    return "\n".join(output)


def comparison(other_run, instances, tolerance):
    """This run's instance power against another run's, which must agree within the tolerance."""
    other = read_instances(os.path.join(other_run, "power", "instances.tsv"))
    if set(other) != set(instances):
        names = sorted(set(other) ^ set(instances))
        raise RecordError(f"{other_run} and this run differ in {len(names)} instances, for example {names[0]}")
    rows = []
    failed = None
    for index, label in enumerate(("Internal", "Switching", "Leakage", "Total"), 1):
        this = sum(row[index] for row in instances.values())
        that = sum(row[index] for row in other.values())
        difference = 100 * (this - that) / that if that else 0.0
        rows.append([label, mw(this), mw(that), f"{difference:+.2f}"])
        if label == "Total" and abs(difference) > tolerance:
            failed = f"the total differs from {other_run} by {difference:+.2f}%, over {tolerance}%"
    table = rst_table("Against the reference run", ["Power", "This run mW", "Reference mW", "Difference %"],
                      rows, [f"Reference: {os.path.abspath(other_run)}. The totals must agree within "
                             f"{tolerance}%."])
    if failed:
        print(table, file=sys.stderr)
        raise RecordError(failed)
    return table


def clock_group_table(groups, power_of, clock_pin_power, pin_activity, merge_lanes):
    merged = {}
    for key, group in groups.items():
        if group.gate:
            duty = pin_activity(f"{group.gate}.ENA")[1]
            name = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", group.gate) if merge_lanes else group.gate
            name = re.sub(r"\.u_cell$", "", name)
        else:
            duty = None
            name = f"{group.clock}, {key[1]}"
        row = merged.setdefault(name, {"clock": group.clock, "gates": 0, "registers": 0, "pins": 0,
                                       "duties": [], "tree": 0.0, "power": 0.0, "ungated": group.gate is None})
        row["gates"] += 1 if group.gate else 0
        row["registers"] += len(group.registers)
        row["pins"] += len(group.macro_pins)
        if duty is not None:
            row["duties"].append(duty)
        row["tree"] += sum(power_of[name] for name in group.tree) + (power_of[group.gate] if group.gate else 0.0)
        row["power"] += sum(power_of[name] for name in group.registers)
        row["pins_power"] = row.get("pins_power", 0.0) + sum(clock_pin_power.get(pin, 0.0)
                                                             for pin in group.macro_pins)
    rows = []
    for name, row in sorted(merged.items(), key=lambda item: (item[1]["ungated"], item[1]["clock"], item[0])):
        if row["duties"]:
            low, high = min(row["duties"]), max(row["duties"])
            mean = sum(row["duties"]) / len(row["duties"])
            enabled = f"{mean:.3f}" if high - low < 0.0005 else f"{mean:.3f} ({low:.3f} to {high:.3f})"
        else:
            enabled = "ungated"
        rows.append([name, row["clock"], row["gates"] or "", row["registers"], row["pins"], enabled,
                     mw(row["tree"]), mw(row["power"]), mw(row["pins_power"]) if row["pins"] else ""])
    totals = [sum(row[column] for row in merged.values()) for column in ("registers", "pins", "tree", "power")]
    rows.append(["total", "", sum(row["gates"] for row in merged.values()), totals[0], totals[1], "",
                 mw(totals[2]), mw(totals[3]), mw(sum(row["pins_power"] for row in merged.values()))])
    return rst_table("Registers by clock group",
                     ["Group", "Clock", "Gates", "Registers", "Macro pins", "Enabled share",
                      "Gate and tree mW", "Registers mW", "Macro pins mW"], rows,
                     ["A gate's enabled share is the duty of its ENA pin. Ungated groups are listed by "
                      "clock and unit. Gate and tree counts the gate and the buffers and inverters "
                      "behind it."])


def gating_plan(groups, instances, macros, cells, clock_pin_power, pin_activity, periods):
    group_of = {}
    for group in groups.values():
        for register in group.registers:
            group_of[register] = group

    def duty(key):
        return pin_activity(key)[1]

    def mean(values):
        if not values:
            raise RecordError("a change of the gating plan finds no instance")
        return sum(values) / len(values)

    def registers(pattern):
        names = [name for name in instances if re.fullmatch(pattern, name)]
        if not names:
            raise RecordError(f"no register matches {pattern}")
        return names

    def register_row(label, pattern, new_duty):
        names = registers(pattern)
        power = sum(instances[name][4] for name in names)
        unclocked = [name for name in names if name not in group_of]
        if unclocked:
            raise RecordError(f"no clock reaches {unclocked[0]}")
        present = mean([pin_activity(f"{group_of[name].gate}.ENA")[1] if group_of[name].gate else 1.0
                        for name in names])
        saving = power * (1 - min(new_duty / present, 1.0)) if present > 0 else 0.0
        return [label, len(names), mw(power), f"{present:.3f}", f"{new_duty:.4f}", mw(saving)], saving

    rows = []
    saved = 0.0
    app = [name for name in macros if instances[name][0] == "fakeregfile_64x64"]
    message = [name for name in macros if instances[name][0] == "fakeram7_64x256"]
    for label, names, pin, enable in (("APP read clocks (rclk)", app, "rclk", "ren_in"),
                                      ("APP write clocks (wclk)", app, "wclk", "wen_in"),
                                      ("Message clocks (clk)", message, "clk", "ce_in")):
        power = sum(clock_pin_power[(name, pin)] for name in names)
        saving = sum(clock_pin_power[(name, pin)] * (1 - duty(f"{name}.{enable}")) for name in names)
        rows.append([label, len(names), mw(power), "ungated", f"{mean([duty(f'{name}.{enable}') for name in names]):.4f}",
                     mw(saving)])
        saved += saving

    write_duty = mean([duty(f"{name}.wen_in") for name in app])
    read_duty = mean([duty(f"{name}.ren_in") for name in app])
    message_read = mean([duty(f"{name}.ce_in") - duty(f"{name}.we_in") for name in message])
    clk_period = periods["clk"]
    landing = pin_activity(registers(r"u_cdc\.cfg_req\$\w+")[0] + ".QN")[0] / 2 * clk_period
    status = pin_activity(registers(r"u_cdc\.stat_req\$\w+")[0] + ".QN")[0] / 2 * clk_period
    for label, pattern, new_duty in (
            ("APP write data and address", r"u_app\.write_(data|address)\[\d+\]\$\w+", write_duty),
            ("APP read data", r"u_app\.read_data\[\d+\]\$\w+", read_duty),
            ("Message read data", r"u_msg\.read_data\[\d+\]\$\w+", message_read),
            ("Crossing unit, core-side configuration", r"u_cdc\.core_cfg\[\d+\]\$\w+", landing),
            ("Crossing unit, core-side status", r"u_cdc\.stat_held\[\d+\]\$\w+", status)):
        row, saving = register_row(label, pattern, new_duty)
        rows.append(row)
        saved += saving
    rows.append(["total", "", "", "", "", mw(saved)])
    return rst_table("Gating of release 1.1 at these duties",
                     ["Change", "Instances", "Power now mW", "Present share", "New share", "Saving mW"], rows,
                     ["A macro clock pin saves its power times one minus its enable's duty. A register "
                      "group saves its power times one minus the ratio of the new gate's share to the "
                      "share of the gate that clocks it now. The message read share is ce_in less we_in, "
                      "the configuration share is one cycle for each snapshot landing (half the toggles "
                      "of cfg_req) and the status share one cycle for each status request (half the "
                      "toggles of stat_req)."])


if __name__ == "__main__":
    sys.exit(main())
