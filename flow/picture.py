#!/usr/bin/env python3

import argparse
import math
import os
import struct

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=800, help="width in pixels")
parser.add_argument("--legend", action="store_true", help="own colours and a key under the picture")
parser.add_argument("--title", default="porthole, routed GDS")
parser.add_argument("--corner", help="also draw a core corner beside an SRAM into this file")
parser.add_argument("--corner-span", type=float, default=250.0, help="side of the corner window in um")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(args.gds, True)

# small picture in the kit's colours: the top cell's wiring and one level of cells, without fill
if not args.legend and not args.corner:
    view.load_layer_props(os.path.join(PLATFORM, "sg13g2.lyp"))
    view.max_hier_levels = 1
    layers = view.begin_layers()
    while not layers.at_end():
        if layers.current().source_datatype == 22:
            layers.current().visible = False
        layers.next()
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)
    raise SystemExit(0)

view.set_config("inst-visible", "false")
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()

# outlines of the macros and pads, and the extent of the rows from the standard cells in them
MACRO = (1001, 0)
PAD = (1002, 0)
TEXT = (1003, 0)
srams = []
core = db.DBox()
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.dbbox()
    if name.startswith("RM_IHPSG13"):
        srams.append(box)
        top.shapes(layout.layer(*MACRO)).insert(box)
    elif name.startswith("sg13g2_") and name[7].isupper() or name.startswith("bondpad"):
        top.shapes(layout.layer(*PAD)).insert(box)
    elif name.startswith("sg13g2_"):
        core += box
if not srams or core.empty():
    raise SystemExit(f"{args.gds}: no SRAM or standard cell instance in the top cell")

# fill and pad cells carry Activ as well, which would hide where the logic sits
activ = layout.layer(1, 0)
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_fill_") or cell.name.startswith("sg13g2_") and cell.name[7].isupper():
        cell.shapes(activ).clear()

# bottom to top; the row rails and the supply straps come last so that wiring can't hide them
STYLES = [
    ("pad cells", PAD, 0, 0xeeeeee, 0x888888),
    ("SRAM macros", MACRO, 0, 0xfff2cc, 0xb8860b),
    ("cell outlines", (189, 4), 1, None, 0xbababa),
    ("logic cells (Activ)", (1, 0), 1, 0xa6a6a6, 0xa6a6a6),
    ("Metal2 wiring", (10, 0), 0, 0x6fa8dc, 0x6fa8dc),
    ("Metal3 wiring", (30, 0), 0, 0x93c47d, 0x93c47d),
    ("Metal4 wiring", (50, 0), 0, 0xf6b26b, 0xf6b26b),
    ("Metal5 wiring", (67, 0), 0, 0xc27ba0, 0xc27ba0),
    ("Metal1 row rails", (8, 0), 0, 0x1f3b73, 0x1f3b73),
    ("TopMetal1 straps", (126, 0), 0, 0xd62728, 0xd62728),
    ("TopMetal2 straps", (134, 0), 0, 0x7b2d8e, 0x7b2d8e),
]
view.clear_layers()
for name, (layer, datatype), level, fill, frame in STYLES:
    props = lay.LayerProperties()
    props.name = name
    props.source = f"{layer}/{datatype}@1 #{level}..{level + 1}"
    props.fill_color = fill or frame
    props.frame_color = frame
    props.dither_pattern = 0 if fill else 1
    props.width = 2 if (layer, datatype) == MACRO else 1
    view.insert_layer(view.end_layers(), props)
props = lay.LayerProperties()
props.source = f"{TEXT[0]}/{TEXT[1]}@1 #0..1"
props.fill_color = props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)
view.max_hier_levels = 2

# the key is drawn far off the die, a new place for each picture, and joined under it afterwards
keys_drawn = []


def draw_key(width_um, pixels):
    origin = db.DPoint(die.right + (20 + 2 * len(keys_drawn)) * die.width(), die.bottom)
    swatches = layout.create_cell(f"picture_key_{len(keys_drawn)}")
    top.insert(db.DCellInstArray(swatches.cell_index(), db.DTrans()))
    keys_drawn.append(swatches)
    unit = width_um / pixels
    line = 44 * unit
    text = db.TextGenerator.default_generator()
    magnification = 26 * unit / (text.height() * text.dbu())

    def label(x, y, string):
        region = text.text(string, layout.dbu, magnification)
        top.shapes(layout.layer(*TEXT)).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    columns = math.ceil(len(STYLES) / 2)
    column = width_um / columns
    for index, (name, layer, level, _, _) in enumerate(STYLES):
        x = origin.x + 20 * unit + (index % columns) * column
        y = origin.y - (1 + index // columns) * line
        box = db.DBox(x, y, x + 60 * unit, y + 26 * unit)
        (swatches if level else top).shapes(layout.layer(*layer)).insert(box)
        label(x + 75 * unit, y, name)

    longest = width_um / 8
    bar = 10 ** math.floor(math.log10(longest))
    bar *= 5 if 5 * bar <= longest else 2 if 2 * bar <= longest else 1
    y = origin.y - 3.3 * line
    top.shapes(layout.layer(*TEXT)).insert(db.DBox(origin.x + 20 * unit, y + 8 * unit,
                                                   origin.x + 20 * unit + bar, y + 18 * unit))
    label(origin.x + 40 * unit + bar, y, f"{bar:g} um")
    label(origin.x + 20 * unit + 2 * column, y, args.title + ", drawn by flow/picture.py")
    return db.DBox(origin.x, origin.y - 3.7 * line, origin.x + width_um, origin.y)


def save(box, width, path):
    height = round(width * box.height() / box.width())
    band = draw_key(box.width(), width)
    band_height = round(width * band.height() / band.width())
    picture = view.get_pixels_with_options(width, height, 1, 1, 0, box)
    key = view.get_pixels_with_options(width, band_height, 1, 1, 0, band)
    joined = struct.pack("<II", width, height + band_height)
    joined += picture.to_bytes()[8:] + key.to_bytes()[8:]
    lay.PixelBuffer.from_bytes(joined).write_png(path)


margin = 0.01 * die.width()
save(die.enlarged(margin, margin), args.size, args.out)

# the core corner nearest to an SRAM that does not cover it, in a window that also takes in the
# SRAM's nearest corner off the core edge, so that rows show beside and beyond the macro
if args.corner:
    corners = [core.p1, db.DPoint(core.right, core.bottom), core.p2, db.DPoint(core.left, core.top)]
    best = None
    for corner in corners:
        for sram in srams:
            if sram.enlarged(1, 1).contains(corner):
                continue
            nearest = db.DPoint(min(max(corner.x, sram.left), sram.right), min(max(corner.y, sram.bottom), sram.top))
            if best is None or nearest.distance(corner) < best[0]:
                best = (nearest.distance(corner), corner, sram)
    if best is None:
        raise SystemExit(f"{args.gds}: every core corner lies under an SRAM")
    gap, corner, sram = best
    inner = [vertex for vertex in (sram.p1, db.DPoint(sram.right, sram.bottom), sram.p2, db.DPoint(sram.left, sram.top))
             if min(abs(vertex.x - core.left), abs(vertex.x - core.right),
                    abs(vertex.y - core.bottom), abs(vertex.y - core.top)) > 1]
    reach = min((max(abs(vertex.x - corner.x), abs(vertex.y - corner.y)) for vertex in inner), default=0)
    span = max(args.corner_span, 1.4 * reach)
    inward_x = 1 if corner.x == core.left else -1
    inward_y = 1 if corner.y == core.bottom else -1
    outside = 0.08 * span
    window = db.DBox(db.DPoint(corner.x - inward_x * outside, corner.y - inward_y * outside),
                     db.DPoint(corner.x + inward_x * (span - outside), corner.y + inward_y * (span - outside)))
    print(f"corner window {window} um, {sram} um, {gap:.1f} um from the core corner")
    save(window, args.size, args.corner)
