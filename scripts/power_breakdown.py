#!/usr/bin/env python3
"""Split sign-off's power of one run by unit, kind and net, and estimate what each power lever can gain."""
import argparse
import bisect
import collections
import json
import math
import pathlib
import re
import statistics
import sys

UNITS = ["u_engine", "u_cov", "u_thru", "u_beam", "u_snap", "u_app", "u_nom", "u_ref", "u_cdc", "u_regs", "u_ring",
         "resets", "spare", "top"]
KINDS = ["clock", "sequential", "combinational", "macro", "pad"]
CLOCK_PORTS = ["clk", "ring_clk"]
VOLTS = 1.2
RECONCILE = 0.001
MATCH = 0.005
QUIET = 0.10


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]&|*\']+|[(){}:;,\n]')


def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        name = token
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1]["attrs"][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < len(tokens) and tokens[end] in (";", "\n") else end
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:end] if token not in (",", "\n")]
            while end + 1 < len(tokens) and tokens[end + 1] == "\n":
                end += 1
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"].setdefault(name, args)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        index += 1
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if value]


class Table:
    def __init__(self, group):
        self.slews = numbers(group["attrs"].get("index_1", []))
        self.loads = numbers(group["attrs"].get("index_2", []))
        flat = numbers(group["attrs"].get("values", []))
        width = max(len(self.loads), 1)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(flat) // width)]

    def at(self, slew, load):
        def bracket(axis, value):
            if len(axis) < 2:
                return 0, 0, 0.0
            spot = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[spot - 1], axis[spot]
            return spot - 1, spot, (value - low) / (high - low)
        i0, i1, di = bracket(self.slews, slew)
        j0, j1, dj = bracket(self.loads, load)
        row0 = self.values[i0][j0] * (1 - dj) + self.values[i0][j1] * dj
        row1 = self.values[i1][j0] * (1 - dj) + self.values[i1][j1] * dj
        return row0 * (1 - di) + row1 * di


class Cell:
    def __init__(self, group, library):
        self.name = group["args"][0]
        self.area = float(group["attrs"].get("area", 0))
        self.pins, self.caps, self.energy = {}, {}, {}
        self.sequential = any(sub["type"] in ("ff", "latch", "statetable") for sub in group["groups"])
        self.gate = "clock_gating_integrated_cell" in group["attrs"]
        self.macro = library != "std"
        for sub in group["groups"]:
            if sub["type"] == "pin":
                self._pin(sub["args"][0], sub)
            elif sub["type"] == "bus":
                for pin in sub["groups"]:
                    if pin["type"] == "pin":
                        self._pin(pin["args"][0], pin, sub)
                self.pins.setdefault(sub["args"][0], sub["attrs"].get("direction", "input"))

    def _pin(self, name, group, bus=None):
        direction = group["attrs"].get("direction") or (bus or {}).get("attrs", {}).get("direction", "input")
        self.pins[name] = direction
        if "capacitance" in group["attrs"]:
            self.caps[name] = float(group["attrs"]["capacitance"])
        tables = []
        for power in group["groups"]:
            if power["type"] == "internal_power":
                for edge in power["groups"]:
                    if edge["type"] in ("rise_power", "fall_power") and edge["attrs"].get("values"):
                        tables.append(Table(edge))
        if tables:
            self.energy[name] = tables

    def direction(self, pin):
        return self.pins.get(pin) or self.pins.get(re.sub(r"\[\d+\]$", "", pin), "input")

    def pin_energy(self, pin, slew, load):
        """Mean internal energy in pJ of one transition of the pin."""
        tables = self.energy.get(pin)
        if not tables:
            return 0.0
        return sum(table.at(slew, load) for table in tables) / len(tables)


def read_liberty(paths):
    cells = {}
    for library, path in paths:
        if not path.exists():
            fail(f"{path} is missing")
        root = liberty_groups(path)
        libraries = [group for group in root["groups"] if group["type"] == "library"]
        if not libraries:
            fail(f"{path}: no library group")
        for group in libraries[0]["groups"]:
            if group["type"] == "cell":
                cells[group["args"][0]] = Cell(group, library)
    return cells


# inputs of the run

def read_instances(path):
    if not path.exists():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r} ({len(fields)} fields, 6 expected)")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not path.exists():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: cannot read its figures ({error})")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + [f"{kind}_power_mw" for kind in KINDS]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.exists():
        fail(f"{path} is missing")
    activity = {}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if "clk" not in activity:
        fail(f"{path}: no activity on clk")
    return activity


def read_slacks(path):
    """Setup slack at each register or output port."""
    if not path.exists():
        fail(f"{path} is missing")
    slacks = {}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output"):
                continue
            try:
                value = float(fields[4])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            owner = fields[5].rsplit("/", 1)[0] if fields[2] == "setup" else fields[5]
            slacks[owner] = min(value, slacks.get(owner, math.inf))
    if not slacks:
        fail(f"{path} holds no setup slack")
    return slacks


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module")
    ports, instances = {}, {}
    for statement in body[2].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: cannot parse {statement[:80]!r}")
            bits = [""] if match[2] is None else [f"[{bit}]" for bit in range(int(match[3]), int(match[2]) + 1)]
            for bit in bits:
                ports[match[4] + bit] = match[1]
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read ({statement[:60]!r})")
        match = re.match(rf"(\S+)\s+({NAME})\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse {statement[:80]!r}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", match[3], re.S):
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for offset, part in enumerate(parts):
                    if part and "'" not in part:
                        pins[f"{pin}[{len(parts) - 1 - offset}]"] = clean(part)
            elif value and "'" not in value:
                pins[pin] = clean(value.strip())
        instances[clean(match[2])] = (match[1], pins)
    return ports, instances


def read_wire_lengths(path, nets):
    """Routed length in um of the named nets."""
    if not path.exists():
        fail(f"{path} is missing")
    lengths, units, current, inside = {}, 1000.0, None, False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with path.open() as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in nets else None
                if current:
                    lengths[current] = 0.0
                continue
            if current is None or "ROUTED" not in stripped and not stripped.startswith("NEW"):
                continue
            last = None
            for x, y in point.findall(stripped):
                if x == "*" and last is None:
                    continue
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last:
                    lengths[current] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    return lengths


# model of the netlist

class Design:
    def __init__(self, ports, instances, cells, power, activity):
        self.ports, self.instances, self.cells, self.power, self.activity = ports, instances, cells, power, activity
        self.driver, self.loads = {}, collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        if unknown := sorted({cell for cell, _ in instances.values() if cell not in cells}):
            fail(f"no Liberty for {', '.join(unknown[:5])}")
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if cells[cell].direction(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = {name: [net for pin, net in pins.items() if cells[cell].direction(pin) == "output"]
                        for name, (cell, pins) in instances.items()}
        self.clock_cells, self.clock_nets = self._clock_network()

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def is_register(self, name):
        cell = self.cell(name)
        return cell.sequential and not cell.gate and not cell.macro

    def _clock_network(self):
        """Cells with an output that a clock reaches through combinational arcs or a gate's CLK pin."""
        cells, nets, queue = set(), set(), [port for port in CLOCK_PORTS if port in self.ports]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None or name in cells:
                    continue
                cell = self.cell(name)
                if cell.macro or (cell.sequential and not (cell.gate and pin == "CLK")):
                    continue
                cells.add(name)
                queue.extend(self.outputs[name])
        return cells, nets

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}" if name else pin, (0.0, 0.0))[0]

    def load_cap(self, net):
        return sum(self.cell(name).caps.get(pin, 0.0) for name, pin in self.loads.get(net, []) if name)


def kind_of(design, name):
    cell = design.cell(name)
    if cell.macro:
        return "macro"
    if name in design.clock_cells:
        return "clock"
    if cell.sequential:
        return "sequential"
    return "combinational"


def named_unit(name):
    head = name.split(".", 1)[0]
    if "." in name and head in UNITS:
        return head
    if "." in name and head in ("u_core_reset", "u_ring_reset"):
        return "resets"
    if name.startswith("spare_"):
        return "spare"
    return None


def attribute(design):
    """Each instance's shares of the units, and the rule that gave them."""
    shares, rules = {}, {}
    for name in design.instances:
        if unit := named_unit(name):
            shares[name], rules[name] = {unit: 1.0}, "name"

    # clock cells by the sinks below them
    below, busy = {}, set()

    def below_of(name):
        if name in below:
            return below[name]
        busy.add(name)
        counts = collections.Counter()
        for net in design.outputs[name]:
            for load, _ in design.loads.get(net, []):
                if load is None:
                    counts["top"] += 1
                elif load in shares:
                    counts.update(shares[load])
                elif load in design.clock_cells and load not in busy:
                    counts.update(below_of(load))
        busy.discard(name)
        below[name] = counts
        return counts
    sys.setrecursionlimit(100000)
    for name in sorted(design.clock_cells):
        if name in shares:
            continue
        counts = below_of(name)
        total = sum(counts.values())
        if total:
            shares[name] = {unit: count / total for unit, count in sorted(counts.items())}
            rules[name] = "clock sinks, one unit" if len(counts) == 1 else "clock sinks, split"
        else:
            shares[name], rules[name] = {"top": 1.0}, "no sink, top"

    # logic forward to the first register, gate, macro or port
    reach = {}
    endpoint_unit = {}

    def forward(name):
        stack, order = [name], []
        while stack:
            current = stack.pop()
            if current in reach:
                continue
            pending = [load for net in design.outputs[current] for load, _ in design.loads.get(net, [])
                       if load and load not in shares and load not in reach]
            if pending and current not in order:
                order.append(current)
                stack.append(current)
                stack.extend(pending)
                continue
            ends = set()
            for net in design.outputs[current]:
                for load, pin in design.loads.get(net, []):
                    if load is None:
                        ends.add(("port", pin))
                    elif load in shares:
                        ends.add(("cell", load))
                    elif load in reach:
                        ends |= reach[load]
            reach[current] = frozenset(ends)
    for name in design.instances:
        if name not in shares:
            forward(name)
    for name, ends in reach.items():
        counts = collections.Counter()
        for what, end in ends:
            if what == "port":
                counts["top"] += 1
            else:
                share = shares[end]
                counts[max(share, key=share.get)] += 1
        if counts:
            best = max(sorted(counts), key=counts.get)
            shares[name] = {best: 1.0}
            rules[name] = "logic forward, one unit" if len(counts) == 1 else "logic forward, majority"
        else:
            shares[name], rules[name] = {"top": 1.0}, "no load, top"
    return shares, rules


# tables

def table(title, head, rows, notes=()):
    lines = [title, ""]
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    for row in [head] + rows:
        lines.append("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.extend(notes)
    return "\n".join(lines) + "\n\n"


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def family_name(name):
    return re.sub(r"\[\d+\]", "[*]", group_name(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off folder of one run")
    parser.add_argument("--liberty", type=pathlib.Path,
                        default=pathlib.Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/power"))
    args = parser.parse_args()
    try:
        run(args)
    except Failure as error:
        sys.exit(f"power_breakdown: FAIL {error}")


def run(args):
    folder = args.run
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    power = read_instances(folder / "power/instances.tsv")
    figures = read_figures(folder / "report.json")

    # the table against sign-off's total
    total = sum(row[4] for row in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > RECONCILE * figures["power_mw"]:
        fail(f"the instance table sums to {total * 1e3:.4f} mW and does not reconcile with power_mw "
             f"{figures['power_mw']:.4f} mW within {RECONCILE:.1%}")

    activity = read_activity(folder / "activity/activity.tcl")
    macro_libs = sorted((folder / "power").glob("macro*.lib"))
    if not macro_libs:
        fail(f"{folder / 'power'} holds no macro Liberty")
    cells = read_liberty([("std", args.liberty)] + [("macro", path) for path in macro_libs])
    ports, instances = read_netlist(folder / "layout/final.v")
    if missing := sorted(set(instances) - set(power)):
        fail(f"{len(missing)} netlist instances have no power row, for example {missing[0]}")
    if extra := sorted(name for name in set(power) - set(instances) if not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))):
        fail(f"{len(extra)} power rows are not in the netlist, for example {extra[0]}")
    design = Design(ports, instances, cells, power, activity)
    slacks = read_slacks(folder / "timing/func/slow_1p08V_125C/sta.tsv")
    clock_hz = activity["clk"][0] / 2
    args.out.mkdir(parents=True, exist_ok=True)
    report = [f"power breakdown of {folder}\n",
              f"total {total * 1e3:.3f} mW (power_mw {figures['power_mw']:.3f}), clk {clock_hz / 1e6:.2f} MHz on the workload\n\n"]

    # by kind
    kinds = {name: kind_of(design, name) if name in instances else "combinational" for name in power}
    kind_sum = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, row in power.items():
        entry = kind_sum[kinds[name]]
        for column in range(4):
            entry[column] += row[column + 1]
        entry[4] += 1
    rows, worst = [], 0.0
    for kind in KINDS:
        internal, switching, leakage, watts, count = kind_sum[kind]
        stated = figures[f"{kind}_power_mw"]
        off = (watts * 1e3 - stated) / stated if stated else (0.0 if watts == 0 else math.inf)
        worst = max(worst, abs(off))
        rows.append([f"K-{kind}", count, mw(internal), mw(switching), mw(leakage), mw(watts), f"{stated:.3f}", f"{off:+.3%}"])
    sums = [sum(kind_sum[kind][column] for kind in KINDS) for column in range(4)]
    rows.append(["K-total", sum(kind_sum[kind][4] for kind in KINDS), *[mw(value) for value in sums], f"{figures['power_mw']:.3f}",
                 f"{(sums[3] * 1e3 - figures['power_mw']) / figures['power_mw']:+.3%}"])
    rows.append(["report.json", "", f"{figures['internal_power_mw']:.3f}", f"{figures['switching_power_mw']:.3f}",
                 f"{figures['leakage_power_mw']:.3f}", f"{figures['power_mw']:.3f}", "", ""])
    report.append(table("table 2: power by kind (mW)", ["row", "cells", "internal", "switching", "leakage", "total", "report.json", "off"], rows,
                        [f"clock: {len(design.clock_cells)} cells with an output reached from clk or ring_clk through "
                         "combinational arcs or a gate's CLK to GCLK arc; sequential: other cells with a flop, latch or "
                         "state table; macro: the SRAMs; leakage is a column of every kind"]))
    unmatched = [kind for kind in KINDS if abs(kind_sum[kind][3] * 1e3 - figures[f"{kind}_power_mw"]) >
                 MATCH * max(figures[f"{kind}_power_mw"], 1e-9) and not (kind_sum[kind][3] == 0 and figures[f"{kind}_power_mw"] == 0)]
    if abs(sums[3] * 1e3 - figures["power_mw"]) > RECONCILE * figures["power_mw"]:
        fail(f"the kinds sum to {sums[3] * 1e3:.4f} mW and do not reconcile with power_mw {figures['power_mw']:.4f} mW")

    # by unit
    shares, rules = attribute(design)
    unit_sum = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0])
    unit_kind = collections.defaultdict(float)
    rule_sum = collections.defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        share = shares.get(name, {"top": 1.0})
        rule = rules.get(name, "filler, top")
        rule_sum[rule][0] += 1
        rule_sum[rule][1] += row[4]
        for unit, part in share.items():
            entry = unit_sum[unit]
            for column in range(4):
                entry[column] += part * row[column + 1]
            entry[4] += part
            unit_kind[unit, kinds[name]] += part * row[4]
    rows = []
    for index, unit in enumerate(UNITS, 1):
        internal, switching, leakage, watts, count = unit_sum[unit]
        rows.append([f"U{index}", unit, f"{count:.0f}", mw(internal), mw(switching), mw(leakage), mw(watts),
                     f"{watts / total:.1%}", *[mw(unit_kind[unit, kind]) for kind in KINDS[:4]],
                     f"{internal / watts:.0%}" if watts else "-"])
    unit_total = sum(unit_sum[unit][3] for unit in UNITS)
    if set(unit_sum) - set(UNITS):
        fail(f"power went to no listed unit: {sorted(set(unit_sum) - set(UNITS))}")
    if abs(unit_total * 1e3 - figures["power_mw"]) > RECONCILE * figures["power_mw"]:
        fail(f"the units sum to {unit_total * 1e3:.4f} mW and do not reconcile with power_mw {figures['power_mw']:.4f} mW")
    rows.append(["", "total", f"{sum(unit_sum[unit][4] for unit in UNITS):.0f}",
                 *[mw(sum(unit_sum[unit][column] for unit in UNITS)) for column in range(4)], "100.0%",
                 *[mw(sum(unit_kind[unit, kind] for unit in UNITS)) for kind in KINDS[:4]], f"{sums[0] / sums[3]:.0%}"])
    report.append(table("table 1 and 3: power by unit (mW), with its kinds and internal share",
                        ["row", "unit", "cells", "internal", "switching", "leakage", "total", "share", "clock", "sequential",
                         "combinational", "macro", "internal share"], rows))
    rows = [[rule, count, mw(watts)] for rule, (count, watts) in sorted(rule_sum.items(), key=lambda item: -item[1][1])]
    report.append(table("table 1a: attribution rules", ["rule", "instances", "mW"], rows))
    rows = [[f"K-{kind}", mw(kind_sum[kind][0]), mw(kind_sum[kind][1]),
             f"{kind_sum[kind][0] / kind_sum[kind][3]:.0%}" if kind_sum[kind][3] else "-"] for kind in KINDS]
    report.append(table("table 3: internal against switching by kind (mW)", ["row", "internal", "switching", "internal share"], rows))

    # clock gates and the registers behind them
    def behind(net, seen=None):
        registers, buffers = [], []
        for name, pin in design.loads.get(net, []):
            if name is None:
                continue
            if name in design.clock_cells and not design.cell(name).gate:
                buffers.append(name)
                for out in design.outputs[name]:
                    more_registers, more_buffers = behind(out)
                    registers += more_registers
                    buffers += more_buffers
            elif design.is_register(name) and pin == "CLK":
                registers.append(name)
        return registers, buffers

    def q_rate(name):
        return design.rate(name, "Q") / clock_hz

    gates, gated = [], set()
    for name in sorted(instances):
        if not design.cell(name).gate:
            continue
        gclk = design.instances[name][1]["GCLK"]
        registers, buffers = behind(gclk)
        gated.update(registers)
        duty = design.rate(name, "GCLK") / design.rate(name, "CLK") if design.rate(name, "CLK") else 0.0
        q = [q_rate(register) for register in registers] or [0.0]
        gates.append({"gate": name, "registers": registers, "buffers": buffers, "duty": duty,
                      "register_w": sum(power[register][4] for register in registers),
                      "register_internal_w": sum(power[register][1] for register in registers),
                      "buffer_w": sum(power[buffer][4] for buffer in buffers), "gate_w": power[name][4],
                      "q_max": max(q), "q_mean": statistics.fmean(q)})
    rows = [[f"G{index}", gate["gate"].rsplit(".u_cell", 1)[0], len(gate["registers"]), len(gate["buffers"]), f"{gate['duty']:.3f}",
             f"{gate['q_mean']:.3f}", f"{gate['q_max']:.3f}", mw(gate["gate_w"], 4), mw(gate["register_w"]), mw(gate["buffer_w"])]
            for index, gate in enumerate(gates, 1)]
    report.append(table("table 4: clock gates (duty and Q rates per clk cycle, power in mW)",
                        ["row", "gate", "registers", "buffers", "duty", "Q mean", "Q max", "gate", "registers", "buffers"], rows))

    # registers on no gate
    ungated = [name for name in instances if design.is_register(name) and name not in gated
               and design.instances[name][1].get("CLK") in design.clock_nets]
    unclocked = [name for name in instances if design.is_register(name) and name not in gated and name not in ungated]
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for name in ungated:
        unit = max(shares[name], key=shares[name].get)
        by_unit[unit][0] += 1
        by_unit[unit][1] += power[name][4]
    rows = [[f"N{index}", unit, by_unit[unit][0], mw(by_unit[unit][1])] for index, unit in enumerate(UNITS, 1) if by_unit[unit][0]]
    report.append(table("table 5a: registers on no gate, by unit", ["row", "unit", "registers", "mW"], rows,
                        [f"{len(unclocked)} registers on no clock (spare flops, clock tied low) are left out"]))
    quiet = [name for name in ungated if q_rate(name) < 0.001 and design.rate(name, "D") / clock_hz < 0.001]
    clock_register_w = statistics.median(power[name][1] for name in quiet) if quiet else 0.0
    groups = collections.defaultdict(list)
    for name in ungated:
        groups[family_name(name)].append(name)
    group_rows, flagged = [], []
    for family, members in sorted(groups.items(), key=lambda item: -sum(power[name][4] for name in item[1])):
        q = [q_rate(name) for name in members]
        entry = {"family": family, "members": members, "q_mean": statistics.fmean(q), "q_max": max(q),
                 "w": sum(power[name][4] for name in members), "internal_w": sum(power[name][1] for name in members),
                 "flag": statistics.fmean(q) < QUIET}
        group_rows.append(entry)
        if entry["flag"]:
            flagged.append(entry)
    with (args.out / "ungated_groups.tsv").open("w") as stream:
        stream.write("group\tregisters\tq_mean\tq_max\tpower_mw\tflag\n")
        for entry in group_rows:
            stream.write(f"{entry['family']}\t{len(entry['members'])}\t{entry['q_mean']:.4f}\t{entry['q_max']:.4f}\t"
                         f"{entry['w'] * 1e3:.4f}\t{'quiet' if entry['flag'] else ''}\n")
    rows = [[f"Q{index}", entry["family"], len(entry["members"]), f"{entry['q_mean']:.4f}", f"{entry['q_max']:.4f}",
             mw(entry["w"]), "quiet" if entry["flag"] else ""]
            for index, entry in enumerate(sorted(group_rows, key=lambda entry: (not entry["flag"], -entry["w"]))[:60], 1)]
    report.append(table(f"table 5b: register groups on no gate ({len(group_rows)} groups, {len(flagged)} quiet, "
                        f"indices folded to [*]; all in ungated_groups.tsv)",
                        ["row", "group", "registers", "Q mean", "Q max", "mW", ""], rows,
                        [f"quiet: Q changes in under {QUIET:.0%} of cycles; a register whose D and Q stand still "
                         f"draws {clock_register_w * 1e6:.3f} uW internal (median of {len(quiet)} such ungated registers)"]))

    # nets by switching power
    net_rows = []
    for name, outs in design.outputs.items():
        if len(outs) != 1 or power[name][2] <= 0:
            continue
        net = outs[0]
        pin = design.driver[net][1]
        rate = design.rate(name, pin)
        net_rows.append({"net": net, "driver": name, "cell": design.instances[name][0], "fanout": len(design.loads.get(net, [])),
                         "rate": rate, "w": power[name][2], "clock": net in design.clock_nets,
                         "cap_f": 2 * power[name][2] / (VOLTS ** 2 * rate) if rate else 0.0,
                         "pin_cap_f": design.load_cap(net) * 1e-12})
    net_rows.sort(key=lambda row: -row["w"])
    top = net_rows[:20]
    lengths = read_wire_lengths(folder / "layout/final.def", {row["net"] for row in net_rows[:400]})
    rows = [[f"S{index}", row["net"], row["driver"], row["cell"].replace("sg13g2_", ""), row["fanout"], f"{row['rate'] / clock_hz / 2:.3f}",
             f"{row['cap_f'] * 1e15:.0f}", f"{row['pin_cap_f'] * 1e15:.0f}", f"{lengths.get(row['net'], 0):.0f}", mw(row["w"], 4)]
            for index, row in enumerate(top, 1)]
    report.append(table("table 6: nets with the most switching power",
                        ["row", "net", "driver", "cell", "fanout", "toggle/cycle", "C fF", "pins fF", "wire um", "mW"], rows,
                        ["toggle/cycle is transitions over twice the clk cycles; C is 2 P / (V^2 rate), pins from Liberty"]))

    # levers
    levers = estimate(design, power, figures, gates, flagged, net_rows, slacks, clock_hz, clock_register_w, report)
    beam_w = sum(entry["w"] for entry in group_rows if entry["family"].startswith("u_beam.") and not entry["flag"])
    levers += [("Z1", f"through-bus pipeline, u_thru {unit_sum['u_thru'][3] * 1e3:.3f} mW", 0.0, 0.0, 0.0,
                "random data every cycle through three stages, so every register loads and no gate can stop it"),
               ("Z2", f"beamformer data pipeline, busy u_beam registers {beam_w * 1e3:.3f} mW", 0.0, 0.0, 0.0,
                "a snapshot every cycle at full rate; only its quiet groups are in B"),
               ("Z3", f"macro accesses {kind_sum['macro'][3] * 1e3:.3f} mW", 0.0, 0.0, 0.0,
                "reads and writes are fixed by the function")]
    rows = [[key, text, f"{low * 1e3:.3f}", f"{mid * 1e3:.3f}", f"{high * 1e3:.3f}"] for key, text, low, mid, high, _ in levers]
    gain = [sum(lever[column] for lever in levers) for column in (2, 3, 4)]
    rows.append(["", "sum", *[f"{value * 1e3:.3f}" for value in gain]])
    notes = [f"  {key}: {how}" for key, _, _, _, _, how in levers]
    report.append(table("table 7: estimated gains on the workload (mW; low, estimate, high)",
                        ["row", "lever", "low", "estimate", "high"], rows, notes))
    base = figures["power_mw"]
    target = 40.0 if gain[1] * 1e3 >= base - 40.0 else min(base - gain[1] * 1e3, 42.3)
    report.append(table("table 8: target", ["row", "figure", "mW"],
                        [["T1", "this run (power_mw)", f"{base:.3f}"],
                         ["T2", "sum of estimated gains", f"{gain[1] * 1e3:.3f}"],
                         ["T3", "estimate for release 1.2", f"{base - gain[1] * 1e3:.3f}"],
                         ["T4", "target (40.0 if T2 >= 4.55, else T3, never above 42.3)", f"{target:.2f}"]]))

    if unmatched:
        report.append("kinds not matched within 0.5%: " + ", ".join(unmatched) + "\n")
    (args.out / "breakdown.rpt").write_text("".join(report))
    sys.stdout.write("".join(report))
    if unmatched:
        fail("the kinds " + ", ".join(unmatched) + " do not match report.json within 0.5%")
    print(f"power_breakdown: PASS, units and kinds reconcile with power_mw within {RECONCILE:.1%}, "
          f"kinds match report.json within {MATCH:.1%} (worst {worst:.3%})")


def estimate(design, power, figures, gates, flagged, net_rows, slacks, clock_hz, clock_register_w, report):
    levers = []

    def q_rate(name):
        return design.rate(name, "Q") / clock_hz

    volts2 = VOLTS ** 2
    sinks_of = {}
    for net in design.clock_nets:
        driver = design.driver.get(net, (None, None))[0]
        if driver:
            sinks_of[driver] = [load for load, _ in design.loads.get(net, []) if load]

    def leaf_share(register):
        driver = design.driver.get(design.instances[register][1].get("CLK"), (None, None))[0]
        if driver in design.clock_cells and not design.cell(driver).gate:
            return power[driver][4] / max(len(sinks_of.get(driver, [])), 1)
        return 0.0

    # a: gate enables
    rows, totals = [], [0.0, 0.0, 0.0]
    for index, gate in enumerate(gates, 1):
        duty = gate["duty"]
        if duty <= 0:
            continue
        gated_w = gate["buffer_w"] + len(gate["registers"]) * clock_register_w * duty + power[gate["gate"]][2]
        union = duty * (1 - math.prod(1 - min(q_rate(name) / duty, 1.0) for name in gate["registers"]))
        needed = [union, (union + min(duty, gate["q_max"])) / 2, min(duty, gate["q_max"])]
        gains = [(1 - value / duty) * gated_w for value in needed]
        if gains[1] > 5e-6:
            rows.append([f"A-G{index}", gate["gate"].rsplit(".u_cell", 1)[0], f"{duty:.3f}", f"{needed[1]:.3f}", mw(gated_w),
                         *[mw(value) for value in gains]])
        totals = [total + value for total, value in zip(totals, gains)]
    report.append(table("table 7a: gate enables on more often than the data changes (gains over 5 uW)",
                        ["row", "gate", "duty", "needed", "gated mW", "low", "estimate", "high"],
                        sorted(rows, key=lambda row: -float(row[6])),
                        ["gated power = buffers behind + registers x clock-only register power x duty + GCLK switching; "
                         "needed duty: low takes the union of independent Q changes, duty x (1 - prod(1 - q/duty)), "
                         "high the busiest register (Q max), the estimate their mean"]))
    levers.append(("A", "tighter gate enables (table 7a)", *totals,
                   f"sum over gates of (1 - needed/duty) x gated power, register clock power {clock_register_w * 1e6:.3f} uW at full rate"))

    # b: gates for quiet registers
    gate_w = statistics.median(power[gate["gate"]][4] for gate in gates if gate["duty"] > 0.9) if gates else 0.0
    rows, totals = [], [0.0, 0.0, 0.0]
    for entry in flagged:
        family, members = entry["family"], entry["members"]
        if re.search(r"sync|reset|gray", family):
            continue
        clocked = sum(clock_register_w * design.rate(name, "CLK") / (2 * clock_hz) + leaf_share(name) for name in members)
        union = 1 - math.prod(1 - q_rate(name) for name in members)
        needed = [union, (union + entry["q_max"]) / 2, entry["q_max"]]
        gains = [max(0.0, (1 - value) * clocked - gate_w) for value in needed]
        if len(members) < 4:
            gains[0] = gains[1] = 0.0
        if gains[2] <= 0:
            continue
        rows.append([f"B{len(rows) + 1}", family, len(members), f"{entry['q_mean']:.4f}", f"{needed[1]:.3f}", mw(clocked),
                     *[mw(value) for value in gains]])
        totals = [total + value for total, value in zip(totals, gains)]
    report.append(table("table 7b: new gates for quiet register groups",
                        ["row", "group", "registers", "Q mean", "duty", "clock mW", "low", "estimate", "high"], rows,
                        [f"clock mW = registers x {clock_register_w * 1e6:.3f} uW at clk (scaled to the register's own clock) "
                         "+ their share of the leaf buffer; duty as in table 7a; "
                         f"a new gate costs {gate_w * 1e6:.3f} uW (median gate at full duty); groups under 4 registers "
                         "count only in high; synchronizers, gray pointers and reset stages are never gated"]))
    levers.append(("B", "gates for quiet ungated registers (table 7b)", *totals,
                   "sum over groups of (1 - new duty) x clock mW - one gate"))

    # c: leaf buffers and levels
    depth = {}
    queue = [(port, 0) for port in CLOCK_PORTS if port in design.ports]
    while queue:
        net, level = queue.pop()
        for name, _ in design.loads.get(net, []):
            if name in design.clock_cells and name not in depth:
                depth[name] = level + 1
                queue.extend((out, level + 1) for out in design.outputs[name])
    rows, totals = [], [0.0, 0.0, 0.0]
    slew = 0.06
    for name in sorted(design.clock_cells):
        cell = design.instances[name][0]
        if cell not in ("sg13g2_buf_8", "sg13g2_buf_16"):
            continue
        loads = sinks_of.get(name, [])
        if not loads or len(loads) > 8 or any(load in design.clock_cells and not design.cell(load).gate for load in loads):
            continue
        net = design.outputs[name][0]
        rate = design.rate(name, "X")
        load = 2 * power[name][2] / (volts2 * rate) * 1e12 if rate else 0.0
        old = design.cells[cell]
        gains = []
        for target in ("sg13g2_buf_4", "sg13g2_buf_4" if len(loads) > 4 else "sg13g2_buf_2", "sg13g2_buf_2"):
            new = design.cells[target]
            ratio = new.pin_energy("X", slew, load) / old.pin_energy("X", slew, load)
            input_w = (old.caps["A"] - new.caps["A"]) * 1e-12 * volts2 * design.rate(name, "A") / 2
            gains.append(max(0.0, power[name][1] * (1 - ratio) + input_w))
        rows.append((name, cell, len(loads), load, gains))
        totals = [total + value for total, value in zip(totals, gains)]
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, level in depth.items():
        levels[level][0] += 1
        levels[level][1] += power[name][4]
    report.append(table(f"table 7c: clock leaves on buf_8 or buf_16 at fanout up to 8 ({len(rows)} cells)",
                        ["row", "cells", "buf_8", "buf_16", "mean fanout", "mean load fF", "low", "estimate", "high"],
                        [["C1", len(rows), sum(row[1].endswith("_8") for row in rows), sum(row[1].endswith("_16") for row in rows),
                          f"{statistics.fmean(row[2] for row in rows):.1f}" if rows else "-",
                          f"{statistics.fmean(row[3] for row in rows) * 1e3:.0f}" if rows else "-", *[mw(value) for value in totals]]],
                        ["gain = internal x (1 - E(new)/E(old)) + input capacitance saved x V^2 x rate / 2, energies from "
                         f"Liberty at {slew} ns slew and the net's own load; low buf_4, estimate buf_2 up to fanout 4 "
                         "and buf_4 above, high buf_2"]))
    levers.append(("C1", "smaller clock leaves (table 7c)", *totals, "Liberty energy ratio on the leaf's own load"))
    rows = [[f"C-L{level}", count, mw(watts)] for level, (count, watts) in sorted(levels.items())]
    report.append(table("table 7d: clock cells by level from the clock port", ["row", "cells", "mW"], rows))
    inner = [watts for level, (count, watts) in levels.items() if 1 < level < max(levels)]
    smallest = min(inner) if inner else 0.0
    levers.append(("C2", "one clock level fewer", 0.0, smallest / 2, smallest,
                   f"up to the smallest inner level, {smallest * 1e3:.3f} mW; its load moves to the level above, so half is taken"))

    # d: repair buffers and upsized cells off the critical paths
    cone = {}

    def cone_slack(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in cone:
                stack.pop()
                continue
            pending, worst = [], math.inf
            for net in design.outputs[current]:
                for load, pin in design.loads.get(net, []):
                    if load is None:
                        worst = min(worst, slacks.get(pin, 0.0))
                    elif design.cell(load).sequential or design.cell(load).macro or load in design.clock_cells:
                        worst = min(worst, slacks.get(load, 0.0))
                    elif load in cone:
                        worst = min(worst, cone[load])
                    elif load not in stack:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            cone[current] = worst
            stack.pop()
        return cone[name]

    def saved(name, target):
        cell = design.cell(name)
        out = [pin for pin, direction in cell.pins.items() if direction == "output"][0]
        rate = design.rate(name, out)
        load = 2 * power[name][2] / (volts2 * rate) * 1e12 if rate else 0.0
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if target is None:
            ratio, caps = 0.0, sum(cell.caps.get(pin, 0.0) * design.rate(name, pin) for pin in inputs)
        else:
            new = design.cells[target]
            old_energy = cell.pin_energy(out, 0.1, load)
            ratio = new.pin_energy(out, 0.1, load) / old_energy if old_energy else 1.0
            caps = sum((cell.caps.get(pin, 0.0) - new.caps.get(pin, 0.0)) * design.rate(name, pin) for pin in inputs)
        return max(0.0, power[name][1] * (1 - ratio) + caps * 1e-12 * volts2 / 2)

    limits = (2.0, 1.0, 0.5)
    repair = [name for name in design.instances if name.startswith("rebuffer")]
    counts, totals, rows = [0, 0, 0], [0.0, 0.0, 0.0], []
    for name in repair:
        slack = cone_slack(name)
        gain = saved(name, None)
        for column, limit in enumerate(limits):
            if slack >= limit:
                counts[column] += 1
                totals[column] += gain * (0.5 if column == 0 else 1.0)
    repair_w = sum(power[name][4] for name in repair)
    rows.append(["D1", f"rebuffer* removed ({len(repair)} cells, {repair_w * 1e3:.3f} mW)", *counts, *[mw(value) for value in totals]])
    levers.append(("D1", "repair buffers off the critical paths removed (table 7e)", *totals,
                   "internal power + input pin switching of each repair buffer whose cone slack clears the limit; low counts half"))
    sized = collections.Counter()
    counts, upsized_totals = [0, 0, 0], [0.0, 0.0, 0.0]
    for name, (cell, _) in design.instances.items():
        match = re.match(r"(sg13g2_\w+?)_(2|4|8|16)$", cell)
        if (not match or name in design.clock_cells or named_unit(name) or
                name.startswith(("rebuffer", "hold", "input", "output", "fanout", "load_slew", "macro_"))):
            continue
        smaller = f"{match[1]}_1"
        if smaller not in design.cells or match[1].startswith(("sg13g2_dly", "sg13g2_tie")):
            continue
        sized[cell] += 1
        slack = cone_slack(name)
        gain = saved(name, smaller)
        for column, limit in enumerate(limits):
            if slack >= limit:
                counts[column] += 1
                upsized_totals[column] += gain * (0.5 if column == 0 else 1.0)
    rows.append(["D2", f"upsized logic to size 1 ({sum(sized.values())} cells)", *counts, *[mw(value) for value in upsized_totals]])
    report.append(table("table 7e: repair buffers and upsized cells by the worst setup slack of their fan-out cone (sign-off, slow)",
                        ["row", "cells", ">= 2.0 ns", ">= 1.0 ns", ">= 0.5 ns", "low", "estimate", "high"], rows,
                        ["low takes half the cells at 2.0 ns, estimate all at 1.0 ns, high all at 0.5 ns; "
                         "a removed buffer's output load stays on the net, so only its internal power and input pin are saved"]))
    levers.append(("D2", "upsized logic off the critical paths to size 1 (table 7e)", *upsized_totals,
                   "Liberty energy ratio at the cell's own load + input capacitance saved"))

    # e: wire on the busiest nets
    data_nets = [row for row in net_rows if not row["clock"] and row["cap_f"] > 0][:200]
    wire_w = sum(row["w"] * max(0.0, 1 - row["pin_cap_f"] / row["cap_f"]) for row in data_nets)
    levers.append(("E", "shorter wires on the 200 busiest data nets", 0.05 * wire_w, 0.10 * wire_w, 0.20 * wire_w,
                   f"their wire switching is {wire_w * 1e3:.3f} mW of {sum(row['w'] for row in data_nets) * 1e3:.3f} mW; "
                   "5, 10 and 20 percent shorter"))

    # cost of the technology via resistance
    setup = sorted(slacks.values())
    shifted = [sum(1 for value in setup if value < limit) for limit in (0.16 + 0.17, 0.16 + 0.17 + 0.10, 0.16 + 0.17 + 0.25)]
    mean_repair = repair_w / len(repair) if repair else 0.0
    cost = [-shifted[0] * 5 * mean_repair, -shifted[1] * 10 * mean_repair, -shifted[2] * 20 * mean_repair]
    levers.append(("X", "cost: technology via resistance, 0.17 ns less setup slack", cost[2], cost[1], cost[0],
                   f"endpoints under 0.33, 0.43 and 0.58 ns now: {shifted[0]}, {shifted[1]}, {shifted[2]}; "
                   f"5, 10 and 20 repair cells each at {mean_repair * 1e6:.3f} uW"))
    return levers


if __name__ == "__main__":
    main()
