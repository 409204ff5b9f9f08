#!/usr/bin/env python3
"""Writes the equivalence job and a copy of the netlist without the scan outputs."""

import argparse
import pathlib
import re
import sys

# findings of the reference under which an x of the rtl must be allowed any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def strip_scan_outputs(text, top):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    header_end = text.index(");", start.end())
    header = re.sub(r",\s*scan_out\b", "", text[start.end():header_end])
    body = text[header_end:]
    body, count = re.subn(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;",
                          lambda match: f"wire {match.group(1) or ''} scan_out;", body, count=1)
    if count != 1:
        sys.exit("no scan_out output in the netlist")
    return text[:start.end()] + header + body


def rename_instances(text, pairs):
    """Gives registers of the candidate the names of those whose part they play."""
    for pair in pairs:
        old, new = pair.split("=", 1)
        text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(old) + r"(\s*\()",
                              lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"{count} instances named {old} in the netlist, not one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--pairs", help="lines 'INSTANCE REGISTER': an instance of the netlist named as the register "
                                        "whose part it plays")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    netlist = pathlib.Path(args.netlist).read_text()
    if args.pairs:
        pairs = [line.split("#")[0].split() for line in pathlib.Path(args.pairs).read_text().splitlines()]
        pairs = [words for words in pairs if words]
        if not pairs or any(len(words) != 2 for words in pairs):
            sys.exit(f"{args.pairs}: each line must hold an instance and a register")
        netlist = rename_instances(netlist, [f"{old}={new}" for old, new in pairs])
    (folder / "in" / "net.v").write_text(strip_scan_outputs(netlist, args.top))

    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    if loose:
        print(f"reference findings {', '.join(loose)}: an x of the rtl may take any value")

    libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libs)
    job = pathlib.Path(args.template).read_text()
    job = job.replace("@TOP@", args.top).replace("@LIBS@", libs).replace("@THREADS@", str(args.threads))
    job = job.replace("@GOLDEN_X@", "dont_care" if loose else "free")
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
