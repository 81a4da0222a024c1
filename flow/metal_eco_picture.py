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
from unit_picture import SKIPPED, read_def, read_sizes  # noqa: E402
from spares import SPARE  # noqa: E402

# LAYERS
# Placement in grey, SRAMs outlined, used spares in red and other rewired
# cells in orange, each with a frame so that it shows at the scale of the die.
# The changed nets' wires get a two pixel frame because they are narrower than
# a pixel even in the zoom.
PLACED, MACRO, WIRE, VIA, SPARE_USED, SPARE_MARK, REWIRED, REWIRED_MARK, OUTLINE, LABEL = range(1, 11)
STYLE = {
    PLACED: (0x505050, 0x505050, 0, 0),
    MACRO: (0xFFFFFF, 0xFFFFFF, 1, 2),
    OUTLINE: (0xAAAAAA, 0xAAAAAA, 1, 1),
    REWIRED: (0xFF9900, 0xFF9900, 0, 0),
    REWIRED_MARK: (0xFF9900, 0xFF9900, 1, 2),
    SPARE_USED: (0xFF2020, 0xFF2020, 0, 0),
    SPARE_MARK: (0xFF2020, 0xFF2020, 1, 2),
    WIRE: (0x40FF40, 0x40FF40, 0, 2),
    VIA: (0xFFFFFF, 0xFFFFFF, 0, 1),
    LABEL: (0xFFFFFF, 0xFFFFFF, 0, 0),
}
MARGIN = 0.6  # um around a marked cell
MARK_PIXELS = 12
CHARACTER_PIXELS = 8  # default font of the picture
LINE_PIXELS = 14
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATEMENT = re.compile(r"-\s+(\S+)(.*)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class PictureError(Exception):
    pass


# TECHNOLOGY LEF
def read_technology(path):
    """Routing layer widths and the cut of each via, in um."""
    widths = {}
    vias = {}
    layer = via = via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) >= 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 2:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer and via_layer.startswith("V"):
                vias[via] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) >= 2 and words[1] in (via, layer):
                via = via_layer = layer = None
    if not widths or not vias:
        raise PictureError("%s has no routing layer widths or no vias" % path)
    return widths, vias


# NETS SECTION
def read_nets(path, wanted=None):
    """Pin set of every net, and the routing text of the nets that wanted() accepts.

    wanted(name, pins) is asked once the pin list of a net is complete, so the
    second DEF can keep the routing of just the changed nets.
    """
    nets = {}
    routes = {}
    name = None
    in_pins = in_nets = False
    with open(path) as design:
        for line in design:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            start = STATEMENT.match(text)
            if start:
                name = start.group(1).replace("\\", "")
                nets[name] = set()
                in_pins = True
                text = start.group(2)
            if name is None:
                continue
            if in_pins:
                head, plus, tail = text.partition("+")
                nets[name].update((instance.replace("\\", ""), pin) for instance, pin in PIN.findall(head))
                if plus or head.rstrip().endswith(";"):
                    in_pins = False
                    if wanted and wanted(name, nets[name]):
                        routes[name] = [plus + tail]
                continue
            if name in routes:
                routes[name].append(text)
    if not in_nets:
        raise PictureError("%s has no NETS section" % path)
    if not nets:
        raise PictureError("%s has an empty NETS section" % path)
    return nets, routes


def route_shapes(lines, widths, vias, units):
    """Paths, rectangles and via cuts of one net's ROUTED and NEW statements."""
    tokens = " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()
    wires, cuts = [], []
    routing = False
    layer = None
    points = []
    index = 0

    def finish():
        if layer and len(points) > 1:
            width = int(round(widths[layer] * units))
            wires.append(db.Path([db.Point(*point) for point in points], width, width // 2, width // 2))

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW", ";"):
            finish()
            points = []
            layer = None
            if token == "+":
                routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING_KEYWORDS
                index += 2
            elif token == "NEW":
                index += 1
            else:
                index += 1
                continue
            if routing and index < len(tokens):
                layer = tokens[index]
                if layer not in widths:
                    raise PictureError("layer %s is not a routing layer of the LEF" % layer)
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = points[-1] if points else (0, 0)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            x, y = points[-1]
            wires.append(db.Box(x + left, y + bottom, x + right, y + top))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL") or token in ORIENTATIONS:
            index += 1
        else:
            if token not in vias:
                raise PictureError("via %s is in no LEF" % token)
            x, y = points[-1]
            left, bottom, right, top = (int(round(value * units)) for value in vias[token])
            cuts.append(db.Box(x + left, y + bottom, x + right, y + top))
            index += 1
    finish()
    return wires, cuts


def main():
    parser = argparse.ArgumentParser(description="the rewired cells and nets of a metal-only ECO over the placement")
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; default the whole die")
    arguments = parser.parse_args()

    # CHANGED NETS AND CELLS
    try:
        widths, vias = read_technology(arguments.lef[0])
        sizes = read_sizes(arguments.lef)
        units, die, components = read_def(arguments.eco)
        if not die or not components:
            raise PictureError("%s has no DIEAREA or no placed component" % arguments.eco)
        released, _ = read_nets(arguments.released)
        eco, routes = read_nets(arguments.eco, lambda name, pins: released.get(name) != pins)
    except (OSError, ValueError, IndexError, PictureError) as error:
        sys.exit("metal_eco_picture: %s" % error)

    changed = set(routes) | (set(released) - set(eco))
    if not changed:
        sys.exit("metal_eco_picture: the two DEFs connect every net to the same pins")
    before = {pin: name for name in changed if name in released for pin in released[name]}
    after = {pin: name for name in changed if name in eco for pin in eco[name]}
    moved = {pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin) and pin[0] != "PIN"}
    rewired = {instance for instance, _ in moved}
    spares = {instance for instance in rewired if SPARE.match(instance)}

    # WIRES OF THE CHANGED NETS
    try:
        shapes = {name: route_shapes(lines, widths, vias, units) for name, lines in routes.items()}
    except (ValueError, IndexError, PictureError) as error:
        sys.exit("metal_eco_picture: net routing of %s: %s" % (arguments.eco, error))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("metal_eco")
    layers = {key: layout.layer(key, 0) for key in STYLE}
    extent = db.Box()
    for wires, cuts in shapes.values():
        for wire in wires:
            top.shapes(layers[WIRE]).insert(wire)
            extent += wire.bbox()
        for cut in cuts:
            top.shapes(layers[VIA]).insert(cut)

    # CELLS
    # The frame is at least MARK_PIXELS wide on the picture, so that a cell of
    # one micron still shows at the scale of the die.
    if arguments.zoom:
        window = db.DBox(*arguments.zoom)
    else:
        window = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2.0, 2.0)
    pixel = window.width() / arguments.width * units
    margin = int(max(MARGIN * units, MARK_PIXELS * pixel))
    found = {}
    for name, master, x, y, orient in components:
        if SKIPPED.match(master) or master not in sizes:
            continue
        box = cell_box(sizes, units, master, x, y, orient)
        if master.startswith("fake"):
            top.shapes(layers[MACRO]).insert(box)
            label = re.sub(r"gen_bank\[(\d+)\].*", r"SRAM \1", name)
            label = "ROB SRAM" if label.startswith("u_rob") else label
            top.shapes(layers[LABEL]).insert(db.Text(label, box.center().x, box.center().y))
        elif name in rewired:
            fill, mark = (SPARE_USED, SPARE_MARK) if name in spares else (REWIRED, REWIRED_MARK)
            top.shapes(layers[fill]).insert(box)
            top.shapes(layers[mark]).insert(box.enlarged(margin, margin))
            extent += box
            found[name] = box
        else:
            top.shapes(layers[PLACED]).insert(box)
    top.shapes(layers[OUTLINE]).insert(db.Box(*die))
    if rewired - set(found):
        sys.exit("metal_eco_picture: rewired cells without a placement in %s: %s"
                 % (arguments.eco, " ".join(sorted(rewired - set(found)))))

    # CELL NAMES
    # Only the zoom is labelled. A label that would overlap one already placed
    # moves up a line, because the used spares of one module sit side by side.
    if arguments.zoom:
        placed = []
        line = LINE_PIXELS * pixel
        for name, box in sorted(found.items(), key=lambda item: (item[1].left, item[1].top)):
            left, bottom = box.left, box.top + margin
            right = left + len(name) * CHARACTER_PIXELS * pixel
            while any(left < other[2] and other[0] < right and bottom < other[1] + line and other[1] < bottom + line
                      for other in placed):
                bottom += line
            placed.append((left, bottom, right))
            top.shapes(layers[LABEL]).insert(db.Text(name, int(left), int(bottom)))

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
    view.zoom_box(window)
    height = int(arguments.width * window.height() / window.width())
    view.save_image(arguments.output, arguments.width, height)

    where = "nothing drawn" if extent.empty() else "change within x %.1f to %.1f um, y %.1f to %.1f um" % (
        extent.left / units, extent.right / units, extent.bottom / units, extent.top / units)
    print("metal_eco_picture: %d nets changed, %d cells rewired (%d pins moved), %d spares used (%s), %s"
          % (len(changed), len(rewired), len(moved), len(spares), " ".join(sorted(spares)) or "none", where))


if __name__ == "__main__":
    main()
