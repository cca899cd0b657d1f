#!/usr/bin/env python3
"""Tabulates the sign-off runs of the bench variant targets (tb/mends/bench_mend.mk) for the run record:
each configuration's verdict, each bench or gate-level run's status, every BENCH FAIL line of a failed
run's log with its kind (the bench's own test-construction check, or another check), and the coverage and
mutant items. It reads sign-off's report.json and the run logs that it names. It judges nothing itself,
except with --expect-construction, where it requires the mend's failing case (make bench-premend).

A folder that the targets make but that holds no report, a report without the checks that its target
runs, or a failed run whose log cannot be read is an error, not a blank row."""
import argparse
import json
import os
import re
import sys

# the folders of build/signoff that the targets write, with the checks each must hold
EXPECTED = {
    "bench_premend": ["design", "bench"],
    "bench_rel13_7143": ["design", "bench"],
    "bench_rel13_8333": ["design", "bench"],
}
for seed in (1, 2, 3):
    EXPECTED[f"bench_premend_seed{seed}"] = ["bench"]
    EXPECTED[f"bench_seed{seed}"] = ["bench"]
for period in ("7.5", "8.0"):
    EXPECTED[f"bench_period{period}"] = ["bench"]
for plant in ("beam_zero_dropped", "control_load_ignored"):
    EXPECTED[f"bench_plant_{plant}"] = ["bench"]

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


def expect_construction(name, items, test):
    """The failing case of the mend: run test=TEST fails, on construction lines alone, and every other
    bench item (the other runs, the clocks, the reset) passes. Returns the number of departures, each
    printed."""
    errors = 0
    wanted = f"run/test={test}"
    if not any(item["name"] == wanted for item in items):
        print(f"  expect: {name} has no bench item {wanted}")
        return 1
    for item in items:
        if item["name"] != wanted:
            if item["status"] != "pass":
                print(f"  expect: {name}: {item['name']} is {item['status']}, expected pass")
                errors += 1
            continue
        if item["status"] != "fail":
            print(f"  expect: {name}: {wanted} is {item['status']}, expected fail")
            errors += 1
            continue
        path, lines = fail_lines(item["text"])
        if not lines:
            print(f"  expect: {name}: {wanted} has no BENCH FAIL line that could be read ({path})")
            errors += 1
            continue
        other = [line for line in lines if "test construction" not in line and not SUMMARY.match(line.strip())]
        if other or not any("test construction" in line for line in lines):
            print(f"  expect: {name}: {wanted} fails on other lines than the bench's construction check")
            errors += 1
            continue
        count = sum("test construction" in line for line in lines)
        print(f"  expect: {name}: {wanted} fails on {count} construction lines alone, "
              f"and the {len(items) - 1} other bench items pass")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="the folder that holds the targets' --out folders (build/signoff)")
    parser.add_argument("--all", action="store_true", help="every folder of EXPECTED must be there")
    parser.add_argument("--only", action="append", default=[], metavar="FOLDER",
                        help="tabulate only these folders of EXPECTED, each of which must be there")
    parser.add_argument("--expect-construction", metavar="TEST",
                        help="require, in each folder tabulated, that bench run test=TEST fails on the bench's "
                             "construction lines alone and that every other bench item passes")
    args = parser.parse_args()
    for name in args.only:
        if name not in EXPECTED:
            parser.error(f"--only {name}: not a folder that the targets write")
    if args.expect_construction and not args.only:
        parser.error("--expect-construction needs --only")
    errors = 0
    found = 0
    print(f"bench_mend_table: sign-off reports of the bench-mend targets under {args.root}")
    for name, checks in EXPECTED.items():
        if args.only and name not in args.only:
            continue
        folder = os.path.join(args.root, name)
        report_path = os.path.join(folder, "report.json")
        if not os.path.isdir(folder):
            if args.all or args.only:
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
            if args.expect_construction and check == "bench":
                errors += expect_construction(name, entry["items"], args.expect_construction)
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
