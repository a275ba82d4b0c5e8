#!/usr/bin/env python3
"""Routed-block pictures of a GDS: one panel per metal layer, and a detail window with every layer."""

import argparse
import hashlib
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Name, GDS layer, colour
METALS = [
    ("Metal1", (8, 0), "#8c8c8c"),
    ("Metal2", (10, 0), "#e6194b"),
    ("Metal3", (30, 0), "#4363d8"),
    ("Metal4", (50, 0), "#2ca02c"),
    ("Metal5", (67, 0), "#f58231"),
    ("TopMetal1", (126, 0), "#911eb4"),
]
VIAS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0)]
BOUNDARY = (189, 4)

# Hatch patterns in the detail, so that lower layers show through upper ones
DETAIL_DITHER = {"Metal1": 2, "Metal2": 5, "Metal3": 9, "Metal4": 5, "Metal5": 9, "TopMetal1": 3}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF the GDS was made from, named in the log")
    parser.add_argument("--layers-out", required=True)
    parser.add_argument("--detail-out", required=True)
    parser.add_argument("--detail", help="x0,y0,x1,y1 of the detail window in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", default="")
    return parser.parse_args()


def text(string, origin, size, dbu):
    """Text as polygons, so that it is filled and scales with the picture"""
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(string, dbu, size / generator.dheight())
    box = glyphs.bbox()
    return glyphs.moved(round(origin.x / dbu), round(origin.y / dbu) - box.height() // 2)


def view_layer(view, source, name, colour, dither, offsets=(db.DVector(),), levels=None, width=1,
               transparent=False):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = int(colour.lstrip("#"), 16)
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    node.trans = [db.DCplxTrans(offset) for offset in offsets]
    if levels is not None:
        node.upper_hier_level = levels
        node.has_upper_hier_level = True
    view.insert_layer(view.end_layers(), node)


def new_view(layout, cell_name):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell_name = cell_name
    view.max_hier()
    view.clear_layers()
    return view


def main():
    args = parse_arguments()

    for path in [args.gds] + ([args.def_file] if args.def_file else []):
        if not os.path.isfile(path):
            sys.exit(f"picture_route: no {path}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary_layer = layout.find_layer(*BOUNDARY)
    if boundary_layer is None or top.shapes(boundary_layer).is_empty():
        sys.exit(f"picture_route: no die boundary ({BOUNDARY[0]}/{BOUNDARY[1]}) in the top cell of {args.gds}")
    die = top.dbbox_per_layer(boundary_layer)
    present = [metal for metal in METALS if layout.find_layer(*metal[1]) is not None]
    missing = [metal[0] for metal in METALS if metal not in present]
    if missing:
        print(f"no shapes on {', '.join(missing)}")
    if not present:
        sys.exit(f"picture_route: no metal layers in {args.gds}")

    if args.detail:
        window = db.DBox(*(float(value) for value in args.detail.split(",")))
    else:
        centre = db.DPoint(die.left + 0.645 * die.width(), die.bottom + 0.39 * die.height())
        window = db.DBox(centre.x - 20, centre.y - 11.25, centre.x + 20, centre.y + 11.25)

    # Annotations go into a cell of their own above the design
    canvas = layout.create_cell("picture_canvas")
    canvas.insert(db.DCellInstArray(top.cell_index(), db.DTrans()))
    annotation_layers = {name: layout.layer(db.LayerInfo(1000 + index, 0))
                         for index, name in enumerate(["window", "label", "legend"])}

    # One panel per metal layer, three across
    columns = 3
    gap = die.height() * 0.12
    text_size = die.height() * 0.055
    offsets = []
    for index, (name, _, colour) in enumerate(present):
        column, row = index % columns, index // columns
        offset = db.DVector(column * (die.width() + gap), -row * (die.height() + gap))
        offsets.append(offset)
        label_at = db.DPoint(die.left + offset.x, die.top + offset.y + text_size * 0.9)
        canvas.shapes(annotation_layers["label"]).insert(text(name, label_at, text_size, dbu))
        outline = window.moved(offset)
        corners = [outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                   db.DPoint(outline.left, outline.top), outline.p1]
        canvas.shapes(annotation_layers["window"]).insert(db.DPath(corners, die.height() / 150))
    title = f"{args.title}, box: detail window" if args.title else "box: detail window"
    title_at = db.DPoint(die.left, die.top + text_size * 2.6)
    canvas.shapes(annotation_layers["label"]).insert(text(title, title_at, text_size * 1.2, dbu))

    view = new_view(layout, canvas.name)
    for (name, (layer, datatype), colour), offset in zip(present, offsets):
        view_layer(view, f"{layer}/{datatype}@1", name, colour, 0, [offset])
    view_layer(view, f"{BOUNDARY[0]}/{BOUNDARY[1]}@1", "boundary", "#000000", 1, offsets, levels=2, width=2)
    view_layer(view, "1000/0@1", "window", "#000000", 0)
    view_layer(view, "1001/0@1", "label", "#000000", 0)
    rows = (len(present) + columns - 1) // columns
    frame = db.DBox(die.left, die.bottom - (rows - 1) * (die.height() + gap),
                    die.right + (columns - 1) * (die.width() + gap), die.top + text_size * 3.5)
    frame = frame.enlarged(gap / 2, gap / 2)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.layers_out, args.width, height, 1, 2, 0.0, frame, False)
    print(f"wrote {args.layers_out} ({args.width} x {height}): {', '.join(metal[0] for metal in present)}")

    # Detail window with every layer, clipped so that the legend on its right stands on white
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    canvas.clear_insts()
    canvas.insert(db.DCellInstArray(clipped.cell_index(), db.DTrans()))
    legend_left = window.right + window.width() * 0.04
    legend_size = window.height() * 0.045
    legend_line = legend_size * 1.9
    y = window.top - legend_line * 0.8
    legend = annotation_layers["legend"]
    if args.title:
        canvas.shapes(legend).insert(text(args.title, db.DPoint(legend_left, y), legend_size * 1.1, dbu))
        y -= legend_line
    for line in (f"{window.width():g} x {window.height():g} um window",
                 f"from ({window.left:.0f}, {window.bottom:.0f}) um"):
        canvas.shapes(legend).insert(text(line, db.DPoint(legend_left, y), legend_size * 0.8, dbu))
        y -= legend_line * 0.8
    y -= legend_line * 0.4
    swatches = []
    for name in [metal[0] for metal in present] + ["vias"]:
        swatch = db.DBox(legend_left, y - legend_size * 0.6, legend_left + legend_size * 1.8, y + legend_size * 0.6)
        swatches.append((name, swatch))
        canvas.shapes(legend).insert(text(name, db.DPoint(legend_left + legend_size * 2.6, y), legend_size, dbu))
        y -= legend_line

    detail = new_view(layout, canvas.name)
    for index, (_, swatch) in enumerate(swatches):
        swatch_layer = layout.layer(db.LayerInfo(2000 + index, 0))
        canvas.shapes(swatch_layer).insert(swatch)
    for index, (name, (layer, datatype), colour) in enumerate(present):
        view_layer(detail, f"{layer}/{datatype}@1", name, colour, DETAIL_DITHER[name], transparent=True)
        view_layer(detail, f"{2000 + index}/0@1", name, colour, DETAIL_DITHER[name], transparent=True)
    for layer, datatype in VIAS:
        if layout.find_layer(layer, datatype) is not None:
            view_layer(detail, f"{layer}/{datatype}@1", "via", "#000000", 0)
    view_layer(detail, f"{2000 + len(present)}/0@1", "via", "#000000", 0)
    view_layer(detail, f"{BOUNDARY[0]}/{BOUNDARY[1]}@1", "boundary", "#b0b0b0", 1, levels=2)
    view_layer(detail, "1002/0@1", "legend", "#000000", 0)
    frame = db.DBox(window.left, window.bottom, window.right + window.width() * 0.42, window.top)
    height = int(round(args.width * frame.height() / frame.width()))
    detail.save_image_with_options(args.detail_out, args.width, height, 1, 2, 0.0, frame, False)
    print(f"wrote {args.detail_out} ({args.width} x {height}), window {window.left:.1f},{window.bottom:.1f},"
          f"{window.right:.1f},{window.top:.1f} um")

    for path in [args.gds] + ([args.def_file] if args.def_file else []):
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        print(f"drawn from {path}, SHA-256 {digest[:12]}")


if __name__ == "__main__":
    main()
