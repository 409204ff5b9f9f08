#!/usr/bin/env python3
"""Spare cells of a layout taken into use and left, by master and clock domain."""

import argparse
import os
import re
import sys

from spare_cells import edited_instances, read_connections, read_directions, read_plan


def in_use(name, entry, directions, pin_net):
    """True when a spare has an input off its group's tie or a gate output on a net."""
    low = f"{entry['group']}_low"
    for pin, direction in directions[entry["master"]].items():
        net = pin_net.get((name, pin))
        if direction == "OUTPUT":
            if entry["master"].startswith("TIELO"):
                if net != low:
                    return True
            elif not entry["master"].startswith("SDFH") and net is not None:
                return True
        elif pin not in ("CLK", "SE", "SI") and net != low:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the changed layout")
    parser.add_argument("--spares", required=True, help="the plan of spares (spares.tsv of the base)")
    parser.add_argument("--changes", help="the list of edits, whose spares must be exactly those in use")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    arguments = parser.parse_args()

    plan = read_plan(arguments.spares)
    components, nets = read_connections(arguments.layout)
    lefs = [os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    directions = read_directions(lefs, {entry["master"] for entry in plan.values()})
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    missing = sorted(name for name in plan if name not in components)
    if missing:
        print(f"FAIL: {len(missing)} spares of the plan are not in {arguments.layout}, such as {missing[:3]}")
        return 1
    used = {name for name, entry in plan.items() if in_use(name, entry, directions, pin_net)}

    # kinds in the plan's order, each row one master and clock
    rows = {}
    for name, entry in plan.items():
        kind = re.sub(r"\d+$", "", name[len(entry["group"]) + 1:])
        clock = entry["clock"] if entry["clock"] != "-" else ""
        row = rows.setdefault((entry["master"], clock), {"kinds": [], "planned": 0, "used": []})
        if kind not in row["kinds"]:
            row["kinds"].append(kind)
        row["planned"] += 1
        if name in used:
            row["used"].append(name)

    header = ("Master", "Kind", "Clock", "Planned", "In use", "Left")
    table = [(master, " ".join(row["kinds"]), clock, row["planned"], len(row["used"]),
              row["planned"] - len(row["used"])) for (master, clock), row in rows.items()]
    table.append(("total", "", "", len(plan), len(used), len(plan) - len(used)))
    widths = [max(len(str(line[column])) for line in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        if line[0] == "total":
            print(rule)
        print("  ".join(f"{value:<{width}}" if isinstance(value, str) else f"{value:>{width}}"
                        for value, width in zip(line, widths)).rstrip())
    print(rule)
    print(f"in use: {' '.join(sorted(used)) or 'none'}")

    if arguments.changes:
        edited = edited_instances(arguments.changes) & plan.keys()
        failures = [f"{name} is in use but no edit names it" for name in sorted(used - edited)]
        failures += [f"{name} is named by an edit but still tied" for name in sorted(edited - used)]
        for failure in failures:
            print(f"FAIL: {failure}")
        if failures:
            return 1
        print(f"the {len(edited)} spares of {arguments.changes} are exactly those in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
