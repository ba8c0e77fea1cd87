#!/usr/bin/env python3
"""Small PNG of a placed level: $PYTHON_EXE scripts/layout_picture.py ODB PNG --lef LEF ..."""

import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

# picture layers: name, fill, frame, dither pattern (0 solid, 1 hollow)
LAYERS = (
    ("cells", "#4a78b0", "#4a78b0", 0),
    ("macros", "#f0c27a", "#8a5a14", 0),
    ("straps", "#d07070", "#d07070", 1),
    ("die", "#000000", "#000000", 1),
)


def write_def(odb, def_path):
    script = def_path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {def_path}\n")
    subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)


def read_def(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    # Masters come from their LEF alone. By default KLayout expects the GDS
    # that FOREIGN names and leaves the cells empty without it.
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def picture_layout(layout, strap_layer):
    top = layout.top_cell()
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    index = {name: picture.layer(number, 0, name) for number, (name, *_) in enumerate(LAYERS, 1)}

    outline = None
    straps = []
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).name
        if name == "OUTLINE":
            outline = layer
        elif name.startswith(strap_layer):
            straps.append(layer)

    # Each placed master is drawn as its outline, standard cells apart from
    # macros. Vias of the supply grid are instances too, but have no outline.
    for inst in top.each_inst():
        if inst.cell.shapes(outline).is_empty():
            continue
        kind = "cells" if inst.cell.name.startswith("sg13g2_") else "macros"
        canvas.shapes(index[kind]).insert(inst.bbox())

    for shape in top.shapes(outline).each():
        canvas.shapes(index["die"]).insert(shape.bbox())
    for layer in straps:
        for shape in top.shapes(layer).each():
            canvas.shapes(index["straps"]).insert(shape.bbox())
    return picture


def render(picture, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, fill, frame, dither) in enumerate(LAYERS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the masters")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--strap-layer", default="TopMetal1")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        def_path = os.path.join(scratch, "layout.def")
        write_def(os.path.abspath(args.odb), def_path)
        layout = read_def(def_path, args.lef)
    render(picture_layout(layout, args.strap_layer), args.png, args.width)
    print(f"{args.png}: {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
