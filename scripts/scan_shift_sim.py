#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the simulator and compare it bit by bit."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from check_spares import read_used

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "galangal_rfi", "settings.tcl")
TOP = "galangal_rfi"
BENCH = "scan_shift_tb"
HALF_PERIOD_NS = 25
# flop contents are compared in this many shift cycles once every chain is full
FLOP_CHECKS = 8

INPUT_WIDTHS = {
    "rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "test_mode": 1,
    "snap_valid": 1, "snap_sync": 1, "snap_data": 72, "snap_channel": 8, "thru_in": 145,
    "ring_in_valid": 1, "ring_in_data": 48,
}
OUTPUT_WIDTHS = {
    "beam_valid": 1, "beam_sync": 1, "beam_data": 32, "beam_channel": 8, "thru_out": 145,
    "ring_out_valid": 1, "ring_out_data": 48,
}
HELD_HIGH = ("rst_n", "ring_rst_n", "scan_en", "test_mode")


def read_chains(path):
    chains = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if current is not None or len(words) != 6:
                    raise SystemExit("%s:%d: bad chain header" % (path, number))
                scan_in = re.fullmatch(r"scan_in\[(\d+)\]", words[3])
                scan_out = re.fullmatch(r"scan_out\[(\d+)\]", words[4])
                if not scan_in or not scan_out:
                    raise SystemExit("%s:%d: chain ends must be scan_in[i] and scan_out[i]" % (path, number))
                current = {"index": int(words[1]), "clock": words[2], "in": int(scan_in.group(1)),
                           "out": int(scan_out.group(1)), "length": int(words[5]), "flops": []}
            elif words[0] == "end":
                if current is None:
                    raise SystemExit("%s:%d: end without a chain" % (path, number))
                if len(current["flops"]) != current["length"]:
                    raise SystemExit("%s:%d: chain %d lists %d flops, its header says %d" % (
                        path, number, current["index"], len(current["flops"]), current["length"]))
                chains.append(current)
                current = None
            elif current is None:
                raise SystemExit("%s:%d: flop outside a chain" % (path, number))
            else:
                current["flops"].append(words[0])
    if current is not None:
        raise SystemExit("%s: chain %d has no end" % (path, current["index"]))
    if not chains:
        raise SystemExit("%s: no chains" % path)
    return chains


def pattern(index, seed, length):
    """A maximal-length 23-bit LFSR, started from a state of its own for each chain."""
    state = (0x5A5A5 + 0x9E37 * (index + 1) + 0x3C6EF * seed) & 0x7FFFFF or 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
    return bits


def escaped(name):
    return "\\" + name + " "


def bench(chains, cycles, seed):
    width = max(max(chain["in"], chain["out"]) for chain in chains) + 1
    lines = ["`timescale 1ns/1ps", "module %s;" % BENCH, ""]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg ring_clk = 1'b0;")
    lines.append("  reg [%d:0] scan_in = '0;" % (width - 1))
    lines.append("  wire [%d:0] scan_out;" % (width - 1))
    for name, bits in OUTPUT_WIDTHS.items():
        lines.append("  wire [%d:0] %s;" % (bits - 1, name))
    lines.append("  integer cycle;")
    lines.append("  integer reported;")
    lines.append("")

    ports = [".clk(clk)", ".ring_clk(ring_clk)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, bits in INPUT_WIDTHS.items():
        ports.append(".%s(%d'd%d)" % (name, bits, 1 if name in HELD_HIGH else 0))
    ports += [".%s(%s)" % (name, name) for name in OUTPUT_WIDTHS]
    lines.append("  %s dut (" % TOP)
    lines.append(",\n".join("    " + port for port in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  always #%d clk = ~clk;" % HALF_PERIOD_NS)
    lines.append("  always #%d ring_clk = ~ring_clk;" % HALF_PERIOD_NS)
    lines.append("")

    for chain in chains:
        index = chain["index"]
        bits = pattern(index, seed, cycles)
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append("  localparam [%d:0] PATTERN_%d = %d'b%s;" % (cycles - 1, index, cycles, text))
        lines.append("  integer out_right_%d = 0;" % index)
        lines.append("  integer out_seen_%d = 0;" % index)
        lines.append("  integer flops_right_%d = 0;" % index)
        lines.append("  integer flops_seen_%d = 0;" % index)
    lines.append("")

    # contents of every flop, by name, against its place in the list
    for chain in chains:
        index = chain["index"]
        lines.append("  task automatic check_flops_%d(input integer shifted);" % index)
        lines.append("    reg expected;")
        lines.append("    begin")
        for position, name in enumerate(chain["flops"]):
            lines.append("      expected = PATTERN_%d[shifted - 1 - %d];" % (index, position))
            lines.append("      flops_seen_%d = flops_seen_%d + 1;" % (index, index))
            lines.append("      if (dut.%s.Q === expected) flops_right_%d = flops_right_%d + 1;" % (
                escaped(name), index, index))
            lines.append("      else if (reported < 40) begin reported = reported + 1; "
                         "$display(\"SCAN flop chain %d position %d %s holds %%b after %%0d shifts, expected %%b\", "
                         "dut.%s.Q, shifted, expected); end" % (index, position, name, escaped(name)))
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    longest = max(chain["length"] for chain in chains)
    lines.append("  initial begin")
    lines.append("    reported = 0;")
    lines.append("    #%d;" % (HALF_PERIOD_NS // 2))
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for chain in chains:
        lines.append("      scan_in[%d] = PATTERN_%d[cycle];" % (chain["in"], chain["index"]))
    lines.append("      @(posedge clk);")
    lines.append("      #%d;" % HALF_PERIOD_NS)
    for chain in chains:
        index, length, out = chain["index"], chain["length"], chain["out"]
        lines.append("      if (cycle >= %d) begin" % (length - 1))
        lines.append("        out_seen_%d = out_seen_%d + 1;" % (index, index))
        lines.append("        if (scan_out[%d] === PATTERN_%d[cycle - %d]) out_right_%d = out_right_%d + 1;" % (
            out, index, length - 1, index, index))
        lines.append("        else if (reported < 40) begin reported = reported + 1; "
                     "$display(\"SCAN out chain %d scan_out[%d] is %%b after %%0d shifts, expected %%b\", "
                     "scan_out[%d], cycle + 1, PATTERN_%d[cycle - %d]); end" % (
                         index, out, out, index, length - 1))
        lines.append("      end")
    lines.append("      if (cycle >= %d && cycle < %d) begin" % (longest - 1, longest - 1 + FLOP_CHECKS))
    for chain in chains:
        lines.append("        check_flops_%d(cycle + 1);" % chain["index"])
    lines.append("      end")
    lines.append("    end")
    for chain in chains:
        index = chain["index"]
        lines.append("    $display(\"SCAN chain %d %s length %d scan_out %%0d of %%0d flops %%0d of %%0d\", "
                     "out_right_%d, out_seen_%d, flops_right_%d, flops_seen_%d);" % (
                         index, chain["clock"], chain["length"], index, index, index, index))
    lines.append("    $display(\"SCAN done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #%d;" % (2 * HALF_PERIOD_NS * (cycles + 20)))
    lines.append("    $display(\"SCAN timeout\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spare_prefix(settings_path):
    with open(settings_path) as stream:
        match = re.search(r"^set spare_prefix (\S+)\s*$", stream.read(), re.M)
    return match.group(1) if match else None


def coverage(netlist_path, chains, prefix, used=None):
    """Compare the scan flops of the netlist with the list, and count the faults, or None if the list is foreign.
    The spare flops that the used list names are chain members, the other spare flops are skipped."""
    with open(netlist_path) as stream:
        netlist = stream.read()
    cells = {name.strip().lstrip("\\"): (master, body) for master, name, body in
             re.findall(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\(([^;]*)\);", netlist, re.M)}
    scan_cells = {name for name, (master, body) in cells.items() if ".SCD(" in body}
    spares = {name for name in scan_cells if name.startswith(prefix)}
    faults = 0
    used_flops = set()
    for row in used or []:
        name = row["instance"]
        if name not in cells:
            print("FAIL used spare %s of the used list is not in the netlist" % name)
            faults += 1
        elif cells[name][0] != row["master"]:
            print("FAIL used spare %s is %s in the used list and %s in the netlist" % (name, row["master"], cells[name][0]))
            faults += 1
        elif name in spares:
            used_flops.add(name)
    scan_flops = (scan_cells - spares) | used_flops
    listed = [name for chain in chains for name in chain["flops"]]
    unchained = sorted(scan_flops - set(listed))
    unused = sorted(set(listed) & (spares - used_flops))
    unknown = sorted(set(listed) - scan_cells)
    doubled = len(listed) - len(set(listed))
    good = not unchained and not unused and not unknown and not doubled
    print("%s %d scan flops in the netlist%s, %d in no chain, %d listed flops missing from the netlist, %d listed twice, "
          "%d %sspare flops skipped" % (
              "ok  " if good else "FAIL", len(scan_flops),
              " with %d used spare flops" % len(used_flops) if used is not None else "", len(unchained), len(unknown),
              doubled, len(spares - used_flops), "unused " if used is not None else ""))
    for name in unchained[:5]:
        print("  in no chain: %s" % name)
    for name in unused[:5]:
        print("  spare flop on a chain, %s: %s" % (
            "not in the used list" if used is not None else "and no used list is given", name))
    for name in unknown[:5]:
        print("  not in the netlist: %s" % name)
    return None if unknown else faults + int(not good)


def swap_flops(chains):
    """Swap the two flops in the middle of the longest chain, and name them."""
    chain = max(chains, key=lambda chain: chain["length"])
    middle = chain["length"] // 2
    flops = chain["flops"]
    flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
    print("damaged list: chain %d positions %d and %d swapped (%s, %s)" % (
        chain["index"], middle, middle + 1, flops[middle], flops[middle + 1]))


def swap_used(chains, used):
    """Swap the first used spare flop on a chain with the flop after it, and name the used flop first."""
    names = {row["instance"] for row in used}
    for chain in chains:
        flops = chain["flops"]
        chained = [position for position, name in enumerate(flops) if name in names]
        if chained:
            break
    else:
        raise SystemExit("the damage swap-used found no used spare flop on a chain")
    position = chained[0]
    other = position + 1 if position + 1 < len(flops) else position - 1
    flops[position], flops[other] = flops[other], flops[position]
    print("damaged list: chain %d positions %d and %d swapped (%s, %s)" % (
        chain["index"], position, other, flops[other], flops[position]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout_dir = os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "pnr"))
    parser.add_argument("--netlist", default=os.path.join(layout_dir, "3_place.v"))
    parser.add_argument("--chains", default=os.path.join(layout_dir, "scan_chains.txt"))
    parser.add_argument("--work", required=True, help="folder for the bench, its file list and the log")
    parser.add_argument("--simulator", default=os.environ.get("SIM_NETLIST", ""),
                        help="command with @FILES@, @TOP@ and @SEED@ in it")
    parser.add_argument("--settings", default=SETTINGS, help="the flow's settings, for the spare cells' name prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used", help="list of the spares that a later ECO used; its flops are chain members")
    parser.add_argument("--damage", choices=["swap", "swap-used"],
                        help="swap two flops, or a used spare flop and its neighbour, in a copy of the chain list")
    arguments = parser.parse_args()

    if "@FILES@" not in arguments.simulator or "@TOP@" not in arguments.simulator:
        print("FAIL no simulator command with @FILES@ and @TOP@")
        return 1
    for path in (arguments.netlist, arguments.chains, arguments.settings, arguments.used):
        if path and not os.path.exists(path):
            print("FAIL no file %s" % path)
            return 1
    prefix = spare_prefix(arguments.settings)
    if not prefix:
        print("FAIL no spare_prefix in %s" % arguments.settings)
        return 1
    used = None
    if arguments.used:
        used, used_faults = read_used(arguments.used)
        for text in used_faults:
            print("FAIL " + text)
        if used_faults:
            return 1
    elif arguments.damage == "swap-used":
        raise SystemExit("the damage swap-used needs --used")
    chains = read_chains(arguments.chains)
    faults = coverage(arguments.netlist, chains, prefix, used)
    if faults is None:
        print("scan shift: FAIL, the chain list names flops that the netlist lacks")
        return 1
    if arguments.damage == "swap":
        swap_flops(chains)
    elif arguments.damage == "swap-used":
        swap_used(chains, used)
    # each chain filled, then its length again and the flop checks, so that scan_out shows every bit
    cycles = 2 * max(chain["length"] for chain in chains) + FLOP_CHECKS

    os.makedirs(arguments.work, exist_ok=True)
    bench_path = os.path.join(arguments.work, BENCH + ".sv")
    with open(bench_path, "w") as stream:
        stream.write(bench(chains, cycles, arguments.seed))
    files_path = os.path.join(arguments.work, "files.f")
    with open(files_path, "w") as stream:
        stream.write(os.path.abspath(arguments.netlist) + "\n" + os.path.abspath(bench_path) + "\n")
    command = arguments.simulator.replace("@FILES@", shlex.quote(files_path)).replace("@TOP@", BENCH)
    command = command.replace("@SEED@", str(arguments.seed))
    log_path = os.path.join(arguments.work, "scan_shift.log")

    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as stream:
        output = [line.rstrip("\n") for line in stream]

    summaries = {}
    for line in output:
        match = re.match(r"SCAN chain (\d+) (\S+) length (\d+) scan_out (\d+) of (\d+) flops (\d+) of (\d+)", line)
        if match:
            summaries[int(match.group(1))] = [int(value) for value in match.group(3, 4, 5, 6, 7)]
        elif line.startswith(("SCAN out", "SCAN flop")):
            print(line[len("SCAN "):])
    for chain in chains:
        index = chain["index"]
        if index not in summaries:
            print("FAIL chain %d: no result from the simulator" % index)
            faults += 1
            continue
        _, out_right, out_seen, flops_right, flops_seen = summaries[index]
        expected_out = cycles - chain["length"] + 1
        expected_flops = FLOP_CHECKS * chain["length"]
        good = out_right == out_seen == expected_out and flops_right == flops_seen == expected_flops
        faults += not good
        print("%s chain %d on %s, %d flops: scan_out[%d] %d of %d bits right, flop contents %d of %d right" % (
            "ok  " if good else "FAIL", index, chain["clock"], chain["length"], chain["out"],
            out_right, expected_out, flops_right, expected_flops))
    if "SCAN done" not in output:
        print("FAIL the bench did not finish (%s)" % ("timeout" if "SCAN timeout" in output else "see %s" % log_path))
        faults += 1
    if result.returncode != 0:
        print("FAIL the simulator exited with %d, see %s" % (result.returncode, log_path))
        faults += 1
    flops = sum(chain["length"] for chain in chains)
    print("scan shift: %s, %d chains, %d flops, %d shifts at %d ns, %.0f s (%d faults)" % (
        "PASS" if faults == 0 else "FAIL", len(chains), flops, cycles, 2 * HALF_PERIOD_NS, seconds, faults))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
