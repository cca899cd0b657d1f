#!/usr/bin/env python3
"""Reset a netlist from an unknown state in the four-state simulator and look for unknown outputs."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "galangal_rfi"
BENCH = "reset_x_tb"
# the grade's clk period, from the design file
with open(os.path.join(ROOT, "design.json")) as handle:
    CLK_PERIOD_NS = next(clock["period_ns"] for clock in json.load(handle)["clocks"] if clock["port"] == "clk")
RING_PERIOD_NS = 40.0
# ring_clk is started off the clk grid, as the clocks are asynchronous
RING_OFFSET_NS = 3.1
RESET_RING_CYCLES = 4
AFTER_RING_CYCLES = 8

DATA_INPUTS = {"snap_data": 72, "snap_channel": 8, "snap_sync": 1, "thru_in": 145, "ring_in_data": 48}
OUTPUTS = {
    "beam_valid": 1, "ring_out_valid": 1, "beam_data": 32, "beam_channel": 8, "beam_sync": 1,
    "thru_out": 145, "ring_out_data": 48,
}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}


def bench():
    lines = ["`timescale 1ns/1ps", "module %s;" % BENCH, ""]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg ring_clk = 1'b0;")
    lines.append("  reg clocks_on = 1'b0;")
    lines.append("  reg rst_n = 1'b1;")
    lines.append("  reg ring_rst_n = 1'b1;")
    lines.append("  reg in_reset = 1'b0;")
    for name, bits in DATA_INPUTS.items():
        lines.append("  reg [%d:0] %s = '0;" % (bits - 1, name))
    for name, bits in OUTPUTS.items():
        lines.append("  wire [%d:0] %s;" % (bits - 1, name))
    lines.append("  wire [7:0] scan_out;")
    lines.append("")
    ports = [".clk(clk)", ".ring_clk(ring_clk)", ".rst_n(rst_n)", ".ring_rst_n(ring_rst_n)",
             ".snap_valid(1'b0)", ".ring_in_valid(1'b0)", ".scan_en(1'b0)", ".test_mode(1'b0)",
             ".scan_in(8'd0)", ".scan_out(scan_out)"]
    ports += [".%s(%s)" % (name, name) for name in DATA_INPUTS]
    ports += [".%s(%s)" % (name, name) for name in OUTPUTS]
    lines.append("  %s dut (" % TOP)
    lines.append(",\n".join("    " + port for port in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  always #%.4f if (clocks_on) clk = ~clk;" % (CLK_PERIOD_NS / 2))
    lines.append("  initial begin")
    lines.append("    #%.4f;" % RING_OFFSET_NS)
    lines.append("    forever #%.4f if (clocks_on) ring_clk = ~ring_clk;" % (RING_PERIOD_NS / 2))
    lines.append("  end")
    lines.append("")

    # known data on every input, with the valids low
    lines.append("  always @(negedge clk) begin")
    for name, bits in DATA_INPUTS.items():
        if name == "ring_in_data":
            continue
        words = (bits + 31) // 32
        lines.append("    %s = {%s};" % (name, ", ".join(["$urandom"] * words)))
    lines.append("  end")
    lines.append("  always @(negedge ring_clk) ring_in_data = {$urandom, $urandom};")
    lines.append("")

    for name in OUTPUTS:
        lines.append("  integer samples_%s = 0;" % name)
        lines.append("  integer unknown_%s = 0;" % name)
        lines.append("  integer nonzero_%s = 0;" % name)
    lines.append("  integer reported = 0;")
    lines.append("  integer unknown_at_start = 0;")
    lines.append("")

    # sample just ahead of each rising edge of either clock
    lines.append("  task automatic sample(input string moment);")
    lines.append("    begin")
    for name in OUTPUTS:
        lines.append("      samples_%s = samples_%s + 1;" % (name, name))
        lines.append("      if (^%s === 1'bx) begin" % name)
        lines.append("        unknown_%s = unknown_%s + 1;" % (name, name))
        lines.append("        if (reported < 20) begin reported = reported + 1; "
                     "$display(\"RESET unknown %s = %%b at %%0t ps, %%0s%%0s\", %s, $time, moment, "
                     "in_reset ? \", in reset\" : \"\"); end" % (name, name))
        lines.append("      end else if (in_reset && %s !== '0) begin" % name)
        lines.append("        nonzero_%s = nonzero_%s + 1;" % (name, name))
        lines.append("        if (reported < 20) begin reported = reported + 1; "
                     "$display(\"RESET nonzero %s = %%h at %%0t ps in reset\", %s, $time); end" % (name, name))
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    for clock, period in (("clk", CLK_PERIOD_NS), ("ring_clk", RING_PERIOD_NS)):
        lines.append("  always @(negedge %s) if (clocks_on) begin #%.4f; sample(\"before a %s edge\"); end" % (
            clock, period / 2 - 0.3, clock))
    lines.append("")

    # unknown state, then both resets, asserted before any clock edge
    lines.append("  initial begin")
    lines.append("    #0.5;")
    for name, bits in OUTPUTS.items():
        lines.append("    for (int bit_index = 0; bit_index < %d; bit_index++) "
                     "if (%s[bit_index] === 1'bx) unknown_at_start++;" % (bits, name))
    lines.append("    #0.5;")
    lines.append("    rst_n = 1'b0;")
    lines.append("    ring_rst_n = 1'b0;")
    lines.append("    in_reset = 1'b1;")
    lines.append("    #1;")
    lines.append("    sample(\"before the first clock edge\");")
    lines.append("    clocks_on = 1'b1;")
    lines.append("    repeat (%d) @(posedge ring_clk);" % RESET_RING_CYCLES)
    lines.append("    #1;")
    lines.append("    rst_n = 1'b1;")
    lines.append("    ring_rst_n = 1'b1;")
    lines.append("    in_reset = 1'b0;")
    lines.append("    repeat (%d) @(posedge ring_clk);" % AFTER_RING_CYCLES)
    lines.append("    #1;")
    for name, bits in OUTPUTS.items():
        lines.append("    $display(\"RESET output %s %d samples %%0d unknown %%0d nonzero_in_reset %%0d\", "
                     "samples_%s, unknown_%s, nonzero_%s);" % (name, bits, name, name, name))
    lines.append("    $display(\"RESET start %0d\", unknown_at_start);")
    lines.append("    $display(\"RESET done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #%d;" % int(RING_PERIOD_NS * (RESET_RING_CYCLES + AFTER_RING_CYCLES + 10)))
    lines.append("    $display(\"RESET timeout\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def tie_reset(netlist_path, copy_path, port):
    """Copy the netlist with RESET_B of the flop behind an output port tied high, and name that flop."""
    with open(netlist_path) as stream:
        text = stream.read()
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", text, re.M))
    drivers = {}
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = port
    while net in assigns:
        net = assigns[net].strip()
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            raise SystemExit("no cell drives %s" % port)
        master, pins, span = instances[name]
        if "RESET_B" in pins:
            break
        if not re.match(r"sg13g2_(buf|inv)_", master):
            raise SystemExit("%s is driven through %s (%s), not a flop" % (port, name, master))
        net = pins["A"]
    else:
        raise SystemExit("no flop behind %s" % port)
    start, end = span
    statement = text[start:end]
    damaged = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    with open(copy_path, "w") as stream:
        stream.write(text[:start] + damaged + text[end:])
    print("damaged copy: RESET_B of %s (%s, drives %s) tied high" % (name.lstrip("\\"), master, port))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout_dir = os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "pnr"))
    parser.add_argument("--netlist", default=os.path.join(layout_dir, "3_place.v"))
    parser.add_argument("--work", required=True, help="folder for the bench, its file list and the log")
    parser.add_argument("--simulator", default=os.environ.get("SIM_NETLIST", ""),
                        help="command with @FILES@, @TOP@ and @SEED@ in it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", choices=["tie-reset"],
                        help="tie off the reset of the flop that drives beam_valid in a copy of the netlist")
    arguments = parser.parse_args()

    if "@FILES@" not in arguments.simulator or "@TOP@" not in arguments.simulator:
        print("FAIL no simulator command with @FILES@ and @TOP@")
        return 1
    if not os.path.exists(arguments.netlist):
        print("FAIL no netlist %s" % arguments.netlist)
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    if arguments.damage == "tie-reset":
        netlist = os.path.join(os.path.abspath(arguments.work), "damaged.v")
        tie_reset(arguments.netlist, netlist, "beam_valid")

    bench_path = os.path.join(arguments.work, BENCH + ".sv")
    with open(bench_path, "w") as stream:
        stream.write(bench())
    files_path = os.path.join(arguments.work, "files.f")
    with open(files_path, "w") as stream:
        stream.write(netlist + "\n" + os.path.abspath(bench_path) + "\n")
    command = arguments.simulator.replace("@FILES@", shlex.quote(files_path)).replace("@TOP@", BENCH)
    command = command.replace("@SEED@", str(arguments.seed))
    log_path = os.path.join(arguments.work, "reset_x.log")

    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as stream:
        output = [line.rstrip("\n") for line in stream]

    faults = 0
    results = {}
    for line in output:
        match = re.match(r"RESET output (\S+) (\d+) samples (\d+) unknown (\d+) nonzero_in_reset (\d+)", line)
        if match:
            results[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5)]
        elif line.startswith(("RESET unknown", "RESET nonzero")):
            print(line[len("RESET "):])
    # a start without unknown bits would leave the check nothing to find
    starts = [int(line.split()[2]) for line in output if line.startswith("RESET start ")]
    total = sum(OUTPUTS.values())
    if not starts or starts[0] == 0:
        print("FAIL the outputs were known before the reset, so the simulation did not start from X")
        faults += 1
    else:
        print("ok   %d of %d output bits unknown before the reset" % (starts[0], total))
    for name in OUTPUTS:
        if name not in results:
            print("FAIL %s: no result from the simulator" % name)
            faults += 1
            continue
        bits, samples, unknown, nonzero = results[name]
        good = samples > 0 and unknown == 0 and nonzero == 0
        faults += not good
        print("%s %-15s %3d bits: unknown in %d of %d samples, not 0 in reset in %d" % (
            "ok  " if good else "FAIL", name, bits, unknown, samples, nonzero))
    if "RESET done" not in output:
        print("FAIL the bench did not finish (%s)" % ("timeout" if "RESET timeout" in output else "see %s" % log_path))
        faults += 1
    if result.returncode != 0:
        print("FAIL the simulator exited with %d, see %s" % (result.returncode, log_path))
        faults += 1
    print("reset from X: %s, both resets for %d ring_clk cycles, then %d cycles, seed %d, %.0f s (%d faults)" % (
        "PASS" if faults == 0 else "FAIL", RESET_RING_CYCLES, AFTER_RING_CYCLES, arguments.seed, seconds, faults))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
