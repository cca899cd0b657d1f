#!/usr/bin/env python3
"""Sort the endpoints that scripts/path_classes.tcl wrote into path classes (macro reads, beamformer
stages, engine, ports, through-bus, ring, other) and print, for each class, the endpoints below a slack,
the worst slack and its path, and for the macro reads the worst read of each macro. Fails on a line it
cannot read or on an empty file."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("paths")
parser.add_argument("--below", type=float, default=0.0, help="count endpoints with a slack below this")
args = parser.parse_args()

MACRO = re.compile(r"(u_\w+_mem\d)\.u_macro/A_DOUT")
CLASSES = [
    ("macro read", lambda s, e: MACRO.search(s)),
    ("macro write", lambda s, e: "u_macro/" in e),
    ("port in", lambda s, e: "/" not in s and not s.startswith("u_")),
    ("port out", lambda s, e: "/" not in e and not e.startswith("u_")),
    ("through-bus", lambda s, e: "u_thru." in e),
    ("ring", lambda s, e: e.startswith(("u_ring.", "u_cdc.", "u_regs."))),
    ("beamformer", lambda s, e: e.startswith(("u_beam.", "u_app."))),
    ("engine", lambda s, e: e.startswith("u_engine.")),
    ("covariance", lambda s, e: e.startswith(("u_cov.", "u_ref.", "u_snap."))),
    ("nominal store", lambda s, e: e.startswith("u_nom.")),
]

rows = []
with open(args.paths) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"path-classes: line {number} unread: {line.strip()}")
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
if not rows:
    sys.exit("path-classes: no endpoints in the file")

classes = defaultdict(list)
for end, start, slack, arrival in rows:
    name = next((name for name, test in CLASSES if test(start, end)), "other")
    classes[name].append((slack, end, start, arrival))

print(f"{'class':<14} {'below':>6} {'worst':>8}  worst path")
for name in [c[0] for c in CLASSES] + ["other"]:
    items = sorted(classes.get(name, []))
    if not items:
        continue
    below = sum(1 for item in items if item[0] < args.below)
    slack, end, start, _ = items[0]
    print(f"{name:<14} {below:>6} {slack:>8.3f}  {start} -> {end}")

reads = defaultdict(list)
for slack, end, start, arrival in classes.get("macro read", []):
    reads[MACRO.search(start).group(1)].append((slack, end, arrival))
if reads:
    print()
    print(f"{'macro':<12} {'below':>6} {'worst':>8} {'arrival':>8}  worst endpoint")
    for macro in sorted(reads):
        items = sorted(reads[macro])
        below = sum(1 for item in items if item[0] < args.below)
        print(f"{macro:<12} {below:>6} {items[0][0]:>8.3f} {items[0][2]:>8.3f}  {items[0][1]}")
