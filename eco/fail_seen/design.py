#!/usr/bin/env python3
"""Writes the design description of release 1.3: the released one with the patched RTL and bench."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="ECO build folder, relative to the project root")
    parser.add_argument("--scenario", action="append", default=[], metavar="TEST=NAME",
                        help="FAIL_SEEN scenario that the base run of TEST adds with +eco=NAME")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.PurePosixPath(args.build)
    design = json.loads(pathlib.Path("design.json").read_text())

    design["files"] = [str(build / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(build / name) for name in bench["files"]]
    bench["data"] = [str(build / name) for name in bench["data"]]

    # the base runs stay as they are, and the workload's activity is the power workload
    runs = list(bench["plusargs"])
    for item in args.scenario:
        test, _, name = item.partition("=")
        matches = [i for i, run in enumerate(runs) if f"+test={test}" in run.split()]
        if test == "workload" or len(matches) != 1 or not name:
            raise SystemExit(f"--scenario {item}: one base run other than the workload, and a name")
        if "+eco=" in runs[matches[0]]:
            raise SystemExit(f"--scenario {item}: the run of {test} has a scenario already")
        if not pathlib.Path(build, "tests", "cases", name, "count.hex").exists():
            raise SystemExit(f"--scenario {item}: no case {name} in {build}")
        runs[matches[0]] += f" +eco={name}"
    bench["plusargs"] = runs
    design["model"] = str(build / design["model"])

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not pathlib.Path(name).exists():
            raise SystemExit(f"{name} is missing")
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
