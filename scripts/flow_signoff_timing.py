#!/usr/bin/env python3
"""Worst setup and hold of the flow's post-route timing against sign-off's figures on the same layout."""

import argparse
import json
import re
import sys

LINE = re.compile(r"^timing (\w+) (\w+) at (\w+): setup slack ([-0-9.]+) ns, TNS [-0-9.]+ ns; "
                  r"hold slack ([-0-9.]+) ns, TNS [-0-9.]+ ns$")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def flow_figures(path, stage):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("timing %s " % stage):
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit("flow timing: unparsed line in %s: %s" % (path, line.strip()))
            _, mode, corner, setup, hold = match.groups()
            figures[(mode, corner)] = (float(setup), float(hold))
    return figures


# sign-off names its corners in full, such as setup_slack_func_slow_1p08V_125C_ns
def signoff_figure(figures, kind, mode, corner):
    pattern = re.compile(r"^%s_slack_%s_%s_\w+_ns$" % (kind, mode, corner))
    names = [name for name in figures if pattern.match(name)]
    if len(names) != 1:
        return None, names
    value = figures[names[0]]
    return (float(value) if isinstance(value, (int, float)) else None), names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-log", required=True, help="the final stage's log")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json on the same layout")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    flow = flow_figures(args.flow_log, args.stage)
    with open(args.signoff) as stream:
        figures = json.load(stream).get("figures", {})

    faults = 0
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            ours = flow.get((mode, corner))
            if ours is None:
                print("FAIL no flow timing %s %s at %s in %s" % (args.stage, mode, corner, args.flow_log))
                faults += 1
            theirs = []
            for kind in ("setup", "hold"):
                value, names = signoff_figure(figures, kind, mode, corner)
                if value is None:
                    print("FAIL no sign-off %s slack for %s at %s in %s (%d figures match)" % (
                        kind, mode, corner, args.signoff, len(names)))
                    faults += 1
                theirs.append(value)
            if ours is None or None in theirs:
                continue
            rows.append((mode, corner, ours[0], theirs[0], ours[1], theirs[1]))
            for kind, flow_value, signoff_value in (("setup", ours[0], theirs[0]), ("hold", ours[1], theirs[1])):
                if abs(flow_value - signoff_value) > args.tolerance:
                    print("FAIL %s %s at %s: flow %.3f ns, sign-off %.3f ns, apart by more than %.3f ns" % (
                        kind, mode, corner, flow_value, signoff_value, args.tolerance))
                    faults += 1

    rule = "====== ====== ============= ============= ========== ============= ============= =========="
    print(rule)
    print("mode   corner setup (flow)  setup (s-off) difference hold (flow)   hold (s-off)  difference")
    print(rule)
    for mode, corner, setup, signoff_setup, hold, signoff_hold in rows:
        print("%-6s %-6s %13.3f %13.3f %10.3f %13.3f %13.3f %10.3f" % (
            mode, corner, setup, signoff_setup, setup - signoff_setup, hold, signoff_hold, hold - signoff_hold))
    print(rule)
    print("flow timing: %s" % ("PASS" if faults == 0 else "FAIL (%d faults)" % faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
