#!/usr/bin/env python3
"""Hold the hand-off views to the final layout and netlist, and the timing models to sign-off's port timing."""

import argparse
import bisect
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, read_settings, tcl_list  # noqa: E402

DAMAGES = ("drop-pin", "turn-pin", "drop-supply", "grow-lef", "block-track", "unclock-lib", "drop-lib-pin",
           "spef-corner", "shift-report")

# Largest difference between a model's port slack and sign-off's, in ns, once the derates and driving cells
# that the model leaves out are put back. What stays is the capture register's own clock latency, which the
# comparison takes to be that of sign-off's reference register (the 10% derate spread on their difference,
# up to 0.04 ns at slow), the driving cell's delay, which the timer works out on the port wire's own model
# (up to 0.02 ns more than the tables give), and the router's extraction, which reads short nets 5 to 14%
# above sign-off's. Models timed on the nominal extraction were 0.08 to 0.36 ns off.
SIGNOFF_TOLERANCE = 0.06
# the shift-report damage moves one corner's worst output slack by this much
SHIFT = 0.1


def microns(text):
    return round(float(text) * 1000)


def read_def(path):
    """Die and ports of a DEF, as (x0, y0, x1, y1) and {name: (direction, use)}."""
    die, ports, current = None, {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                current = {}
            elif line.startswith("END PINS"):
                break
            elif current is not None:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    current = {"name": match.group(1).replace("\\", "")}
                for key in ("DIRECTION", "USE"):
                    found = re.search(r"\+ %s (\w+)" % key, line)
                    if found:
                        current[key] = found.group(1)
                if "name" in current:
                    ports[current["name"]] = (current.get("DIRECTION", "INPUT"), current.get("USE", "SIGNAL"))
    return die, ports


def read_lef(lines):
    """Size, pins and obstructions of the one macro in a LEF."""
    size, pins, obstructions = None, {}, {}
    pin, layer, in_obs = None, None, False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(microns(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif words[0] == "END" and in_obs:
            in_obs = False
    return size, pins, obstructions


def read_liberty(lines):
    """Pins of a Liberty cell as {name: (direction, clock)}, bus directions passed to their bits."""
    pins, stack = {}, []
    for line in lines:
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            stack.append([opened.group(1), opened.group(2), None, False])
        else:
            attribute = re.match(r"\s*(direction|clock)\s*:\s*(\w+)\s*;", line)
            if attribute and stack and stack[-1][0] in ("pin", "bus"):
                if attribute.group(1) == "direction":
                    stack[-1][2] = attribute.group(2)
                else:
                    stack[-1][3] = attribute.group(2) == "true"
        for _ in range(line.count("}")):
            if not stack:
                break
            kind, name, direction, clock = stack.pop()
            if kind == "pin":
                if direction is None and stack and stack[-1][0] == "bus":
                    direction = stack[-1][2]
                pins[name] = (direction, clock)
    return pins


def read_netlist_ports(path, top):
    """Ports of the top module, bit by bit, as {name: direction}."""
    ports, inside = {}, False
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            kind, high, low, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports["%s[%d]" % (name, bit)] = kind
    return ports


def liberty_groups(text):
    """A Liberty file as nested groups of {kind, name, attributes, groups}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;')
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) > 1:
                stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    return root


def liberty_library(text):
    """Library, lookup-table templates and cells by name."""
    libraries = [group for group in liberty_groups(text)["groups"] if group["kind"] == "library"]
    if not libraries:
        raise ValueError("no library group")
    library = libraries[0]
    templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = {group["name"]: group for group in library["groups"] if group["kind"] == "cell"}
    return library, templates, cells


def cell_pins(cell):
    pins = {}
    for group in cell["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        pins.update((pin["name"], pin) for pin in members if pin["kind"] == "pin")
    return pins


def numbers(text):
    return [float(word) for word in text.replace('"', "").replace(" ", "").split(",") if word]


def interpolate(points, values, x):
    """Linear in each interval, and carried on beyond the ends as the timer does."""
    if len(points) == 1:
        return values[0]
    right = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[right - 1], points[right]
    return values[right - 1] + (values[right] - values[right - 1]) * (x - x0) / (x1 - x0)


def table_value(templates, table, variables):
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["attributes"]["values"])]
    template = templates.get(table["name"])
    if template is None:
        return rows[0][0]
    indexes = []
    for axis in ("1", "2"):
        variable = template["attributes"].get("variable_" + axis)
        if variable is not None:
            index = table["attributes"].get("index_" + axis, template["attributes"].get("index_" + axis))
            indexes.append((variables[variable], numbers(index)))
    if len(indexes) == 1:
        return interpolate(indexes[0][1], rows[0], indexes[0][0])
    (first, first_points), (second, second_points) = indexes
    return interpolate(first_points, [interpolate(second_points, row, second) for row in rows], first)


def late_tables(pin, timing_type, clock, kinds):
    """Tables of the pin's late arcs of one type from one clock pin. The model writes its early arcs with an
    sdf_cond, and its late ones without."""
    for timing in pin["groups"]:
        attributes = timing["attributes"]
        if timing["kind"] != "timing" or attributes.get("timing_type") != timing_type:
            continue
        if attributes.get("related_pin") != clock or "sdf_cond" in attributes:
            continue
        for table in timing["groups"]:
            if table["kind"] in kinds:
                yield table


def driver_delay(library, cell_name, pin_name, load):
    """Delay that a driving cell adds at a port, its delay less its delay at no load, and its slew."""
    _, templates, cells = library
    pin = cell_pins(cells[cell_name])[pin_name]
    timing = [group for group in pin["groups"] if group["kind"] == "timing"][0]
    tables = {table["kind"]: table for table in timing["groups"]}

    def at(kind, capacitance):
        return table_value(templates, tables[kind], {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance})

    delay = max(at(kind, load) - at(kind, 0.0) for kind in ("cell_rise", "cell_fall"))
    return delay, max(at("rise_transition", load), at("fall_transition", load))


def read_signoff(directory, corner):
    """What sign-off's report of one corner gives for the ports: clocks, port budgets, loads, drivers,
    derates, the worst output path and the worst setup slack from each input. Times in ns, loads in pF."""
    with open(os.path.join(directory, "report.json")) as stream:
        report = json.load(stream)
    item = "output_setup/func/%s" % corner
    texts = [entry.get("text", "") for entry in report["checks"]["slack"]["items"] if entry.get("name") == item]
    found = re.match(r"\s*([-+0-9.eE]+) ns\b.* to (\S+)$", texts[0]) if texts else None
    if not found:
        raise ValueError("no figure for %s in report.json" % item)
    timing = os.path.join(directory, "timing", "func", corner)
    figures = {"periods": {}, "clock_ports": {}, "uncertainty": {}, "references": {}, "inputs": {}, "outputs": {},
               "loads": {}, "drivers": {}, "derates": {}, "input_slack": {},
               "worst_output": (float(found.group(1)), found.group(2))}
    with open(os.path.join(timing, "sta.tsv")) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "clock":
                figures["periods"][words[1]] = float(words[2])
            elif words[0] == "reference":
                figures["references"][words[1]] = float(words[3])
            elif words[0] == "slack" and words[1:3] == ["max", "setup"] and "/" not in words[6]:
                figures["input_slack"][words[6]] = min(figures["input_slack"].get(words[6], float("inf")), float(words[4]))
    # the timer writes its constraints in ns and fF
    patterns = {
        "clock": r"create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]",
        "uncertainty": r"set_clock_uncertainty -setup (\S+) (\S+)$",
        "delay": r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$",
        "load": r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$",
        "driver": r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{(\S+)\}\]$",
        "derate": r"set_timing_derate -(early|late) (\S+)$",
    }
    with open(os.path.join(timing, "effective.sdc")) as stream:
        for line in stream:
            line = line.strip()
            for kind, pattern in patterns.items():
                match = re.match(pattern, line)
                if not match:
                    continue
                if kind == "clock":
                    figures["clock_ports"][match.group(1)] = match.group(3)
                elif kind == "uncertainty":
                    figures["uncertainty"][match.group(2)] = float(match.group(1))
                elif kind == "delay":
                    side = "inputs" if match.group(1) == "input" else "outputs"
                    figures[side][match.group(4)] = (match.group(3), float(match.group(2)))
                elif kind == "load":
                    figures["loads"][match.group(2)] = float(match.group(1)) / 1000
                elif kind == "driver":
                    figures["drivers"][match.group(3)] = (match.group(1), match.group(2))
                else:
                    figures["derates"][match.group(1)] = float(match.group(2))
    for key in ("periods", "references", "input_slack", "inputs", "outputs", "loads", "drivers"):
        if not figures[key]:
            raise ValueError("no %s in the report of %s" % (key.replace("_", " "), corner))
    for clock in figures["periods"]:
        for key in ("clock_ports", "uncertainty", "references"):
            if clock not in figures[key]:
                raise ValueError("no %s for clock %s in the report of %s" % (key.replace("_", " "), clock, corner))
    if set(figures["derates"]) != {"early", "late"}:
        raise ValueError("no early and late derates in the report of %s" % corner)
    return figures


def model_port_slacks(model, cell_library, signoff):
    """Worst setup slack from the inputs and into the outputs, as (slack, port), that the chip would read
    from the model under sign-off's budgets, with sign-off's derates and driving cells put back.

    Sign-off starts a port's budget at its reference register's late clock arrival, and the model's arcs
    count from the clock pin without the driving cell. An input's register is taken to have the reference
    register's latency for its early capture, and an output's arc is read at its own pin's capacitance
    with the load, since the model's tables count the block's wire in that index."""
    _, templates, cells = model
    pins = cell_pins(list(cells.values())[0])
    early, late = signoff["derates"]["early"], signoff["derates"]["late"]
    clocks = {}
    for clock, port in signoff["clock_ports"].items():
        if port not in pins or port not in signoff["drivers"]:
            raise ValueError("clock port %s is missing from the model or has no driving cell" % port)
        clocks[clock] = driver_delay(cell_library, *signoff["drivers"][port], float(pins[port]["attributes"]["capacitance"]))

    worst_input = None
    for port, (clock, budget) in signoff["inputs"].items():
        if port not in pins or clock not in clocks:
            continue
        clock_delay, clock_slew = clocks[clock]
        if port in signoff["drivers"]:
            port_delay, port_slew = driver_delay(cell_library, *signoff["drivers"][port],
                                                 float(pins[port]["attributes"]["capacitance"]))
        else:
            port_delay, port_slew = 0.0, 0.0
        variables = {"related_pin_transition": clock_slew, "constrained_pin_transition": port_slew}
        constraints = [table_value(templates, table, variables) for table in
                       late_tables(pins[port], "setup_rising", signoff["clock_ports"][clock],
                                  ("rise_constraint", "fall_constraint"))]
        if not constraints:
            continue
        reference = signoff["references"][clock]
        slack = (signoff["periods"][clock] - signoff["uncertainty"][clock] - late * reference - budget - port_delay
                 - late * max(constraints) - (late - early) * (reference - clock_delay) + early * clock_delay)
        if worst_input is None or slack < worst_input[0]:
            worst_input = (slack, port)

    worst_output = None
    for port, (clock, budget) in signoff["outputs"].items():
        if port not in pins or clock not in clocks:
            continue
        clock_delay, clock_slew = clocks[clock]
        load = signoff["loads"].get(port, 0.0) + float(pins[port]["attributes"]["capacitance"])
        variables = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        delays = [table_value(templates, table, variables) for table in
                  late_tables(pins[port], "rising_edge", signoff["clock_ports"][clock], ("cell_rise", "cell_fall"))]
        if not delays:
            continue
        slack = (signoff["periods"][clock] - signoff["uncertainty"][clock] + late * signoff["references"][clock]
                 - budget - late * (clock_delay + max(delays)))
        if worst_output is None or slack < worst_output[0]:
            worst_output = (slack, port)
    if worst_input is None or worst_output is None:
        raise ValueError("the model has no setup arc from an input or no arc to an output that sign-off times")
    return worst_input, worst_output


def remove_group(lines, start_pattern, end_test):
    """Drop the lines from the first that matches start_pattern through the first that end_test accepts."""
    for first, line in enumerate(lines):
        if re.match(start_pattern, line):
            for last in range(first, len(lines)):
                if end_test(lines[last]):
                    return lines[:first] + lines[last + 1:]
    raise SystemExit("no group %s to damage" % start_pattern)


def liberty_group_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    return len(lines) - 1


def damage_views(kind, lef_lines, libraries, settings):
    """Change a copy of the views in memory, each kind for its own fault."""
    libraries = dict(libraries)
    target = None
    if kind == "drop-pin":
        target = "beam_valid"
        lef_lines = remove_group(lef_lines, r"\s*PIN %s\s*$" % re.escape(target),
                                 lambda line: line.split() == ["END", target])
    elif kind == "turn-pin":
        target = "snap_valid"
        start = [index for index, line in enumerate(lef_lines) if line.split() == ["PIN", target]][0]
        lef_lines = list(lef_lines)
        for index in range(start, len(lef_lines)):
            if lef_lines[index].split()[:1] == ["DIRECTION"]:
                lef_lines[index] = "    DIRECTION OUTPUT ;\n"
                break
    elif kind == "drop-supply":
        target = "VDD"
        lef_lines = remove_group(lef_lines, r"\s*PIN VDD\s*$", lambda line: line.split() == ["END", "VDD"])
    elif kind == "grow-lef":
        lef_lines = [re.sub(r"SIZE (\S+)", lambda match: "SIZE %.2f" % (float(match.group(1)) + 0.48), line)
                     for line in lef_lines]
        target = "SIZE"
    elif kind == "block-track":
        step = float(settings["reserved_pitch"]) * int(settings["reserved_period"])
        centre = 100 * step
        target = "%.2f" % centre
        obs = [index for index, line in enumerate(lef_lines) if line.split()[:1] == ["OBS"]][0]
        added = ["    LAYER %s ;\n" % settings["reserved_layer"],
                 "     RECT  100 %.3f 200 %.3f ;\n" % (centre - 0.05, centre + 0.05)]
        lef_lines = lef_lines[:obs + 1] + added + lef_lines[obs + 1:]
    elif kind in ("unclock-lib", "drop-lib-pin"):
        path = sorted(libraries)[0]
        lines = list(libraries[path])
        pin = tcl_list(settings["clock_pins"])[0] if kind == "unclock-lib" else "scan_en"
        start = [index for index, line in enumerate(lines) if re.match(r'\s*pin\("?%s"?\)' % re.escape(pin), line)][0]
        end = liberty_group_end(lines, start)
        if kind == "unclock-lib":
            lines = lines[:start] + [line for line in lines[start:end + 1] if not re.match(r"\s*clock\s*:", line)] \
                + lines[end + 1:]
        else:
            lines = lines[:start] + lines[end + 1:]
        libraries[path] = lines
        target = "%s in %s" % (pin, os.path.basename(path))
    else:
        raise SystemExit("unknown damage %s, not one of %s" % (kind, ", ".join(DAMAGES)))
    print("damaged copy: %s (%s)" % (kind, target))
    return lef_lines, libraries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--signoff", required=True, help="sign-off's report folder of the same layout")
    parser.add_argument("--cell-lib-dir", action="append", default=[],
                        help="folder of the cells' Liberty files, for the driving cells; the first that has a corner wins")
    parser.add_argument("--top", default="galangal_rfi")
    parser.add_argument("--damage", choices=DAMAGES)
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL %s" % text)

    with open(args.lef) as stream:
        lef_lines = stream.readlines()
    libraries = {}
    for path in args.lib:
        with open(path) as stream:
            libraries[path] = stream.readlines()
    spef_headers = {}
    for path in args.spef:
        with open(path) as stream:
            spef_headers[path] = [line for _, line in zip(range(60), stream)]
    if args.damage == "spef-corner":
        path = sorted(spef_headers)[0]
        spef_headers[path] = [re.sub(r"corner (\w+)", lambda match: "corner " + ("typ" if match.group(1) != "typ" else "slow"), line)
                              for line in spef_headers[path]]
        print("damaged copy: %s (header of %s)" % (args.damage, os.path.basename(path)))
    elif args.damage and args.damage != "shift-report":
        lef_lines, libraries = damage_views(args.damage, lef_lines, libraries, settings)

    # size and pins
    die, ports = read_def(args.def_path)
    size, pins, obstructions = read_lef(lef_lines)
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        fault("LEF size %.3f x %.3f um differs from the DEF die %.3f x %.3f um"
              % (size[0] / 1000, size[1] / 1000, die_size[0] / 1000, die_size[1] / 1000))
    for name, (direction, use) in sorted(ports.items()):
        if name not in pins:
            fault("%s pin %s of the DEF is missing from the LEF" % ("supply" if use in ("POWER", "GROUND") else "signal", name))
        elif pins[name]["direction"] != direction:
            fault("pin %s has direction %s in the LEF and %s in the DEF" % (name, pins[name]["direction"], direction))
    for name in sorted(set(pins) - set(ports)):
        fault("LEF pin %s is not a port of the DEF" % name)
    supplies = [name for name, (direction, use) in ports.items() if use in ("POWER", "GROUND")]
    if not supplies:
        fault("the DEF has no supply pin")
    for name in supplies:
        layers = {layer for layer, rect in pins.get(name, {}).get("rects", [])}
        if name in pins and layers != {settings["supply_layer"]}:
            fault("supply pin %s is on %s, not %s" % (name, " ".join(sorted(layers)) or "no layer", settings["supply_layer"]))
    print("LEF: %.2f x %.2f um, %d pins (%d supply), %d of the DEF's %d ports"
          % (size[0] / 1000, size[1] / 1000, len(pins), len([1 for pin in pins.values() if pin["use"] != "SIGNAL"]),
             len(set(pins) & set(ports)), len(ports)))

    # reserved tracks
    layer = settings["reserved_layer"]
    step = microns(float(settings["reserved_pitch"]) * int(settings["reserved_period"]))
    half = microns(float(settings["reserved_width"]) / 2)
    shapes = [("obstruction", rect) for rect in obstructions.get(layer, [])]
    shapes += [("pin %s" % name, rect) for name, pin in pins.items() for pin_layer, rect in pin["rects"] if pin_layer == layer]
    on_tracks = 0
    for what, (x0, y0, x1, y1) in shapes:
        track = (y0 - half) // step + 1
        if track * step - half < y1:
            on_tracks += 1
            if on_tracks <= 5:
                fault("%s %s at y %.3f to %.3f um is on reserved track %d at %.3f um"
                      % (layer, what, y0 / 1000, y1 / 1000, track, track * step / 1000))
    if on_tracks > 5:
        fault("%d %s shapes on reserved tracks in all" % (on_tracks, layer))
    print("LEF: %d %s shapes, %d on reserved tracks" % (len(shapes), layer, on_tracks))

    # timing models
    netlist = read_netlist_ports(args.netlist, args.top)
    clocks = tcl_list(settings["clock_pins"])
    for path, lines in libraries.items():
        name = os.path.basename(path)
        lib_pins = read_liberty(lines)
        for port, direction in sorted(netlist.items()):
            if port not in lib_pins:
                fault("port %s of the netlist is missing from the Liberty %s" % (port, name))
            elif lib_pins[port][0] != direction:
                fault("pin %s has direction %s in %s and %s in the netlist" % (port, lib_pins[port][0], name, direction))
        for pin in sorted(set(lib_pins) - set(netlist)):
            fault("pin %s of %s is not a port of the netlist" % (pin, name))
        for clock in clocks:
            if clock in lib_pins and not lib_pins[clock][1]:
                fault("clock %s is not marked as a clock in %s" % (clock, name))
        print("Liberty %s: %d pins, %d netlist ports, clocks %s"
              % (name, len(lib_pins), len(netlist), " ".join(pin for pin, (_, clock) in sorted(lib_pins.items()) if clock)))
    if not libraries:
        fault("no Liberty given")

    # corner parasitics
    spef_corners = {}
    for path, lines in sorted(spef_headers.items()):
        named = re.match(r"%s_(\w+)\.spef$" % re.escape(args.top), os.path.basename(path))
        header = [match.group(1) for match in (re.match(r"//\s*corner\s+(\w+):", line) for line in lines) if match]
        if not named:
            fault("SPEF %s has no corner in its name" % os.path.basename(path))
        elif not header:
            fault("SPEF %s names no corner in its header" % os.path.basename(path))
        elif header[0] != named.group(1):
            fault("SPEF %s names corner %s in its header" % (os.path.basename(path), header[0]))
        else:
            spef_corners[named.group(1)] = path
    print("SPEF: corners %s" % (" ".join(sorted(spef_corners)) or "none"))

    # models against sign-off's port timing
    for path, lines in sorted(libraries.items()):
        corner = re.match(r"%s_(\w+)\.lib$" % re.escape(args.top), os.path.basename(path))
        corner = corner.group(1) if corner else os.path.basename(path)
        if args.spef and corner not in spef_corners:
            fault("model %s has no SPEF of its corner" % os.path.basename(path))
        try:
            model = liberty_library("".join(lines))
            library_name = model[0]["name"]
            if not library_name.startswith(args.top + "_"):
                raise ValueError("library %s is not named after %s" % (library_name, args.top))
            signoff_corner = library_name[len(args.top) + 1:]
            figures = read_signoff(args.signoff, signoff_corner)
            cell_files = [os.path.join(folder, "sg13g2_stdcell_%s.lib" % signoff_corner) for folder in args.cell_lib_dir]
            cell_files = [name for name in cell_files if os.path.exists(name)]
            if not cell_files:
                raise ValueError("no cell Liberty of %s in %s" % (signoff_corner, " ".join(args.cell_lib_dir) or "no folder"))
            with open(cell_files[0]) as stream:
                cell_library = liberty_library(stream.read())
            model_input, model_output = model_port_slacks(model, cell_library, figures)
            if args.damage == "shift-report" and path == sorted(libraries)[0]:
                figures["worst_output"] = (figures["worst_output"][0] + SHIFT, figures["worst_output"][1])
                print("damaged copy: %s (output figure of %s %+.3f ns)" % (args.damage, signoff_corner, SHIFT))
            signoff_input = min((slack, port) for port, slack in figures["input_slack"].items() if port in figures["inputs"])
            signoff_output = figures["worst_output"]
        except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            fault("%s against sign-off in %s: %s" % (corner, args.signoff, error))
            continue
        line = []
        for side, (model_slack, model_port), (signoff_slack, signoff_port) in (
                ("inputs", model_input, signoff_input), ("outputs", model_output, signoff_output)):
            difference = model_slack - signoff_slack
            line.append("%s model %+.3f ns (%s), sign-off %+.3f ns (%s), difference %+.3f ns"
                        % (side, model_slack, model_port, signoff_slack, signoff_port, difference))
            if abs(difference) > SIGNOFF_TOLERANCE:
                fault("%s %s: the model's worst setup slack %+.3f ns differs from sign-off's %+.3f ns by %+.3f ns, "
                      "over the %.3f ns allowed" % (corner, side, model_slack, signoff_slack, difference, SIGNOFF_TOLERANCE))
        print("%s against sign-off %s: %s; allowed %.3f ns" % (corner, signoff_corner, "; ".join(line), SIGNOFF_TOLERANCE))

    print("check views: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
