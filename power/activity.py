#!/usr/bin/env python3
"""Pin activity for the power analysis, from a simulation's VCD or from sign-off's activity."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from power_record import (RecordError, Connectivity, cell_libraries, need_file, pin_bits,  # noqa: E402
                          read_activity, read_netlist, KIT_LIB_DIR, MACROS)

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_window(path):
    """Start and end of the recorded window in seconds, from the testbench's log."""
    with open(need_file(path)) as log:
        text = log.read()
    if "IDLE PASS" not in text:
        raise RecordError(f"{path} does not end in IDLE PASS")
    match = re.findall(r"^IDLE WINDOW ([\d.]+) ([\d.]+) ns$", text, flags=re.M)
    if len(match) != 1:
        raise RecordError(f"{path} gives no single IDLE WINDOW line")
    start, end = (float(value) * 1e-9 for value in match[0])
    if end <= start:
        raise RecordError(f"{path}: the window ends before it starts")
    return start, end


class Signal:
    __slots__ = ("names", "value", "since", "toggles", "high")

    def __init__(self):
        self.names = []
        self.value = None
        self.since = 0.0
        self.toggles = 0
        self.high = 0.0


def var_bits(path, width, words):
    """Bit names of one $var, most significant first, as the netlist names its nets."""
    if not words or len(words) > 2:
        raise RecordError(f"{path}: $var {' '.join(words)} not understood")
    name = words[0]

    # an escaped name may keep its backslash, which the netlist reader drops
    if name.startswith("\\"):
        name = name[1:]
    if len(words) == 1:
        if width != 1:
            raise RecordError(f"{path}: vector {name} has no range")
        return [name]
    match = re.match(r"\[(\d+)(?::(\d+))?\]$", words[1])
    if not match:
        raise RecordError(f"{path}: range {words[1]} of {name}")
    high = int(match.group(1))
    low = high if match.group(2) is None else int(match.group(2))
    step = -1 if high >= low else 1
    indices = range(high, low + step, step)
    if len(indices) != width:
        raise RecordError(f"{path}: range {words[1]} of {name} does not hold {width} bits")
    return [f"{name}[{bit}]" for bit in indices]


def read_vcd(path, scope, start, end):
    """Toggle rate and duty of every net of one scope, over the window."""
    signals = {}
    path_now = []
    unit = None
    wanted = scope.split(".")
    with open(need_file(path)) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise RecordError(f"{path} has no $enddefinitions")
        words = " ".join(header).split()
        index = 0
        while index < len(words):
            word = words[index]
            if word == "$timescale":
                text = " ".join(words[index + 1:words.index("$end", index)])
                match = re.match(r"(\d+)\s*(\w+)$", text)
                if not match or match.group(2) not in TIME_UNITS:
                    raise RecordError(f"{path}: timescale '{text}' not understood")
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif word == "$scope":
                path_now.append(words[index + 2])
            elif word == "$upscope":
                path_now.pop()
            elif word == "$var":
                closing = words.index("$end", index)
                width, code = int(words[index + 2]), words[index + 3]
                if path_now == wanted:
                    bits = var_bits(path, width, words[index + 4:closing])
                    slots = signals.setdefault(code, [Signal() for _ in bits])
                    if len(slots) != len(bits):
                        raise RecordError(f"{path}: {bits[0]} shares a code with a signal of another width")
                    for slot, bit in zip(slots, bits):
                        slot.names.append(bit)
                index = closing
            index += 1
        if unit is None:
            raise RecordError(f"{path} has no $timescale")
        if not signals:
            raise RecordError(f"{path} has no signal in the scope {scope}")

        now = None
        started = False

        def change(slot, value, where):
            if value not in "01":
                raise RecordError(f"{path}:{where}: value {value} on {slot.names[0]}")
            if slot.value is None:
                slot.value = value
                slot.since = now
                return
            if value == slot.value:
                return
            if started:
                slot.toggles += 1
            if slot.value == "1":
                slot.high += now - slot.since
            slot.value = value
            slot.since = now

        for number, line in enumerate(vcd, len(header) + 1):
            head = line[:1]
            if head == "#":
                now = max(int(line[1:]) * unit, start)
                if int(line[1:]) * unit > end + unit:
                    break
                started = started or now >= start
                continue
            if head in "01xXzZ":
                slots = signals.get(line[1:].rstrip("\n"))
                if slots:
                    change(slots[0], head.lower(), number)
            elif head in "bB":
                value, code = line[1:].split()
                slots = signals.get(code)
                if slots:
                    value = value.lower()
                    fill = value[0] if value[0] in "xz" else "0"
                    value = value.rjust(len(slots), fill)
                    for slot, bit in zip(slots, value):
                        change(slot, bit, number)
            elif head in "rRsS":
                if line.split()[-1] in signals:
                    raise RecordError(f"{path}:{number}: a net of {scope} takes a real or string value")
            elif head != "$" and line.strip():
                raise RecordError(f"{path}:{number}: line not understood")
        if now is None:
            raise RecordError(f"{path} holds no time")
        if now < end - 1e-12:
            raise RecordError(f"{path} ends at {now * 1e9:.3f} ns, before the window's end")

    length = end - start
    nets = {}
    for slots in signals.values():
        for slot in slots:
            if slot.value is None:
                raise RecordError(f"{path}: {slot.names[0]} never takes a value")
            high = slot.high + ((end - slot.since) if slot.value == "1" else 0.0)
            for name in slot.names:
                if name in nets:
                    raise RecordError(f"{path}: {name} is dumped twice")
                nets[name] = (slot.toggles / length, high / length)
    return nets


def from_vcd(args):
    start, end = read_window(args.log)
    nets = read_vcd(args.vcd, args.scope, start, end)
    macro_libs = args.macro_lib or [os.path.join(KIT_LIB_DIR, f"{macro}.lib") for macro in MACROS]
    cells = cell_libraries(macro_libs)
    netlist = read_netlist(args.netlist)
    Connectivity(netlist, cells)
    activity = {}
    missing = []
    for name, (direction, width) in netlist.ports.items():
        for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
            if bit not in nets:
                missing.append(bit)
            else:
                activity[bit] = nets[bit]
    for instance, (cell, pins) in netlist.instances.items():
        for pin, connections in pins.items():
            for bit, net in pin_bits(cells, cell, pin, connections):
                key = f"{instance}.{bit}"
                if net in ("1'b0", "1'b1"):
                    activity[key] = (0.0, float(net[-1]))
                elif net in nets:
                    activity[key] = nets[net]
                else:
                    missing.append(key)
    print(f"{len(activity)} pins and ports with activity, {len(missing)} without, "
          f"window {start * 1e9:.3f} to {end * 1e9:.3f} ns", file=sys.stderr)
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="activity table to write")
    sources = parser.add_subparsers(dest="source", required=True)
    vcd = sources.add_parser("vcd", help="activity from a gate-level simulation")
    vcd.add_argument("vcd")
    vcd.add_argument("log", help="simulation log with the window")
    vcd.add_argument("netlist")
    vcd.add_argument("--scope", default="pdec_idle_tb.dut")
    vcd.add_argument("--macro-lib", action="append", default=[])
    signoff = sources.add_parser("signoff", help="sign-off's activity of the bench workload")
    signoff.add_argument("activity")
    args = parser.parse_args()

    try:
        activity = from_vcd(args) if args.source == "vcd" else read_activity(args.activity)
    except (RecordError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as table:
        table.write("pin\tdensity_per_s\tduty\n")
        for key in sorted(activity):
            density, duty = activity[key]
            table.write(f"{key}\t{density:.6g}\t{duty:.6g}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
