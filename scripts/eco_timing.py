#!/usr/bin/env python3
"""Worst setup and hold of the ECO stage's own timing against sign-off's, by mode and corner."""

import argparse
import re
import sys

from worst_paths import read_slacks

LINE = re.compile(r"^timing eco (\w+) at (\w+): setup slack ([-0-9.]+) ns, TNS [-0-9.]+ ns; "
                  r"hold slack ([-0-9.]+) ns, TNS [-0-9.]+ ns$")
LATE = ("setup", "output setup", "recovery")
EARLY = ("hold", "output hold", "removal")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def flow_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("timing eco "):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit("eco timing: unparsed line in %s: %s" % (path, line.strip()))
            mode, corner, setup, hold = match.groups()
            figures[(mode, corner)] = (float(setup), float(hold))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-log", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run's report folder")
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--damage", choices=["setup-off"])
    args = parser.parse_args()

    flow = flow_figures(args.flow_log)
    if args.damage == "setup-off":
        setup, hold = flow[("func", "slow")]
        flow[("func", "slow")] = (setup + 2 * args.tolerance, hold)
        print("damaged copy: the flow's func setup slack at slow raised by %.3f ns" % (2 * args.tolerance))

    faults = 0
    print("====== ====== ============= ============= ========== ============= ============= ==========")
    print("mode   corner setup (flow)  setup (s-off) difference hold (flow)   hold (s-off)  difference")
    print("====== ====== ============= ============= ========== ============= ============= ==========")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in flow:
                print("FAIL no flow timing for %s at %s in %s" % (mode, corner, args.flow_log))
                faults += 1
                continue
            name, rows = read_slacks(args.signoff, mode, corner)
            late = min(row["slack"] for row in rows if row["kind"] in LATE)
            early = min(row["slack"] for row in rows if row["kind"] in EARLY)
            setup, hold = flow[(mode, corner)]
            print("%-6s %-6s %13.3f %13.3f %10.3f %13.3f %13.3f %10.3f" % (
                mode, corner, setup, late, setup - late, hold, early, hold - early))
            for kind, ours, theirs in (("setup", setup, late), ("hold", hold, early)):
                if abs(ours - theirs) > args.tolerance:
                    print("FAIL %s %s at %s: flow %.3f ns, sign-off %.3f ns, apart by more than %.3f ns" % (
                        kind, mode, corner, ours, theirs, args.tolerance))
                    faults += 1
    print("====== ====== ============= ============= ========== ============= ============= ==========")
    print("eco timing: %s" % ("PASS" if faults == 0 else "FAIL (%d faults)" % faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
