#!/usr/bin/env python3
import argparse
import os
import re
import sys

LOCAL_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
HELPER_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*?)\s*$")
BOUND = re.compile(r"(-max|-min)\s+(-?\d+(?:\.\d+)?)\b")
REGISTER_PINS = re.compile(r"\[all_registers -clock (\w+) -clock_pins\]")
GET_PORTS = re.compile(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]")
PORT_LIST = re.compile(r"\$(\w+)")
SET_PORTS = re.compile(r"^\s*set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*$")
GRADE_SET = re.compile(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")
OUTSIDE = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$")


def flatten(path, drop_driver, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    seen = seen | {path}
    lines = []
    dropping = False
    for line in open(path):
        match = LOCAL_SOURCE.match(line)
        if dropping or (drop_driver and re.match(r"\s*set_driving_cell\b", line)):
            dropping = line.rstrip().endswith("\\")
        elif match:
            lines.extend(flatten(os.path.join(os.path.dirname(path), match.group(1)), drop_driver, seen))
        else:
            lines.append(line)
    return lines


def read_grade(path):
    """{name: value} of the numbers that a grade's file sets, such as clk_period."""
    values = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = GRADE_SET.match(line)
        if not match:
            sys.exit(f"{path}:{number}: a grade's file only sets numbers: {line.strip()}")
        values[match.group(1)] = match.group(2)
    if not values:
        sys.exit(f"{path}: sets nothing")
    return values


def put_grade(sdc, lines, values):
    """Write the grade's numbers in for their variables, so that the file stands alone."""
    written = []
    for line in lines:
        if not line.lstrip().startswith("#"):
            for name, value in values.items():
                line = re.sub(r"\$" + name + r"\b", value, line)
        written.append(line)
    return written


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected a name and a value")
        arrivals[fields[0]] = fields[1]
    for key in ("stage", "corner", "mode"):
        if key not in arrivals:
            sys.exit(f"{path}: no {key}")
    return arrivals


def read_slacks(path):
    """{port: (setup, hold)}, None where a side has no check."""
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected a port and two slacks")
        try:
            slacks[fields[0]] = tuple(None if value == "INF" else float(value) for value in fields[1:])
        except ValueError:
            sys.exit(f"{path}:{number}: a slack is no number")
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def bit_order(name):
    base, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
    return base, -1 if index is None else int(index)


def port_names(sdc, number, rest, ports, lists):
    """The ports that the line's get_ports patterns name, where only * and ? are wild.

    A line may name them through a variable set from get_ports earlier.
    """
    match = GET_PORTS.search(rest) or PORT_LIST.search(rest)
    if not match:
        sys.exit(f"{sdc}: line {number} names its ports in no get_ports")
    patterns = match.group(1) if match.re is GET_PORTS else lists.get(match.group(1))
    if patterns is None:
        sys.exit(f"{sdc}: line {number}: ${match.group(1)} is no list of ports set earlier")
    found = []
    for pattern in patterns.strip("{}").split():
        wild = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
        named = sorted((port for port in ports if wild.fullmatch(port)), key=bit_order)
        if not named:
            sys.exit(f"{sdc}: line {number}: {pattern} names no port")
        found.extend(named)
    return match, found


def port_arrivals(sdc, number, command, side, ports, mean, slacks):
    """{port: arrival} that gives each port the slack of the block's own constraints.

    With the mean arrival a port's slack is linear in the arrival written in,
    so the gap between the two runs moves it onto the block's own slack.
    """
    own, at_mean = slacks
    index = 0 if side == "-max" else 1
    # a later arrival takes slack from input setup and output hold
    sign = -1 if (command == "set_input_delay") == (side == "-max") else 1
    found = {}
    for port in ports:
        if port not in at_mean:
            sys.exit(f"{sdc}: line {number}: {port} was not timed with the mean arrival")
        first, second = own[port][index], at_mean[port][index]
        if (first is None) != (second is None):
            sys.exit(f"{sdc}: line {number}: {port} has a {side} check in one run only")
        found[port] = mean if first is None else round(mean + sign * (first - second), 2)
    return found


def delay_arrivals(sdc, lines, arrivals, slacks):
    """{line number: (ports match, {port: arrival})} for every port delay.

    A port's slack cannot tell apart the clocks of a port that has delays on
    several (scan_en in shift mode), so such a port takes the one arrival that
    the ports of that clock alone have on the same command and side.
    """
    clocks = {}
    lists = {}
    delays = []
    owners = {}
    for number, line in enumerate(lines, 1):
        match = SET_PORTS.match(line)
        if match:
            lists[match.group(1)] = match.group(2)
        match = AT_MEAN.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
        match = PORT_DELAY.match(line)
        if match and match.group(3) in clocks:
            command, name, rest = match.group(2, 3, 4)
            bounds = BOUND.findall(rest)
            if len(bounds) != 1:
                sys.exit(f"{sdc}: line {number} has no single bound: {line.strip()}")
            ports, named = port_names(sdc, number, rest, slacks[0], lists)
            delays.append((number, command, clocks[name], bounds[0][0], ports, named))
            for port in named:
                owners.setdefault((command, port), set()).add(clocks[name])

    found = {}
    alone = {}
    for number, command, clock, side, ports, named in delays:
        single = [port for port in named if len(owners[(command, port)]) == 1]
        found[number] = (ports, port_arrivals(sdc, number, command, side, single, float(arrivals[clock]), slacks))
        alone.setdefault((command, clock, side), set()).update(found[number][1].values())
    for number, command, clock, side, ports, named in delays:
        for port in named:
            if len(owners[(command, port)]) > 1:
                values = alone.get((command, clock, side), set())
                if len(values) != 1:
                    sys.exit(f"{sdc}: line {number}: {port} has delays on several clocks, and the ports of {clock} "
                             f"alone give {len(values)} arrivals for {command} {side}")
                found[number][1][port] = next(iter(values))
    return found


def fix_arrivals(sdc, lines, arrivals, slacks=None):
    """Write the clock arrivals in as numbers, so that the file needs no helper."""
    clocks = {}
    fixed = []
    corner = arrivals["corner"].upper()
    found = delay_arrivals(sdc, lines, arrivals, slacks) if slacks else {}
    for number, line in enumerate(lines, 1):
        if HELPER_SOURCE.match(line):
            while fixed and fixed[-1].lstrip().startswith("#"):
                fixed.pop()
            continue
        match = AT_MEAN.match(line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"{sdc}: no arrival of {clock} was measured")
            if not clocks:
                if slacks:
                    fixed.append(f"# Port delays count from the clock edge at the port. Each adds to its budget the\n"
                                 f"# clock arrival that the block's own constraints give that port at {corner} on the\n"
                                 f"# {arrivals['stage']} layout, which is the reference register's late arrival for setup and its\n"
                                 f"# early arrival for hold, less the clock path that it shares with the port's register.\n")
                else:
                    fixed.append("# Input delays add the mean arrival to their budget and output delays take it off,\n"
                                 "# so that both count from the clock edge at the port.\n")
            clocks[name] = clock
            fixed.append(f"# {clock} reaches its registers {arrivals[clock]} ps after the edge at its port, the mean at "
                         f"{corner} of the {arrivals['stage']} layout\n")
            continue
        if REGISTER_PINS.search(line) and not line.lstrip().startswith("#"):
            if not any(REGISTER_PINS.search(previous) for previous in fixed if not previous.lstrip().startswith("#")):
                fixed.append("# A timing model of the block is a single register on both clocks, so every list\n"
                             "# keeps only the clock pins of its own clock.\n")
            fixed.append(REGISTER_PINS.sub(r'[get_pins -filter "clocks == \1" [all_registers -clock \1 -clock_pins]]', line))
            continue
        match = PORT_DELAY.match(line)
        if match:
            indent, command, name, rest = match.groups()
            bounds = BOUND.findall(rest)
            if name not in clocks or len(bounds) != 1:
                sys.exit(f"{sdc}: line {number} has no single bound on a known clock: {line.strip()}")
            side, budget = bounds[0]
            mean = float(arrivals[clocks[name]])
            if slacks:
                ports, named = found[number]
                groups = {}
                for port, arrival in named.items():
                    groups.setdefault(arrival, []).append(port)
                groups = {arrival: sorted(names, key=bit_order) for arrival, names in groups.items()}
            else:
                ports, groups = None, {mean: None}
            for arrival, names in sorted(groups.items()):
                # An output budget counts from the capture edge at the registers, so
                # the arrival comes off it where an input budget adds it.
                value = float(budget) + (arrival if command == "set_input_delay" else -arrival)
                text = rest
                if len(groups) > 1:
                    text = text[:ports.start()] + "[get_ports {" + " ".join(names) + "}]" + text[ports.end():]
                text = BOUND.sub(f"{side} {value:.3f}", text, count=1)
                fixed.append(f"{indent}{command} -clock {clocks[name]} {text}\n")
            continue
        fixed.append(line)
    for line in fixed:
        if not line.lstrip().startswith("#") and OUTSIDE.search(line):
            sys.exit(f"{sdc}: a line still needs the sign-off helper: {line.strip()}")
    return fixed


def main():
    parser = argparse.ArgumentParser(description="Write an SDC with the files it sources beside it inlined.")
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--no-driver", action="store_true",
                        help="leave out set_driving_cell, for writing timing models")
    parser.add_argument("--grade", required=True,
                        help="the speed grade's file, whose numbers (the clock period) are written in")
    parser.add_argument("--arrivals",
                        help="mean clock arrivals of one corner, written in instead of the sign-off helper")
    parser.add_argument("--slacks", nargs=2, metavar=("OWN", "MEAN"),
                        help="port slacks from the block's own constraints and from those written with the means, "
                             "to give each port the arrival of the block's own constraints")
    arguments = parser.parse_args()
    if arguments.slacks and not arguments.arrivals:
        parser.error("--slacks needs --arrivals")

    lines = put_grade(arguments.sdc, flatten(arguments.sdc, arguments.no_driver, set()), read_grade(arguments.grade))
    if arguments.no_driver and any("set_driving_cell" in line and not line.lstrip().startswith("#")
                                   for line in lines):
        sys.exit(f"{arguments.sdc}: a set_driving_cell is left that is not on a line of its own")
    note = ", without set_driving_cell" if arguments.no_driver else ""
    if arguments.arrivals:
        arrivals = read_arrivals(arguments.arrivals)
        slacks = tuple(read_slacks(path) for path in arguments.slacks) if arguments.slacks else None
        lines = fix_arrivals(arguments.sdc, lines, arrivals, slacks)
        note += f", for the {arrivals['corner'].upper()} corner"
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by make views (flow/views_sdc.py) from {arguments.sdc}{note}\n")
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
