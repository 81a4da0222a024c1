#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE = 20.0  # um, the side of a tile, in which all layers are compared together
SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
MAPPED_NAME = re.compile(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")


class MaskError(Exception):
    pass


# LAYER NAMES
def read_layer_names(paths):
    """Layer/datatype to name, from KLayout layer properties (.lyp) and the LEF/DEF map of a technology (.lyt).

    The first file that names a layer gives its name.
    """
    names = {}
    for path in paths or []:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise MaskError("layer map %s: %s" % (path, error))
        found = {}
        for properties in root.iter("properties"):
            source = SOURCE.match(properties.findtext("source") or "")
            if source:
                name = NUMBERED_NAME.sub("", properties.findtext("name") or "").strip()
                if name:
                    found.setdefault((int(source.group(1)), int(source.group(2))), name)
        for layer_map in root.iter("layer-map"):
            for name, layer, datatype in MAPPED_NAME.findall(layer_map.text or ""):
                found.setdefault((int(layer), int(datatype)), name)
        if not found:
            raise MaskError("layer map %s names no layer" % path)
        for spec, name in found.items():
            names.setdefault(spec, name)
    return names


# GDS
def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError("%s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError("%s has %d top cells, not one" % (path, len(tops)))
    return layout


def layer_specs(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def text_keys(layout, index):
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return [(text.string, text.x, text.y) for text in db.Texts(shapes).each()]


# COMPARISON
def compare(base_path, eco_path, threads):
    """Rows of layer, shapes and merged areas in each file, and the area of their XOR."""
    for path in (base_path, eco_path):
        if not os.path.isfile(path):
            raise MaskError("%s: no such file" % path)
    base = read_gds(base_path)
    eco = read_gds(eco_path)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise MaskError("database units differ: %g um against %g um" % (base.dbu, eco.dbu))
    layouts = (base, eco)
    specs = [layer_specs(layout) for layout in layouts]
    layers = sorted(set(specs[0]) | set(specs[1]))
    present = [set(side) for side in specs]
    for side, layout in enumerate(layouts):
        for spec in layers:
            if spec not in specs[side]:
                specs[side][spec] = layout.layer(db.LayerInfo(*spec))

    # Both files go through one tiling run, so each tile is flattened once for
    # every layer. Areas are summed in database units squared, exactly. A layout
    # that fits one tile is processed without tiles, and _tile is then nil.
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    totals = {}
    for number, spec in enumerate(layers):
        for side, layout in enumerate(layouts):
            processor.input("%s%d" % ("ab"[side], number), layout.top_cell().begin_shapes_rec(specs[side][spec]))
        for key in ("base", "eco", "xor"):
            totals[(spec, key)] = Total()
            processor.output("%s%d" % (key, number), totals[(spec, key)])
        processor.queue("var base = a%d.merged; var eco = b%d.merged; var xor = base ^ eco; "
                        "_output(base%d, _tile ? base.area(_tile.bbox) : base.area); "
                        "_output(eco%d, _tile ? eco.area(_tile.bbox) : eco.area); "
                        "_output(xor%d, _tile ? xor.area(_tile.bbox) : xor.area)" % ((number,) * 5))
    try:
        processor.execute("layer comparison")
    except RuntimeError as error:
        raise MaskError("the comparison failed: %s" % str(error).splitlines()[0])

    rows = []
    square = base.dbu * base.dbu
    for spec in layers:
        row = {"layer": spec, "shapes": [], "area": [], "xor": totals[(spec, "xor")].value * square,
               "texts": 0}
        texts = []
        for side, layout in enumerate(layouts):
            index = specs[side][spec]
            texts.append(text_keys(layout, index))
            row["shapes"].append(db.Region(layout.top_cell().begin_shapes_rec(index)).count() + len(texts[-1]))
            row["area"].append(totals[(spec, ("base", "eco")[side])].value * square)
        if sorted(texts[0]) != sorted(texts[1]):
            base_texts = set(texts[0])
            eco_texts = set(texts[1])
            row["texts"] = max(1, len(base_texts ^ eco_texts))
        row["differs"] = totals[(spec, "xor")].value > 0 or row["texts"] > 0
        row["missing"] = [name for name, side in zip(("base", "eco"), present) if spec not in side]
        rows.append(row)
    return rows, [layout.top_cell().name for layout in layouts]


# TABLE
def table(rows, names):
    lines = ["%-8s %-16s %12s %12s %14s %14s %12s  %s"
             % ("layer", "name", "shapes base", "shapes eco", "area base", "area eco", "xor area", "result"),
             "%-8s %-16s %12s %12s %14s %14s %12s" % ("", "", "", "", "um2", "um2", "um2")]
    for row in rows:
        result = "differs" if row["differs"] else "same"
        if row["texts"]:
            result += " (%d texts)" % row["texts"]
        if row["missing"]:
            result += " (not in %s)" % row["missing"][0]
        lines.append("%-8s %-16s %12d %12d %14.3f %14.3f %12.5f  %s"
                     % ("%d/%d" % row["layer"], names.get(row["layer"], "-"), row["shapes"][0], row["shapes"][1],
                        row["area"][0], row["area"][1], row["xor"], result))
    return lines


def differing(rows, names):
    return ["%d/%d" % row["layer"] + (" (%s)" % names[row["layer"]] if row["layer"] in names else "")
            for row in rows if row["differs"]]


def report(base_path, eco_path, names, threads, output):
    start = time.time()
    rows, tops = compare(base_path, eco_path, threads)
    lines = ["base %s (top %s)" % (base_path, tops[0]), "eco  %s (top %s)" % (eco_path, tops[1])]
    lines += table(rows, names)
    changed = differing(rows, names)
    lines.append("layers that differ: %s" % (", ".join(changed) if changed else "none"))
    lines.append("%d of %d layers differ" % (len(changed), len(rows)))
    for line in lines:
        print(line)
    print("time %.1f s" % (time.time() - start))
    if output:
        header = "# Generated by scripts/mask_layers.py from %s and %s. Do not edit by hand." % (
            os.path.relpath(base_path), os.path.relpath(eco_path))
        with open(output, "w") as handle:
            handle.write("\n".join([header] + lines) + "\n")
        print("list %s" % output)
    return rows


# SELF-TEST
def self_test(base_path, threads):
    """Copies of a 20 um window of the layout, each compared with the window itself."""
    folder = tempfile.mkdtemp(prefix="mask_layers_")
    good = True
    try:
        def write(layout, name, timestamps=True, cell=None):
            options = db.SaveLayoutOptions()
            options.gds2_write_timestamps = timestamps
            if cell is not None:
                options.select_cell(cell)
            path = os.path.join(folder, name)
            layout.write(path, options)
            return path

        # The window is cut from the middle of the layout, and keeps its hierarchy.
        full = read_gds(base_path)
        centre = full.top_cell().bbox().center()
        half = int(10.0 / full.dbu)
        window = full.clip(full.top_cell().cell_index(),
                           db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        reference = write(full, "window.gds", cell=window)
        del full

        layout = read_gds(reference)
        clipped = layout.top_cell()
        present = sorted(layer_specs(layout))
        filled = [spec for spec in present if not clipped.bbox(layer_specs(layout)[spec]).empty()]
        if not filled:
            print("self-test: the window holds no shapes")
            return False
        rewritten = write(layout, "window_rewritten.gds", timestamps=False)

        edge = clipped.bbox()
        added = db.Box(edge.right + half // 10, edge.bottom, edge.right + half // 5, edge.bottom + half // 10)
        target = filled[len(filled) // 2]
        shape = clipped.shapes(layer_specs(layout)[target]).insert(added)
        one_shape = write(layout, "window_one_shape.gds")
        clipped.shapes(layer_specs(layout)[target]).erase(shape)

        new_layer = next((number, 0) for number in range(255, 0, -1) if (number, 0) not in present)
        clipped.shapes(layout.layer(*new_layer)).insert(added)
        other_layer = write(layout, "window_new_layer.gds")

        broken = os.path.join(folder, "window_broken.gds")
        with open(reference, "rb") as source, open(broken, "wb") as handle:
            handle.write(source.read()[:os.path.getsize(reference) // 2])
        missing = os.path.join(folder, "window_missing.gds")
        added_area = added.area() * layout.dbu * layout.dbu

        trials = [
            ("the window written again without dates", rewritten, []),
            ("one box of %.4f um2 added on %d/%d" % ((added_area,) + target), one_shape, [target]),
            ("one box added on %d/%d, a layer the window lacks" % new_layer, other_layer, [new_layer]),
        ]
        with open(reference, "rb") as first, open(rewritten, "rb") as second:
            if first.read() == second.read():
                print("self-test: the two writes of the window are equal byte for byte, so dates are not exercised")
                good = False
        for description, path, expected in trials:
            rows, _ = compare(reference, path, threads)
            found = [row["layer"] for row in rows if row["differs"]]
            right = found == expected
            if expected and right:
                row = next(row for row in rows if row["layer"] == expected[0])
                right = abs(row["xor"] - added_area) < 1e-9
            good = good and right
            print("self-test: %s: %s differ, %s" % (
                description, ", ".join("%d/%d" % spec for spec in found) or "no layers",
                "as expected" if right else "expected %s" % (", ".join("%d/%d" % spec for spec in expected) or "none")))
        for description, path in (("a GDS cut in half", broken), ("a missing GDS", missing)):
            try:
                compare(reference, path, threads)
                print("self-test: %s: read without a failure" % description)
                good = False
            except MaskError as error:
                print("self-test: %s: FAIL as expected (%s)" % (description, error))
    finally:
        shutil.rmtree(folder)
    return good


def main():
    parser = argparse.ArgumentParser(description="layers that differ between two GDS files, by flattened geometry")
    parser.add_argument("--base", required=True, help="GDS of the base layers' layout")
    parser.add_argument("--eco", help="GDS of the change")
    parser.add_argument("--layer-map", nargs="+", metavar="FILE",
                        help="KLayout layer properties (.lyp) or technology (.lyt) files that name the layers")
    parser.add_argument("--output", help="write the table to this file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true",
                        help="compare a window of --base with copies that add a box, and read broken files")
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.layer_map)
        if arguments.self_test:
            passed = self_test(arguments.base, arguments.threads)
            print("mask layers self-test PASS" if passed else "mask layers self-test FAIL")
            return 0 if passed else 1
        if not arguments.eco:
            parser.error("--eco is required unless --self-test is given")
        report(arguments.base, arguments.eco, names, arguments.threads, arguments.output)
    except MaskError as error:
        print("FAIL %s" % error)
        print("mask layers FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
