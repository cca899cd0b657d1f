#!/usr/bin/env python3
"""Text digest of a layout: GDS layers and DEF components.

Each GDS layer/datatype gets the number of shapes that the top cell holds when flattened and a
SHA-256 built from the bottom of the hierarchy up. A cell's hash on a layer covers its own shapes
on that layer as sorted text (boxes and box-shaped polygons as boxes, other polygons in KLayout's
normalized point order, paths with width and extensions, texts with string, placement and size),
and the sorted list of its instances of child cells that hold shapes on that layer, each given by
the child's own hash on the layer and the sorted placements (transformation and array steps) of
that child. The top cell's hash is the layer's hash. Cell names, shape and instance order and
properties do not enter it, while any moved, added or removed shape or placement does. The same
flat geometry in another hierarchy hashes differently.
The DEF line holds the count and SHA-256 of the sorted "name master status x y orient" lines
of COMPONENTS, fillers included.
"""

import argparse
import hashlib
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

DEFAULT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
COMPONENTS_KEY = "COMPONENTS"


def sha(text):
    return hashlib.sha256(text.encode()).hexdigest()


def layer_names(path):
    names = {}
    if not path:
        return names
    if not os.path.exists(path):
        sys.exit("layout_digest: no layer properties file %s" % path)
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = (node.findtext("name") or "").strip()
        source = (node.findtext("source") or "").strip()
        if name and re.fullmatch(r"\d+/\d+", source):
            names.setdefault(source, name)
    return names


def box_text(box):
    return "box %d %d %d %d" % (box.left, box.bottom, box.right, box.top)


def shape_text(shape):
    if shape.is_box():
        return box_text(shape.box)
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            return box_text(polygon.bbox())
        return "polygon %s" % polygon
    if shape.is_path():
        return "path %s" % shape.path
    if shape.is_text():
        text = shape.text
        return "text %r %s %d" % (text.string, text.trans, text.size)
    return "other %s" % shape


def placement_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    if instance.is_regular_array():
        return "%s array %s %s %d %d" % (trans, instance.a, instance.b, instance.na, instance.nb)
    return str(trans)


def add_box(layout, top, layer, datatype):
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + 200, centre.y + 200)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print("damaged copy: %s added to %s on %d/%d" % (box_text(box), top.name, layer, datatype))


def gds_digest(path, damage=None):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("layout_digest: %s has %d top cells, %s" % (path, len(tops), " ".join(c.name for c in tops)))
    top = tops[0]
    if damage:
        add_box(layout, top, *damage)
    reached = set(top.called_cells()) | {top.cell_index()}
    layers = {index: "%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # per cell and layer, from the leaves up
    cell_hash = {}
    cell_count = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in reached:
            continue
        cell = layout.cell(cell_index)

        placements = defaultdict(list)
        members = defaultdict(int)
        for instance in cell.each_inst():
            child = instance.cell_index
            placements[child].append(placement_text(instance))
            members[child] += instance.size()
        placement_hash = {child: sha("\n".join(sorted(texts))) for child, texts in placements.items()}

        hashes = {}
        counts = {}
        for layer_index, key in layers.items():
            shapes = cell.shapes(layer_index)
            count = shapes.size()
            own = sha("\n".join(sorted(shape_text(shape) for shape in shapes.each()))) if count else ""
            children = []
            for child, placement in placement_hash.items():
                child_hash = cell_hash[child].get(key)
                if child_hash:
                    children.append("%s %s" % (child_hash, placement))
                    count += cell_count[child][key] * members[child]
            if not count:
                continue
            children.sort()
            hashes[key] = sha("\n".join(["shapes " + own] + children))
            counts[key] = count
        cell_hash[cell_index] = hashes
        cell_count[cell_index] = counts

    top_hash = cell_hash[top.cell_index()]
    top_count = cell_count[top.cell_index()]
    return top.name, {key: (top_count.get(key, 0), top_hash.get(key, sha("empty")))
                      for key in layers.values()}


def def_components(path):
    lines = []
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        else:
            sys.exit("layout_digest: %s has no COMPONENTS" % path)
        statement = []
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            tokens, statement = statement, []
            name, master = tokens[1], tokens[2]
            status, place = "UNPLACED", "- - -"
            for position, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                    status = token
                    place = "%s %s %s" % (tokens[position + 2], tokens[position + 3], tokens[position + 5])
            lines.append("%s %s %s %s" % (name, master, status, place))
    if declared != len(lines):
        sys.exit("layout_digest: %s declares %s components and lists %d" % (path, declared, len(lines)))
    lines.sort()
    return len(lines), sha("\n".join(lines))


def measure(gds, def_file, names, damage=None):
    started = time.time()
    top, layers = gds_digest(gds, damage)
    gds_seconds = time.time() - started
    started = time.time()
    components = def_components(def_file)
    def_seconds = time.time() - started
    print("layout_digest: %s, %d layers in %.1f s, %d components in %.1f s"
          % (top, len(layers), gds_seconds, components[0], def_seconds))
    entries = {}
    for key in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        count, digest = layers[key]
        entries[key] = (names.get(key, "-"), count, digest)
    entries[COMPONENTS_KEY] = ("def", components[0], components[1])
    return entries


def read_digest(path):
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit():
                sys.exit("layout_digest: %s line %d does not read as a digest line" % (path, number))
            name, key, count, digest = fields
            entries[key] = (name, int(count), digest)
    if COMPONENTS_KEY not in entries:
        sys.exit("layout_digest: %s has no %s line" % (path, COMPONENTS_KEY))
    return entries


def entry_line(key, entry):
    return "%-20s %-8s %9d %s" % (entry[0], key, entry[1], entry[2])


def write(path, entries, title, command):
    with open(path, "w") as stream:
        if title:
            stream.write("# %s\n" % title)
        stream.write("# written by: %s\n" % command)
        stream.write("# name, layer/datatype, flattened shapes, SHA-256; the last line is the DEF's components\n")
        for key, entry in entries.items():
            stream.write(entry_line(key, entry) + "\n")
    print("layout_digest: wrote %s" % path)


def compare(base, current):
    rows = []
    for key in list(base) + [key for key in current if key not in base]:
        before = base.get(key)
        after = current.get(key)
        if before and after:
            state = "unchanged" if before[1:] == after[1:] else "changed"
        else:
            state = "missing" if before else "extra"
        name = "DEF components" if key == COMPONENTS_KEY else (after or before)[0]
        rows.append((key, name, before, after, state))
    return rows


def check(path, entries):
    failures = 0
    rows = compare(read_digest(path), entries)
    for key, name, before, after, state in rows:
        where = name if key == COMPONENTS_KEY else "%s %s" % (name, key)
        if state == "changed":
            detail = "%d components against %d" if key == COMPONENTS_KEY else "%d shapes against %d"
            detail = detail % (after[1], before[1]) if after[1] != before[1] else "same count, hash differs"
            print("FAIL %s: %s (%s, digest %s)" % (where, detail, after[2][:16], before[2][:16]))
        elif state == "missing":
            print("FAIL %s: in %s, not in the layout" % (where, path))
        elif state == "extra":
            print("FAIL %s: in the layout, not in %s" % (where, path))
        failures += state != "unchanged"
    if failures:
        print("layout digest: FAIL, %d of %d lines differ from %s" % (failures, len(rows), path))
        return 1
    print("layout digest: PASS, %d layers and the DEF components as in %s" % (len(entries) - 1, path))
    return 0


def masks(path, entries, out, gds, def_file):
    states = {"missing": "removed", "extra": "added"}
    rows = [(key, name, before, after, states.get(state, state))
            for key, name, before, after, state in compare(read_digest(path), entries)]
    changed = ["%s %s" % (name, key) for key, name, _, _, state in rows
               if state != "unchanged" and key != COMPONENTS_KEY]
    components = [state for key, _, _, _, state in rows if key == COMPONENTS_KEY][0]

    text = ["Mask list", "=========", "",
            "The layers of %s and the components of %s against the digest %s. A layer is changed "
            "where its flattened shape count or its hash differs from the digest." % (gds, def_file, path), "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - layer", "     - GDS layer", "     - state", "     - shapes before", "     - shapes after"]
    for key, name, before, after, state in rows:
        cells = [name, "" if key == COMPONENTS_KEY else key, state,
                 before[1] if before else "", after[1] if after else ""]
        text += [("   * - %s" if column == 0 else "     - %s") % value for column, value in enumerate(cells)]
    text = [line.rstrip() for line in text]
    text += ["", "Of %d layers, %d changed%s, and the DEF components are %s."
             % (len(rows) - 1, len(changed), " (%s)" % ", ".join(changed) if changed else "", components)]
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("mask list: %d %s changed%s, DEF components %s"
          % (len(changed), "layer" if len(changed) == 1 else "layers",
             ": " + ", ".join(changed) if changed else "", components))
    print("mask list: wrote %s" % out)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="the kit's KLayout layer properties (.lyp)")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="FILE")
    mode.add_argument("--check", metavar="FILE")
    mode.add_argument("--masks", metavar="FILE")
    parser.add_argument("--out", help="the mask list, with --masks")
    parser.add_argument("--title", help="first comment line of a written digest")
    parser.add_argument("--damage", metavar="LAYER/DATATYPE",
                        help="add one box on this layer to the top cell after reading, for the fault cases")
    args = parser.parse_args()
    if args.masks and not args.out:
        parser.error("--masks needs --out")

    for path in (args.gds, args.def_file):
        if not os.path.exists(path):
            sys.exit("layout_digest: no %s" % path)
    damage = None
    if args.damage:
        if not re.fullmatch(r"\d+/\d+", args.damage):
            parser.error("--damage takes a layer/datatype such as 10/0")
        damage = tuple(int(part) for part in args.damage.split("/"))
    entries = measure(args.gds, args.def_file, layer_names(args.layers), damage)

    if args.write:
        command = shlex.join(["scripts/layout_digest.py"] + sys.argv[1:])
        write(args.write, entries, args.title, command)
        return 0
    if args.check:
        return check(args.check, entries)
    return masks(args.masks, entries, args.out, args.gds, args.def_file)


if __name__ == "__main__":
    sys.exit(main())
