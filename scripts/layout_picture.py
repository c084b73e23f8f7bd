#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

# SHOWN LAYERS
# GDS layer and datatype, fill and frame colour, dither pattern, painted in this order. The kit's own colours
# are pale tints for a black background, so only its layer list and names are used here.
MACROS = (235, 1, "#7ea6d8", "#7ea6d8", 0)  # SRAM macros, boxes from the kit's LEF
SHOWN = [
    (19, 0, "#e6e6e6", "#e6e6e6", 0),  # M1
    (20, 0, "#f2dc9c", "#f2dc9c", 0),  # M2
    (30, 0, "#f0c09c", "#f0c09c", 0),  # M3
    (40, 0, "#a0bce6", "#a0bce6", 0),  # M4
    (50, 0, "#9cd2b0", "#9cd2b0", 0),  # M5
    (60, 0, "#dcaac8", "#dcaac8", 0),  # M6
    MACROS,
    (70, 0, "#d22020", "#d22020", 0),  # M7
    (80, 0, "#8c6eb4", "#8c6eb4", 3),  # M8
    (90, 0, "#787878", "#787878", 3),  # M9
    (235, 1, "#14285a", "#14285a", 1),  # SRAM macro outlines, over the top's routing
    (235, 0, "#000000", "#000000", 1),  # die and bank outlines
]
BACKGROUND = "#ffffff"


def platform_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def add_macro_boxes(layout, lef_dir):
    # The fakeram macros have no GDS of their own and are merged as empty cells, so their boxes are drawn
    # from the SIZE in the kit's LEF, in the loaded copy only.
    if layout.find_layer(MACROS[0], MACROS[1]) is not None:
        fail(f"layer {MACROS[0]}/{MACROS[1]} for the macro boxes is already in the GDS")
    layer = layout.layer(MACROS[0], MACROS[1])
    drawn = []
    for cell in layout.each_cell():
        if not cell.bbox().empty() or cell.is_top():
            continue
        lef = lef_dir / f"{cell.name}.lef"
        if not lef.is_file():
            fail(f"cell {cell.name} is empty in the GDS and is no macro of the kit")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.M)
        if size is None:
            fail(f"no SIZE in {lef}")
        cell.shapes(layer).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))
        drawn.append(cell.name)
    return drawn


def style(properties, entry):
    properties.fill_color = int(entry[2][1:], 16)
    properties.frame_color = int(entry[3][1:], 16)
    properties.dither_pattern = entry[4]
    properties.transparent = False
    properties.width = 1
    properties.visible = True


def style_layers(view, index):
    kit = {}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        kit.setdefault((properties.source_layer, properties.source_datatype), properties.dup())
        layers.next()

    # KLayout paints the last entry of the list on top, so the list runs from the bottom layer up.
    shown = []
    for entry in SHOWN:
        if entry[:2] == MACROS[:2]:
            properties = lay.LayerProperties()
            properties.source = f"{entry[0]}/{entry[1]}@{index + 1}"
            properties.name = "SRAM macros"
        elif (entry[0], entry[1]) in kit:
            properties = kit[(entry[0], entry[1])]
        else:
            fail(f"layer {entry[0]}/{entry[1]} is not in the platform's layer properties")
        style(properties, entry)
        shown.append(properties)
    view.clear_layers()
    for properties in shown:
        view.insert_layer(view.end_layers(), properties)


def write_indexed_png(path, buffer):
    # KLayout writes 24-bit PNGs, which exceed the size limit on the top's dense routing. The image holds
    # only the layer colours, so it is written with a palette instead.
    width, height = buffer.width(), buffer.height()
    raw = buffer.to_bytes()
    if struct.unpack("<II", raw[:8]) != (width, height) or len(raw) != 8 + 4 * width * height:
        fail("unexpected pixel buffer layout from KLayout")
    pixels = numpy.frombuffer(raw, dtype="<u4", offset=8).reshape(height, width) & 0xFFFFFF
    colours, index = numpy.unique(pixels, return_inverse=True)
    if len(colours) > 256:
        fail(f"{len(colours)} colours in the image, more than a palette holds")
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = index.reshape(height, width)
    palette = b"".join(struct.pack(">I", int(colour))[1:] for colour in colours)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))
    return len(colours)


def main():
    parser = argparse.ArgumentParser(description="Draw a routed GDS as a small PNG.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--limit", type=int, default=250000, help="largest PNG in bytes")
    arguments = parser.parse_args()

    if not arguments.gds.is_file() or arguments.gds.stat().st_size == 0:
        fail(f"{arguments.gds} is missing or empty")
    properties = platform_dir() / "KLayout" / "asap7.lyp"
    if not properties.is_file():
        fail(f"{properties} is missing")

    # LAYOUT
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    try:
        index = view.load_layout(str(arguments.gds), False)
    except RuntimeError as error:
        fail(f"{arguments.gds} cannot be read: {error}")
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    if top.bbox().empty():
        fail(f"top cell {top.name} of {arguments.gds} is empty")
    macros = add_macro_boxes(layout, platform_dir() / "lef")
    view.select_cell(top.cell_index(), index)

    # LAYERS
    view.load_layer_props(str(properties))
    style_layers(view, index)
    view.max_hier()

    # IMAGE
    box = top.dbbox()
    margin = 0.01 * max(box.width(), box.height())
    box = box.enlarged(margin, margin)
    scale = min(arguments.width / box.width(), arguments.height / box.height())
    width, height = round(box.width() * scale), round(box.height() * scale)
    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    buffer = view.get_pixels_with_options(width, height, 1, 1, 0, box)
    colours = write_indexed_png(arguments.png, buffer)
    size = arguments.png.stat().st_size
    print(f"{top.name} ({box.width():.1f} x {box.height():.1f} um) drawn in {arguments.png}, {width} x {height}, "
          f"{colours} colours, {size} bytes; macro boxes from the LEF for {', '.join(macros) or 'no cell'}")
    if size > arguments.limit:
        fail(f"{arguments.png} is {size} bytes, over the limit of {arguments.limit}")


if __name__ == "__main__":
    main()
