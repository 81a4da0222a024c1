#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
# Instance name prefix, label, fill colour. Buffers that repair added carry no
# unit name and are drawn in grey, the clock tree in yellow.
UNITS = [
    (r"gen_lane\[0\]", "lane 0", 0xE6194B),
    (r"gen_lane\[1\]", "lane 1", 0x3CB44B),
    (r"gen_lane\[2\]", "lane 2", 0x4363D8),
    (r"gen_lane\[3\]", "lane 3", 0xF58231),
    (r"gen_lane\[4\]", "lane 4", 0x911EB4),
    (r"gen_lane\[5\]", "lane 5", 0x42D4F4),
    (r"gen_lane\[6\]", "lane 6", 0xF032E6),
    (r"gen_lane\[7\]", "lane 7", 0xBFEF45),
    (r"gen_bank\[\d+\]", "banks and arbiters", 0x469990),
    (r"u_slice", "activation slices", 0xFABED4),
    (r"u_dispatch", "dispatcher", 0xDCBEFF),
    (r"u_rob", "reorder buffer", 0x9A6324),
    (r"u_ingress", "input stage", 0xFFFAC8),
    (r"u_(reset|power)", "reset and power", 0xFFFFFF),
    (r"(clkbuf|clkload|load)_", "clock tree", 0xFFE119),
    (r"", "repair buffers and top", 0x808080),
]
SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="placement picture with the cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, components = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    patterns = [re.compile(pattern) for pattern, _, _ in UNITS]
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)

    # CELLS AND MACROS
    centres = defaultdict(lambda: [0.0, 0.0, 0])
    for name, master, x, y, orient in components:
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
            label = re.sub(r"gen_bank\[(\d+)\].*", r"SRAM \1", name)
            label = "ROB SRAM" if label.startswith("u_rob") else label
            top.shapes(label_layer).insert(db.Text(label, box.center().x, box.center().y))
            continue
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(box)
                centre = centres[index]
                centre[0] += box.center().x
                centre[1] += box.center().y
                centre[2] += 1
                break
    top.shapes(outline_layer).insert(db.Box(*die))

    # LABELS
    # Each unit's name stands at the mean position of its cells.
    for index, (x_sum, y_sum, count) in centres.items():
        if UNITS[index][1].startswith(("repair", "clock", "banks")):
            continue
        top.shapes(label_layer).insert(db.Text(UNITS[index][1], int(x_sum / count), int(y_sum / count)))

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
    for index, (_, label, colour) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@{cellview + 1}"
        properties.name = label
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, width in (("100/0", 0xFFFFFF, 2), ("101/0", 0xAAAAAA, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@{cellview + 1}"
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"102/0@{cellview + 1}"
    properties.frame_color = 0xFFFFFF
    properties.fill_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2.0, 2.0))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)

    for index, (_, label, colour) in enumerate(UNITS):
        count = centres[index][2] if index in centres else 0
        print(f"{label:28s} #{colour:06x} {count:7d} cells")


if __name__ == "__main__":
    main()
