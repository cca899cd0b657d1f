#!/usr/bin/env python3
"""Hold the hand-off views to the final layout and netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, read_settings, tcl_list  # noqa: E402

DAMAGES = ("drop-pin", "turn-pin", "drop-supply", "grow-lef", "block-track", "unclock-lib", "drop-lib-pin")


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
    if args.damage:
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

    print("check views: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
