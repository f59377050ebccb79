import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "cells": "#c8d0dc",
    "new cells": "#d02020",
    "wires": "#2f5f9a",
    "backing": "#ffffff",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="file with the names of the nets whose pins changed")
    parser.add_argument("--new", default=r"^(eco_|u_apb_regs\.clear_hold)", help="names of the new cells")
    parser.add_argument("--new-label", default="cells added by the ECO", help="legend of the new cells")
    parser.add_argument("--wire-label", default="wires of the nets whose pins changed", help="legend of the wires")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    config.net_property_name = 2
    config.produce_routing = True
    config.routing_suffix = ".NET"
    for kind in ("via_geometry", "lef_pins", "pins", "obstructions", "blockages", "placement_blockages",
                 "labels", "lef_labels", "regions", "fills", "special_routing"):
        setattr(config, "produce_" + kind, False)
    source = db.Layout()
    source.read(args.def_path, options)
    top = source.top_cell()
    dbu = source.dbu
    window = db.Box(*[int(round(value / dbu)) for value in args.window])
    layers = {source.get_info(index).name: index for index in source.layer_indexes()}

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("PICTURE")
    numbers = {}

    def shapes(name):
        if name not in numbers:
            numbers[name] = len(numbers) + 1
        return canvas.shapes(picture.layer(numbers[name], 0))

    # CELLS
    # New cells are drawn at least five pixels square, so that they show at this scale.
    new = re.compile(args.new)
    pixel = window.width() / args.width
    least = int(5 * pixel)
    for instance in top.each_inst():
        box = instance.bbox()
        if not box.overlaps(window) or re.match(r"(FILLER|ECO_FILL|TAPCELL)", instance.cell.name):
            continue
        name = instance.property(1) or ""
        if new.search(name.replace("\\", "")):
            box = box.enlarged(max(0, (least - box.width()) // 2), max(0, (least - box.height()) // 2))
            shapes("new cells").insert(box & window)
        else:
            shapes("cells").insert(box & window)

    # WIRES OF THE NETS WHOSE PINS CHANGED
    with open(args.nets) as listing:
        rerouted = {line.strip() for line in listing if line.strip()}
    for name, index in layers.items():
        if not name.endswith(".NET"):
            continue
        for shape in top.shapes(index).each():
            if shape.property(2) in rerouted and shape.bbox().overlaps(window):
                shapes("wires").insert(shape.bbox() & window)

    # LEGEND
    legend = [("cells", "existing cells"), ("new cells", args.new_label),
              ("wires", args.wire_label)]
    x = window.left
    for name, text in legend:
        y = window.bottom - int(16 * pixel)
        shapes(name).insert(db.Box(x, y - int(5 * pixel), x + int(10 * pixel), y + int(5 * pixel)))
        label = db.Text(text, db.Trans(db.Vector(x + int(16 * pixel), y)))
        label.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(label)
        x += max(window.width() * 28 // 100, int((40 + 7 * len(text)) * pixel))

    # DRAW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#202020")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(7 * pixel * dbu))
    view.show_layout(picture, False)
    view.max_hier()
    for name, number in numbers.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0" % number
        colour = COLOURS.get(name, "#202020")
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = window.enlarged(int(4 * pixel), int(4 * pixel))
    frame.bottom -= int(30 * pixel)
    view.zoom_box(db.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
