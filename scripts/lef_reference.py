#!/usr/bin/env python3
"""Write the pins and header of an abstract LEF without its obstructions and comment lines, as the
committed reference of a released abstract that a later release's pins are compared with (make lef-diff)."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", required=True, help="first comment line of the reference")
args = parser.parse_args()

lines = []
in_obstructions = False
pins = 0
with open(args.lef) as handle:
    for line in handle:
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["OBS"]:
            in_obstructions = True
            continue
        if in_obstructions:
            if words[:1] == ["END"] and len(words) == 1:
                in_obstructions = False
            continue
        if words[:1] == ["PIN"]:
            pins += 1
        lines.append(line)
if pins == 0 or in_obstructions:
    sys.exit(f"lef_reference: {args.lef}: {pins} pins, obstructions {'unended' if in_obstructions else 'read'}")

with open(args.out, "w") as handle:
    handle.write(f"# {args.title}\n")
    handle.write(f"# written by scripts/lef_reference.py from {args.lef}, obstructions left out\n")
    handle.writelines(lines)
print(f"lef_reference: {pins} pins written to {args.out}")
