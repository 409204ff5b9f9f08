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


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: expected a name and a value")
        arrivals[fields[0]] = fields[1]
    for key in ("build", "stage", "corner", "mode"):
        if key not in arrivals:
            sys.exit(f"{path}: no {key}")
    return arrivals


def fix_arrivals(sdc, lines, arrivals):
    """Write the mean arrivals in as numbers, so that the file needs no helper."""
    clocks = {}
    fixed = []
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
                fixed.append("# Input delays add the mean arrival to their budget and output delays take it off,\n"
                             "# so that both count from the clock edge at the port.\n")
            clocks[name] = clock
            fixed.append(f"# {clock} reaches its registers {arrivals[clock]} ps after the edge at its port, the mean at "
                         f"{arrivals['corner'].upper()} of the {arrivals['stage']} layout in {arrivals['build']}\n")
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
            arrival = float(arrivals[clocks[name]])
            # An output budget counts from the capture edge at the registers, so
            # the arrival comes off it where an input budget adds it.
            value = float(budget) + (arrival if command == "set_input_delay" else -arrival)
            rest = BOUND.sub(f"{side} {value:.3f}", rest, count=1)
            fixed.append(f"{indent}{command} -clock {clocks[name]} {rest}\n")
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
    parser.add_argument("--arrivals",
                        help="mean clock arrivals of one corner, written in instead of the sign-off helper")
    arguments = parser.parse_args()

    lines = flatten(arguments.sdc, arguments.no_driver, set())
    if arguments.no_driver and any("set_driving_cell" in line and not line.lstrip().startswith("#")
                                   for line in lines):
        sys.exit(f"{arguments.sdc}: a set_driving_cell is left that is not on a line of its own")
    note = ", without set_driving_cell" if arguments.no_driver else ""
    if arguments.arrivals:
        arrivals = read_arrivals(arguments.arrivals)
        lines = fix_arrivals(arguments.sdc, lines, arrivals)
        note += f", for the {arrivals['corner'].upper()} corner"
    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by flow/views_sdc.py from {arguments.sdc}{note}\n")
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
