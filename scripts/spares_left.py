#!/usr/bin/env python3
"""Spare cells that an ECO has left: groups, kinds and reach, as a section of reStructuredText."""

import argparse
import csv
import sys
from collections import Counter, defaultdict

LIST_HEADER = ["group", "instance", "master", "x_um", "y_um", "orient"]
USED_HEADER = ["group", "instance", "master", "function", "pins"]
FLOP = "sg13g2_sdfrbpq_1"
TIE = "sg13g2_tielo"
GRID_UM = 10.0


class ListError(Exception):
    pass


def read_rows(path, header):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise ListError("%s: header is %s, expected %s" % (path, ",".join(first or []), ",".join(header)))
        rows = []
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise ListError("%s:%d: %d fields, expected %d" % (path, line, len(row), len(header)))
            rows.append(dict(zip(header, row), line=line))
    return rows


def read_inventory(path):
    cells = {}
    for row in read_rows(path, LIST_HEADER):
        if row["instance"] in cells:
            raise ListError("%s:%d: %s is listed twice" % (path, row["line"], row["instance"]))
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ListError("%s:%d: place %s, %s is not a number" % (path, row["line"], row["x_um"], row["y_um"]))
        cells[row["instance"]] = row
    if not cells:
        raise ListError("%s: no spare cell" % path)
    return cells


def read_used(path, cells):
    used = {}
    for row in read_rows(path, USED_HEADER):
        name = row["instance"]
        if name in used:
            raise ListError("%s:%d: %s is listed twice" % (path, row["line"], name))
        if name not in cells:
            raise ListError("%s:%d: used spare %s is not in the spare inventory" % (path, row["line"], name))
        spare = cells[name]
        if (row["group"], row["master"]) != (spare["group"], spare["master"]):
            raise ListError("%s:%d: used spare %s is %s of %s, the inventory has %s of %s" % (
                path, row["line"], name, row["master"], row["group"], spare["master"], spare["group"]))
        used[name] = row
    return used


def read_def(path):
    """Die area and rows, read up to COMPONENTS."""
    units = 1000.0
    die = None
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count = int(words[7]) if words[6] == "DO" else 1
                step = float(words[11]) if "STEP" in words else 0.0
                rows.append((x, y, x + count * step))
    if die is None:
        raise ListError("%s: no DIEAREA before COMPONENTS" % path)
    die = tuple(value / units for value in die)
    rows = [tuple(value / units for value in row) for row in rows]
    return die, rows


def row_pitch(values):
    steps = [b - a for a, b in zip(values, values[1:]) if b - a > 1e-6]
    return min(steps) if steps else 0.0


def group_centres(cells):
    """Middle of each group's cell origins, with one row height added in y."""
    members = defaultdict(list)
    for cell in cells.values():
        members[cell["group"]].append((cell["x"], cell["y"]))
    height = min((row_pitch(sorted({y for _, y in points})) for points in members.values()
                  if len({y for _, y in points}) > 1), default=0.0)
    centres = {}
    for group, points in members.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys) + height) / 2)
    return centres


def grid(low, high):
    count = int((high - low) // GRID_UM)
    points = [low + step * GRID_UM for step in range(count + 1)]
    if high - points[-1] > 1e-6:
        points.append(high)
    return points


def worst_reach(points, centres):
    worst = (-1.0, None, None)
    targets = list(centres.items())
    for x, y in points:
        distance, group = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in targets)
        if distance > worst[0]:
            worst = (distance, (x, y), group)
    return worst


def core_points(box, rows):
    """Grid points of the box, and of those the ones that lie on a row."""
    xs, ys = grid(box[0], box[2]), grid(box[1], box[3])
    everywhere = [(x, y) for y in ys for x in xs]
    if not rows:
        return everywhere, everywhere
    height = row_pitch(sorted({y for _, y, _ in rows}))
    spans = defaultdict(list)
    for x0, y, x1 in rows:
        spans[round(y, 3)].append((x0, x1))
    bottoms = sorted(spans)
    on_rows = []
    for x, y in everywhere:
        for bottom in bottoms:
            if bottom <= y <= bottom + height and any(x0 <= x <= x1 for x0, x1 in spans[bottom]):
                on_rows.append((x, y))
                break
    return everywhere, on_rows


def ranges(names):
    numbers = sorted(int(name[1:]) for name in names)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    text = []
    for first, last in spans:
        if first == last:
            text.append("g%03d" % first)
        elif last == first + 1:
            text += ["g%03d" % first, "g%03d" % last]
        else:
            text.append("g%03d to g%03d" % (first, last))
    return ", ".join(text)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines += [(("   * - %s" if column == 0 else "     - %s") % value).rstrip() for column, value in enumerate(row)]
    return lines


def section(cells, used, reach, where, sources, title, underline):
    usable = {name: cell for name, cell in cells.items() if cell["master"] != TIE}
    groups = sorted({cell["group"] for cell in cells.values()})
    used_by_group = Counter(cells[name]["group"] for name in used)
    free_by_group = Counter(cell["group"] for name, cell in usable.items() if name not in used)
    free_flops = Counter(cell["group"] for name, cell in usable.items()
                         if name not in used and cell["master"] == FLOP)
    fully_free = [group for group in groups if not used_by_group[group]]
    partly = [group for group in groups if used_by_group[group] and free_by_group[group]]
    exhausted = [group for group in groups if not free_by_group[group]]
    per_group = Counter(cell["group"] for cell in usable.values())

    text = [title, underline * len(title), ""]
    text += ["Generated by ``make spares-left`` from %s." % sources, ""]
    left = "%d have no free cell left" % len(exhausted) if exhausted else "every group keeps a free cell"
    text += ["The used list holds {:,} of the {:,} spare cells in {} of the {} groups. {} groups are untouched, "
             "{} are partly used and {}. Tie cells are left out of every count, because they hold the inputs of "
             "the unused spares.".format(len(used), len(usable), len(used_by_group), len(groups), len(fully_free),
                                         len(partly), left), ""]

    kinds = sorted({cell["master"] for cell in usable.values()})
    total = Counter(cell["master"] for cell in usable.values())
    taken = Counter(cells[name]["master"] for name in used)
    rows = [[kind, total[kind], taken[kind], total[kind] - taken[kind]] for kind in kinds]
    rows.append(["all kinds", len(usable), len(used), len(usable) - len(used)])
    rows = [[row[0]] + ["{:,}".format(value) for value in row[1:]] for row in rows]
    text += ["Free cells by kind:", ""]
    text += table(["master", "in the spares", "used", "free"], rows, [40, 20, 20, 20]) + [""]

    if fully_free:
        sizes = sorted({per_group[group] for group in fully_free})
        text += ["Untouched groups, %s cells each: %s." % (" or ".join(str(size) for size in sizes),
                                                             ranges(fully_free)), ""]
    if partly or exhausted:
        rows = [[group, used_by_group[group], free_by_group[group], free_flops[group]]
                for group in sorted(partly + exhausted)]
        text += ["Groups that the change uses:", ""]
        text += table(["group", "used", "free", "free flops"], rows, [25, 25, 25, 25]) + [""]

    flop_groups = sorted(group for group in groups if free_flops[group])
    text += ["%d groups still hold a free flop. The reach below is the largest Manhattan distance from a point "
             "of a %.0f um grid over %s to the centre of the nearest such group, beside the same figure for "
             "every group. A group's centre is taken as the middle of its cells' origins." % (
                 len(flop_groups), GRID_UM, where), ""]
    text += table(["grid points", "groups with a free flop", "every group"], reach, [40, 30, 30]) + [""]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare inventory of the spare ECO (spares.csv)")
    parser.add_argument("--used", required=True, help="spares that the later ECO used (spares_used.csv)")
    parser.add_argument("--def", dest="def_file", help="final DEF of the ECO, read up to COMPONENTS for the core")
    parser.add_argument("--run", default="the current build", help="the run that the files come from")
    parser.add_argument("--title", default="Spare cells left")
    parser.add_argument("--underline", default="-")
    parser.add_argument("--out", help="written file, standard output without it")
    args = parser.parse_args()

    try:
        cells = read_inventory(args.list)
        used = read_used(args.used, cells)
        if args.def_file:
            die, rows = read_def(args.def_file)
        else:
            die, rows = None, []
    except (OSError, ListError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        return 1

    if rows:
        height = row_pitch(sorted({y for _, y, _ in rows}))
        box = (min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[1] for row in rows) + height)
        where = "the core (the box of the DEF's rows)"
    elif die:
        box, where = die, "the DEF's DIEAREA"
    else:
        box = (min(cell["x"] for cell in cells.values()), min(cell["y"] for cell in cells.values()),
               max(cell["x"] for cell in cells.values()), max(cell["y"] for cell in cells.values()))
        where = "the extent of the spare inventory"

    centres = group_centres(cells)
    with_flop = {group: centres[group] for group in centres
                 if any(cell["group"] == group and cell["master"] == FLOP and name not in used
                        for name, cell in cells.items())}
    everywhere, on_rows = core_points(box, rows)
    reach = []
    for label, points in [("on a row", on_rows if rows else None), ("anywhere, macros included", everywhere)]:
        if not points:
            continue
        left = worst_reach(points, with_flop)
        before = worst_reach(points, centres)
        reach.append(["{} ({:,})".format(label, len(points)),
                      "%.1f um at %.0f, %.0f (%s)" % (left[0], left[1][0], left[1][1], left[2]),
                      "%.1f um at %.0f, %.0f (%s)" % (before[0], before[1][0], before[1][1], before[2])])

    sources = "%s: the spare inventory %s and the used list %s%s" % (
        args.run, args.list, args.used, ", with the core from %s" % args.def_file if rows or die else "")
    text = "\n".join(section(cells, used, reach, where, sources, args.title, args.underline)).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    print("spares left: %d used, %d groups with a free flop, reach %s" % (
        len(used), len(with_flop), reach[0][1] if reach else "not computed"), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
