#!/usr/bin/env python3
"""Writes the design description of release 1.3: the released one with the patched RTL and bench."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="ECO build folder, relative to the project root")
    parser.add_argument("--run", action="append", default=[], help="bench plusargs, one run each")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    build = pathlib.PurePosixPath(args.build)
    design = json.loads(pathlib.Path("design.json").read_text())

    design["files"] = [str(build / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(build / name) for name in bench["files"]]
    bench["data"] = [str(build / name) for name in bench["data"]]
    bench["plusargs"] = args.run
    design["model"] = str(build / design["model"])

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not pathlib.Path(name).exists():
            raise SystemExit(f"{name} is missing")
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
