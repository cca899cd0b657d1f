#!/usr/bin/env python3
"""Worst endpoints and port-group slacks from a sign-off run's timing tables, as tables for a run record."""

import argparse
import glob
import os
import re
import sys

UNITS = {
    "u_snap": "snap_input", "u_cov": "cov_unit", "u_ref": "ref_power", "u_engine": "update_engine",
    "u_nom": "nominal_store", "u_app": "applied_store", "u_beam": "beamformer", "u_thru": "thru_pipe",
    "u_ring": "ring_node", "u_cdc": "ring_cdc", "u_regs": "config_regs", "u_core_reset": "reset_sync (clk)",
    "u_ring_reset": "reset_sync (ring_clk)",
}
PORT_GROUPS = [
    ("snap and thru_in inputs", "in", r"snap_\w+|thru_in"),
    ("beam and thru_out outputs", "out", r"beam_\w+|thru_out"),
    ("ring inputs", "in", r"ring_in_\w+"),
    ("ring outputs", "out", r"ring_out_\w+"),
]
SETUP = ("setup", "output setup")
HOLD = ("hold", "output hold")


def fail(message):
    print("worst-paths: " + message, file=sys.stderr)
    sys.exit(1)


def read_slacks(folder, mode, role):
    """Endpoint slacks of one mode at the corner whose name starts with role (slow, fast)."""
    found = glob.glob(os.path.join(folder, "timing", mode, role + "_*", "sta.tsv"))
    if len(found) != 1:
        fail("%d timing tables for %s at %s in %s" % (len(found), mode, role, folder))
    rows = []
    with open(found[0]) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail("unparsed line in %s: %s" % (found[0], line.strip()))
            rows.append({"kind": fields[2], "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
    if not rows:
        fail("no slacks in %s" % found[0])
    return os.path.basename(os.path.dirname(found[0])), rows


def port_of(pin):
    """The port name of a pin with no instance part, without its bit index."""
    return None if "/" in pin else re.sub(r"\[\d+\]$", "", pin)


def unit_of(row):
    names = []
    for pin in (row["start"], row["end"]):
        if port_of(pin) is not None:
            names.append("port")
            continue
        prefix = pin.split(".")[0]
        names.append(UNITS.get(prefix, "top"))
    return names[0] if names[0] == names[1] else "%s to %s" % tuple(names)


def bare(pin):
    return re.sub(r"\$_\w+_(?=/|$)", "", pin)


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 30 10 30", "",
             "   * - start point", "     - end point", "     - slack (ns)", "     - unit"]
    for row in rows:
        lines += ["   * - ``%s``" % bare(row["start"]), "     - ``%s``" % bare(row["end"]),
                  "     - %+.3f" % row["slack"], "     - " + unit_of(row)]
    return "\n".join(lines)


def worst(rows, kinds, count=1):
    chosen = sorted((row for row in rows if row["kind"] in kinds), key=lambda row: row["slack"])[:count]
    if len(chosen) < count:
        fail("fewer than %d endpoints of %s" % (count, "/".join(kinds)))
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the sign-off run's folder (build/signoff/NAME)")
    args = parser.parse_args()

    slow_name, func_slow = read_slacks(args.report, "func", "slow")
    fast_name, func_fast = read_slacks(args.report, "func", "fast")
    _, shift_slow = read_slacks(args.report, "shift", "slow")
    _, shift_fast = read_slacks(args.report, "shift", "fast")

    print("Five worst setup endpoints, func at %s:\n" % slow_name)
    print(table(worst(func_slow, SETUP, 5)))
    print("\nFive worst hold endpoints, func at %s:\n" % fast_name)
    print(table(worst(func_fast, HOLD, 5)))
    print("\nWorst setup (slow) and hold (fast) endpoints, shift:\n")
    print(table(worst(shift_slow, SETUP) + worst(shift_fast, HOLD)))

    print("\nWorst slack of each port group, func, setup at %s and hold at %s:\n" % (slow_name, fast_name))
    group_rows = []
    for label, direction, pattern in PORT_GROUPS:
        for role, rows, kinds in (("setup", func_slow, SETUP), ("hold", func_fast, HOLD)):
            side = "start" if direction == "in" else "end"
            matching = [row for row in rows if row["kind"] in kinds and port_of(row[side]) is not None
                        and re.fullmatch(pattern, port_of(row[side]))]
            if not matching:
                fail("no %s paths for %s" % (role, label))
            best = min(matching, key=lambda row: row["slack"])
            group_rows.append(dict(best, group="%s, %s" % (label, role)))
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 25 27 27 11 10", "",
             "   * - port group", "     - start point", "     - end point", "     - slack (ns)", "     - unit"]
    for row in group_rows:
        lines += ["   * - " + row["group"], "     - ``%s``" % bare(row["start"]), "     - ``%s``" % bare(row["end"]),
                  "     - %+.3f" % row["slack"], "     - " + unit_of(row)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
