#!/usr/bin/env python3
"""Draw a routed layout as a PNG, with its blocks, units and clock wires marked."""

import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELLS = ("FILLER*", "DECAP*", "TAPCELL*")
BLOCK_COLOURS = ["#2f6fd0", "#e8900c", "#8a8a8a", "#6a3d9a"]
UNIT_COLOURS = ["#2ca02c", "#9467bd", "#17becf", "#bcbd22", "#e377c2", "#8c564b", "#393b79", "#e7ba52"]
TEXT_COLOUR = "#1a1a1a"

# capital height of KLayout's default font at magnification 1
FONT_HEIGHT = 0.7


def read_def(path, net_pattern):
    units = 1000.0
    die = None
    components = []
    wires = []
    section = None
    statement = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(*numbers[:4])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if place:
                    at = place[0]
                    components.append((words[1], words[2], float(words[at + 2]) / units,
                                       float(words[at + 3]) / units, words[at + 5]))
            elif section == "NETS":
                if words[0] == "-":
                    statement = [] if net_pattern and fnmatch.fnmatchcase(words[1], net_pattern) else None
                if statement is not None:
                    statement.extend(words)
                    if words[-1] == ";":
                        wires.extend(route_segments(statement, units))
                        statement = None
    return die, components, wires


def route_segments(words, units):
    segments = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", " ".join(words))[1:]:
        points = []
        for match in re.finditer(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)|\( (\S+) (\S+)(?: \S+)? \)",
                                 part.split(" + ")[0]):
            if match.group(1) is not None:
                if points:
                    x, y = points[-1]
                    left, bottom, right, top = (float(match.group(index)) / units for index in range(1, 5))
                    segments.append(db.DBox(x + left, y + bottom, x + right, y + top))
                continue
            last = points[-1] if points else (0.0, 0.0)
            x = last[0] if match.group(5) == "*" else float(match.group(5)) / units
            y = last[1] if match.group(6) == "*" else float(match.group(6)) / units
            points.append((x, y))
        for start, end in zip(points, points[1:]):
            segments.append(db.DBox(db.DPoint(*start), db.DPoint(*end)))
    return segments


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def placed_box(layout, sizes, master, x, y, orient):
    cell = layout.cell(master)
    if master in sizes:
        width, height = sizes[master]
    elif cell is not None and not cell.is_empty():
        width, height = cell.dbbox().width(), cell.dbbox().height()
    else:
        return None
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def unit_kind(name):
    head = re.split(r"[.\\\[]", name)[0]
    if not head.startswith("u_"):
        return None
    return re.sub(r"\d+$", "", head)


def first_number(name):
    match = re.search(r"\d+", name)
    return match.group(0) if match else ""


def text_region(text, height):
    return db.TextGenerator.default_generator().text(text, 0.001, height / FONT_HEIGHT)


def placed_text(text, x, y, height, rotate=False, centre=True):
    region = text_region(text, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    left = box.center().x if centre else box.left
    return region.moved(db.Vector(int(x * 1000) - left, int(y * 1000) - box.center().y))


def rgb(colour):
    value = int(colour.lstrip("#"), 16)
    return np.array([(value >> 16) & 255, (value >> 8) & 255, value & 255]) / 255.0


def image_array(pixels):
    data = np.frombuffer(pixels.to_bytes(), dtype=np.uint8)[8:]
    data = data.reshape(pixels.height(), pixels.width(), 4)
    return data[:, :, 2::-1].astype(float) / 255.0


def blend(image, mask, colour, opacity):
    alpha = (mask * opacity)[:, :, None]
    image *= 1.0 - alpha
    image += alpha * rgb(colour)


def new_view(layout, workers=1):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", str(workers))
    view.show_layout(layout, False)
    view.clear_layers()
    return view


def add_layer(view, source, colour):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = int(colour.lstrip("#"), 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


class Overlay:
    """Regions in microns, each rendered on its own into a coverage mask of the picture."""

    def __init__(self, target, width, height):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("OVERLAY")
        self.layer = self.layout.layer(1, 0)
        self.target = target
        self.size = (width, height)
        self.view = new_view(self.layout)
        add_layer(self.view, "1/0@1", "#000000")

    def region(self, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.Box.from_dbox(box * 1000.0))
        return region.merged()

    def mask(self, region):
        shapes = self.top.shapes(self.layer)
        shapes.clear()
        shapes.insert(region)
        self.view.max_hier()
        pixels = self.view.get_pixels_with_options(self.size[0], self.size[1], 1, 3, 0, self.target)
        return 1.0 - image_array(pixels).mean(axis=2)

    def outline(self, region, width):
        return self.mask(region - region.sized(-int(width * 1000)))


def write_png(path, image):
    height, width, _ = image.shape
    data = (np.clip(image, 0, 1) * 255 + 0.5).astype(np.uint8)
    raw = b"".join(b"\x00" + data[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", help="placed and routed DEF of the same layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the size of a block empty in the GDS")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--metal", default="30,40,50,60,70", help="GDS layers drawn in grey")
    parser.add_argument("--metal-label", help="legend of the grey layers (default: their metal names)")
    parser.add_argument("--metal-colour", default="#c8c8c8")
    parser.add_argument("--blocks", default="", help="MASTER=LABEL,...")
    parser.add_argument("--highlight", default="", help="NETPATTERN=LABEL")
    parser.add_argument("--highlight-colour", default="#e01010")
    parser.add_argument("--cell-colour", default="#505050")
    parser.add_argument("--min-unit-cells", type=int, default=100)
    parser.add_argument("--unit-closing", type=float, default=1.5, help="um")
    parser.add_argument("--text-size", type=float, default=24, help="pixels")
    args = parser.parse_args()

    for path in [args.gds, args.def_path] + args.lef:
        if path and not os.path.exists(path):
            print(f"layout_picture: no {path}", file=sys.stderr)
            return 1

    # inputs
    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    components, wires = [], []
    net_pattern, _, net_label = args.highlight.partition("=")
    if args.def_path:
        die, components, wires = read_def(args.def_path, net_pattern)
    if net_pattern and not wires:
        print(f"layout_picture: no routed net matches {net_pattern}", file=sys.stderr)
        return 1
    sizes = read_lef_sizes(args.lef)

    # blocks, cells and units
    block_labels = dict(item.split("=", 1) for item in args.blocks.split(",") if item)
    blocks = {}
    cells = []
    units = {}
    for name, master, x, y, orient in components:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_CELLS):
            continue
        box = placed_box(layout, sizes, master, x, y, orient)
        if box is None:
            print(f"layout_picture: no size for {master} of {name}", file=sys.stderr)
            return 1
        # no standard cell of the kit is taller than a few 0.27 um rows
        if box.height() > 2.0:
            blocks.setdefault(master, []).append((name, box))
            continue
        cells.append(box)
        kind = unit_kind(name)
        if kind:
            units.setdefault(kind, []).append(box)
    block_order = [master for master in block_labels if master in blocks]
    block_order += sorted(master for master in blocks if master not in block_labels)
    block_colours = {master: BLOCK_COLOURS[index % len(BLOCK_COLOURS)] for index, master in enumerate(block_order)}
    unit_order = sorted((kind for kind in units if len(units[kind]) >= args.min_unit_cells),
                        key=lambda kind: -len(units[kind]))
    unit_colours = {kind: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, kind in enumerate(unit_order)}

    # legend rows under the die
    margin = 8
    pixel = die.width() / (args.width - 2 * margin)
    text_height = args.text_size * pixel
    swatch = 1.6 * text_height
    row_pitch = 2.2 * text_height
    # the kit's GDS numbers metal n as layer 10 n from M2 up
    layers = sorted(int(number) for number in args.metal.split(",") if number)
    names = [f"M{number // 10}" for number in layers]
    metal_label = args.metal_label or (f"metal {names[0]} to {names[-1]}" if len(names) > 1 else f"metal {names[0]}")
    entries = [(metal_label, "metal", args.metal_colour)]
    entries += [(block_labels.get(master, master), "block", block_colours[master]) for master in block_order]
    if wires:
        entries.append((net_label or net_pattern, "net", args.highlight_colour))
    if cells:
        entries.append(("standard cells", "cells", args.cell_colour))
    entries += [(kind[2:].replace("_", " "), "unit", unit_colours[kind]) for kind in unit_order]
    legend = [[]]
    x = 0.0
    for label, style, colour in entries:
        width = swatch + 1.7 * text_height + text_region(label, text_height).bbox().width() / 1000.0
        if legend[-1] and x + width > die.width():
            legend.append([])
            x = 0.0
        legend[-1].append((label, style, colour, x))
        x += width

    height = int(round((die.height() + len(legend) * row_pitch + 0.5 * text_height) / pixel + 2 * margin))
    target = db.DBox(die.left - margin * pixel, die.top + (margin - height) * pixel,
                     die.right + margin * pixel, die.top + margin * pixel)

    # layout metal
    view = new_view(layout, workers=4)
    metal = {int(number) for number in args.metal.split(",") if number}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in metal and info.datatype == 0:
            add_layer(view, f"{info.layer}/0@1", args.metal_colour)
    view.max_hier()
    image = image_array(view.get_pixels_with_options(args.width, height, 1, 3, 0, target)).copy()
    overlay = Overlay(target, args.width, height)

    # blocks and cells
    for master in block_order:
        blend(image, overlay.mask(overlay.region(box for _, box in blocks[master])), block_colours[master], 0.45)
    if cells:
        # grow each cell to about a pixel, as most are smaller than one at this scale
        grown = [box.enlarged(0.3 * pixel, 0.3 * pixel) for box in cells]
        blend(image, overlay.mask(overlay.region(grown)), args.cell_colour, 0.9)

    # units, closed so that their cells read as areas
    closing = int(args.unit_closing * 1000)
    for kind in unit_order:
        region = overlay.region(units[kind]).sized(closing).sized(-closing * 2 // 3)
        blend(image, overlay.mask(region), unit_colours[kind], 0.5)
        blend(image, overlay.outline(region, 1.5 * pixel), unit_colours[kind], 0.9)

    for master in block_order:
        region = overlay.region(box for _, box in blocks[master])
        blend(image, overlay.outline(region, 2 * pixel), block_colours[master], 1.0)

    # nets on top, widened to stay visible at this scale
    if wires:
        widened = [box.enlarged(2 * pixel, 2 * pixel) for box in wires]
        blend(image, overlay.mask(overlay.region(widened)), args.highlight_colour, 1.0)

    blend(image, overlay.outline(overlay.region([die]), pixel), "#303030", 1.0)

    # labels and legend
    labels = db.Region()
    for master in block_order:
        for name, box in blocks[master]:
            text = f"{block_labels.get(master, master)} {first_number(name)}".strip()
            rotate = text_region(text, text_height).bbox().width() / 1000.0 > box.width()
            y = box.center().y if rotate else box.bottom + 0.3 * box.height()
            labels += placed_text(text, box.center().x, y, text_height, rotate)
    for row_index, row in enumerate(legend):
        y = die.bottom - (row_index + 0.75) * row_pitch
        for label, style, colour, offset in row:
            x = die.left + offset
            region = overlay.region([db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)])
            if style == "net":
                line = db.DBox(x, y - 2 * pixel, x + swatch, y + 2 * pixel)
                blend(image, overlay.mask(overlay.region([line])), colour, 1.0)
            elif style in ("metal", "cells"):
                blend(image, overlay.mask(region), colour, 1.0)
            else:
                blend(image, overlay.mask(region), colour, 0.45 if style == "block" else 0.5)
                blend(image, overlay.outline(region, 1.5 * pixel), colour, 1.0)
            labels += placed_text(label, x + swatch + 0.5 * text_height, y, text_height, centre=False)
    blend(image, overlay.mask(labels.sized(int(2 * pixel * 1000))), "#ffffff", 0.8)
    blend(image, overlay.mask(labels), TEXT_COLOUR, 1.0)

    write_png(args.png, image)
    print(f"wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
