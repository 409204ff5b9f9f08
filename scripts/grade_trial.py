#!/usr/bin/env python3
"""Counts and classes the failing endpoints that scripts/grade_trial.tcl wrote.

For each mode and corner: the worst slack, the total negative slack and the
number of failing endpoints, setup and hold. Each failing setup endpoint is
put in a unit (the first instance level of its end, or the port group) and
a cause, taken in this order:
  port budget     the path starts or ends at a port
  macro access    it starts or ends at a memory pin
  clock skew      the capture clock, less the 5% derate of both clock paths,
                  arrives early enough to make up the miss
  wire and fanout wires take more than a third of the data path, or a pin
                  drives more than 16 loads
  logic depth     the rest
and the worst path of each unit and cause is printed."""
import argparse
import collections
import json
import pathlib
import re
import sys

MACROS = ("fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64")
PS = 1e12


def unit_of(name):
    if "/" not in name:
        return "port " + re.sub(r"\[.*", "", name).split("_")[0] + "_*"
    instance = name.rsplit("/", 1)[0]
    first = re.sub(r"\[\d+\]", "[*]", instance.split(".")[0])
    return re.sub(r"\$.*", "", first) if not first.startswith("u_") else first


def clock_arrival(path):
    return path[-1]["arrival"] if path else 0.0


def describe(check):
    data = check["source_path"]
    start_cell = data[0]["cell"] if data else ""
    end_cell = data[-1]["cell"] if data else ""
    cells = 0
    wire = 0.0
    fanout = 0
    previous = None
    for point in data:
        pin = point["pin"]
        if previous is not None and previous["instance"] != point["instance"]:
            wire += point["arrival"] - previous["arrival"]
        elif previous is not None and point["instance"]:
            cells += 1
        fanout = max(fanout, point.get("fanout") or 0)
        previous = point
    span = (data[-1]["arrival"] - data[0]["arrival"]) if len(data) > 1 else 0.0
    launch = clock_arrival(check.get("source_clock_path", []))
    capture = clock_arrival(check.get("target_clock_path", []))
    return {"cells": cells, "wire": wire, "span": span, "fanout": fanout,
            # launch and capture arrivals without the late and early 5% derate
            "skew": (launch / 1.05 - capture / 0.95) if check.get("target_clock_path") else 0.0,
            "start_macro": start_cell in MACROS, "end_macro": end_cell in MACROS}


def cause_of(check, facts):
    start, end = check["startpoint"], check["endpoint"]
    if "/" not in start or "/" not in end:
        return "port budget"
    if facts["start_macro"] or facts["end_macro"]:
        return "macro access"
    if facts["skew"] > 0 and facts["skew"] >= -check["slack"]:
        return "clock skew"
    if facts["span"] > 0 and (facts["wire"] > facts["span"] / 3 or facts["fanout"] > 16):
        return "wire and fanout"
    return "logic depth"


def load(path):
    if not path.exists():
        sys.exit(f"FAIL: {path} is missing")
    text = path.read_text()
    try:
        return json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        sys.exit(f"FAIL: {path} is not a report of checks ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--runs", nargs="+", default=["func_SS", "func_FF", "shift_SS", "shift_FF"])
    args = parser.parse_args()
    for run in args.runs:
        print(f"== {run}")
        for side, label in (("max", "setup"), ("min", "hold")):
            checks = load(args.folder / f"{run}.{side}.json")
            slacks = [check["slack"] * PS for check in checks]
            worst = min(slacks) if slacks else 0.0
            print(f"{label}: {len(checks)} failing endpoints, worst {worst:.1f} ps, TNS {sum(slacks):.1f} ps")
            if side == "min" or not checks:
                continue
            groups = collections.defaultdict(list)
            for check in checks:
                facts = describe(check)
                groups[(unit_of(check["endpoint"]), cause_of(check, facts))].append((check, facts))
            print(f"{'unit':22s} {'cause':16s} {'ends':>5s} {'worst':>8s} {'TNS':>10s}  worst path (cells, wire ps, fanout, skew ps)")
            for (unit, cause), members in sorted(groups.items(), key=lambda item: sum(m[0]["slack"] for m in item[1])):
                check, facts = min(members, key=lambda member: member[0]["slack"])
                print(f"{unit:22s} {cause:16s} {len(members):5d} {check['slack'] * PS:8.1f} "
                      f"{sum(m[0]['slack'] for m in members) * PS:10.1f}  {check['startpoint']} -> {check['endpoint']} "
                      f"({facts['cells']}, {facts['wire'] * PS:.0f}, {facts['fanout']}, {facts['skew'] * PS:.0f})")
            by_cause = collections.Counter()
            for (unit, cause), members in groups.items():
                by_cause[cause] += len(members)
            print("by cause: " + ", ".join(f"{cause} {count}" for cause, count in by_cause.most_common()))


main()
