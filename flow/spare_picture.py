#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "scripts"))
from eco_picture import cell_box  # noqa: E402
from unit_picture import SKIPPED, read_def  # noqa: E402
import spares  # noqa: E402

# LAYERS
# Logic in dark grey, SRAMs outlined, spare modules in cyan with a frame and
# their index, each module's reach faint behind them, and logic cells beyond
# every module's reach in red with a frame.
LOGIC, MACRO, REACH, SPARE, FRAME, BEYOND, MARK, OUTLINE, LABEL = range(1, 10)
STYLE = {
    LOGIC: (0x404040, 0x404040, 0, 0),
    REACH: (0x2A7F8F, 0x2A7F8F, 1, 1),
    MACRO: (0xFFFFFF, 0xFFFFFF, 1, 2),
    SPARE: (0x00E5FF, 0x00E5FF, 0, 0),
    FRAME: (0x00E5FF, 0x00E5FF, 1, 1),
    BEYOND: (0xFF2020, 0xFF2020, 0, 0),
    MARK: (0xFF2020, 0xFF2020, 1, 1),
    OUTLINE: (0xAAAAAA, 0xAAAAAA, 1, 1),
    LABEL: (0xFFFFFF, 0xFFFFFF, 0, 0),
}


def reach_region(extremes, reach, units):
    """Points from which every cell of a module is within the reach.

    This is the Manhattan ball around the module's centre less the module's own
    spread, drawn instead of the ball so that the picture agrees with the check.
    """
    low_sum, high_sum, low_difference, high_difference = extremes
    sums = (high_sum - reach, low_sum + reach)
    differences = (high_difference - reach, low_difference + reach)
    corners = [(sums[0], differences[0]), (sums[0], differences[1]), (sums[1], differences[1]),
               (sums[1], differences[0])]
    return db.Polygon([db.Point(int(round((s + d) / 2 * units)), int(round((s - d) / 2 * units)))
                       for s, d in corners])


def main():
    parser = argparse.ArgumentParser(description="spare modules and their reach over the placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; default the whole die")
    arguments = parser.parse_args()

    try:
        plan = spares.spare_plan(spares.read_settings(arguments.settings))
    except spares.SpareError as error:
        sys.exit("spare_picture: %s" % error)
    cells = spares.read_lef(arguments.lef)
    sizes = {master: cell["size"] for master, cell in cells.items() if cell["size"]}
    units, die, components = read_def(arguments.def_file)
    design = {"units": units,
              "components": {name: (master, (x, y, orient)) for name, master, x, y, orient in components}}
    modules = spares.find_modules(design)
    reach = spares.measure_reach(design, cells, modules)
    if not reach["geometry"]:
        sys.exit("spare_picture: no placed spare module in %s" % arguments.def_file)
    beyond = {reach["names"][position] for position, distance in enumerate(reach["best"])
              if distance > plan["reach"]}

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {key: layout.layer(key, 0) for key in STYLE}

    # CELLS
    for name, master, x, y, orient in components:
        if SKIPPED.match(master) or master not in sizes or spares.SPARE.match(name):
            continue
        box = cell_box(sizes, units, master, x, y, orient)
        if master.startswith("fake"):
            top.shapes(layers[MACRO]).insert(box)
            label = re.sub(r"gen_bank\[(\d+)\].*", r"SRAM \1", name)
            label = "ROB SRAM" if label.startswith("u_rob") else label
            top.shapes(layers[LABEL]).insert(db.Text(label, box.center().x, box.center().y))
        elif name in beyond:
            top.shapes(layers[BEYOND]).insert(box)
            top.shapes(layers[MARK]).insert(box.enlarged(int(0.6 * units), int(0.6 * units)))
        else:
            top.shapes(layers[LOGIC]).insert(box)

    # MODULES
    for index, members in sorted(modules.items()):
        shape = reach["geometry"].get(index)
        if shape is None:
            continue
        top.shapes(layers[REACH]).insert(reach_region(shape["extremes"], plan["reach"], units))
        for name in members.values():
            master, (x, y, orient) = design["components"][name]
            top.shapes(layers[SPARE]).insert(cell_box(sizes, units, master, x, y, orient))
        frame = db.Box(*[int(round(value * units)) for value in shape["box"]])
        top.shapes(layers[FRAME]).insert(frame.enlarged(int(0.4 * units), int(0.4 * units)))
        top.shapes(layers[LABEL]).insert(db.Text("%02d" % index, frame.center().x, frame.top + int(1.2 * units)))
    top.shapes(layers[OUTLINE]).insert(db.Box(*die))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "2.5")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
    for key, (fill, frame_colour, dither, width) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key}/0@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if arguments.zoom:
        window = db.DBox(*arguments.zoom)
    else:
        window = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2.0, 2.0)
    view.zoom_box(window)
    height = int(arguments.width * window.height() / window.width())
    view.save_image(arguments.output, arguments.width, height)

    print("spare_picture: %d modules, reach %.1f um, %d of %d logic cells beyond it"
          % (len(reach["geometry"]), plan["reach"], len(beyond), len(reach["names"])))


if __name__ == "__main__":
    main()
