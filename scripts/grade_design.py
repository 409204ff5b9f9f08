#!/usr/bin/env python3
"""Writes a speed grade's design description from design.json.

design.json describes the 1.0625 GHz grade. Another grade's description is
the same but for the first clock's period and the constraints that the flow
reads, both taken from the grade's file constraints/grade_NAME.sdc, which is
the one place that sets the period. With --check the committed description
must equal the one written, and design.json must give its own grade's period.
"""
import argparse
import json
import pathlib
import re
import sys

GRADE_PERIOD = re.compile(r"^set clk_period (\d+(?:\.\d+)?)$", re.M)


def period_ns(grade):
    text = pathlib.Path(f"constraints/grade_{grade}.sdc").read_text()
    found = GRADE_PERIOD.findall(text)
    if len(found) != 1:
        sys.exit(f"FAIL: constraints/grade_{grade}.sdc sets clk_period {len(found)} times")
    return float(found[0]) / 1000


def flow_sdc(grade):
    return [f"constraints/grade_{grade}.sdc", "constraints/pdec_func.sdc"]


def described(base, grade):
    design = json.loads(json.dumps(base))
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit("FAIL: design.json's first clock is not clk")
    clock["period_ns"] = clock["target_ns"] = period_ns(grade)
    design["flow"]["sdc"] = flow_sdc(grade)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("grade", help="the grade's name, as in constraints/grade_NAME.sdc")
    parser.add_argument("--check", action="store_true", help="compare with the committed design_NAME.json")
    args = parser.parse_args()
    base = json.loads(pathlib.Path("design.json").read_text())
    clock = base["clocks"][0]
    if clock["port"] != "clk" or clock["period_ns"] != period_ns("base") or clock["target_ns"] != period_ns("base"):
        sys.exit("FAIL: design.json's clk period is not that of constraints/grade_base.sdc")
    if base["flow"]["sdc"] != flow_sdc("base"):
        sys.exit(f"FAIL: design.json's flow constraints are not {flow_sdc('base')}")
    text = described(base, args.grade)
    path = pathlib.Path(f"design_{args.grade}.json")
    if args.check:
        if not path.exists() or path.read_text() != text:
            sys.exit(f"FAIL: {path} is not what scripts/grade_design.py {args.grade} writes")
        print(f"PASS: {path} is design.json with the period of constraints/grade_{args.grade}.sdc")
        return 0
    path.write_text(text)
    print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
