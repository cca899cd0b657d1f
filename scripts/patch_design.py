#!/usr/bin/env python3
"""Write the design file of a patched copy: the RTL and bench paths moved into the copy, and the bench runs
of the patch added to the base's."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--tests", help="file with one bench test name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if args.tests:
    plusargs = design["bench"]["plusargs"]
    with open(args.tests) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    for names in filter(None, lines):
        first = f"+test={names[0]}"
        if first in plusargs:
            plusargs[plusargs.index(first)] = first + "".join(f",{name}" for name in names[1:])
        elif len(names) == 1:
            plusargs.append(first)
        else:
            sys.exit(f"patch_design: {names[0]} is no run of the base")

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
