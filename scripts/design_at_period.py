#!/usr/bin/env python3
"""Writes a copy of the design file with one clock's period and target changed, for the coverage and
mutant figures at the bench's own period (make coverage-8333)."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)
    found = [clock for clock in design["clocks"] if clock["port"] == args.port]
    if len(found) != 1:
        sys.exit(f"design_at_period: {len(found)} clocks on port {args.port} in {args.source}")
    found[0]["period_ns"] = args.period
    found[0]["target_ns"] = args.period
    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_at_period: {args.target} with {args.port} at {args.period} ns")


if __name__ == "__main__":
    main()
