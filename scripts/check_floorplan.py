#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

from check_spares import read_used

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "galangal_rfi", "settings.tcl")

# Steps of four rows, which keep the outline's height on the reserved tracks, move the share by up to 0.25
# points. The rest lets the cell area change by about 4% after the outline is frozen; a larger change sizes
# the outline again.
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_settings(path):
    """Read the flow's settings: plain words, braced lists and [list ...] of words and variables."""
    with open(path) as stream:
        text = stream.read()
    settings = {}
    index = 0
    while index < len(text):
        end = text.find("\n", index)
        end = len(text) if end < 0 else end
        line = text[index:end].strip()
        if not line.startswith("set "):
            index = end + 1
            continue
        _, name, value = line.split(None, 2)
        if value.startswith("{"):
            depth = 0
            start = text.index("{", index)
            for position in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
            settings[name] = text[start + 1:position]
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
        elif value.startswith("[list "):
            words = value[len("[list "):value.rindex("]")].split()
            settings[name] = " ".join(settings.get(word[1:], word) if word.startswith("$") else word for word in words)
        elif not value.startswith("["):
            settings[name] = value
        index = end + 1
    return settings


def tcl_list(text):
    """Split a Tcl list of plain words and brace groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def def_name(text):
    return text.replace("\\", "")


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


class Lef:
    def __init__(self, paths):
        self.masters = {}
        self.vias = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path) as stream:
            lines = stream.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if lines[index].startswith("MACRO "):
                name = words[1]
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                pin = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].split()
                    if words[:1] == ["CLASS"]:
                        master["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[:1] == ["SIZE"]:
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[:1] == ["PIN"]:
                        pin = words[1]
                        master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif words[:1] == ["DIRECTION"] and pin:
                        master["pins"][pin]["direction"] = words[1]
                    elif words[:1] == ["USE"] and pin:
                        master["pins"][pin]["use"] = words[1]
                    elif words[:1] == ["END"] and words[1:2] == [pin]:
                        pin = None
                    index += 1
                self.masters[name] = master
            elif lines[index].startswith(("Via ", "VIA ")):
                name = words[1]
                rects = []
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *[float(value) for value in words[1:5]]))
                    index += 1
                self.vias[name] = rects
            index += 1


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x, count_y, step_x, step_y))
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.vias = {}
        self.nets = {}
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._vias(self._section(text, "VIAS"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement[1:].strip()

    def _components(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            name, master = def_name(words[0]), words[1]
            place = None
            status = "UNPLACED"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = {"master": master, "status": status, "place": place}

    def _pins(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            name = def_name(words[0])
            pin = {"net": None, "layers": [], "place": None, "direction": None}
            index = 1
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = def_name(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    values = [int(value) for value in (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
                    pin["layers"].append((words[index + 1], values))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 1
            self.pins[name] = pin

    def _blockages(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            kind = words[0]
            layer = words[1] if kind == "LAYER" else None
            for index, word in enumerate(words):
                if word == "RECT":
                    rect = tuple(int(words[index + offset]) for offset in (2, 3, 6, 7))
                    self.blockages.append((kind, layer, rect))

    def _vias(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            name = words[0]
            fields = {}
            rects = []
            index = 1
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    if key == "RECT":
                        layer = words[index + 2]
                        rects.append((layer, *[int(words[index + offset]) for offset in (4, 5, 8, 9)]))
                        index += 11
                        continue
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    fields[key] = values
                    continue
                index += 1
            if "VIARULE" in fields:
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                bottom, _, top = fields["LAYERS"]
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
                rects.append((bottom, origin_x - width // 2 - bottom_x, origin_y - height // 2 - bottom_y,
                              origin_x + width // 2 + bottom_x, origin_y + height // 2 + bottom_y))
                rects.append((top, origin_x - width // 2 - top_x, origin_y - height // 2 - top_y,
                              origin_x + width // 2 + top_x, origin_y + height // 2 + top_y))
            self.vias[name] = rects

    def _special(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            net = def_name(words[0])
            index = 1
            layer, width, points = None, 0, []
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    self._flush(net, layer, width, points)
                    layer, width, points = words[index + 1], int(words[index + 2]), []
                    index += 3
                    continue
                if word == "RECT" and words[index - 1] == "+":
                    rect = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                    self.special.append((net, words[index + 1], "rect", tuple(rect)))
                    index += 10
                    continue
                if word == "(" and layer is None:
                    index = words.index(")", index) + 1
                    continue
                if word == "(":
                    x_text, y_text = words[index + 1], words[index + 2]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    points.append((x, y))
                    index = words.index(")", index) + 1
                    continue
                if points and word in self.vias:
                    self.special.append((net, None, "via", (word, points[-1])))
                index += 1
            self._flush(net, layer, width, points)

    def _flush(self, net, layer, width, points):
        if layer is None or len(points) < 2:
            return
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            self.special.append((net, layer, "wire", rect))

    def _nets(self, section):
        for statement in self._statements(section):
            words = tokens_of(statement)
            net = def_name(words[0])
            connections = []
            index = 1
            routed = []
            while index < len(words):
                if words[index] == "(" and words[index + 3] == ")":
                    connections.append((def_name(words[index + 1]), def_name(words[index + 2])))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED"):
                    routed.append(words[index + 1])
                index += 1
            self.nets[net] = {"connections": connections, "layers": routed}

    def microns(self, value):
        return value / self.units


class Checker:
    def __init__(self, settings, lef, floorplan, placed, chains_path, used=None):
        self.settings = settings
        self.lef = lef
        self.floorplan = floorplan
        self.placed = placed
        self.chains_path = chains_path
        # instance to master of the spares that a later ECO used; None without a used list
        self.used = used
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print("FAIL " + text)

    def ok(self, text):
        print("ok   " + text)

    def number(self, name):
        return float(self.settings[name])

    def master(self, name):
        return self.lef.masters.get(name, {"class": "", "size": (0.0, 0.0), "pins": {}})

    def box(self, layout, name):
        component = layout.components[name]
        width, height = self.master(component["master"])["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * layout.units), y + round(height * layout.units))

    def core(self, layout):
        left = round(self.number("core_margin_x") * layout.units)
        bottom = round(self.number("core_margin_y") * layout.units)
        return (left, bottom, layout.die[2] - left, layout.die[3] - bottom)

    def macros(self, layout):
        return [name for name, component in layout.components.items()
                if self.master(component["master"])["class"] == "BLOCK"]

    # outline and utilization at the floorplan
    def outline(self):
        layout = self.floorplan
        width = layout.microns(layout.die[2] - layout.die[0])
        height = layout.microns(layout.die[3] - layout.die[1])
        aspect = width / height
        target = self.number("aspect_ratio")
        text = "outline %.2f x %.2f um, aspect %.3f (target %.2f)" % (width, height, aspect, target)
        (self.ok if abs(aspect / target - 1.0) <= ASPECT_TOLERANCE else self.fault)(text)
        step = round(self.number("reserved_pitch") * self.number("reserved_period") * layout.units)
        if (layout.die[3] - layout.die[1]) % step:
            self.fault("outline height %.2f um is no multiple of the reserved track step %.2f um" % (height, step / layout.units))

        core = self.core(layout)
        rows = [(x, y, x + count_x * step_x, y + count_y * round(self.number("row_height") * layout.units))
                for x, y, count_x, count_y, step_x, step_y in layout.rows]
        bound = (min(row[0] for row in rows), min(row[1] for row in rows),
                 max(row[2] for row in rows), max(row[3] for row in rows))
        text = "core %.2f x %.2f um at %.2f, %.2f from the die's corner" % (
            layout.microns(core[2] - core[0]), layout.microns(core[3] - core[1]),
            layout.microns(core[0]), layout.microns(core[1]))
        (self.ok if bound == core else self.fault)(text + ("" if bound == core else ", but the rows span %s" % (bound,)))
        for name in ("core_width", "core_height"):
            if self.settings.get(name):
                frozen = self.number(name)
                measured = layout.microns(core[2] - core[0] if name == "core_width" else core[3] - core[1])
                text = "%s frozen at %.2f um, laid out %.2f um" % (name, frozen, measured)
                (self.ok if abs(frozen - measured) < 0.01 else self.fault)(text)

        area = 0.0
        for name, component in layout.components.items():
            width, height = self.master(component["master"])["size"]
            area += width * height
        core_area = layout.microns(core[2] - core[0]) * layout.microns(core[3] - core[1])
        utilization = 100.0 * area / core_area
        target = 100.0 * self.number("target_utilization")
        text = "utilization at the floorplan %.2f%% (target %.0f%% within %.1f points)" % (
            utilization, target, UTILIZATION_TOLERANCE)
        (self.ok if abs(utilization - target) <= UTILIZATION_TOLERANCE else self.fault)(text)

    # macro rows, orientation and keep-outs
    def macro_rows(self):
        layout = self.placed
        core = self.core(layout)
        units = layout.units
        halo = round(self.number("macro_halo") * units)
        macros = self.macros(layout)
        found = {}
        for row_name in ("north_row", "middle_row", "south_row"):
            row = tcl_list(self.settings[row_name])
            for pattern, master, orient in zip(row[0::3], row[1::3], row[2::3]):
                regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                names = [name for name in macros if regex.match(name)]
                if len(names) != 1:
                    self.fault("%s matches %d macros" % (pattern, len(names)))
                    continue
                name = names[0]
                component = layout.components[name]
                found[name] = row_name
                if component["master"] != master:
                    self.fault("%s is a %s, not a %s" % (name, component["master"], master))
                if component["status"] not in ("FIXED", "PLACED", "COVER") or component["place"] is None:
                    self.fault("%s is not placed" % name)
                    continue
                x, y, actual = component["place"]
                if actual != ORIENTATIONS[orient]:
                    self.fault("%s orientation %s, the floorplan needs %s (%s)" % (name, actual, ORIENTATIONS[orient], orient))
                else:
                    self.ok("%s %s in the %s, pins %s" % (name, orient, row_name.replace("_", " "),
                                                        "north" if orient == "MX" else "south"))
                if x % 5 or y % 5:
                    self.fault("%s is off the manufacturing grid" % name)
                box = self.box(layout, name)
                if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                    self.fault("%s lies outside the core" % name)
                if row_name == "north_row" and box[3] != core[3]:
                    self.fault("%s does not stand at the core's top edge" % name)
                if row_name == "south_row" and box[1] != core[1]:
                    self.fault("%s does not stand at the core's bottom edge" % name)
        if len(macros) != len(found):
            self.fault("%d macros in the layout, %d in the floorplan's rows" % (len(macros), len(found)))

        boxes = {name: self.box(layout, name) for name in macros}
        names = sorted(boxes)
        for index, name in enumerate(names):
            for other in names[index + 1:]:
                a, b = boxes[name], boxes[other]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    self.fault("macros %s and %s overlap" % (name, other))

        # keep-outs, with no row and no cell within a macro's halo
        keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
        row_height = round(self.number("row_height") * units)
        bad_rows = 0
        for x, y, count_x, count_y, step_x, step_y in layout.rows:
            row = (x, y, x + count_x * step_x, y + row_height)
            if any(row[0] < keep[2] and keep[0] < row[2] and row[1] < keep[3] and keep[1] < row[3] for keep in keepouts):
                bad_rows += 1
        cells_inside = 0
        for name, component in layout.components.items():
            if name in boxes or component["place"] is None:
                continue
            box = self.box(layout, name)
            if any(box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3] for keep in keepouts):
                cells_inside += 1
        text = "keep-outs of %.1f um round %d macros: %d rows and %d cells inside" % (
            self.number("macro_halo"), len(boxes), bad_rows, cells_inside)
        (self.ok if bad_rows == 0 and cells_inside == 0 else self.fault)(text)

        # the north pin gap lines up with the middle row's centre gap, the widest between its macros
        def gaps(row_name):
            row = sorted((boxes[name] for name, row_of in found.items() if row_of == row_name), key=lambda box: box[0])
            return [(left[2], right[0]) for left, right in zip(row, row[1:])]
        middle = max(gaps("middle_row"), key=lambda gap: gap[1] - gap[0])
        north = [gap for gap in gaps("north_row") if gap[0] < middle[1] and middle[0] < gap[1]]
        self.pin_gap = north[0] if north else (0, 0)
        text = "north pin gap %.1f to %.1f um, centre gap %.1f to %.1f um" % tuple(
            layout.microns(value) for value in (*self.pin_gap, *middle))
        aligned = abs(self.pin_gap[0] - middle[0]) <= units and abs(self.pin_gap[1] - middle[1]) <= units
        (self.ok if aligned else self.fault)(text)

    # pins by edge and layer
    def pin_sides(self):
        layout = self.placed
        units = layout.units
        die = layout.die
        groups = [
            ("west", ["west_middle_pins", "west_south_pins"], {self.settings["side_pin_layer"]}),
            ("east", ["east_north_pins", "east_south_pins"], {self.settings["side_pin_layer"]}),
            ("north", ["north_pins"], set(tcl_list(self.settings["north_pin_layers"]))),
        ]
        clocks = set(tcl_list(self.settings["clock_pins"]))
        placed_by_edge = defaultdict(int)
        for name, pin in layout.pins.items():
            if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
                continue
            if pin["place"] is None or not pin["layers"]:
                self.fault("pin %s is not placed" % name)
                continue
            x, y, _ = pin["place"]
            layers = {layer for layer, _ in pin["layers"]}
            edge = "west" if x <= die[0] + units else "east" if x >= die[2] - units else \
                "north" if y >= die[3] - units else "south" if y <= die[1] + units else "inside"
            expected = None
            for side, patterns, allowed in groups:
                if any(re.match("^" + re.escape(pattern).replace(r"\*", ".*") + "$", name)
                       for key in patterns for pattern in tcl_list(self.settings[key])):
                    expected = (side, allowed)
                    break
            if name in clocks:
                expected = ("north", {self.settings["clock_pin_layer"]})
            if expected is None:
                self.fault("pin %s belongs to no interface of the floorplan" % name)
                continue
            side, allowed = expected
            if edge != side:
                self.fault("pin %s on the %s edge, the floorplan puts it %s" % (name, edge, side))
            if not layers <= allowed:
                self.fault("pin %s on %s, the floorplan allows %s" % (name, ",".join(sorted(layers)), ",".join(sorted(allowed))))
            if side == "north" and not (self.pin_gap[0] <= x <= self.pin_gap[1]):
                self.fault("pin %s at x %.2f um lies outside the north pin gap" % (name, layout.microns(x)))
            if "Metal5" in layers or "TopMetal1" in layers or "TopMetal2" in layers:
                self.fault("signal pin %s on %s" % (name, ",".join(sorted(layers))))
            placed_by_edge[edge] += 1
        self.ok("pins by edge: " + ", ".join("%s %d" % item for item in sorted(placed_by_edge.items())))

    # layers, power metal and the reserved tracks
    def layers(self):
        layout = self.placed
        if self.settings["signal_layers"] != "Metal1-Metal5":
            self.fault("signal layers %s, the floorplan routes Metal1-Metal5" % self.settings["signal_layers"])
        else:
            self.ok("signal layers Metal1-Metal5")
        high = [net for net, data in layout.nets.items() if set(data["layers"]) & {"TopMetal1", "TopMetal2"}]
        if high:
            self.fault("%d signal nets routed above Metal5, such as %s" % (len(high), high[0]))
        top2 = [shape for shape in layout.special if shape[1] == "TopMetal2" or
                (shape[2] == "via" and any(rect[0] == "TopMetal2" for rect in layout.vias[shape[3][0]]))]
        if top2:
            self.fault("%d supply shapes on TopMetal2" % len(top2))
        supply_layer = self.settings["supply_layer"]
        supply_pins = [name for name, pin in layout.pins.items() if pin["net"] in ("VDD", "VSS")]
        pin_layers = {layer for name in supply_pins for layer, _ in layout.pins[name]["layers"]}
        if not supply_pins or pin_layers != {supply_layer}:
            self.fault("supply pins on %s, the floorplan puts them on %s" % (",".join(sorted(pin_layers)) or "nothing", supply_layer))
        else:
            self.ok("%d supply pins, all on %s; nothing on TopMetal2" % (len(supply_pins), supply_layer))

        units = layout.units
        step = round(self.number("reserved_pitch") * self.number("reserved_period") * units)
        half = round(self.number("reserved_width") * units / 2)
        band = half + round(self.number("reserved_spacing") * units)
        layer = self.settings["reserved_layer"]
        blocked = defaultdict(list)
        for kind, block_layer, rect in layout.blockages:
            if kind == "LAYER" and block_layer == layer:
                blocked[round((rect[1] + rect[3]) / 2 / step) * step].append(rect)
        missing = 0
        tracks = 0
        for track in range(0, layout.die[3] + 1, step):
            tracks += 1
            wanted = (layout.die[0], max(track - half, layout.die[1]), layout.die[2], min(track + half, layout.die[3]))
            if not any(rect[0] <= wanted[0] and rect[1] <= wanted[1] and rect[2] >= wanted[2] and rect[3] >= wanted[3]
                       for rect in blocked[track]):
                missing += 1
        text = "%d reserved %s tracks every %.2f um, %d without a full-width blockage" % (
            tracks, layer, step / units, missing)
        (self.ok if missing == 0 else self.fault)(text)

        def touches(low, high):
            track = math.ceil((low - band) / step) * step
            return track - band < high and track + band > low

        strap_limit = round(self.number("strap_width") * units)
        violations = 0
        wide = 0
        shapes = 0
        for net, shape_layer, kind, data in layout.special:
            rects = []
            if kind == "via":
                name, (x, y) = data
                rects = [(rect[1] + x, rect[2] + y, rect[3] + x, rect[4] + y)
                         for rect in layout.vias[name] if rect[0] == layer]
            elif shape_layer == layer:
                rects = [data]
                if data[3] - data[1] > strap_limit and data[2] - data[0] > data[3] - data[1]:
                    wide += 1
            for rect in rects:
                shapes += 1
                if touches(rect[1], rect[3]):
                    violations += 1
        text = "%d supply shapes on %s, %d within %.2f um of a reserved track, %d straps over %.1f um" % (
            shapes, layer, violations, band / units, wide, strap_limit / units)
        (self.ok if violations == 0 and wide == 0 else self.fault)(text)

    # padding beside scan flops and cells with many signal pins
    def padding(self):
        layout = self.placed
        sites = int(self.settings["padding_sites"])
        site = round(self.number("site_width") * layout.units)
        least = int(self.settings["padding_min_signal_pins"])

        def padded(master):
            pins = self.master(master)["pins"]
            signals = [pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")]
            return "SCD" in pins or len(signals) >= least

        rows = defaultdict(list)
        for name, component in layout.components.items():
            master = self.master(component["master"])
            if master["class"] == "BLOCK" or component["place"] is None:
                continue
            # filler cells may stand in the empty sites, decap cells may not
            if master["class"] == "CORE SPACER" and "decap" not in component["master"]:
                continue
            box = self.box(layout, name)
            rows[box[1]].append((box[0], box[2], padded(component["master"]), name))
        tight = 0
        example = None
        for cells in rows.values():
            cells.sort()
            for left, right in zip(cells, cells[1:]):
                if (left[2] or right[2]) and right[0] - left[1] < sites * site:
                    tight += 1
                    example = example or (left[3], right[3])
        text = "%d site beside every scan flop and every cell of %d or more signal pins: %d pairs closer" % (
            sites, least, tight)
        (self.ok if tight == 0 else self.fault)(text + ("" if example is None else ", such as %s and %s" % example))

    # scan chains
    def chains(self):
        layout = self.placed
        if not os.path.exists(self.chains_path):
            self.fault("no chain list at %s" % self.chains_path)
            return
        chains = read_chains(self.chains_path)

        pin_net = {}
        net_loads = defaultdict(list)
        net_driver = {}
        for net, data in layout.nets.items():
            for instance, pin in data["connections"]:
                pin_net[(instance, pin)] = net
                if instance == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction")
                    if direction == "INPUT":
                        net_driver[net] = ("PIN", pin)
                    continue
                master = self.master(layout.components[instance]["master"]) if instance in layout.components else None
                direction = master["pins"].get(pin, {}).get("direction") if master else None
                if direction == "OUTPUT":
                    net_driver[net] = (instance, pin)
                else:
                    net_loads[net].append((instance, pin))

        def source(instance, pin):
            """What drives a pin through buffers and pairs of inverters, or None."""
            net = pin_net.get((instance, pin))
            inverted = False
            for _ in range(64):
                driver = net_driver.get(net)
                if driver is None:
                    return None
                name, port = driver
                if name != "PIN" and BUFFER_PATTERN.match(layout.components[name]["master"]):
                    inverted ^= "_inv" in layout.components[name]["master"]
                    net = pin_net.get((name, "A"))
                    continue
                return None if inverted else driver
            return None

        def clock_of(instance):
            pin = "CLK"
            for _ in range(64):
                driver = source(instance, pin)
                if driver is None:
                    return None
                name, port = driver
                if name == "PIN":
                    return port
                pins = self.master(layout.components[name]["master"])["pins"]
                instance, pin = name, "CLK" if "CLK" in pins else "A"
            return None

        # used spare flops are chain members like the design's, the other spare flops stay off the chains
        prefix = self.settings["spare_prefix"]
        scan_cells = {name for name, component in layout.components.items()
                      if "SCD" in self.master(component["master"])["pins"]}
        spares = {name for name in scan_cells if name.startswith(prefix)}
        used = {name for name, master in (self.used or {}).items() if "SCD" in self.master(master)["pins"]}
        for name in sorted(used - spares):
            self.fault("used spare flop %s of the used list is not a spare scan flop in the layout" % name)
        used &= spares
        flops = (scan_cells - spares) | used
        clocks = {name: clock_of(name) for name in flops}
        pattern = re.compile(self.settings["sync_first_stage"])
        first_stages = set()
        for name in flops:
            driver = source(name, "D")
            crossing = driver is not None and driver[0] in flops and clocks[driver[0]] != clocks[name]
            if crossing or pattern.search(name):
                first_stages.add(name)

        wanted = dict(zip(tcl_list(self.settings["scan_chains"])[0::2],
                          (int(count) for count in tcl_list(self.settings["scan_chains"])[1::2])))
        counts = defaultdict(int)
        lengths = defaultdict(list)
        base_lengths = defaultdict(list)
        seen = defaultdict(int)
        broken = 0
        for chain in chains:
            counts[chain["clock"]] += 1
            lengths[chain["clock"]].append(len(chain["flops"]))
            base_lengths[chain["clock"]].append(len([name for name in chain["flops"] if name not in used]))
            if chain["length"] != len(chain["flops"]):
                self.fault("chain %d lists %d flops, its header says %d" % (chain["index"], len(chain["flops"]), chain["length"]))
            for name in chain["flops"]:
                seen[name] += 1
                if name in clocks and clocks[name] != chain["clock"]:
                    self.fault("chain %d on %s holds %s, which is clocked by %s" % (chain["index"], chain["clock"], name, clocks[name]))
            previous = ("PIN", chain["in"])
            for name in chain["flops"]:
                if name in spares and name not in used:
                    self.fault("chain %d holds the spare flop %s, %s" % (chain["index"], name, (
                        "which the used list does not name" if self.used is not None else "and no used list is given")))
                    broken += 1
                    break
                if name not in flops:
                    self.fault("chain %d holds %s, which is not a scan flop in the layout" % (chain["index"], name))
                    broken += 1
                    break
                if source(name, "SCD") != previous:
                    broken += 1
                previous = (name, "Q")
            if source("PIN", chain["out"]) != previous:
                broken += 1
            if chain["flops"] and chain["flops"][-1] in first_stages:
                self.fault("chain %d ends on the synchronizer first stage %s" % (chain["index"], chain["flops"][-1]))
        # The stitch is balanced, and an ECO adds its used flops to the nearest chain, so the balance is
        # judged on the design's flops alone.
        for clock, count in wanted.items():
            spread = max(base_lengths[clock]) - min(base_lengths[clock]) if base_lengths[clock] else 0
            text = "%d chains on %s (%d wanted), lengths %s" % (
                counts[clock], clock, count, " ".join(str(length) for length in lengths[clock]))
            added = sum(lengths[clock]) - sum(base_lengths[clock])
            if added:
                text += " with %d used spare flops, %s without them" % (
                    added, " ".join(str(length) for length in base_lengths[clock]))
            (self.ok if counts[clock] == count and spread <= 2 else self.fault)(text + ("" if spread <= 2 else ", unbalanced"))
        if set(counts) - set(wanted):
            self.fault("chains on clocks the floorplan does not name: %s" % sorted(set(counts) - set(wanted)))
        missing = sorted(name for name in flops if seen[name] == 0)
        doubled = sorted(name for name, count in seen.items() if count > 1)
        text = "%d scan flops%s, %d in no chain%s, %d in two, %d broken links, %d %sspare flops skipped" % (
            len(flops), " with %d used spare flops" % len(used) if self.used is not None else "", len(missing),
            ", such as %s" % missing[0] if missing else "", len(doubled), broken, len(spares - used),
            "unused " if self.used is not None else "")
        (self.ok if not missing and not doubled and broken == 0 else self.fault)(text)

        enable = self.settings["scan_enable"]
        off = [name for name in flops if source(name, "SCE") != ("PIN", enable)]
        text = "scan enable reaches %d of %d flops through buffers only" % (len(flops) - len(off), len(flops))
        (self.ok if not off else self.fault)(text)
        text = "%d synchronizer first stages, none at a chain's end" % len(first_stages)
        if not any(chain["flops"] and chain["flops"][-1] in first_stages for chain in chains):
            self.ok(text)

    def run(self):
        self.outline()
        self.macro_rows()
        self.pin_sides()
        self.layers()
        self.padding()
        self.chains()
        return not self.faults


def read_chains(path):
    chains = []
    with open(path) as stream:
        current = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = {"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                           "length": int(words[5]), "flops": []}
            elif words[0] == "end":
                chains.append(current)
                current = None
            else:
                current["flops"].append(words[0])
    return chains


def drop_used(chains_path, used, lef, work):
    """Write a copy of the chain list without its first used spare flop, the header shortened to match."""
    flops = {name for name, master in used.items() if "SCD" in lef.masters.get(master, {"pins": {}})["pins"]}
    chains = read_chains(chains_path)
    for chain in chains:
        chained = [name for name in chain["flops"] if name in flops]
        if chained:
            break
    else:
        raise SystemExit("the damage dropped-used found no used spare flop on a chain")
    chain["flops"].remove(chained[0])
    copy = os.path.join(work, os.path.basename(chains_path))
    with open(copy, "w") as stream:
        for each in chains:
            stream.write("chain %d %s %s %s %d\n" % (each["index"], each["clock"], each["in"], each["out"],
                                                      each["length"] - (each is chain)))
            stream.write("".join(name + "\n" for name in each["flops"]))
            stream.write("end\n")
    print("damaged copy: used spare flop %s left out of chain %d in %s" % (chained[0], chain["index"], copy))
    return copy


def damage(kind, placed_path, work):
    """Write a copy of the placed layout with one fault, and return its path."""
    copy = os.path.join(work, os.path.basename(placed_path))
    with open(placed_path) as stream:
        text = stream.read()
    if kind == "mirror-macro":
        text, count = re.subn(r"(- u_ref\S*u_macro RM_IHPSG13_1P_256x32_c2_bm_bist \+ (?:FIXED|PLACED|COVER) \( \S+ \S+ \)) N\b",
                              r"\1 FS", text, count=1)
    elif kind == "move-pin":
        text, count = re.subn(r"(- clk \+ NET clk .*?\+ LAYER )Metal4", r"\1Metal5", text, count=1, flags=re.S)
    else:
        raise SystemExit("unknown damage %s" % kind)
    if count != 1:
        raise SystemExit("the damage %s found nothing to change" % kind)
    with open(copy, "w") as stream:
        stream.write(text)
    print("damaged copy: %s in %s" % (kind, copy))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout_dir = os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "pnr"))
    parser.add_argument("--floorplan", default=os.path.join(layout_dir, "1_floorplan.def"))
    parser.add_argument("--placed", default=os.path.join(layout_dir, "3_place.def"))
    parser.add_argument("--chains", default=os.path.join(layout_dir, "scan_chains.txt"))
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--used", help="list of the spares that a later ECO used; its flops belong on the chains")
    parser.add_argument("--damage", choices=["mirror-macro", "move-pin", "dropped-used"],
                        help="check a copy of the placed layout or of the chain list with this fault, which must fail")
    arguments = parser.parse_args()

    for path in (arguments.floorplan, arguments.placed):
        if not os.path.exists(path):
            print("FAIL no layout at %s" % path)
            return 1
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for master in tcl_list(settings["macro_masters"]):
        in_platform = os.path.join(platform, "lef", master + ".lef")
        lefs.append(in_platform if os.path.exists(in_platform) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    lef = Lef(lefs)
    used = None
    if arguments.used:
        if not os.path.exists(arguments.used):
            print("FAIL no used list at %s" % arguments.used)
            return 1
        rows, faults = read_used(arguments.used)
        for text in faults:
            print("FAIL " + text)
        if faults:
            return 1
        used = {row["instance"]: row["master"] for row in rows}
    elif arguments.damage == "dropped-used":
        raise SystemExit("the damage dropped-used needs --used")

    work = tempfile.mkdtemp(prefix="check_floorplan.")
    try:
        placed_path, chains_path = arguments.placed, arguments.chains
        if arguments.damage == "dropped-used":
            chains_path = drop_used(arguments.chains, used, lef, work)
        elif arguments.damage:
            placed_path = damage(arguments.damage, arguments.placed, work)
        checker = Checker(settings, lef, Def(arguments.floorplan), Def(placed_path), chains_path, used)
        passed = checker.run()
    finally:
        shutil.rmtree(work)
    print("floorplan check: %s (%d faults)" % ("PASS" if passed else "FAIL", len(checker.faults)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
