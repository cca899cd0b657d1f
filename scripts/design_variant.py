#!/usr/bin/env python3
"""Writes a copy of the design file for a run beside the grade's own: one clock's period, files replaced
by copies (a mended bench, an older or planted RTL), the bench's runs cut to some tests, a seed added to
every run. Used by make coverage-8333 and the bench-mend targets; the grade's design.json is never changed.

Every replacement must match a file that the design file names, and every kept test a run, so that a
renamed file cannot leave a copy silently unused."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", default="clk", help="the clock whose period --period sets")
    parser.add_argument("--period", type=float, help="period and target in ns")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="a file named in files or bench.files, and the path of its copy")
    parser.add_argument("--test", action="append", default=[], metavar="NAME",
                        help="keep only the bench run whose plusargs are +test=NAME")
    parser.add_argument("--seed", type=int, help="append +seed=N to every bench run")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)

    if args.period is not None:
        found = [clock for clock in design["clocks"] if clock["port"] == args.port]
        if len(found) != 1:
            sys.exit(f"design_variant: {len(found)} clocks on port {args.port} in {args.source}")
        found[0]["period_ns"] = args.period
        found[0]["target_ns"] = args.period

    for pair in args.replace:
        old, sep, new = pair.partition("=")
        if not sep or not old or not new:
            sys.exit(f"design_variant: --replace {pair} is not OLD=NEW")
        hits = 0
        for files in (design["files"], design["bench"]["files"]):
            for index, name in enumerate(files):
                if name == old:
                    files[index] = new
                    hits += 1
        if hits != 1:
            sys.exit(f"design_variant: {old} is named {hits} times in {args.source}, not once")

    runs = design["bench"]["plusargs"]
    if args.test:
        kept = [run for run in runs if run in [f"+test={name}" for name in args.test]]
        if len(kept) != len(args.test):
            sys.exit(f"design_variant: runs {args.test} are not all among {runs}")
        runs = kept
    if args.seed is not None:
        runs = [f"{run} +seed={args.seed}" for run in runs]
    design["bench"]["plusargs"] = runs

    os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    clock = [c for c in design["clocks"] if c["port"] == args.port]
    period = clock[0]["period_ns"] if clock else None
    print(f"design_variant: {args.target}: {args.port} at {period} ns, {len(args.replace)} files replaced, "
          f"{len(runs)} runs{'' if args.seed is None else f' with +seed={args.seed}'}")


if __name__ == "__main__":
    main()
