#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import SKIPPED, read_def, read_sizes  # noqa: E402

# LAYERS
# Released cells in grey, SRAMs outlined, the ECO's new cells in red with a
# frame around each so that they show at the scale of the die.
RELEASED, MACRO, NEW, MARK, OUTLINE, LABEL = range(1, 7)
STYLE = {
    RELEASED: (0x505050, 0x505050, 0, 0),
    MACRO: (0xFFFFFF, 0xFFFFFF, 1, 2),
    NEW: (0xFF2020, 0xFF2020, 0, 0),
    MARK: (0xFF2020, 0xFF2020, 1, 1),
    OUTLINE: (0xAAAAAA, 0xAAAAAA, 1, 1),
    LABEL: (0xFFFFFF, 0xFFFFFF, 0, 0),
}


def cell_box(sizes, units, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


def main():
    parser = argparse.ArgumentParser(description="the new cells of an ECO over the released placement")
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; default the whole die")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, released = read_def(arguments.released)
    _, _, eco = read_def(arguments.eco)
    released_names = {name for name, *_ in released}
    new = [component for component in eco if component[0] not in released_names and not SKIPPED.match(component[1])]
    if not new:
        sys.exit("eco_picture: the ECO's DEF has no cell that the released one lacks")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {key: layout.layer(key, 0) for key in STYLE}

    # CELLS
    for name, master, x, y, orient in eco:
        if SKIPPED.match(master) or master not in sizes:
            continue
        box = cell_box(sizes, units, master, x, y, orient)
        if master.startswith("fake"):
            top.shapes(layers[MACRO]).insert(box)
            label = re.sub(r"gen_bank\[(\d+)\].*", r"SRAM \1", name)
            label = "ROB SRAM" if label.startswith("u_rob") else label
            top.shapes(layers[LABEL]).insert(db.Text(label, box.center().x, box.center().y))
        elif name in released_names:
            top.shapes(layers[RELEASED]).insert(box)
    for name, master, x, y, orient in new:
        box = cell_box(sizes, units, master, x, y, orient)
        top.shapes(layers[NEW]).insert(box)
        top.shapes(layers[MARK]).insert(box.enlarged(int(0.6 * units), int(0.6 * units)))
    top.shapes(layers[OUTLINE]).insert(db.Box(*die))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
    for key, (fill, frame, dither, width) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key}/0@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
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

    xs = [x / units for _, _, x, _, _ in new]
    ys = [y / units for _, _, _, y, _ in new]
    print("eco_picture: %d new cells, x %.1f to %.1f um, y %.1f to %.1f um"
          % (len(new), min(xs), max(xs), min(ys), max(ys)))


if __name__ == "__main__":
    main()
