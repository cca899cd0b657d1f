#!/usr/bin/env python3
"""The flow's power estimate on the final layout against sign-off's power figures on the same layout."""

import argparse
import json
import re
import sys

LINE = re.compile(r"^power (\w+) at typ: ([0-9.]+) mW \(internal ([0-9.]+), switching ([0-9.]+), leakage ([0-9.]+)\); "
                  r"clock ([0-9.]+), sequential ([0-9.]+), combinational ([0-9.]+), macro ([0-9.]+) mW$")
GROUPS = ("total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
FIGURES = {"total": "power_mw"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-log", required=True, help="the power script's log on the final layout")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json on the same layout")
    args = parser.parse_args()

    flow = None
    with open(args.flow_log) as stream:
        for line in stream:
            match = LINE.match(line.strip())
            if match:
                flow = dict(zip(GROUPS, (float(value) for value in match.groups()[1:])))
    with open(args.signoff) as stream:
        figures = json.load(stream).get("figures", {})

    faults = 0
    if flow is None:
        print("FAIL no power line in %s" % args.flow_log)
        faults += 1
    rows = []
    for group in GROUPS:
        name = FIGURES.get(group, "%s_power_mw" % group)
        if not isinstance(figures.get(name), (int, float)):
            print("FAIL no sign-off figure %s in %s" % (name, args.signoff))
            faults += 1
        elif flow is not None:
            rows.append((group, flow[group], figures[name]))

    rule = "============== ========== ============== ========== ========"
    print(rule)
    print("group          flow (mW)  sign-off (mW)  difference share")
    print(rule)
    for group, ours, theirs in rows:
        share = "%+7.1f%%" % (100.0 * (ours - theirs) / theirs) if theirs else "       -"
        print("%-14s %10.3f %14.3f %10.3f %s" % (group, ours, theirs, ours - theirs, share))
    print(rule)
    print("flow power: %s" % ("compared" if faults == 0 else "FAIL (%d faults)" % faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
