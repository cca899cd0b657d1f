#!/usr/bin/env python3
"""Count the violations of the three manufacturability rules in a routed layout."""

import argparse
import os
import re
import sys
import time
from collections import defaultdict

MACRO_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
CLOCK_PORTS = ("clk", "ring_clk")
TREE_LAYERS = {"Metal4", "Metal5"}
TREE_CUTS = {"Via4"}
LOWER_LAYERS = {"Metal1", "Metal2", "Metal3"}
LOWER_CUTS = {"Via1", "Via2", "Via3"}
# A Metal1 pin is reached from Metal4 by Via1 to Via3 and their landing pads, which the router may set one
# track (0.48 um at most) outside the cell, with half a landing (0.145 um) beyond that. Lower shapes of a
# tree net this close to the outline of a cell on the net are taken as pin access, and any other lower
# shape is a violation.
ACCESS_MARGIN_UM = 0.48 + 0.145
PADDING_SITES = 1
PADDED_SIGNAL_PINS = 5
RESERVED_LAYER = "Metal5"
RESERVED_PITCH_UM = 0.42
RESERVED_PERIOD = 4
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|inv|dlygate)")
EXAMPLES = 5


class Lef:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.site_width = None
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as stream:
            lines = [line.split() for line in stream]
        index = 0
        while index < len(lines):
            words = lines[index]
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self.layer(lines, index, words[1])
            elif words[:1] in (["VIA"], ["Via"]):
                index = self.via(lines, index, words[1])
            elif words[:1] == ["SITE"]:
                while lines[index][:1] != ["END"]:
                    if lines[index][:1] == ["SIZE"] and self.site_width is None:
                        self.site_width = float(lines[index][1])
                    index += 1
            elif words[:1] == ["MACRO"] and len(words) == 2:
                index = self.macro(lines, index, words[1])
            index += 1

    def layer(self, lines, index, name):
        layer = {"type": None, "width": None}
        index += 1
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
                layer["width"] = float(words[1])
            index += 1
        self.layers[name] = layer
        return index

    def via(self, lines, index, name):
        rects = []
        layer = None
        index += 1
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(value) for value in words[1:5])))
            index += 1
        self.vias[name] = rects
        return index

    def macro(self, lines, index, name):
        master = {"class": "", "size": (0.0, 0.0), "pins": {}, "shapes": []}
        pin = None
        layer = None
        index += 1
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["CLASS"]:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["SIZE"]:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[:1] == ["OBS"]:
                pin = None
            elif words[:1] == ["DIRECTION"] and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[:1] == ["USE"] and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                master["shapes"].append((layer, *(float(value) for value in words[1:5])))
            index += 1
        self.masters[name] = master
        return index


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def def_name(text):
    return text.replace("\\", "")


def transform(rect, place, size):
    """A master's rect on the die, for a component placed at (x, y) with an orientation."""
    x0, y0, x1, y1 = rect
    x, y, orient = place
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    if orient == "N":
        moved = [(px, py) for px, py in corners]
    elif orient == "S":
        moved = [(width - px, height - py) for px, py in corners]
    elif orient == "FN":
        moved = [(width - px, py) for px, py in corners]
    elif orient == "FS":
        moved = [(px, height - py) for px, py in corners]
    elif orient == "W":
        moved = [(height - py, px) for px, py in corners]
    elif orient == "E":
        moved = [(py, width - px) for px, py in corners]
    elif orient == "FW":
        moved = [(py, px) for px, py in corners]
    else:
        moved = [(height - py, width - px) for px, py in corners]
    xs = [x + px for px, _ in moved]
    ys = [y + py for _, py in moved]
    return (min(xs), min(ys), max(xs), max(ys))


class Layout:
    """The parts of a DEF that the rules need, with every length in database units."""

    def __init__(self, path, lef, damage=None, damage_net=None):
        self.lef = lef
        self.damage = damage
        self.damage_net = damage_net
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.vias = {}
        self.ndr_widths = {}
        self.nets = {}
        self.shapes = defaultdict(list)
        self.metal5 = []
        self.read(path)

    def um(self, value):
        return int(round(value * self.units))

    def read(self, path):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    words = text.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in tokens_of(text) if re.fullmatch(r"-?\d+", word)]
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif words[0] in ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "FILLS"):
                        section = words[0]
                    continue
                if text.startswith("END " + section):
                    if section == "COMPONENTS":
                        self.components_done()
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.statement(section, " ".join(statement))
                    statement = []

    def statement(self, section, text):
        if not text.startswith("-"):
            return
        words = tokens_of(text[1:])
        if section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "VIAS":
            self.via(words)
        elif section == "NONDEFAULTRULES":
            self.ndr(words)
        elif section == "SPECIALNETS":
            self.net(words, special=True)
        elif section == "NETS":
            self.net(words, special=False)
        elif section == "FILLS":
            self.fill(words)

    def component(self, words):
        name, master = def_name(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = {"master": master, "place": place}

    def components_done(self):
        if self.damage == "neighbour":
            self.place_neighbour()
        for name, component in self.components.items():
            master = self.lef.masters.get(component["master"])
            if master is None or component["place"] is None:
                continue
            for layer, *rect in master["shapes"]:
                if layer == RESERVED_LAYER:
                    box = self.box(name, [self.um(value) for value in rect])
                    self.metal5.append(("cell " + name, box))

    def size(self, name):
        master = self.lef.masters.get(self.components[name]["master"])
        width, height = master["size"] if master else (0.0, 0.0)
        return self.um(width), self.um(height)

    def box(self, name, rect=None):
        width, height = self.size(name)
        return transform(rect or (0, 0, width, height), self.components[name]["place"], (width, height))

    def place_neighbour(self):
        flops = sorted(name for name, component in self.components.items()
                       if component["place"] and "SCD" in self.lef.masters.get(component["master"], {}).get("pins", {}))
        if not flops:
            raise SystemExit("the damage neighbour found no scan flop")
        x, y, orient = self.components[flops[0]]["place"]
        self.components["fault_neighbour"] = {"master": "sg13g2_buf_1", "place": (self.box(flops[0])[2], y, orient)}
        print("damaged copy: fault_neighbour (sg13g2_buf_1) placed against the east side of %s" % flops[0])

    def pin(self, words):
        name = def_name(words[0])
        rects = []
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                rects.append((words[index + 1], [int(words[index + offset]) for offset in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        for layer, rect in rects:
            if place and layer == RESERVED_LAYER:
                self.metal5.append(("pin " + name, transform(rect, place, (0, 0))))

    def via(self, words):
        name = words[0]
        fields = {}
        rects = []
        index = 1
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    rects.append((words[index + 2], *(int(words[index + offset]) for offset in (4, 5, 8, 9))))
                    index += 11
                    continue
                values = []
                index += 2
                while index < len(words) and words[index] not in ("+", ";"):
                    values.append(words[index])
                    index += 1
                fields[key] = values
                continue
            index += 1
        if "VIARULE" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            rects.append((cut, origin_x - width // 2, origin_y - height // 2, origin_x + width // 2, origin_y + height // 2))
            rects.append((bottom, origin_x + offset[0] - width // 2 - bottom_x, origin_y + offset[1] - height // 2 - bottom_y,
                          origin_x + offset[0] + width // 2 + bottom_x, origin_y + offset[1] + height // 2 + bottom_y))
            rects.append((top, origin_x + offset[2] - width // 2 - top_x, origin_y + offset[3] - height // 2 - top_y,
                          origin_x + offset[2] + width // 2 + top_x, origin_y + offset[3] + height // 2 + top_y))
        self.vias[name] = rects

    def ndr(self, words):
        name = words[0]
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.ndr_widths[name] = widths

    def via_rects(self, name):
        if name in self.vias:
            return self.vias[name]
        rects = [(layer, *(self.um(value) for value in rect)) for layer, *rect in self.lef.vias.get(name, [])]
        self.vias[name] = rects
        return rects

    def via_layers(self, name):
        return [rect[0] for rect in self.via_rects(name)]

    def cut_of(self, name):
        for layer in self.via_layers(name):
            if self.lef.layers.get(layer, {}).get("type") == "CUT":
                return layer
        return None

    def fill(self, words):
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
                while index < len(words) and words[index] != "-" and words[index] != "LAYER":
                    if words[index] == "RECT" and layer == RESERVED_LAYER:
                        values = [int(words[index + offset]) for offset in (2, 3, 6, 7)]
                        self.metal5.append(("fill", tuple(values)))
                    index += 1
                continue
            index += 1

    def net(self, words, special):
        name = def_name(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                close = words.index(")", index)
                if close == index + 3:
                    connections.append((def_name(words[index + 1]), def_name(words[index + 2])))
                index = close + 1
            else:
                index += 1
        ndr = None
        for position in range(index, len(words) - 1):
            if words[position] == "NONDEFAULTRULE":
                ndr = words[position + 1]
        if self.damage == "reserved-track" and not special and name == self.damage_net:
            track = self.reserved_step() * 100
            x = (self.die[0] + self.die[2]) // 2
            words = words[:-1] + tokens_of("NEW %s ( %d %d ) ( %d * ) ;" % (RESERVED_LAYER, x, track, x + self.um(20.0)))
            print("damaged copy: net %s given a %s wire on the reserved track at y = %.2f um" % (
                name, RESERVED_LAYER, track / self.units))
        self.nets.setdefault(name, {"connections": connections, "special": special})
        for kind, layer, shape in self.routes(words, index, special, ndr):
            if not special:
                self.shapes[name].append((kind, layer, shape))
            if kind == "via":
                via_name, (x, y) = layer, shape
                for rect_layer, x0, y0, x1, y1 in self.via_rects(via_name):
                    if rect_layer == RESERVED_LAYER:
                        self.metal5.append(("%s net %s via %s" % ("supply" if special else "signal", name, via_name),
                                            (x + x0, y + y0, x + x1, y + y1)))
            elif layer == RESERVED_LAYER:
                self.metal5.append(("%s net %s" % ("supply" if special else "signal", name), shape))

    def reserved_step(self):
        return self.um(RESERVED_PITCH_UM * RESERVED_PERIOD)

    def routes(self, words, index, special, ndr):
        """Yield ("wire", layer, rect) and ("via", name, (x, y)) for each routing statement of a net."""
        layer = None
        width = 0
        points = []
        extensions = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                index += 2
                taper = False
                width = None
                if special:
                    width = int(words[index])
                    index += 1
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "+", "SHAPE", "MASK"):
                    if words[index] == "TAPER":
                        taper = True
                        index += 1
                    elif words[index] in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                        index += 2
                    elif words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK"):
                        index += 1
                    else:
                        break
                if width is None:
                    default = self.um(self.lef.layers.get(layer, {}).get("width") or 0.0)
                    width = default if taper or ndr is None else self.ndr_widths.get(ndr, {}).get(layer, default)
                points = []
                extensions = []
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON") and special:
                rect_layer = words[index + 2]
                index += 3
                values = []
                while index < len(words) and words[index] == "(":
                    values += [int(value) for value in words[index + 1:index + 3]]
                    index += 4
                yield ("wire", rect_layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                if points:
                    yield ("wire", layer, self.segment(points[-1], (x, y), width, extensions[-1], extension, special))
                points.append((x, y))
                extensions.append(extension)
                index = close + 1
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                previous = points[-1] if points else (0, 0)
                points = [(previous[0] if values[0] == "*" else int(values[0]),
                           previous[1] if values[1] == "*" else int(values[1]))]
                extensions = [None]
                index = close + 1
                continue
            if word == "RECT" and points:
                values = [int(value) for value in words[index + 2:index + 7] if re.fullmatch(r"-?\d+", value)]
                x, y = points[-1]
                yield ("wire", layer, (x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
                continue
            if points and (word in self.vias or word in self.lef.vias):
                x, y = points[-1]
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index + 7 < len(words) and words[index + 1] == "DO":
                    columns, rows = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        yield ("via", word, (x + column * step_x, y + row * step_y))
                layers = [name for name in self.via_layers(word) if self.lef.layers.get(name, {}).get("type") == "ROUTING"]
                if layer in layers and len(layers) == 2:
                    layer = layers[1] if layers[0] == layer else layers[0]
                index += 1
                continue
            index += 1

    @staticmethod
    def segment(start, end, width, start_extension, end_extension, special):
        half = width // 2
        # regular wires reach half a width past their points, special wires end flush
        default = 0 if special else half
        first = default if start_extension is None else start_extension
        last = default if end_extension is None else end_extension
        (x0, y0), (x1, y1) = start, end
        if y0 == y1:
            low, high = (x0 - first, x1 + last) if x0 <= x1 else (x1 - last, x0 + first)
            return (low, y0 - half, high, y0 + half)
        low, high = (y0 - first, y1 + last) if y0 <= y1 else (y1 - last, y0 + first)
        return (x0 - half, low, x0 + half, high)


def inside(rect, box, margin):
    return (rect[0] >= box[0] - margin and rect[1] >= box[1] - margin
            and rect[2] <= box[2] + margin and rect[3] <= box[3] + margin)


class Rules:
    def __init__(self, layout, focus=()):
        self.layout = layout
        self.lef = layout.lef
        self.focus = set(focus)
        self.counts = {}

    def master(self, instance):
        return self.lef.masters.get(self.layout.components.get(instance, {}).get("master"), {"pins": {}, "class": ""})

    def load_kind(self, instance, pin):
        master_name = self.layout.components[instance]["master"]
        pins = self.master(instance)["pins"]
        if self.master(instance)["class"].startswith("BLOCK"):
            return "sink" if pin.endswith("CLK") else "other"
        if "GCLK" in pins:
            return "gate" if pin == "CLK" else "other"
        if BUFFER_PATTERN.match(master_name):
            return "buffer"
        if pin == "CLK" and ("Q" in pins or "Q_N" in pins):
            return "sink"
        return "other"

    def clock_nets(self):
        """Every net from the clock ports through buffers and clock gates, as leaf or tree."""
        layout = self.layout
        by_pin = {}
        for net, data in layout.nets.items():
            if not data["special"]:
                for instance, pin in data["connections"]:
                    by_pin[(instance, pin)] = net
        pending = []
        for port in CLOCK_PORTS:
            if ("PIN", port) not in by_pin:
                raise SystemExit("no net on the clock port %s" % port)
            pending.append(by_pin[("PIN", port)])
        nets = {}
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            kinds = []
            for instance, pin in layout.nets[net]["connections"]:
                if instance not in layout.components:
                    continue
                pins = self.master(instance)["pins"]
                if pins.get(pin, {}).get("direction") == "OUTPUT":
                    continue
                kind = self.load_kind(instance, pin)
                kinds.append(kind)
                if kind in ("buffer", "gate"):
                    pending += [by_pin[(instance, output)] for output, data in pins.items()
                                if data["direction"] == "OUTPUT" and (instance, output) in by_pin]
            is_port = any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in layout.nets[net]["connections"])
            nets[net] = "leaf" if kinds and all(kind == "sink" for kind in kinds) and not is_port else "tree"
        return nets

    def report(self, rule, count, names, text):
        if count <= EXAMPLES or self.focus & set(names):
            print("  rule %d: %s" % (rule, text))

    # rule 1
    def clock_layers(self):
        layout = self.layout
        nets = self.clock_nets()
        tree = sorted(net for net, kind in nets.items() if kind == "tree")
        margin = layout.um(ACCESS_MARGIN_UM)
        violations = 0
        access = 0
        faulty = set()
        for net in tree:
            boxes = [layout.box(instance) for instance, _ in layout.nets[net]["connections"]
                     if instance in layout.components and layout.components[instance]["place"]]
            shapes = layout.shapes.get(net, [])
            if not shapes:
                violations += 1
                faulty.add(net)
                self.report(1, len(faulty), [net], "clock net %s has no wires to judge" % net)
            for kind, name, shape in shapes:
                if kind == "via":
                    cut = layout.cut_of(name)
                    if cut in TREE_CUTS:
                        continue
                    x, y = shape
                    rects = [(x + rect[1], y + rect[2], x + rect[3], y + rect[4]) for rect in layout.via_rects(name)]
                    lower = cut in LOWER_CUTS
                    label = "%s via %s at (%.3f, %.3f)" % (cut, name, x / layout.units, y / layout.units)
                else:
                    if name in TREE_LAYERS:
                        continue
                    rects = [shape]
                    lower = name in LOWER_LAYERS
                    label = "%s wire at (%.3f %.3f %.3f %.3f)" % (name, *(value / layout.units for value in shape))
                if lower and all(any(inside(rect, box, margin) for box in boxes) for rect in rects):
                    access += 1
                    continue
                violations += 1
                if net not in faulty:
                    faulty.add(net)
                    self.report(1, len(faulty), [net], "clock net %s has a %s" % (net, label))
        print("rule 1: %d clock nets, %d leaf nets, %d tree nets; %d shapes of %d tree nets off Metal4 and Metal5, "
              "%d pin access shapes within %.3f um of their cells" % (
                  len(nets), len(nets) - len(tree), len(tree), violations, len(faulty), access, ACCESS_MARGIN_UM))
        self.counts[1] = violations

    # rule 2
    def padding(self):
        layout = self.layout
        room = PADDING_SITES * layout.um(self.lef.site_width)

        def padded(master):
            signals = [pin for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")]
            return "SCD" in master["pins"] or len(signals) >= PADDED_SIGNAL_PINS

        rows = defaultdict(list)
        for name, component in layout.components.items():
            master = self.lef.masters.get(component["master"])
            if component["place"] is None or master is None or master["class"].startswith("BLOCK"):
                continue
            # filler cells may stand in the empty sites, decap and diode cells may not
            if master["class"] == "CORE SPACER" and "decap" not in component["master"]:
                continue
            box = layout.box(name)
            rows[box[1]].append((box[0], box[2], name, padded(master)))
        violations = 0
        checked = 0
        for cells in rows.values():
            cells.sort()
            for position, (left, right, name, needs_room) in enumerate(cells):
                if not needs_room:
                    continue
                checked += 1
                close = [other for other in cells[max(0, position - 4):position] if other[1] > left - room]
                for other in cells[position + 1:]:
                    if other[0] >= right + room:
                        break
                    close.append(other)
                if close:
                    violations += 1
                    names = [other[2] for other in close]
                    text = ", ".join("%s (%s)" % (other, layout.components[other]["master"]) for other in names)
                    self.report(2, violations, names + [name], "%s (%s) has %s within one site" % (
                        name, layout.components[name]["master"], text))
        print("rule 2: %d scan flops and cells of %d or more signal pins, %d without an empty or filler site on each side" % (
            checked, PADDED_SIGNAL_PINS, violations))
        self.counts[2] = violations

    # rule 3
    def reserved_tracks(self):
        layout = self.layout
        step = layout.reserved_step()
        half = layout.um(self.lef.layers[RESERVED_LAYER]["width"]) // 2
        origin, top = layout.die[1], layout.die[3]
        violations = 0
        sources = defaultdict(int)
        for source, (x0, y0, x1, y1) in layout.metal5:
            track = origin + ((y0 - half - origin) // step + 1) * step
            if track - half < y1 and track <= top:
                violations += 1
                sources[source.split()[0]] += 1
                where = " ".join("%.3f" % (value / layout.units) for value in (x0, y0, x1, y1))
                self.report(3, violations, source.split(), "%s at (%s) crosses the reserved track at y = %.2f um" % (
                    source, where, track / layout.units))
        print("rule 3: %d reserved %s tracks every %.2f um, %d shapes on %s, %d on a reserved track (%s)" % (
            (top - origin) // step + 1, RESERVED_LAYER, step / layout.units, len(layout.metal5), RESERVED_LAYER,
            violations, ", ".join("%s %d" % item for item in sorted(sources.items())) or "none"))
        self.counts[3] = violations


def move_to_metal2(layout, rules):
    """Move the Metal4 and Metal5 wires of the clock tree net with the most of them to Metal2."""
    def upper(net):
        return [shape for shape in layout.shapes.get(net, []) if shape[0] == "wire" and shape[1] in TREE_LAYERS]

    tree = [net for net, kind in rules.clock_nets().items() if kind == "tree"]
    net = max(tree, key=lambda net: len(upper(net)))
    moved = upper(net)
    if not moved:
        raise SystemExit("the damage clock-metal2 found no clock wires on Metal4 or Metal5")
    layout.shapes[net] = [("wire", "Metal2", shape[2]) if shape in moved else shape for shape in layout.shapes[net]]
    print("damaged copy: clock net %s moved from Metal4 and Metal5 to Metal2 (%d wires)" % (net, len(moved)))
    return net


def lef_paths():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in MACRO_MASTERS:
        in_platform = os.path.join(platform, master + ".lef")
        paths.append(in_platform if os.path.exists(in_platform) else os.path.join(kit, "sg13g2_sram", "lef", master + ".lef"))
    return paths


def first_routed_net(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        for line in stream:
            words = line.split()
            if words[:1] == ["-"] and not words[1].startswith(("clk", "ring_clk", "VDD", "VSS")):
                return def_name(words[1])
    raise SystemExit("the damage reserved-track found no net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
    parser.add_argument("--damage", choices=["clock-metal2", "neighbour", "reserved-track"],
                        help="check a copy of the layout with this fault, which must fail")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.layout):
        print("FAIL no layout at %s" % arguments.layout)
        return 1
    start = time.time()
    lef = Lef(lef_paths())
    damage_net = first_routed_net(arguments.layout) if arguments.damage == "reserved-track" else None
    layout = Layout(arguments.layout, lef, arguments.damage, damage_net)
    routed = sum(1 for shapes in layout.shapes.values() if shapes)
    print("rule report on %s: %d components, %d nets, %d with wires" % (
        os.path.basename(arguments.layout), len(layout.components), len(layout.nets), routed))

    focus = {"fault_neighbour"} if arguments.damage == "neighbour" else {damage_net} if damage_net else set()
    rules = Rules(layout, focus)
    if routed == 0:
        print("rule 1: FAIL no net of the layout is routed, so the clock layers cannot be judged")
    else:
        if arguments.damage == "clock-metal2":
            rules.focus.add(move_to_metal2(layout, rules))
        rules.clock_layers()
    rules.padding()
    rules.reserved_tracks()
    counts = [str(rules.counts[rule]) if rule in rules.counts else "not judged" for rule in (1, 2, 3)]
    passed = len(rules.counts) == 3 and sum(rules.counts.values()) == 0
    print("rule report: %s, violations rule 1 %s, rule 2 %s, rule 3 %s (%.0f s)" % (
        "PASS" if passed else "FAIL", *counts, time.time() - start))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
