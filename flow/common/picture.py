import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "blocks": "#f0e8d0",
    "wires": "#c0d8c4",
    "physical": "#c4d4e4",
    "logic": "#2f5f9a",
    "edges": "#303030",
    "pins": "#d02020",
    "backing": "#ffffff",
}
STRAP_COLOURS = ["#f0b468", "#c8a4e0", "#90c8a0"]


def lef_classes(paths):
    classes = {}
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return classes, sizes


def supply_pins(def_path):
    with open(def_path) as def_file:
        section = re.search(r"^PINS\b.*?^END PINS", def_file.read(), re.M | re.S)
    names = set()
    for statement in section.group(0).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", statement)
        if name and re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            names.add(name.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--straps", action="append", default=[])
    parser.add_argument("--wires", action="append", default=[])
    parser.add_argument("--straps-on-top", action="store_true")
    parser.add_argument("--block-label", default="macros")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ DEF
    # Macros are drawn from their LEF, since a FOREIGN macro otherwise stays an empty cell. Signal
    # and supply wires share a datatype unless told apart, and would then land on one layer.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    config.pin_property_name = 1
    config.pins_suffix = ".PIN"
    config.produce_routing = bool(args.wires)
    config.routing_suffix = ".NET"
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 10
    for kind in ("via_geometry", "lef_pins", "obstructions", "blockages", "placement_blockages",
                 "labels", "lef_labels", "regions", "fills"):
        setattr(config, "produce_" + kind, False)
    source = db.Layout()
    source.read(args.def_path, options)
    top = source.top_cell()
    dbu = source.dbu
    layers = {source.get_info(index).name: index for index in source.layer_indexes()}
    die = top.bbox_per_layer(layers["OUTLINE"])
    pixel = die.width() / args.width

    # PICTURE LAYOUT
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("PICTURE")
    numbers = {}

    def shapes(name):
        if name not in numbers:
            numbers[name] = len(numbers) + 1
        return canvas.shapes(picture.layer(numbers[name], 0))

    # CELLS AND BLOCKS
    classes, sizes = lef_classes(args.lef)
    blocks = []
    for instance in top.each_inst():
        kind = classes.get(instance.cell.name, "CORE")
        box = instance.bbox()
        if box.empty() and instance.cell.name in sizes:
            # A block read without its geometry has no extent of its own: its LEF size gives it.
            width, height = sizes[instance.cell.name]
            # DEF places the turned outline's lower left corner at the instance's point.
            trans = instance.trans
            turned = db.Trans(trans.rot, trans.is_mirror(), 0, 0) * \
                db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
            box = turned.moved(trans.disp - turned.p1.to_v())
        if kind.startswith("BLOCK"):
            blocks.append((instance.property(1), box))
            shapes("blocks").insert(box)
            shapes("edges").insert(box)
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            shapes("physical").insert(box)
        else:
            shapes("logic").insert(box)
    shapes("edges").insert(die)

    # SIGNAL WIRES
    for name in args.wires:
        if name + ".NET" not in layers:
            print("picture: no signal wires on " + name, file=sys.stderr)
            return 1
        shapes("wires").insert(top.shapes(layers[name + ".NET"]))

    # SUPPLY STRAPS
    for name in args.straps:
        if name + ".SPNET" not in layers:
            print("picture: no supply shapes on " + name, file=sys.stderr)
            return 1
        # Each strap is drawn as a line one pixel wide along its middle, so that the straps show
        # their pitch and direction without hiding the blocks and cells under them.
        # Via pads and short stubs are left out: at the slice's scale the pads at every crossing
        # would cover it.
        # Where straps stand closer than eight pixels, only the first of each such group is drawn.
        drawn = {True: [], False: []}
        for shape in sorted(top.shapes(layers[name + ".SPNET"]).each(),
                            key=lambda shape: (shape.bbox().center().x, shape.bbox().center().y)):
            box = shape.bbox()
            if max(box.width(), box.height()) < 20 * pixel:
                continue
            across = box.width() >= box.height()
            middle = box.center().y if across else box.center().x
            start, end = (box.left, box.right) if across else (box.bottom, box.top)
            if any(abs(middle - other) < 8 * pixel and start < other_end and other_start < end
                   for other, other_start, other_end in drawn[across]):
                continue
            drawn[across].append((middle, start, end))
            if across:
                line = db.Box(start, middle - int(pixel / 2), end, middle + int(pixel / 2))
            else:
                line = db.Box(middle - int(pixel / 2), start, middle + int(pixel / 2), end)
            shapes("straps " + name).insert(line)

    # SIGNAL PINS
    # Pins are a few tens of nanometres wide, so each is drawn at least four pixels square.
    supplies = supply_pins(args.def_path)
    least = int(4 * pixel)
    for name, index in layers.items():
        if not name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) in supplies:
                continue
            box = shape.bbox()
            shapes("pins").insert(box.enlarged(max(0, (least - box.width()) // 2),
                                               max(0, (least - box.height()) // 2)))

    # BLOCK NAMES
    # A block is named by the first level of its instance path (u_data_3 for u_data_3.u_ram). The
    # font is the viewer's own at about 7 by 10 pixels, and a white box behind it keeps it clear
    # of the straps.
    for name, box in blocks:
        name = re.split(r"[./]", name)[0]
        text = db.Text(name, db.Trans(box.center().to_v()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(text)
        half_width = int((len(name) * 3.6 + 4) * pixel)
        shapes("backing").insert(db.Box(box.center(), box.center()).enlarged(half_width, int(8 * pixel)))

    # LEGEND
    legend = [("logic", "standard cells"), ("physical", "fill, decap and taps"),
              ("blocks", args.block_label), ("pins", "signal pins")]
    legend += [("straps " + name, name + " straps, thinned") for name in args.straps]
    legend += [("wires", "signal wires on " + ", ".join(args.wires))] if args.wires else []
    legend = [(name, text) for name, text in legend if name in numbers]
    columns = 2
    row_height = int(16 * pixel)
    column_width = die.width() // columns
    for position, (name, text) in enumerate(legend):
        x = die.left + (position % columns) * column_width
        y = die.bottom - (position // columns + 1) * row_height
        half_height = int((1 if name.startswith("straps") else 5) * pixel)
        shapes(name).insert(db.Box(x, y - half_height, x + int(16 * pixel), y + half_height))
        label = db.Text(text, db.Trans(x + int(22 * pixel), y))
        label.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(label)
    area = die.enlarged(int(4 * pixel), int(4 * pixel))
    area.bottom = die.bottom - ((len(legend) + columns - 1) // columns + 1) * row_height

    # DRAW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.create_layout(False)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell_name = "PICTURE"
    straps = ["straps " + name for name in args.straps]
    colours = dict(COLOURS, **dict(zip(straps, STRAP_COLOURS)))
    order = ["blocks", "wires"] + ([] if args.straps_on_top else straps) + ["physical", "logic"] + \
            (straps if args.straps_on_top else []) + ["edges", "pins", "backing", "labels"]
    for name in order:
        if name not in numbers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % numbers[name]
        node.fill_color = node.frame_color = int(colours.get(name, "#000000")[1:], 16)
        node.dither_pattern = 1 if name == "edges" else 0
        if name == "edges":
            node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, area.to_dtype(dbu), False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
