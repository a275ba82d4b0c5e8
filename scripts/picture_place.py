#!/usr/bin/env python3
"""Placement picture of a DEF: standard-cell density, macros, signal pins and the revision B strip."""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Density colours, low to high
COLOUR_STOPS = [
    (0.0, (48, 18, 59)),
    (0.2, (65, 105, 225)),
    (0.4, (27, 190, 200)),
    (0.6, (110, 230, 90)),
    (0.8, (250, 190, 40)),
    (1.0, (200, 30, 20)),
]
PIN_COLOURS = {"Metal2": "#d4145a", "Metal3": "#1f6fd1", "Metal4": "#2e9c3f", "Metal5": "#9b59b6"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--bin", type=float, default=20.0, help="density bin edge in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--text-scale", type=float, default=1.0)
    parser.add_argument("--compact", action="store_true", help="title and colour bar only, for a small picture")
    parser.add_argument("--area", help="x0,y0,x1,y1 in um, instead of the whole block")
    return parser.parse_args()


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if value <= high:
            mix = (value - low) / (high - low)
            return tuple((a + (b - a) * mix) / 255.0 for a, b in zip(low_rgb, high_rgb))
    return tuple(a / 255.0 for a in COLOUR_STOPS[-1][1])


def read_rows_and_regions(def_file, site_height):
    row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    point_pattern = re.compile(r"\( (-?\d+) (-?\d+) \)")
    rows = []
    regions = []
    units = None
    in_regions = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = row_pattern.match(line)
            if match:
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                width = count_x * step_x if count_x > 1 else step_x
                rows.append((x / units, y / units, (x + width) / units, y / units + site_height))
            if line.startswith("REGIONS"):
                in_regions = True
            elif line.startswith("END REGIONS"):
                in_regions = False
            elif in_regions and line.strip().startswith("-"):
                name = line.split()[1]
                points = [(int(x) / units, int(y) / units) for x, y in point_pattern.findall(line)]
                for first, second in zip(points[::2], points[1::2]):
                    regions.append((name, db.DBox(*first, *second)))
            if line.startswith("COMPONENTS"):
                break
    if units is None or not rows:
        sys.exit(f"picture_place: no UNITS or ROW statements in {def_file}")
    return rows, regions


def add_overlap(grid, box, bin_size, sign=1.0):
    x0, y0, x1, y1 = box
    for column in range(max(int(x0 // bin_size), 0), min(int(x1 // bin_size) + 1, grid.shape[1])):
        width = min(x1, (column + 1) * bin_size) - max(x0, column * bin_size)
        if width <= 0:
            continue
        for row in range(max(int(y0 // bin_size), 0), min(int(y1 // bin_size) + 1, grid.shape[0])):
            height = min(y1, (row + 1) * bin_size) - max(y0, row * bin_size)
            if height > 0:
                grid[row, column] += sign * width * height


def text(string, where, size, halign, valign):
    """Text as polygons, so that it is filled and scales with the picture"""
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(string, 0.001, size / generator.dheight())
    box = glyphs.bbox()
    x = {db.HAlign.HAlignLeft: 0, db.HAlign.HAlignCenter: box.width() // 2, db.HAlign.HAlignRight: box.width()}
    y = {db.VAlign.VAlignBottom: 0, db.VAlign.VAlignCenter: box.height() // 2, db.VAlign.VAlignTop: box.height()}
    return glyphs.moved(round(where.x / 0.001) - x[halign], round(where.y / 0.001) - y[valign])


def closed(box):
    return [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]


def layer(view, name, fill, frame=None, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{name}@1"
    node.name = name
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int((frame or fill).lstrip("#"), 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    args = parse_arguments()

    # Read the DEF with its LEF abstracts
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"picture_place: no {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    config.instance_property_name = 1
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    dbu = source.dbu
    outline_layer = source.find_layer("OUTLINE")
    blockage_layer = source.find_layer("PLACEMENT_BLK")
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        sys.exit(f"picture_place: no die area in {args.def_file}")
    die = next(iter(top.shapes(outline_layer).each())).dpolygon
    die_box = die.bbox()

    # Cells and macros
    cells = []
    macros = []
    for inst in top.each_inst():
        name = inst.cell.name
        # Vias, and fill cells, which a routed DEF holds in every free site
        if name.startswith("VIA_"):
            continue
        box = inst.cell.dbbox_per_layer(outline_layer).transformed(inst.dcplx_trans)
        if name.startswith("RM_IHPSG13"):
            macros.append((inst.property(1) or name, box))
        elif name.startswith("sg13g2_fill_"):
            continue
        elif name.startswith("sg13g2_"):
            cells.append(box)
    if not cells:
        sys.exit(f"picture_place: no standard cells placed in {args.def_file}")
    site_height = min(box.height() for box in cells)

    # Density over the free row area, bin by bin
    bin_size = args.bin
    shape = (int(np.ceil(die_box.height() / bin_size)), int(np.ceil(die_box.width() / bin_size)))
    free = np.zeros(shape)
    used = np.zeros(shape)
    blockages = []
    if blockage_layer is not None:
        blockages = [shape_.dbbox() for shape_ in top.shapes(blockage_layer).each()]
    rows, regions = read_rows_and_regions(args.def_file, site_height)
    free_region = db.Region([db.DBox(*row).to_itype(dbu) for row in rows])
    free_region -= db.Region([box.to_itype(dbu) for box in blockages + [box for _, box in macros]])
    for piece in free_region.decompose_trapezoids_to_region().each():
        box = piece.bbox().to_dtype(dbu)
        add_overlap(free, (box.left, box.bottom, box.right, box.top), bin_size)
    for box in cells:
        add_overlap(used, (box.left, box.bottom, box.right, box.top), bin_size)
    shown = free > 0.2 * bin_size * bin_size
    density = np.where(shown, used / np.maximum(free, 1e-9), 0.0)
    print(f"{len(cells)} standard cells, {len(macros)} macros; "
          f"density over {bin_size:g} um bins: median {np.median(density[shown]):.2f}, "
          f"95th percentile {np.percentile(density[shown], 95):.2f}, maximum {density[shown].max():.2f}")

    # Revision B strip, the extent of the one-row placement blockages
    strip_rows = [box for box in blockages if box.height() <= site_height * 1.01]
    strip = None
    if strip_rows:
        strip = db.DBox()
        for box in strip_rows:
            strip += box
        print(f"strip: {len(strip_rows)} blocked rows, x {strip.left:.1f} to {strip.right:.1f}, "
              f"y {strip.bottom:.1f} to {strip.top:.1f} um")
    else:
        print("strip: no one-row placement blockages, no strip outlined")

    # Drawing layout
    layout = db.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("picture")
    layers = {name: layout.layer(db.LayerInfo(name)) for name in
              ["die", "macro", "region", "strip", "label", "legend"] + [f"pin_{metal}" for metal in PIN_COLOURS]}
    canvas.shapes(layers["die"]).insert(die)
    text_size = die_box.height() / 45 * args.text_scale
    for name, box in macros:
        canvas.shapes(layers["macro"]).insert(box)
        short = name.replace("u_correlator.u_", "").replace("u_delay_line.u_sram.u_sram", "delay line")
        short = short.replace(".u_sram", "").replace("_", " ")
        canvas.shapes(layers["label"]).insert(text(short, box.center(), text_size,
                                                       db.HAlign.HAlignCenter, db.VAlign.VAlignCenter))
    strip_line = die_box.height() / 250
    for _, box in regions:
        canvas.shapes(layers["region"]).insert(db.DPath(closed(box), strip_line / 2))
    if strip is not None:
        canvas.shapes(layers["strip"]).insert(db.DPath(closed(strip), strip_line))
        canvas.shapes(layers["label"]).insert(text(
            "revision B strip", db.DPoint(strip.center().x, strip.top + text_size * 1.2), text_size,
            db.HAlign.HAlignCenter, db.VAlign.VAlignBottom))

    # Signal pins as markers, since the pins themselves are below a pixel
    marker = die_box.height() / 120
    pin_counts = {}
    for metal in PIN_COLOURS:
        pin_layer = source.find_layer(f"{metal}.PIN")
        if pin_layer is None:
            continue
        for pin in top.shapes(pin_layer).each():
            centre = pin.dbbox().center()
            canvas.shapes(layers[f"pin_{metal}"]).insert(db.DBox(centre.x - marker / 2, centre.y - marker / 2,
                                                                 centre.x + marker / 2, centre.y + marker / 2))
            pin_counts[metal] = pin_counts.get(metal, 0) + 1
    print("signal pin shapes: " + ", ".join(f"{count} on {metal}" for metal, count in pin_counts.items()))

    # Legend in the notch, or right of the die when there is none
    notch = db.Region(db.Box(die_box.to_itype(dbu))) - db.Region(die.to_itype(dbu))
    if notch.is_empty():
        legend_box = db.DBox(die_box.right + text_size, die_box.bottom, die_box.right + die_box.width() * 0.35,
                             die_box.top)
    else:
        legend_box = notch.bbox().to_dtype(dbu)
    left = legend_box.left + text_size * 2
    line = text_size * 1.6
    y = legend_box.top - line
    if args.title:
        canvas.shapes(layers["legend"]).insert(text(args.title, db.DPoint(left, y), text_size,
                                                        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
        y -= line
    caption = "cell density" if args.compact else "cell area / free row area"
    canvas.shapes(layers["legend"]).insert(text(
        f"{caption}, {bin_size:g} um bins", db.DPoint(left, y), text_size * 0.8,
        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
    y -= line
    bar_width = min(legend_box.width() - 4 * text_size, 20 * text_size)
    bar = (left, y - text_size * 0.5, left + bar_width, y + text_size * 0.5)
    y -= line
    for fraction in (0.0, 0.5, 1.0):
        canvas.shapes(layers["legend"]).insert(text(
            f"{fraction:.0%}", db.DPoint(left + fraction * bar_width, y), text_size * 0.8,
            db.HAlign.HAlignCenter, db.VAlign.VAlignCenter))
    y -= line

    # Key to the drawing, left out of the small picture
    if not args.compact:
        swatch = text_size * 0.8
        canvas.shapes(layers["macro"]).insert(db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        canvas.shapes(layers["legend"]).insert(text("SRAM", db.DPoint(left + 2 * swatch, y),
                                                    text_size * 0.8, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
        y -= line
        if strip is not None:
            key_box = db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2)
            canvas.shapes(layers["strip"]).insert(db.DPath(closed(key_box), strip_line))
            canvas.shapes(layers["legend"]).insert(text("revision B strip (blocked rows)",
                                                        db.DPoint(left + 2 * swatch, y), text_size * 0.8,
                                                        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
            y -= line
        if regions:
            key_box = db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2)
            canvas.shapes(layers["region"]).insert(db.DPath(closed(key_box), strip_line / 2))
            names = sorted(set(name for name, _ in regions))
            canvas.shapes(layers["legend"]).insert(text("region " + ", ".join(names),
                                                        db.DPoint(left + 2 * swatch, y), text_size * 0.8,
                                                        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
            y -= line
        for metal, count in pin_counts.items():
            canvas.shapes(layers[f"pin_{metal}"]).insert(db.DBox(left, y - marker / 2, left + marker, y + marker / 2))
            canvas.shapes(layers["legend"]).insert(text(f"{metal} pins ({count})",
                                                        db.DPoint(left + 2 * swatch, y), text_size * 0.8,
                                                        db.HAlign.HAlignLeft, db.VAlign.VAlignCenter))
            y -= line

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    layer(view, "macro", "#9aa3ad", "#3d4550", dither=0)
    layer(view, "die", "#ffffff", "#000000", dither=1, width=2)
    layer(view, "region", "#808080", dither=0)
    layer(view, "strip", "#000000", dither=0)
    for metal, pin_colour in PIN_COLOURS.items():
        layer(view, f"pin_{metal}", pin_colour, dither=0)
    layer(view, "label", "#000000", dither=0)
    layer(view, "legend", "#000000", dither=0)

    # Heat map, then the colour bar, as images under the layers
    rows, columns = density.shape
    pixels = [colour(value) for value in density.flatten()]
    heat = lay.Image(columns, rows, db.DCplxTrans(bin_size, 0, False, db.DVector(die_box.left, die_box.bottom)),
                     [rgb[0] for rgb in pixels], [rgb[1] for rgb in pixels], [rgb[2] for rgb in pixels])
    for row, column in zip(*np.nonzero(~shown)):
        heat.set_mask(int(column), int(row), False)
    view.insert_image(heat)
    steps = 64
    ramp = [colour(step / (steps - 1)) for step in range(steps)]
    bar_image = lay.Image(steps, 1, db.DCplxTrans(), [rgb[0] for rgb in ramp], [rgb[1] for rgb in ramp],
                          [rgb[2] for rgb in ramp])
    bar_image.matrix = db.Matrix3d(bar_width / steps, 0, (bar[0] + bar[2]) / 2,
                                   0, text_size, (bar[1] + bar[3]) / 2, 0, 0, 1)
    view.insert_image(bar_image)

    frame = db.DBox(die_box.left, die_box.bottom, max(die_box.right, legend_box.right), die_box.top)
    frame = frame.enlarged(die_box.height() * 0.03, die_box.height() * 0.03)
    if args.area:
        frame = db.DBox(*(float(value) for value in args.area.split(",")))
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.out, args.width, height, 2, 2, 0.0, frame, False)

    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    print(f"wrote {args.out} ({args.width} x {height}) from {args.def_file}, SHA-256 {digest[:12]}")


if __name__ == "__main__":
    main()
