"""Top layout picture"""

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "blocks": ("#1f4e79", "#dce6f2", 0),
    "taps": ("#a6a6a6", "#a6a6a6", 0),
    "cells": ("#c00000", "#c00000", 0),
    "pins": ("#2e75b6", "#2e75b6", 0),
    "labels": ("#1f4e79", "#1f4e79", 0),
}


def add_comment(png_file, text):
    """Put a tEXt chunk with the text ahead of the PNG's end."""
    data = open(png_file, "rb").read()
    end = data.rfind(b"IEND") - 4
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(png_file, "wb").write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description="Draw the placed top level as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the layout with the kit's and the macros' LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # KLayout takes relative LEF paths from the DEF's folder and makes an empty
    # cell for a macro that it can't find, so every path is made absolute and
    # checked here.
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        print(f"image: missing LEF {' '.join(missing)}", file=sys.stderr)
        return 1
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    # Draw each macro from its LEF, since the kit's LEFs point at GDS cells.
    config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    print(f"image: read {args.def_file}, top cell {top.name}")

    # Find the die from the top cell's own outline
    die = db.Box()
    outline = source.find_layer(db.LayerInfo("OUTLINE"))
    if outline is not None:
        for shape in top.shapes(outline).each():
            die += shape.bbox()
    if die.empty():
        print("image: the DEF has no die area", file=sys.stderr)
        return 1

    # Draw a flat copy with one layer for each kind of object
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(1000 + number, 0, name) for number, name in enumerate(STYLES)}
    counts = {"blocks": 0, "cells": 0, "taps": 0}
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.bbox()
        if name in ("rfc_pair", "fakeram_256x64"):
            if box.empty():
                print(f"image: {name} has no outline", file=sys.stderr)
                return 1
            canvas.shapes(layers["blocks"]).insert(box)
            label = (inst.property("name") or name).replace("/", ".").split(".")[-1]
            text = db.Text(label, box.center().x, box.center().y)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            canvas.shapes(layers["labels"]).insert(text)
            counts["blocks"] += 1
        elif name.startswith("TAPCELL"):
            canvas.shapes(layers["taps"]).insert(box)
            counts["taps"] += 1
        elif "_ASAP7_" in name:
            canvas.shapes(layers["cells"]).insert(box)
            counts["cells"] += 1
    for layer_name, kind in (("M4.PIN", "pins"), ("M5.PIN", "pins")):
        index = source.find_layer(db.LayerInfo(layer_name))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                canvas.shapes(layers[kind]).insert(shape.polygon)
    print(f"image: {counts['blocks']} macros, {counts['cells']} cells, {counts['taps']} taps")

    # Show the copy
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "4")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, (frame, fill, pattern) in STYLES.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{1000 + list(STYLES).index(name)}/0@{index + 1}"
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.select_cell(canvas.cell_index(), index)
    view.max_hier_levels = 1
    view.zoom_box(die.to_dtype(source.dbu))
    view.update_content()

    # Save the picture
    height = int(args.width * die.height() / die.width())
    view.save_image(args.png_file, args.width, height)
    add_comment(args.png_file, f"Generated by scripts/top_image.py from {args.def_file}")
    print(f"image: written {args.png_file}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
