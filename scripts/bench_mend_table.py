#!/usr/bin/env python3
"""Tabulates the sign-off runs of the bench-mend targets (tb/mends/bench_mend.mk) for the run record:
each configuration's verdict, each bench or gate-level run's status, every BENCH FAIL line of a failed
run's log with its kind (the bench's own test-construction check, or another check), and the coverage and
mutant items. It reads sign-off's report.json and the run logs that it names; it judges nothing itself.

A folder that the targets make but that holds no report, a report without the checks that its target
runs, or a failed run whose log cannot be read is an error, not a blank row."""
import argparse
import json
import os
import re
import sys

# the folders of build/signoff that the targets write, with the checks each must hold
EXPECTED = {
    "bench_mend": ["design", "bench", "coverage", "mutants"],
    "bench_mend_8333": ["design", "bench"],
    "bench_mend_locked": ["design", "bench"],
    "bench_mend_rel13_7143": ["design", "bench"],
    "bench_mend_rel13_8333": ["design", "bench"],
    "bench_mend_gatesim": ["design", "gatesim"],
    "bench_mend_gatesim_workload": ["design", "gatesim"],
}
for seed in (1, 2, 3):
    for bench in ("locked", "mended"):
        EXPECTED[f"bench_mend_seed{seed}_{bench}"] = ["bench"]
for period in ("7.5", "8.0"):
    EXPECTED[f"bench_mend_period{period}"] = ["bench"]
for plant in ("beam_zero_dropped", "control_load_ignored"):
    EXPECTED[f"bench_mend_plant_{plant}"] = ["bench"]

SEE = re.compile(r"see (\S+\.log)")
SUMMARY = re.compile(r"BENCH FAIL \d+ errors")


def fail_lines(text):
    match = SEE.search(text)
    if not match:
        return None, []
    path = match.group(1)
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if "BENCH FAIL" in line]
    except OSError:
        return path, None
    return path, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="the folder that holds the targets' --out folders (build/signoff)")
    parser.add_argument("--all", action="store_true", help="every folder of EXPECTED must be there")
    args = parser.parse_args()
    errors = 0
    found = 0
    print(f"bench_mend_table: sign-off reports of the bench-mend targets under {args.root}")
    for name, checks in EXPECTED.items():
        folder = os.path.join(args.root, name)
        report_path = os.path.join(folder, "report.json")
        if not os.path.isdir(folder):
            if args.all:
                print(f"{name}: no folder {folder}")
                errors += 1
            continue
        found += 1
        if not os.path.exists(report_path):
            print(f"{name}: no report.json in {folder} (a run that did not finish)")
            errors += 1
            continue
        with open(report_path) as handle:
            report = json.load(handle)
        print(f"== {name}: {report['name']}, verdict {report['verdict']}")
        for check in checks:
            if check not in report["checks"]:
                print(f"  {check}: missing from the report")
                errors += 1
                continue
            entry = report["checks"][check]
            print(f"  {check}: {entry['status']}, {entry.get('seconds', 0):.0f} s")
            for item in entry["items"]:
                if check == "design" and item["status"] == "pass":
                    continue
                print(f"    {item['status']:5} {item['name']}: {item['text'].split('; see ')[0]}")
                if item["status"] != "pass" and check in ("bench", "gatesim"):
                    path, lines = fail_lines(item["text"])
                    if lines is None:
                        print(f"      log {path} not read")
                        errors += 1
                        continue
                    for line in lines:
                        if "test construction" in line:
                            kind = "construction"
                        elif SUMMARY.match(line.strip()):
                            kind = "summary"
                        else:
                            kind = "check"
                        print(f"      [{kind}] {line}")
            for note in entry.get("notes", []):
                print(f"    note: {note}")
    if found == 0:
        print(f"bench_mend_table: no run folder under {args.root}")
        errors += 1
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
