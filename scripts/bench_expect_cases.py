#!/usr/bin/env python3
"""Writes made-up sign-off reports for the fault case of make bench-premend's expectation
(scripts/bench_mend_table.py --expect-construction): ROOT/CASE/bench_premend/report.json with its run log,
for CASE in
  good     test=early_sync fails on construction lines alone, every other item passes (must be accepted)
  passes   test=early_sync passes (must be refused)
  check    test=early_sync fails on a check of the test beside a construction line (must be refused)
  other    test=early_sync fails as in good, and test=workload fails too (must be refused)
The reports hold only the fields that the table reads."""
import json
import os
import sys

CONSTRUCTION = "BENCH FAIL 8790.692 ns: test construction: dump of channel 7 with nominal weight 0 not settled"
CHECK = "BENCH FAIL 9001.000 ns: beam channel 0 snapshot cycle 976: got (1,2) expected (0,0)"


def write_case(root, case):
    folder = os.path.join(root, case, "bench_premend")
    os.makedirs(os.path.join(folder, "bench"), exist_ok=True)
    log = os.path.join(folder, "bench", "run.test=early_sync.log")
    items = [{"name": "run/test=workload", "status": "pass", "text": "BENCH PASS"},
             {"name": "clock/clk", "status": "pass", "text": "period_ns is 7.143"}]
    if case == "passes":
        lines = ["BENCH PASS"]
        items.append({"name": "run/test=early_sync", "status": "pass", "text": "BENCH PASS"})
    else:
        lines = [CONSTRUCTION] + ([CHECK] if case == "check" else []) + [f"BENCH FAIL {1 + (case == 'check')} errors"]
        items.append({"name": "run/test=early_sync", "status": "fail", "text": f"{lines[0]}; see {log}"})
    if case == "other":
        items[0] = {"name": "run/test=workload", "status": "fail", "text": "BENCH FAIL 1.0 ns: made up"}
    with open(log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report = {"name": "made_up", "verdict": "FAIL",
              "checks": {"design": {"status": "pass", "seconds": 0, "items": [], "notes": []},
                         "bench": {"status": "fail", "seconds": 0, "items": items, "notes": []}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    root = sys.argv[1]
    for case in ("good", "passes", "check", "other"):
        write_case(root, case)


if __name__ == "__main__":
    main()
