#!/usr/bin/env python3
"""Size of each unit after synthesis, and the cells that the layout adds, as tables for the specification."""

import argparse
import re
import sys
from collections import Counter

UNITS = [
    ("u_snap", "snap_input"),
    ("u_cov", "cov_unit"),
    ("u_ref", "ref_power"),
    ("u_engine", "update_engine"),
    ("u_nom", "nominal_store"),
    ("u_app", "applied_store"),
    ("u_beam", "beamformer"),
    ("u_thru", "thru_pipe"),
    ("u_ring", "ring_node"),
    ("u_cdc", "ring_cdc"),
    ("u_regs", "config_regs"),
]
ENGINE_PARTS = [("complex_lane", "lanes (complex_lane)"), ("alpha_divider", "divider (alpha_divider)")]

# instance name prefixes that the layout gives to the cells it adds
ADDED = [
    ("rebuffer", "setup repair buffers"),
    ("remap", "logic rebuilt by setup repair"),
    ("hold", "hold repair delay cells and buffers"),
    ("clkbuf", "clock tree buffers"),
    ("macro_clock_buffer", "clock tree buffers"),
    ("macro_clock_driver", "clock tree buffers"),
    ("ring_clk_gates", "clock tree buffers"),
    ("capture_clock_delay", "clock tree buffers"),
    ("capture_output", "capture register output buffers"),
    ("scan_enable", "scan enable tree"),
    ("reset_tree", "reset tree"),
    ("fanout", "fanout and slew repair buffers"),
    ("load_slew", "fanout and slew repair buffers"),
    ("macro_output", "fanout and slew repair buffers"),
    ("max_cap", "fanout and slew repair buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("ANTENNA", "antenna diodes"),
    ("spare_", "spare cells of the spare ECO"),
]


def fail(message):
    print("size-table: " + message, file=sys.stderr)
    sys.exit(1)


def read_units(path):
    """Cells of each module, and the modules it holds, from a cell usage report by module."""
    modules, current, in_subs = {}, None, False
    with open(path) as stream:
        for line in stream:
            header = re.match(r"=== (.+) ===", line)
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else modules.setdefault(name, {"cells": Counter(), "area": Counter(), "subs": Counter()})
                in_subs = False
                continue
            if current is None:
                continue
            words = line.split()
            if len(words) == 3 and words[1] == "-" and words[2] == "submodules":
                in_subs = True
            elif in_subs and len(words) == 3 and words[1] == "-":
                current["subs"][words[2]] += int(words[0])
            elif len(words) == 3 and re.match(r"(sg13g2_|RM_)", words[2]):
                current["cells"][words[2]] += int(words[0])
                current["area"][words[2]] += float(words[1])
                in_subs = False
    if "galangal_rfi" not in modules:
        fail("%s holds no module galangal_rfi" % path)
    return modules


def rolled(modules, name, seen=()):
    """Cells and area of a module with everything below it."""
    if name not in modules:
        fail("module %s is not in the report" % name)
    if name in seen:
        fail("module %s holds itself" % name)
    cells, area = Counter(modules[name]["cells"]), Counter(modules[name]["area"])
    for sub, count in modules[name]["subs"].items():
        sub_cells, sub_area = rolled(modules, sub, seen + (name,))
        for cell in sub_cells:
            cells[cell] += count * sub_cells[cell]
            area[cell] += count * sub_area[cell]
    return cells, area


def figures(cells, area):
    logic = {cell: n for cell, n in cells.items() if cell.startswith("sg13g2_")}
    return {
        "cells": sum(logic.values()),
        "registers": sum(n for cell, n in logic.items() if re.match(r"sg13g2_s?dfr", cell)),
        "gates": sum(n for cell, n in logic.items() if "lgcp" in cell),
        "area": sum(a for cell, a in area.items() if cell.startswith("sg13g2_")),
        "macros": sum(n for cell, n in cells.items() if cell.startswith("RM_")),
    }


def family(modules, base):
    """A module and the variants that synthesis wrote of it (base$1, base__hash)."""
    return [name for name in modules if name == base or re.fullmatch(re.escape(base) + r"(\$\d+|__\w+)", name)]


def read_flat_count(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(\d+)\s+[\d.]+ cells", line)
            if match:
                return int(match.group(1))
    fail("no cell count in %s" % path)


def read_placed(path):
    """Instances of the final layout by kind: fill, macros, synthesized and added cells."""
    kinds, masters, in_components = Counter(), {}, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                name, master = words[1].replace("\\", ""), words[2]
                if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                    kinds["fill"] += 1
                elif master.startswith("RM_"):
                    kinds["macros"] += 1
                elif re.fullmatch(r"_\d+_", name) or name.startswith("u_"):
                    kinds["synthesized"] += 1
                    masters[master] = masters.get(master, 0) + 1
                else:
                    for prefix, kind in ADDED:
                        if name.startswith(prefix):
                            kinds[kind] += 1
                            break
                    else:
                        fail("instance %s (%s) fits no known kind" % (name, master))
    if not in_components:
        fail("no COMPONENTS section in %s" % path)
    return kinds, masters


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines)


def number(value):
    return "{:,}".format(int(round(value)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="cell usage by module of the synthesis with units kept")
    parser.add_argument("--flat", required=True, help="flat cell usage of the synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    args = parser.parse_args()

    modules = read_units(args.units)
    top_subs = modules["galangal_rfi"]["subs"]
    rows, totals = [], Counter()

    def add_row(label, cells, area):
        row = figures(cells, area)
        rows.append([label, number(row["cells"]), number(row["registers"]), number(row["gates"]),
                     number(row["area"]), str(row["macros"])])
        return row

    for instance, module in UNITS:
        if top_subs.get(module) != 1:
            fail("the top holds %s %d times, not once" % (module, top_subs.get(module, 0)))
        unit = add_row("%s (%s)" % (module, instance), *rolled(modules, module))
        for key in unit:
            totals[key] += unit[key]
        if module == "update_engine":
            engine_cells, engine_area = Counter(modules[module]["cells"]), Counter(modules[module]["area"])
            for part, label in ENGINE_PARTS:
                part_cells, part_area = Counter(), Counter()
                for variant in family(modules, part):
                    count = modules[module]["subs"].get(variant, 0)
                    sub_cells, sub_area = rolled(modules, variant)
                    for cell in sub_cells:
                        part_cells[cell] += count * sub_cells[cell]
                        part_area[cell] += count * sub_area[cell]
                if not part_cells:
                    fail("update_engine holds no %s" % part)
                add_row("   %s" % label, part_cells, part_area)
            own_cells, own_area = Counter(), Counter()
            for sub, count in modules[module]["subs"].items():
                if any(sub in family(modules, part) for part, _ in ENGINE_PARTS):
                    continue
                sub_cells, sub_area = rolled(modules, sub)
                for cell in sub_cells:
                    own_cells[cell] += count * sub_cells[cell]
                    own_area[cell] += count * sub_area[cell]
            own_cells.update(engine_cells)
            own_area.update(engine_area)
            add_row("   control, normalization, rounding and clamping", own_cells, own_area)

    rest_cells, rest_area = Counter(modules["galangal_rfi"]["cells"]), Counter(modules["galangal_rfi"]["area"])
    for module, count in top_subs.items():
        if module in dict((m, i) for i, m in UNITS):
            continue
        sub_cells, sub_area = rolled(modules, module)
        for cell in sub_cells:
            rest_cells[cell] += count * sub_cells[cell]
            rest_area[cell] += count * sub_area[cell]
    rest = add_row("reset synchronizers and top-level buffers", rest_cells, rest_area)
    for key in rest:
        totals[key] += rest[key]
    whole = figures(*rolled(modules, "galangal_rfi"))
    if whole["cells"] != totals["cells"] or whole["registers"] != totals["registers"]:
        fail("the units add up to %d cells, the design has %d" % (totals["cells"], whole["cells"]))
    rows.append(["total", number(totals["cells"]), number(totals["registers"]), number(totals["gates"]),
                 number(totals["area"]), str(totals["macros"])])

    flat = read_flat_count(args.flat) - whole["macros"]
    print(table(["unit", "cells", "registers", "clock gates", "cell area (um2)", "SRAM macros"], [40, 12, 12, 12, 14, 10], rows))
    print()
    print("Flat netlist: %s cells. Units kept: %s cells (%+.1f%%)." % (number(flat), number(whole["cells"]),
                                                                       100.0 * (whole["cells"] - flat) / flat))
    print()

    kinds, masters = read_placed(args.def_file)
    ties = sum(n for master, n in masters.items() if master.startswith("sg13g2_tie"))
    placed = sum(n for kind, n in kinds.items() if kind not in ("fill", "macros"))
    growth = [["synthesized netlist", number(flat)],
              ["change within the synthesized cells (tie cells added, synthesis buffers and inverters removed)",
               "{:+,}".format(kinds["synthesized"] - flat)]]
    seen = []
    for _, kind in ADDED:
        if kind not in seen:
            seen.append(kind)
            # a layout without the spare ECO keeps the table of release 1.0
            if kind.startswith("spare") and kinds[kind] == 0:
                continue
            growth.append([kind, "{:+,}".format(kinds[kind])])
    growth.append(["placed cells, without fill and macros", number(placed)])
    print(table(["step", "cells"], [70, 20], growth))
    print()
    print("Tie cells in the final layout: %d. Fill cells: %s." % (ties, number(kinds["fill"])))


if __name__ == "__main__":
    main()
