#!/usr/bin/env python3
"""Hold the spare cells of the ECO layout to their list, their ties, their reach and their box, the used spares
to the used list, and the spare sites of a placed base to their blockages, their box and their reach."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

from rule_report import Lef, def_name, lef_paths, tokens_of

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "galangal_rfi", "settings.tcl")
SPARE_DIR = os.path.join(ROOT, "build", "eco", "spare_cells")

HEADER = ["group", "instance", "master", "x_um", "y_um", "orient"]
USED_HEADER = ["group", "instance", "master", "function", "pins"]
GROUP_CELLS = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_nand2_1": 4,
    "sg13g2_nor2_1": 4,
    "sg13g2_inv_1": 4,
    "sg13g2_mux2_1": 2,
    "sg13g2_a21oi_1": 2,
    "sg13g2_o21ai_1": 2,
    "sg13g2_xor2_1": 1,
    "sg13g2_buf_4": 2,
    "sg13g2_antennanp": 2,
}
TIE = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"
TIE_LOADS = 8
DIODE = "sg13g2_antennanp"
DIODE_PIN = "A"
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
EXAMPLES = 10
DAMAGES = ["missing-group", "short-kind", "far-cell", "untied-input", "driven-output", "unlisted", "wide-group"]
USED_DAMAGES = ["changed-used-pin", "dropped-used-row"]
SITE_DAMAGES = ["dropped-site", "filled-site"]


def setting(path, name, default):
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+%s\s+(\{[^}]*\}|\S+)" % name, line)
                if match:
                    return match.group(1).strip("{}\"")
    except OSError:
        pass
    return default


def spare_prefix(path):
    return setting(path, "spare_prefix", "spare_")


def group_number(text):
    match = re.fullmatch(r"g?0*(\d+)", text)
    return int(match.group(1)) if match else text


class Layout:
    """Components, placements, net connections and blockages of a DEF; wires are skipped."""

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.nets = {}
        self.blockages = []
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        sections = []
        net = None
        in_connections = False
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    words = text.split()
                    if words[:1] == ["UNITS"]:
                        self.units = int(words[3])
                    elif words[:1] in (["COMPONENTS"], ["NETS"], ["BLOCKAGES"]):
                        section = words[0]
                        sections.append(section)
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                if section in ("COMPONENTS", "BLOCKAGES"):
                    statement.append(text)
                    if text.endswith(";"):
                        words = tokens_of(" ".join(statement))
                        if section == "COMPONENTS":
                            self.component(words)
                        else:
                            self.blockage(words)
                        statement = []
                    continue
                # connections come before the first '+' of a net, routing after it
                words = tokens_of(text)
                if words[:1] == ["-"] and net is None:
                    net = def_name(words[1])
                    self.nets[net] = []
                    in_connections = True
                    words = words[2:]
                if in_connections:
                    index = 0
                    while index < len(words):
                        if words[index] in ("+", ";"):
                            in_connections = False
                            break
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            self.nets[net].append((def_name(words[index + 1]), def_name(words[index + 2])))
                            index += 4
                            continue
                        raise ValueError("net %s: cannot read '%s'" % (net, text))
                if text.endswith(";"):
                    net = None
                    in_connections = False
        if section is not None:
            raise ValueError("the file ends inside %s" % section)
        if self.units is None or "COMPONENTS" not in sections or "NETS" not in sections:
            raise ValueError("no UNITS line, COMPONENTS or NETS")

    def blockage(self, words):
        if words[:1] != ["-"] or "RECT" not in words:
            return
        index = words.index("RECT")
        rect = tuple(int(words[index + offset]) for offset in (2, 3, 6, 7))
        layer = words[2] if words[1] == "LAYER" else None
        self.blockages.append((words[1], layer, rect))

    def component(self, words):
        if words[:1] != ["-"]:
            return
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[def_name(words[1])] = {"master": words[2], "place": place}


class Checker:
    def __init__(self, layout, lef, rows, prefix, reach, box_limit=40.0, used=None):
        self.layout = layout
        self.lef = lef
        self.prefix = prefix
        self.reach = reach
        self.box_limit = box_limit
        self.faults = 0
        self.listed = {row["instance"]: row for row in rows}
        # without a used list every spare is held to its ties
        self.used_given = used is not None
        self.used = {row["instance"]: row for row in used or []}
        self.spares = {name for name in layout.components if name.startswith(prefix)}
        # an unlisted cell joins the listed group of its name's number
        spelling = {group_number(row["group"].replace(prefix, "")): row["group"] for row in rows}
        self.groups = defaultdict(list)
        for name in sorted(self.spares):
            if name in self.listed:
                group = self.listed[name]["group"]
            else:
                group = self.name_group(name)
                group = group and spelling.get(group_number(group), group)
            if group is not None:
                self.groups[group].append(name)
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def ok(self, text):
        print("ok   " + text)

    def fail(self, text):
        self.faults += 1
        print("FAIL " + text)

    def fail_all(self, texts, summary):
        for text in texts[:EXAMPLES]:
            self.fail(text)
        if len(texts) > EXAMPLES:
            self.faults += len(texts) - EXAMPLES - 1
            self.fail("%d more %s" % (len(texts) - EXAMPLES, summary))

    def name_group(self, name):
        match = re.match(re.escape(self.prefix) + r"(g\d+)_", name)
        return match.group(1) if match else None

    def master(self, instance):
        return self.lef.masters[self.layout.components[instance]["master"]]

    def pins(self, instance, direction):
        return sorted(pin for pin, data in self.master(instance)["pins"].items()
                      if data["direction"] == direction and data["use"] not in ("POWER", "GROUND"))

    def um(self, value):
        return value / self.layout.units

    def box(self, instance):
        component = self.layout.components[instance]
        width, height = self.master(instance)["size"]
        x, y, orient = component["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)

    def is_standard(self, master):
        kind = self.lef.masters[master]["class"]
        return kind.startswith("CORE") and kind != "CORE SPACER"

    def inputs(self, instance):
        if self.layout.components[instance]["master"] == DIODE:
            return []
        return self.pins(instance, "INPUT")

    # masters and placement
    def masters_known(self):
        unknown = sorted({component["master"] for component in self.layout.components.values()
                          if component["master"] not in self.lef.masters})
        if unknown:
            self.fail("%d masters of the layout are not in the LEF, such as %s" % (len(unknown), unknown[0]))
            return False
        unplaced = sorted(name for name in self.spares if self.layout.components[name]["place"] is None)
        self.fail_all(["%s is not placed" % name for name in unplaced], "spare cells not placed")
        for name in unplaced:
            self.spares.discard(name)
            for members in self.groups.values():
                if name in members:
                    members.remove(name)
        return True

    # the list against the layout
    def list_agrees(self):
        faults = []
        present = [name for name in self.listed if name in self.layout.components]
        for name in present:
            row = self.listed[name]
            component = self.layout.components[name]
            if component["master"] != row["master"]:
                faults.append("%s is %s in the list and %s in the layout" % (name, row["master"], component["master"]))
                continue
            if component["place"] is None:
                continue
            x, y, orient = component["place"]
            wanted = (round(row["x_um"] * self.layout.units), round(row["y_um"] * self.layout.units), row["orient"])
            if (x, y, orient) != wanted:
                faults.append("%s at (%.3f, %.3f) %s in the list and at (%.3f, %.3f) %s in the layout" % (
                    name, row["x_um"], row["y_um"], row["orient"], self.um(x), self.um(y), orient))
            group = self.name_group(name)
            if group is not None and group_number(group[1:]) != group_number(row["group"].replace(self.prefix, "")):
                faults.append("%s is in group %s by the list and %s by its name" % (name, row["group"], group))
        self.fail_all(faults, "listed spare cells differ from the layout")
        unlisted = sorted(self.spares - set(self.listed))
        self.fail_all(["%s (%s) carries the prefix %s but is not in the list" % (
            name, self.layout.components[name]["master"], self.prefix) for name in unlisted],
            "prefixed cells not in the list")
        if not faults and not unlisted:
            self.ok("%d of %d listed spare cells in the layout, masters and places as listed; no other cell carries "
                    "the prefix %s" % (len(present), len(self.listed), self.prefix))

    # groups and their kinds
    def group_contents(self):
        listed_groups = defaultdict(list)
        for name, row in self.listed.items():
            listed_groups[row["group"]].append(name)
        missing = sorted(group for group in listed_groups if not self.groups.get(group))
        for group in missing:
            self.fail("group %s of the list is missing from the layout (%d cells listed, none placed)" % (
                group, len(listed_groups[group])))
        absent = sorted(name for group, names in listed_groups.items() if group not in missing
                        for name in names if name not in self.layout.components)
        self.fail_all(["%s of group %s is listed but not in the layout" % (name, self.listed[name]["group"])
                       for name in absent], "listed spare cells not in the layout")

        short = []
        ties_short = []
        for group, members in sorted(self.groups.items()):
            counts = Counter(self.layout.components[name]["master"] for name in members)
            for master, wanted in GROUP_CELLS.items():
                if counts[master] < wanted:
                    short.append("group %s is short of %s: %d of %d" % (group, master, counts[master], wanted))
            tied = sum(len(self.inputs(name)) for name in members)
            if counts[TIE] < math.ceil(tied / TIE_LOADS):
                ties_short.append("group %s is short of %s: %d for %d tied inputs, at least %d wanted" % (
                    group, TIE, counts[TIE], tied, math.ceil(tied / TIE_LOADS)))
        self.fail_all(short + ties_short, "kinds short in a group")
        if not missing and not absent and not short and not ties_short:
            self.ok("%d groups of the list in the layout, none short of a kind" % len(listed_groups))

    # ties and open outputs
    def connections(self):
        group_of = {name: group for group, members in self.groups.items() for name in members}
        unused = sorted(name for name in group_of if name not in self.used)

        def unlisted(name):
            return "; %s is connected but not in the used list" % name if self.used_given else ""

        untied = []
        tied = 0
        for name in unused:
            for pin in self.inputs(name):
                net = self.pin_net.get((name, pin))
                if net is None:
                    untied.append("spare input %s %s is not on a tie net of its group: on no net" % (name, pin))
                    continue
                drivers = [(instance, port) for instance, port in self.layout.nets[net] if instance == "PIN"
                           or instance in self.layout.components and port in self.pins(instance, "OUTPUT")]
                tie = drivers[0][0] if len(drivers) == 1 else None
                if (tie is None or self.layout.components[tie]["master"] != TIE
                        or group_of.get(tie) != group_of[name]):
                    text = ", ".join("%s %s" % driver for driver in drivers) or "nothing"
                    untied.append("spare input %s %s is not on a tie net of its group: net %s is driven by %s%s" % (
                        name, pin, net, text, unlisted(name)))
                    continue
                tied += 1
        self.fail_all(untied, "spare inputs not on a tie net")
        if not untied:
            self.ok("%d spare inputs%s, each on a net driven by a tie cell of its group" % (
                tied, " outside the used list" if self.used_given else ""))

        overloaded = []
        ties = 0
        for name in sorted(group_of):
            if self.layout.components[name]["master"] != TIE:
                continue
            ties += 1
            # the loads of a used tie are the change's own, held by the used list
            used_tie = name in self.used
            net = self.pin_net.get((name, TIE_OUTPUT))
            loads = [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if (instance, pin) != (name, TIE_OUTPUT)]
            # an antenna diode that the router added to a tie net is not counted as foreign
            foreign = [load for load in loads if group_of.get(load[0]) != group_of[name] and not (
                load[0] in self.layout.components and self.master(load[0])["class"] == "CORE ANTENNACELL")]
            if len(loads) > TIE_LOADS:
                overloaded.append("tie %s drives %d inputs on net %s, at most %d wanted" % (name, len(loads), net, TIE_LOADS))
            if foreign and not used_tie:
                overloaded.append("tie %s drives %s %s on net %s, which is not a spare of group %s" % (
                    name, *foreign[0], net, group_of[name]))
        self.fail_all(overloaded, "ties with too many or foreign loads")
        if not overloaded:
            self.ok("%d tie cells, each with at most %d loads, all in its own group" % (ties, TIE_LOADS))

        driving = []
        outputs = 0
        for name in unused:
            master = self.layout.components[name]["master"]
            pins = [(pin, "output") for pin in self.pins(name, "OUTPUT") if master != TIE]
            if master == DIODE:
                pins.append((DIODE_PIN, "diode pin"))
            for pin, kind in pins:
                outputs += 1
                net = self.pin_net.get((name, pin))
                others = [connection for connection in self.layout.nets.get(net, []) if connection != (name, pin)]
                if others:
                    driving.append("spare %s %s %s drives net %s with %d other pins, such as %s %s%s" % (
                        kind, name, pin, net, len(others), *others[0], unlisted(name)))
        self.fail_all(driving, "spare outputs on a net")
        if not driving:
            self.ok("%d spare outputs and diode pins%s, none on a net with another pin" % (
                outputs, " outside the used list" if self.used_given else ""))

    # used spares, each pin on the net that the used list gives
    def used_cells(self):
        faults = []
        pins = 0
        kinds = Counter()
        for name, row in sorted(self.used.items()):
            if name not in self.layout.components:
                faults.append("used spare %s of the used list is not in the layout" % name)
                continue
            if name not in self.spares:
                faults.append("used spare %s of the used list is not a placed spare cell (prefix %s)" % (name, self.prefix))
                continue
            master = self.layout.components[name]["master"]
            if row["master"] != master:
                faults.append("used spare %s is %s in the used list and %s in the layout" % (name, row["master"], master))
                continue
            group = self.listed.get(name, {}).get("group")
            if group is not None and group_number(row["group"].replace(self.prefix, "")) != group_number(
                    group.replace(self.prefix, "")):
                faults.append("used spare %s is in group %s by the used list and %s by the spare list" % (
                    name, row["group"], group))
            signals = {pin: data["direction"] for pin, data in self.master(name)["pins"].items()
                       if data["use"] not in ("POWER", "GROUND")}
            for pin in sorted(set(row["pins"]) - set(signals)):
                faults.append("used spare %s (%s) has no pin %s, which the used list gives" % (name, master, pin))
            for pin, direction in sorted(signals.items()):
                net = self.pin_net.get((name, pin))
                wanted = row["pins"].get(pin)
                if wanted is not None:
                    if net != wanted:
                        faults.append("used spare %s pin %s is on %s, the used list gives net %s" % (
                            name, pin, "net " + net if net else "no net", wanted))
                    else:
                        pins += 1
                    continue
                others = [connection for connection in self.layout.nets.get(net, []) if connection != (name, pin)]
                if direction == "OUTPUT" and others:
                    faults.append("used spare %s output %s drives net %s, which the used list does not give" % (
                        name, pin, net))
                elif direction != "OUTPUT" and net is not None:
                    faults.append("used spare %s input %s is on net %s, which the used list does not give" % (
                        name, pin, net))
                elif direction != "OUTPUT":
                    faults.append("used spare %s input %s is on no net, and the used list does not give it" % (name, pin))
            kinds[master] += 1
        self.fail_all(faults, "used spares differ from the used list")
        if not faults:
            text = ", ".join("%d %s" % (count, master) for master, count in sorted(kinds.items()))
            self.ok("%d used spares (%s), %d pins each on the net that the used list gives, no other pin connected" % (
                len(self.used), text or "none", pins))

    # reach of the groups
    def centres(self):
        centres = {}
        for group, members in self.groups.items():
            boxes = [self.box(name) for name in members]
            if boxes:
                centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        return centres

    def distances(self, centres):
        """Each standard cell's distance to its nearest group and to the next one."""
        points = sorted(centres.items())
        cells = []
        for name, component in self.layout.components.items():
            if name in self.spares or component["place"] is None or not self.is_standard(component["master"]):
                continue
            box = self.box(name)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            best = (math.inf, None)
            second = (math.inf, None)
            for group, (group_x, group_y) in points:
                distance = abs(x - group_x) + abs(y - group_y)
                if distance < best[0]:
                    best, second = (distance, group), best
                elif distance < second[0]:
                    second = (distance, group)
            cells.append((name, best, second))
        return cells

    def reach_rule(self):
        centres = self.centres()
        if not centres:
            self.fail("no spare group in the layout, so every standard cell is out of reach")
            return
        cells = self.distances(centres)
        far = [cell for cell in cells if cell[1][0] > self.reach]
        worst = max(cells, key=lambda cell: cell[1][0])
        text = "standard cells more than %.0f um from every spare group; worst %s (%s) at %.1f um from %s" % (
            self.reach, worst[0], self.layout.components[worst[0]]["master"], worst[1][0], worst[1][1])
        if far:
            self.fail("%d of %d %s" % (len(far), len(cells), text))
        else:
            self.ok("0 of %d %s" % (len(cells), text))

    def extent(self, members):
        boxes = [self.box(name) for name in members]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    # every group within a box of the limit
    def box_rule(self):
        sizes = []
        for group, members in sorted(self.groups.items()):
            if members:
                x0, y0, x1, y1 = self.extent(members)
                sizes.append((group, x1 - x0, y1 - y0))
        if not sizes:
            return
        limit = self.box_limit + 1e-6
        wide = [size for size in sizes if size[1] > limit or size[2] > limit]
        self.fail_all(["group %s spans %.2f x %.2f um, beyond the %.0f x %.0f um box" % (
            group, width, height, self.box_limit, self.box_limit) for group, width, height in wide],
            "groups beyond the box")
        if not wide:
            widest = max(sizes, key=lambda size: size[1])
            tallest = max(sizes, key=lambda size: size[2])
            self.ok("%d groups, each within a %.0f x %.0f um box; widest %.2f um (%s), tallest %.2f um (%s)" % (
                len(sizes), self.box_limit, self.box_limit, widest[1], widest[0], tallest[2], tallest[0]))

    def figures(self):
        area = defaultdict(float)
        for name, component in self.layout.components.items():
            if component["place"] is None or not self.is_standard(component["master"]):
                continue
            width, height = self.lef.masters[component["master"]]["size"]
            area["spare" if name in self.spares else "design"] += width * height
        ties = sum(1 for name in self.spares if self.layout.components[name]["master"] == TIE)
        total = area["spare"] + area["design"]
        share = 100.0 * area["spare"] / total if total else 0.0
        print("spares: %d groups, %d spare cells%s, %.1f um2 spare cell area, %d tie cells, "
              "%.2f%% of %.1f um2 standard-cell area" % (
                  len([group for group in self.groups.values() if group]), len(self.spares),
                  " of which %d used" % len(self.used) if self.used_given else "", area["spare"], ties, share, total))

    def run(self):
        if not self.masters_known():
            return
        self.list_agrees()
        self.group_contents()
        self.connections()
        if self.used_given:
            self.used_cells()
        self.reach_rule()
        self.box_rule()
        self.figures()


class Sites(Checker):
    """The spare sites that a placed base reserves: blockages, box size, empty boxes and reach."""

    def __init__(self, layout, lef, prefix, reach, box_limit, layers):
        super().__init__(layout, lef, [], prefix, reach, box_limit)
        self.layers = layers
        self.sites = [rect for kind, layer, rect in layout.blockages if kind == "PLACEMENT"]

    def centres(self):
        return {"(%.1f, %.1f)" % (self.um(rect[0] + rect[2]) / 2, self.um(rect[1] + rect[3]) / 2):
                (self.um(rect[0] + rect[2]) / 2, self.um(rect[1] + rect[3]) / 2) for rect in self.sites}

    def reservations(self):
        if not self.sites:
            self.fail("the layout reserves no spare site (no placement blockage)")
            return False
        obstructed = defaultdict(set)
        for kind, layer, rect in self.layout.blockages:
            if kind == "LAYER":
                obstructed[layer].add(rect)
        bare = ["the site at (%.2f, %.2f) um has no %s obstruction over its box" % (
            self.um(rect[0]), self.um(rect[1]), layer) for rect in self.sites for layer in self.layers
            if rect not in obstructed[layer]]
        self.fail_all(bare, "sites without an obstruction")
        if not bare:
            self.ok("%d reserved sites, each a placement blockage with obstructions on %s over the same box" % (
                len(self.sites), ", ".join(self.layers)))
        limit = self.box_limit + 1e-6
        large = ["the site at (%.2f, %.2f) um is %.2f x %.2f um, beyond the %.0f x %.0f um box" % (
            self.um(rect[0]), self.um(rect[1]), self.um(rect[2] - rect[0]), self.um(rect[3] - rect[1]),
            self.box_limit, self.box_limit) for rect in self.sites
            if self.um(rect[2] - rect[0]) > limit or self.um(rect[3] - rect[1]) > limit]
        self.fail_all(large, "sites beyond the box")
        if not large:
            sizes = sorted({(self.um(rect[2] - rect[0]), self.um(rect[3] - rect[1])) for rect in self.sites})
            self.ok("every site within a %.0f x %.0f um box: %s um" % (
                self.box_limit, self.box_limit, ", ".join("%.2f x %.2f" % size for size in sizes)))
        return True

    def empty(self):
        inside = []
        cells = 0
        for name, component in self.layout.components.items():
            if component["place"] is None or not self.is_standard(component["master"]):
                continue
            cells += 1
            x0, y0, x1, y1 = self.box(name)
            for rect in self.sites:
                if (x0 < self.um(rect[2]) - 1e-6 and x1 > self.um(rect[0]) + 1e-6 and y0 < self.um(rect[3]) - 1e-6
                        and y1 > self.um(rect[1]) + 1e-6):
                    inside.append("%s (%s) stands in the reserved site at (%.2f, %.2f) um" % (
                        name, component["master"], self.um(rect[0]), self.um(rect[1])))
                    break
        self.fail_all(inside, "cells in reserved sites")
        if not inside:
            self.ok("none of %d standard cells in a reserved site" % cells)

    def reach_rule(self):
        cells = self.distances(self.centres())
        far = [cell for cell in cells if cell[1][0] > self.reach]
        worst = max(cells, key=lambda cell: cell[1][0])
        text = "standard cells more than %.0f um from every reserved site centre; worst %s (%s) at %.1f um from %s" % (
            self.reach, worst[0], self.layout.components[worst[0]]["master"], worst[1][0], worst[1][1])
        (self.fail if far else self.ok)("%d of %d %s" % (len(far), len(cells), text))

    def run(self):
        if not self.masters_known() or not self.reservations():
            return
        self.empty()
        self.reach_rule()


def read_list(path):
    """Rows of the spare list and the faults of its lines."""
    rows = []
    faults = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            return [], ["%s: header %s, wanted %s" % (path, ",".join(header or []) or "missing", ",".join(HEADER))]
        seen = set()
        for line, fields in enumerate(reader, start=2):
            if not fields:
                continue
            fields = [field.strip() for field in fields]
            try:
                if len(fields) != len(HEADER):
                    raise ValueError("%d fields" % len(fields))
                row = dict(zip(HEADER, fields))
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
                row["orient"] = ORIENTATIONS.get(row["orient"], row["orient"])
                if row["orient"] not in ORIENTATIONS.values():
                    raise ValueError("orientation %s" % row["orient"])
                if not row["group"] or not row["instance"] or not row["master"]:
                    raise ValueError("an empty field")
            except ValueError as error:
                faults.append("%s line %d cannot be read (%s): %s" % (path, line, error, ",".join(fields)))
                continue
            if row["instance"] in seen:
                faults.append("%s line %d lists %s a second time" % (path, line, row["instance"]))
                continue
            seen.add(row["instance"])
            rows.append(row)
    if not rows and not faults:
        faults.append("%s lists no spare cell" % path)
    return rows, faults


def read_used(path):
    """Rows of the used list, each with its pins as a map of pin to net, and the faults of its lines."""
    rows = []
    faults = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != USED_HEADER:
            return [], ["%s: header %s, wanted %s" % (path, ",".join(header or []) or "missing", ",".join(USED_HEADER))]
        seen = set()
        for line, fields in enumerate(reader, start=2):
            if not fields:
                continue
            fields = [field.strip() for field in fields]
            if len(fields) != len(USED_HEADER) or not all(fields[:3]):
                faults.append("%s line %d cannot be read (%d fields, group, instance and master wanted): %s" % (
                    path, line, len(fields), ",".join(fields)))
                continue
            row = dict(zip(USED_HEADER, fields))
            row["pins"] = {}
            for pair in fields[4].split():
                pin, _, net = pair.partition("=")
                if not pin or not net or pin in row["pins"]:
                    faults.append("%s line %d: cannot read the pin %s of %s" % (path, line, pair, row["instance"]))
                    continue
                row["pins"][pin] = def_name(net)
            if row["instance"] in seen:
                faults.append("%s line %d lists %s a second time" % (path, line, row["instance"]))
                continue
            seen.add(row["instance"])
            rows.append(row)
    return rows, faults


def write_used(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(USED_HEADER)
        for row in rows:
            writer.writerow([row["group"], row["instance"], row["master"], row["function"],
                             " ".join("%s=%s" % pin for pin in row["pins"].items())])


def write_list(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADER)
        for row in rows:
            writer.writerow([row["group"], row["instance"], row["master"], "%.3f" % row["x_um"], "%.3f" % row["y_um"],
                             row["orient"]])


def write_def(source, target, removed, unhooked=(), joined=None, moved=None, dropped=()):
    """Copy a DEF without the removed components, their connections, the unhooked pins and the dropped
    blockage rects; joined is (net, instance, pin), a connection added to that net, and moved gives
    components new places."""
    unhooked = set(unhooked)
    moved = moved or {}

    def keep(match):
        instance, pin = def_name(match.group(1)), match.group(2)
        return "" if instance in removed or (instance, pin) in unhooked else match.group(0)

    section = None
    statement = []
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:1] in (["COMPONENTS"], ["NETS"], ["BLOCKAGES"]):
                    section = words[0]
                    statement = []
                    out.write(line)
                    continue
                out.write(line)
                continue
            if text.startswith("END " + section):
                section = None
                out.write(line)
                continue
            statement.append(line)
            if not text.endswith(";"):
                continue
            body = "".join(statement)
            statement = []
            words = tokens_of(body)
            if section == "BLOCKAGES":
                if "RECT" in words:
                    index = words.index("RECT")
                    if tuple(int(words[index + offset]) for offset in (2, 3, 6, 7)) in dropped:
                        continue
                out.write(body)
                continue
            if section == "COMPONENTS":
                if words[:1] == ["-"] and def_name(words[1]) in removed:
                    continue
                if words[:1] == ["-"] and def_name(words[1]) in moved:
                    place = moved[def_name(words[1])]
                    body = re.sub(r"(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)",
                                  lambda match: "%s ( %d %d )" % (match.group(1), *place), body)
                out.write(body)
                continue
            match = re.search(r"\s[+;](\s|$)", body)
            head, tail = body[:match.start()], body[match.start():]
            connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
            head = re.sub(r"\(\s*(\S+)\s+(\S+)\s*\)", keep, head)
            if joined and def_name(words[1]) == joined[0]:
                head += " ( %s %s )" % joined[1:]
            if connections and not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
                continue
            out.write(head + tail)
    fix_counts(target)


def fix_counts(path):
    """Set the counts of COMPONENTS and NETS to the statements that follow them."""
    counts = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section is None and words[:1] in (["COMPONENTS"], ["NETS"], ["BLOCKAGES"]):
                section = words[0]
                counts[section] = 0
            elif section and words[:2] == ["END", section]:
                section = None
            elif section and words[:1] == ["-"]:
                counts[section] += 1
    with open(path) as stream:
        lines = stream.readlines()
    with open(path, "w") as stream:
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] in counts and words[2] == ";":
                line = "%s %d ;\n" % (words[0], counts[words[0]])
            stream.write(line)


def damage(kind, layout, lef, rows, used, prefix, reach, box_limit, work, def_path, list_path):
    """Write a copy of the layout, the list and the used list with one fault; return their paths."""
    checker = Checker(layout, lef, rows, prefix, reach, box_limit, used)
    groups = sorted(group for group, members in checker.groups.items() if members)
    if not groups:
        raise SystemExit("the damage %s found no spare group" % kind)
    # the layout's faults go into a group that the change left alone, so that each fails on its own
    free = [group for group in groups if not set(checker.groups[group]) & set(checker.used)]
    group = (free or groups)[len(free or groups) // 2]
    members = checker.groups[group]
    def_copy = os.path.join(work, "final.%s.def" % kind)
    list_copy = os.path.join(work, "spares.%s.csv" % kind)
    used_copy = os.path.join(work, "spares_used.%s.csv" % kind)
    kept = rows
    kept_used = used

    if kind == "missing-group":
        write_def(def_path, def_copy, set(members))
        text = "the %d cells of group %s taken out of the layout" % (len(members), group)
    elif kind == "short-kind":
        nand = [name for name in members if layout.components[name]["master"] == "sg13g2_nand2_1"]
        if not nand:
            raise SystemExit("the damage short-kind found no sg13g2_nand2_1 in group %s" % group)
        write_def(def_path, def_copy, {nand[0]})
        text = "%s (sg13g2_nand2_1) of group %s taken out of the layout" % (nand[0], group)
    elif kind == "far-cell":
        cells = checker.distances(checker.centres())
        worst = {}
        for name, best, second in cells:
            if best[1] not in worst or second[0] > worst[best[1]][1]:
                worst[best[1]] = (name, second[0], second[1])
        group, (cell, distance, nearest) = max(worst.items(), key=lambda item: item[1][1])
        if distance <= reach:
            raise SystemExit("the damage far-cell found no group whose removal leaves a cell beyond %.0f um" % reach)
        members = checker.groups[group]
        write_def(def_path, def_copy, set(members))
        kept = [row for row in rows if row["instance"] not in members]
        kept_used = used and [row for row in used if row["instance"] not in members]
        text = "group %s (%d cells) taken out of the layout and the list, leaving %s at %.1f um from %s" % (
            group, len(members), cell, distance, nearest)
    elif kind == "untied-input":
        flop = sorted(name for name in members if layout.components[name]["master"] == "sg13g2_sdfrbpq_1")
        name = (flop or members)[0]
        pin = "D" if flop else checker.inputs(name)[0]
        net = checker.pin_net.get((name, pin))
        write_def(def_path, def_copy, set(), unhooked={(name, pin)})
        text = "spare input %s %s taken off net %s" % (name, pin, net)
    elif kind == "driven-output":
        name = sorted(name for name in members if layout.components[name]["master"] == "sg13g2_nand2_1")[0]
        pin = checker.pins(name, "OUTPUT")[0]
        x, y = checker.box(name)[:2]
        nearest = None
        for other, component in layout.components.items():
            if other in checker.spares or component["place"] is None or not checker.is_standard(component["master"]):
                continue
            outputs = [(other, port) for port in checker.pins(other, "OUTPUT") if (other, port) in checker.pin_net]
            if not outputs:
                continue
            box = checker.box(other)
            distance = abs(box[0] - x) + abs(box[1] - y)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, checker.pin_net[outputs[0]])
        write_def(def_path, def_copy, set(), unhooked={(name, pin)}, joined=(nearest[1], name, pin))
        text = "spare output %s %s joined to net %s of the design" % (name, pin, nearest[1])
    elif kind == "wide-group":
        name = sorted(members)[0]
        x, y, orient = layout.components[name]["place"]
        shift = round((box_limit + 10.0) * layout.units)
        write_def(def_path, def_copy, set(), moved={name: (x + shift, y)})
        kept = [dict(row, x_um=row["x_um"] + shift / layout.units) if row["instance"] == name else row for row in rows]
        text = "%s of group %s moved %.0f um east" % (name, group, shift / layout.units)
    elif kind == "unlisted":
        name = members[0]
        kept = [row for row in rows if row["instance"] != name]
        def_copy = def_path
        text = "the row of %s dropped from the list" % name
    elif kind in USED_DAMAGES:
        if not used:
            raise SystemExit("the damage %s needs a used list with a row" % kind)
        flops = [row for row in used if row["master"] == "sg13g2_sdfrbpq_1"] or used
        row = flops[len(flops) // 2]
        def_copy = def_path
        if kind == "changed-used-pin":
            pin = sorted(row["pins"])[0]
            net = row["pins"][pin]
            other = sorted({other for entry in used for other in entry["pins"].values()} - {net})
            if not other:
                raise SystemExit("the damage changed-used-pin found no second net in the used list")
            kept_used = [dict(entry, pins=dict(entry["pins"], **{pin: other[0]})) if entry is row else entry
                         for entry in used]
            text = "used spare %s pin %s moved from net %s to net %s in the used list" % (
                row["instance"], pin, net, other[0])
        else:
            kept_used = [entry for entry in used if entry is not row]
            text = "the used row of %s dropped from the used list" % row["instance"]
    write_list(kept, list_copy)
    if used is None:
        used_copy = None
    else:
        write_used(kept_used, used_copy)
    print("damaged copy: %s, in %s and %s%s" % (text, def_copy, list_copy, "" if used_copy is None else
                                                " with " + used_copy))
    return def_copy, list_copy, used_copy


def damage_sites(kind, layout, lef, prefix, reach, box_limit, layers, work, def_path):
    """Write a copy of a placed base with one fault in its spare sites; return its path."""
    sites = Sites(layout, lef, prefix, reach, box_limit, layers)
    if not sites.sites:
        raise SystemExit("the damage %s found no reserved site" % kind)
    def_copy = os.path.join(work, "sites.%s.def" % kind)
    by_centre = {}
    for rect in sites.sites:
        by_centre["(%.1f, %.1f)" % (sites.um(rect[0] + rect[2]) / 2, sites.um(rect[1] + rect[3]) / 2)] = rect

    if kind == "dropped-site":
        worst = {}
        for name, best, second in sites.distances(sites.centres()):
            if best[1] not in worst or second[0] > worst[best[1]][1]:
                worst[best[1]] = (name, second[0])
        centre, (cell, distance) = max(worst.items(), key=lambda item: item[1][1])
        if distance <= reach:
            raise SystemExit("the damage dropped-site found no site whose removal leaves a cell beyond %.0f um" % reach)
        rect = by_centre[centre]
        write_def(def_path, def_copy, set(), dropped={rect})
        text = "the reserved site at %s um taken out, leaving %s at %.1f um from the next" % (centre, cell, distance)
    elif kind == "filled-site":
        rect = sorted(sites.sites)[len(sites.sites) // 2]
        cells = [(abs(sites.box(name)[0] - sites.um(rect[0])) + abs(sites.box(name)[1] - sites.um(rect[1])), name)
                 for name, component in layout.components.items()
                 if component["place"] is not None and sites.is_standard(component["master"])]
        name = min(cells)[1]
        write_def(def_path, def_copy, set(), moved={name: (rect[0] + round(lef.site_width * layout.units), rect[1])})
        text = "%s moved into the reserved site at (%.2f, %.2f) um" % (name, sites.um(rect[0]), sites.um(rect[1]))
    print("damaged copy: %s, in %s" % (text, def_copy))
    return def_copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default=os.path.join(SPARE_DIR, "final.def"))
    parser.add_argument("--list", default=os.path.join(SPARE_DIR, "spares.csv"))
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF (default: the platform's)")
    parser.add_argument("--prefix", default=spare_prefix(SETTINGS))
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--box", type=float, default=float(setting(SETTINGS, "spare_box_limit", "40.0")),
                        help="um, the side of the box that holds a group")
    parser.add_argument("--sites", action="store_true",
                        help="check the spare sites that a placed base reserves, with no spare list")
    parser.add_argument("--layers", default=setting(SETTINGS, "spare_box_layers", "Metal1 Metal2"),
                        help="layers obstructed over each site")
    parser.add_argument("--used", help="list of the spares that a later ECO used, with the net of each pin")
    parser.add_argument("--damage", choices=DAMAGES + USED_DAMAGES + SITE_DAMAGES,
                        help="check a copy with this fault, which must fail")
    parser.add_argument("--work", default=os.path.join(SPARE_DIR, "checks"), help="folder for damaged copies")
    arguments = parser.parse_args()

    def give_up(text):
        print("FAIL " + text)
        print("spare check: FAIL (1 faults)")
        return 1

    try:
        lef = Lef(arguments.lef or lef_paths())
    except (OSError, ValueError, IndexError) as error:
        return give_up("cannot read the LEF: %s" % error)
    try:
        layout = Layout(arguments.layout)
    except (OSError, ValueError, IndexError) as error:
        return give_up("cannot read the layout %s: %s" % (arguments.layout, error))
    if arguments.sites:
        return check_sites(arguments, lef, layout)
    if arguments.damage in SITE_DAMAGES:
        raise SystemExit("the damage %s is for --sites" % arguments.damage)
    try:
        rows, list_faults = read_list(arguments.list)
    except (OSError, csv.Error, UnicodeDecodeError) as error:
        return give_up("cannot read the spare list %s: %s" % (arguments.list, error))
    used = None
    if arguments.used:
        try:
            used, used_faults = read_used(arguments.used)
        except (OSError, csv.Error, UnicodeDecodeError) as error:
            return give_up("cannot read the used list %s: %s" % (arguments.used, error))
        list_faults += used_faults
    elif arguments.damage in USED_DAMAGES:
        raise SystemExit("the damage %s needs --used" % arguments.damage)

    if arguments.damage:
        work = os.path.realpath(arguments.work)
        inputs = {os.path.dirname(os.path.realpath(path)) for path in (arguments.layout, arguments.list, arguments.used)
                  if path}
        if work in inputs:
            raise SystemExit("the damaged copies must not go to the input's folder %s" % work)
        os.makedirs(work, exist_ok=True)
        def_path, list_path, used_path = damage(arguments.damage, layout, lef, rows, used, arguments.prefix,
                                                arguments.reach, arguments.box, work, arguments.layout, arguments.list)
        if def_path != arguments.layout:
            layout = Layout(def_path)
        rows, list_faults = read_list(list_path)
        if used_path:
            used, used_faults = read_used(used_path)
            list_faults += used_faults
        arguments.layout, arguments.list, arguments.used = def_path, list_path, used_path

    print("spare check on %s with %s%s: prefix %s, reach %.0f um" % (
        arguments.layout, arguments.list, " and the used list " + arguments.used if arguments.used else "",
        arguments.prefix, arguments.reach))
    checker = Checker(layout, lef, rows, arguments.prefix, arguments.reach, arguments.box, used)
    for text in list_faults:
        checker.fail(text)
    checker.run()
    if checker.faults:
        print("spare check: FAIL (%d faults)" % checker.faults)
        return 1
    print("spare check: PASS")
    return 0


def check_sites(arguments, lef, layout):
    layers = arguments.layers.split()
    if arguments.damage:
        if arguments.damage not in SITE_DAMAGES:
            raise SystemExit("the damage %s is not for --sites" % arguments.damage)
        work = os.path.realpath(arguments.work)
        if work == os.path.dirname(os.path.realpath(arguments.layout)):
            raise SystemExit("the damaged copies must not go to the input's folder %s" % work)
        os.makedirs(work, exist_ok=True)
        arguments.layout = damage_sites(arguments.damage, layout, lef, arguments.prefix, arguments.reach, arguments.box,
                                        layers, work, arguments.layout)
        layout = Layout(arguments.layout)
    print("spare site check on %s: reach %.0f um, box %.0f x %.0f um, obstructions on %s" % (
        arguments.layout, arguments.reach, arguments.box, arguments.box, ", ".join(layers)))
    sites = Sites(layout, lef, arguments.prefix, arguments.reach, arguments.box, layers)
    sites.run()
    if sites.faults:
        print("spare site check: FAIL (%d faults)" % sites.faults)
        return 1
    print("spare site check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
