#!/usr/bin/env python3
"""Builds the bench once for each hand mutant of an RTL file and runs every run of the design description.

Every mutant must be caught: a run ends without BENCH PASS, prints BENCH FAIL, crashes or runs out of time.
"""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import time


class MutantError(Exception):
    pass


def read_list(path):
    mutants = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, colon, rest = line.partition(": ")
        text, arrow, replacement = rest.partition(" =>")
        if not colon or not arrow or not name.isidentifier() or not text:
            raise SystemExit(f"{path}:{number}: expected NAME: TEXT => REPLACEMENT")
        if name in mutants or name == "unchanged":
            raise SystemExit(f"{path}:{number}: mutant {name} named twice")
        mutants[name] = (text, replacement.removeprefix(" "))
    if not mutants:
        raise SystemExit(f"{path}: no mutant")
    return mutants


def mutate(source, text, replacement):
    count = source.count(text)
    if count != 1:
        raise MutantError(f"its text occurs {count} times")
    result = source.replace(text, replacement)
    if result == source:
        raise MutantError("it changes nothing")
    return result


def passed(log):
    lines = [line for line in log.splitlines() if line and not line.startswith(("- ", "FIGURE "))]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log


# The unchanged copy must pass every run. A mutant stops at the first run that catches it.
def check(name, source, args):
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copy = folder / args.source.name
    copy.write_text(source)

    command = [str(copy) if part == str(args.source) else part for part in args.build]
    if str(copy) not in command:
        raise MutantError(f"the build command does not name {args.source}")
    command += ["--Mdir", str(folder / "obj"), "-o", "bench"]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise MutantError(f"the bench does not build, see {folder / 'build.log'}")

    caught = None
    for plusargs in args.runs:
        run = plusargs.lstrip("+").replace(" +", ",")
        try:
            result = subprocess.run([str(folder / "obj" / "bench"), *shlex.split(plusargs), args.period],
                                    stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            ok = result.returncode == 0 and passed(text)
        except subprocess.TimeoutExpired as timeout:
            text = (timeout.stdout or b"").decode(errors="replace") + f"\ntimed out after {args.timeout} s\n"
            ok = False
        (folder / f"run.{run}.log").write_text(text)
        if not ok:
            caught = run
            if name != "unchanged":
                break
    shutil.rmtree(folder / "obj")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", type=pathlib.Path, required=True, help="mutants, NAME: TEXT => REPLACEMENT")
    parser.add_argument("--source", type=pathlib.Path, required=True, help="the RTL file that the mutants edit")
    parser.add_argument("--design", type=pathlib.Path, required=True, help="design description with the runs")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    parser.add_argument("build", nargs=argparse.REMAINDER, help="-- and the bench build command")
    args = parser.parse_args()
    args.build = args.build[1:] if args.build[:1] == ["--"] else args.build
    design = json.loads(args.design.read_text())
    args.runs = design["bench"]["plusargs"]
    # the first clock's period, as sign-off gives it to every run
    args.period = "+period_ns=%g" % design["clocks"][0]["period_ns"]
    if not args.build or not args.runs:
        raise SystemExit("a build command and at least one run are needed")

    source = args.source.read_text()
    mutants = read_list(args.list)
    jobs = {"unchanged": source}
    failures = []
    for name, (text, replacement) in mutants.items():
        try:
            jobs[name] = mutate(source, text, replacement)
        except MutantError as error:
            failures.append(f"{name}: {error}")
    if failures:
        print("\n".join(failures))
        sys.exit(1)

    start = time.time()
    caught_count = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {name: pool.submit(check, name, text, args) for name, text in jobs.items()}
        for name, future in futures.items():
            try:
                caught = future.result()
            except MutantError as error:
                failures.append(f"{name}: {error}")
                print(f"{name:24} ERROR {error}", flush=True)
                continue
            if name == "unchanged":
                verdict = "every run passes" if caught is None else f"FAIL in {caught}"
                if caught is not None:
                    failures.append(f"unchanged copy fails {caught}")
            else:
                verdict = f"caught by {caught}" if caught else "SURVIVED"
                if caught is None:
                    failures.append(f"{name} survived")
                else:
                    caught_count += 1
            print(f"{name:24} {verdict}", flush=True)

    print(f"{len(mutants)} mutants, {caught_count} caught, {time.time() - start:.0f} s")
    if failures:
        print("hand mutants: " + "; ".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
