#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout (regular expressions)")
    arguments = parser.parse_args()

    # DEF WITH THE KIT'S LAYER MAP
    # LEF paths are given in full, so the DEF may lie in any folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print("read %s: top cell %s, %d cells" % (arguments.def_file, top.name, layout.cells()))

    # CELL LAYOUTS
    # Each library cell that the DEF places is replaced by its layout from the
    # kit. Via cells come from the DEF itself.
    macros = set()
    for path in arguments.lef[1:]:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
    used = {layout.cell(index).name for index in top.called_cells()} & macros
    found = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in found:
                continue
            target = layout.cell(cell.name)
            target.clear()
            mapping = db.CellMapping()
            mapping.for_single_cell_full(layout, target.cell_index(), library, cell.cell_index())
            target.copy_tree_shapes(cell, mapping)
            found.add(cell.name)
        print("merged %s" % path)

    # CELLS WITHOUT A LAYOUT
    allowed = [re.compile(pattern) for pattern in arguments.allow_empty]
    missing = sorted(used - found)
    empty = [name for name in missing if any(pattern.fullmatch(name) for pattern in allowed)]
    faults = [name for name in missing if name not in empty]
    # A macro without a layout stays an empty cell, a black box for the
    # checks, which draw its pins from its LEF. The pin shapes that the DEF
    # reader made would otherwise stand as drawn metal, and the kit's own pin
    # layout breaks the M4 end-to-end spacing between a supply stripe and a
    # signal pin.
    for name in empty:
        layout.cell(name).clear()
        print("no layout for %s: written as an empty cell" % name)
    if faults:
        print("ERROR: no layout for %s" % ", ".join(faults))
        return 1

    layout.write(arguments.output)
    print("wrote %s: %d cells with layouts, %d abstracts" % (arguments.output, len(found), len(empty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
