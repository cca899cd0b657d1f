#!/usr/bin/env python3
"""Runs every bench run of a design file at a range of clk periods in the project's simulator (make sim),
and tabulates the runs that fail with their first BENCH FAIL line. Used by make bench-mend-sweep to see
which periods between the grade's and the bench's the bench can serve, with and without a mend.

A run passes when its last BENCH line is BENCH PASS and it printed no BENCH FAIL. A run that prints no
BENCH line at all, or whose simulator call fails without one, is an error of the sweep, not a failure
of the run, and makes the script end with 1."""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys


def periods_between(first, last, step):
    values = [first]
    value = round((first // step + 1) * step, 6)
    while value < last - 1e-9:
        values.append(value)
        value = round(value + step, 6)
    values.append(last)
    return values


def run_one(period, design, test, log_path):
    command = ["make", "--no-print-directory", "sim", f"DESIGN={design}", f"TEST={test}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    bench_lines = []
    with open(log_path, errors="replace") as log:
        for line in log:
            if line.startswith("BENCH "):
                bench_lines.append(line.rstrip("\n"))
    if not bench_lines:
        return period, test, "error", f"no BENCH line (make ended {result.returncode}), see {log_path}"
    failures = [line for line in bench_lines if line.startswith("BENCH FAIL")]
    if failures:
        return period, test, "fail", failures[0]
    if bench_lines[-1] != "BENCH PASS":
        return period, test, "error", f"last line {bench_lines[-1]!r}, see {log_path}"
    return period, test, "pass", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench-file", help="a copy that replaces the design file's one bench file")
    parser.add_argument("--first", type=float, default=7.143)
    parser.add_argument("--last", type=float, default=8.333)
    parser.add_argument("--step", type=float, default=0.02)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.bench_file:
        if len(design["bench"]["files"]) != 1:
            sys.exit(f"period_sweep: {args.design} names {len(design['bench']['files'])} bench files, not one")
        design["bench"]["files"] = [args.bench_file]
    tests = []
    for run in design["bench"]["plusargs"]:
        if not run.startswith("+test=") or " " in run:
            sys.exit(f"period_sweep: run {run!r} is not a bare +test=NAMES")
        tests.append(run[len("+test="):])

    jobs = []
    for period in periods_between(args.first, args.last, args.step):
        folder = os.path.join(args.out, f"{period:.3f}")
        os.makedirs(folder, exist_ok=True)
        variant = json.loads(json.dumps(design))
        clocks = [clock for clock in variant["clocks"] if clock["port"] == "clk"]
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        design_path = os.path.join(folder, "design.json")
        with open(design_path, "w") as handle:
            json.dump(variant, handle, indent=2)
        for test in tests:
            jobs.append((period, design_path, test, os.path.join(folder, f"{test}.log")))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda job: run_one(*job), jobs):
            results.append(result)

    periods = sorted({result[0] for result in results})
    failed = [result for result in results if result[2] == "fail"]
    errors = [result for result in results if result[2] == "error"]
    print(f"period_sweep: {len(results)} runs, {len(tests)} at each of {len(periods)} periods from "
          f"{periods[0]:.3f} to {periods[-1]:.3f} ns; {len(failed)} failed, {len(errors)} errors")
    for period, test, status, text in sorted(failed + errors):
        print(f"  {period:.3f} ns  {status:5}  test={test}: {text.strip()}")
    clean = [period for period in periods if not any(r[0] == period and r[2] != "pass" for r in results)]
    print(f"period_sweep: every run passed at {len(clean)} of {len(periods)} periods")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for period, test, status, text in sorted(results):
            handle.write(f"{period:.3f}\t{test}\t{status}\t{text.strip()}\n")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
