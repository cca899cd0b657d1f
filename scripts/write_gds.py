#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of the kit's cells and macros merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def first_view(*paths):
    for path in paths:
        if os.path.exists(path):
            return path
    sys.exit("write_gds: none of %s exists" % ", ".join(paths))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True, help="the flow platform's folder, with the .lyt and its map")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--allow-empty", default=r"^RM_IHPSG13_\dP_BITKIT_",
                        help="cells inside the macros that have no layout of their own")
    args = parser.parse_args()

    # LEF views as the layout was made with them, the platform's before the kit's
    lefs = [first_view(os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
                       os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")),
            first_view(os.path.join(args.platform, "lef", "sg13g2_stdcell.lef"),
                       os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))]
    lefs += [first_view(os.path.join(args.platform, "lef", name + ".lef"),
                        os.path.join(args.kit, "sg13g2_sram", "lef", name + ".lef")) for name in args.macros]
    layouts = [os.path.join(args.kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(args.kit, "sg13g2_sram", "gds", name + ".gds") for name in args.macros]
    for path in layouts:
        first_view(path)

    # The technology's LEF/DEF settings, with the LEF files given by absolute path. Paths in the .lyt
    # count from the DEF's folder, which would lose the vias for a DEF read from elsewhere.
    technology = db.Technology()
    lyt = os.path.join(args.platform, "sg13g2.lyt")
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    # cells as empty shells, which the GDS files below fill
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print("write_gds: %s from %s, %d LEF files" % (top.name, args.def_file, len(lefs)))

    for path in layouts:
        layout.read(path)
        print("write_gds: merged %s" % path)

    # every cell that the design places must have a layout
    allowed = re.compile(args.allow_empty)
    missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                      if layout.cell(index).is_empty() and not allowed.search(layout.cell(index).name)
                      and not layout.cell(index).name.startswith(config.via_cellname_prefix)})
    if missing:
        sys.exit("write_gds: no layout for %d cells: %s" % (len(missing), " ".join(missing[:10])))

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.gds)
    vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith(config.via_cellname_prefix))
    print("write_gds: wrote %s, %d cells below %s, %d of them vias" % (args.gds, top.child_cells(), top.name, vias))


if __name__ == "__main__":
    main()
