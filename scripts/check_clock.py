#!/usr/bin/env python3
"""Skew, insertion delay and clock-pin slew of each clock from the clock tree report."""

import argparse
import csv
import re
import statistics
import sys

LIMITS = {
    "skew": "clock_limit_skew",
    "port_spread": "clock_limit_port_spread",
    "insertion": "clock_limit_insertion",
    "slew": "clock_limit_slew",
}


def read_limits(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in LIMITS.values() if name not in values]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    return {key: values[name] for key, name in LIMITS.items()}


def read_report(path):
    pins = {}
    with open(path) as report:
        rows = csv.DictReader(report, delimiter="\t")
        needed = {"clock", "corner", "pin", "kind", "arrival_ps", "slew_ps", "port"}
        missing = needed - set(rows.fieldnames or [])
        if missing:
            raise ValueError(f"{path} lacks the columns {', '.join(sorted(missing))}")
        for row in rows:
            key = (row["clock"], row["corner"])
            pins.setdefault(key, []).append(
                (row["pin"], row["kind"], float(row["arrival_ps"]), float(row["slew_ps"]), row["port"] == "1"))
    if not pins:
        raise ValueError(f"{path} lists no clock pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock tree report (TSV) of the clock tree stage")
    parser.add_argument("--settings", default="flow/backend_settings.tcl")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--slew-corner", default="typical")
    args = parser.parse_args()

    try:
        limits = read_limits(args.settings)
        pins = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    print(f"{'clock':10} {'corner':8} {'sinks':>6} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6} {'port':>6} {'slew':>6}")
    for clock in args.clocks:
        corners = sorted(corner for name, corner in pins if name == clock)
        if not corners:
            failures.append(f"{clock} has no clock pin in the report")
            continue
        for corner in corners:
            entries = pins[(clock, corner)]
            registers = [entry for entry in entries if entry[1] == "register"]
            if not registers:
                failures.append(f"{clock} reaches no register at {corner}")
                continue
            arrivals = [entry[2] for entry in registers]
            mean = statistics.mean(arrivals)
            skew = max(arrivals) - min(arrivals)
            ports = [(abs(entry[2] - mean), entry[0]) for entry in registers if entry[4]]
            port_spread, port_pin = max(ports) if ports else (0.0, "")
            slew, slew_pin = max((entry[3], entry[0]) for entry in entries)
            print(f"{clock:10} {corner:8} {len(registers):6d} {mean:7.1f} {min(arrivals):7.1f} {max(arrivals):7.1f} "
                  f"{skew:6.1f} {port_spread:6.1f} {slew:6.1f}")
            if skew > limits["skew"]:
                failures.append(f"{clock} at {corner}: skew {skew:.1f} ps over {limits['skew']:.0f}")
            if port_spread > limits["port_spread"]:
                failures.append(f"{clock} at {corner}: port register {port_pin} {port_spread:.1f} ps from the mean, "
                                f"over {limits['port_spread']:.0f}")
            if max(arrivals) > limits["insertion"]:
                failures.append(f"{clock} at {corner}: insertion {max(arrivals):.1f} ps over {limits['insertion']:.0f}")
            if corner == args.slew_corner and slew > limits["slew"]:
                failures.append(f"{clock} at {corner}: slew {slew:.1f} ps at {slew_pin} over {limits['slew']:.0f}")
        if args.slew_corner not in corners:
            failures.append(f"{clock} has no pin at the {args.slew_corner} corner, so its slew is unchecked")

    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print("PASS: every clock within its limits")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
