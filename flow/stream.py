#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
         "RM_IHPSG13_2P_256x16_c2_bm_bist"]
PAD_RING = re.compile(r"sg13g2_(IOPad|Corner|Filler)")

# the SRAM views hold empty placeholder cells of the bit-cell kit
EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                   r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# layers by GDS number and datatype
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS = (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0)
SALBLOCK, NWELL, NBULAY, PWELL_BLOCK, EDGESEAL = (28, 0), (31, 0), (32, 0), (46, 21), (39, 0)
PASSIV, NO_METAL_FILL = (9, 0), (160, 0)
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
VIAS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
FILL, NO_FILL = 22, 23

# fill shapes, their pitch and their space to drawn shapes, in um, inside the kit's filler rules
# (AFil, GFil, MFil, TM1Fil, TM2Fil); a GatPoly fill bar crosses its Activ square and overhangs it
# by 0.2 um at both ends, as GFil.j asks of poly over Activ fill
ACTIV_FILL = {"size": (3.0, 3.0), "pitch": (4.4, 4.4), "space": 1.1}
GATPOLY_FILL = {"size": (3.4, 2.0), "pitch": (4.4, 4.4), "space": 1.1, "offset": (-0.2, 0.5)}
METAL_FILL = {"size": (3.0, 3.0), "pitch": (4.4, 4.4), "space": 0.42}
TOP_METAL_FILL = {"size": (8.0, 8.0), "pitch": (12.0, 12.0), "space": 3.0}

# Metal2 is sparse in the SRAMs and pads, so its fill is denser to reach the global minimum, and
# small squares go where the large ones don't fit, so that the routed band reaches the minimum of
# every 800 um window
DENSE_METAL_FILL = {"size": (3.6, 3.6), "pitch": (4.4, 4.4), "space": 0.42}
SMALL_METAL_FILL = {"size": (1.2, 1.2), "pitch": (2.0, 2.0), "space": 0.42}
TILE = 400.0
SEAL_SPACE = 5.0

# least width, greatest width and least space of the merged fill of each layer, as the kit's
# filler rules give them
FILL_RULES = {ACTIV: (1.0, 5.0, 0.42), GATPOLY: (0.7, 5.0, 0.8)}
FILL_RULES.update({layer: (1.0, 5.0, 0.42) for name, layer in METALS.items() if not name.startswith("Top")})
FILL_RULES.update({layer: (5.0, 10.0, 3.0) for name, layer in METALS.items() if name.startswith("Top")})


# the platform's stream settings, with the LEF views named by full path, since the technology's
# own paths count from the DEF's folder and a DEF read without its technology LEF loses its vias
def read_design(def_path):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(PLATFORM, "lef", name)
                        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    config.lef_files += [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in SRAMS]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    # cells come from their own layouts, never from the LEF abstracts
    views = [os.path.join(PLATFORM, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
    views += [os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in SRAMS]
    cells = db.Layout()
    for path in views:
        cells.read(path)
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def check_cells(layout, top):
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or EMPTY.fullmatch(cell.name):
            continue
        if cell.is_ghost_cell() or cell.bbox().empty():
            missing.append(cell.name)
    if missing:
        sys.exit("stream: no layout for %s" % ", ".join(sorted(missing)[:10]))


def region_of(layout, top, layer, box=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)


def add_seal_ring(layout, top, path):
    seal = db.Layout()
    seal.read(path)
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        shapes = db.Region(seal_top.begin_shapes_rec(index))
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)


# fill shapes on one grid for the whole die, each owned by the tile that holds its corner
def grid(tile, pattern, dbu):
    width, height = (int(round(value / dbu)) for value in pattern["size"])
    pitch_x, pitch_y = (int(round(value / dbu)) for value in pattern["pitch"])
    offset_x, offset_y = (int(round(value / dbu)) for value in pattern.get("offset", (0.0, 0.0)))
    shapes = db.Region()
    x = -(-tile.left // pitch_x) * pitch_x
    while x < tile.right:
        y = -(-tile.bottom // pitch_y) * pitch_y
        while y < tile.top:
            shapes.insert(db.Box(x + offset_x, y + offset_y, x + offset_x + width, y + offset_y + height))
            y += pitch_y
        x += pitch_x
    return shapes


# the shapes that keep a space to every obstacle, tested one by one on their grown copies
def clear_of(shapes, obstacles, space, dbu):
    grown = shapes.dup()
    grown.merged_semantics = False
    grown = grown.sized(int(round(space / dbu)))
    grown.merged_semantics = False
    kept = grown.not_interacting(obstacles)
    kept.merged_semantics = False
    return kept.sized(-int(round(space / dbu)))


class Filler:
    def __init__(self, def_path, seal_path):
        self.layout = read_design(def_path)
        self.top = self.layout.top_cell()
        add_seal_ring(self.layout, self.top, seal_path)
        self.dbu = self.layout.dbu
        self.inside = region_of(self.layout, self.top, EDGESEAL).holes().sized(int(-SEAL_SPACE / self.dbu))
        self.cells = db.Region()
        self.macros = db.Region()
        self.pads = db.Region()
        for instance in self.top.each_inst():
            name = instance.cell.name
            if name.startswith("VIA"):
                continue
            self.cells.insert(instance.bbox())
            if name in SRAMS:
                self.macros.insert(instance.bbox())
            if PAD_RING.match(name):
                self.pads.insert(instance.bbox())

    def layer(self, layer, box):
        return region_of(self.layout, self.top, layer, box)

    # fill shapes and drawn area of each layer in one tile
    def tile(self, box):
        dbu = self.dbu
        reach = int(20.0 / dbu)
        near = box.enlarged(reach, reach)
        free = self.inside & db.Region(near)
        shapes = {}
        drawn = {}
        for layer in [ACTIV, GATPOLY] + list(METALS.values()):
            drawn[layer] = (self.layer(layer, box) & db.Region(box)).area()
        if free.is_empty():
            return shapes, drawn

        # Activ and GatPoly fill keep off every cell, the devices and the wells
        devices = self.cells & db.Region(near)
        for layer in (ACTIV, GATPOLY, CONT, TRANS, PSD, NSD_BLOCK, SALBLOCK):
            devices += self.layer(layer, near)
        wells = db.Region()
        for layer in (NWELL, NBULAY, PWELL_BLOCK):
            wells += self.layer(layer, near)
        for layer, pattern in ((ACTIV, ACTIV_FILL), (GATPOLY, GATPOLY_FILL)):
            placed = grid(box, pattern, dbu).inside(free - self.layer((layer[0], NO_FILL), near))
            placed = clear_of(placed, devices, pattern["space"], dbu)
            placed = clear_of(placed, wells, 1.5, dbu)
            shapes[layer] = placed

        # metals keep off the pad ring, passivation openings and their own drawn shapes, and
        # below Metal5 off the SRAMs, whose layout is dense there
        open_metal = free - (self.pads & db.Region(near)) - self.layer(NO_METAL_FILL, near)
        passiv = self.layer(PASSIV, near)
        trans = self.layer(TRANS, near)
        for name, layer in METALS.items():
            top = name.startswith("Top")
            large = TOP_METAL_FILL if top else METAL_FILL
            if name == "Metal2":
                large = DENSE_METAL_FILL
            allowed = open_metal - self.layer((layer[0], NO_FILL), near)
            if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
                allowed -= self.macros & db.Region(near)
            drawn_metal = self.layer(layer, near)

            def accepted(candidates, pattern, obstacles):
                candidates = candidates.inside(allowed)
                candidates = clear_of(candidates, obstacles, pattern["space"], dbu)
                candidates = clear_of(candidates, passiv, 3.0, dbu)
                return clear_of(candidates, trans, 4.9 if top else 1.0, dbu)

            placed = accepted(grid(box, large, dbu), large, drawn_metal)

            # small squares keep their space to the large ones of the neighbouring tiles too
            if not top:
                around = accepted(grid(near, large, dbu), large, drawn_metal)
                placed += accepted(grid(box, SMALL_METAL_FILL, dbu), SMALL_METAL_FILL, drawn_metal + around)
            shapes[layer] = placed
        return shapes, drawn


WORKER = {}


def start_worker(def_path, seal_path):
    WORKER["filler"] = Filler(def_path, seal_path)


def fill_tile(box):
    shapes, drawn = WORKER["filler"].tile(db.Box(*box))
    boxes = {layer: [(b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in region.each())]
             for layer, region in shapes.items()}
    return boxes, drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--seal", required=True, help="seal ring layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    layout = read_design(args.def_path)
    top = layout.top_cell()
    check_cells(layout, top)

    # the signal wiring's vias, which are the technology LEF's (Via1_XY and the like), on every cut
    # layer from Via1 to Via4
    vias = dict.fromkeys(VIAS, 0)
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_Via"):
            continue
        for name, layer in VIAS.items():
            index = layout.find_layer(*layer)
            if index is not None and not instance.cell.shapes(index).is_empty():
                vias[name] += 1
    print("stream: vias %s" % ", ".join("%s %d" % item for item in vias.items()))
    if min(vias.values()) == 0:
        sys.exit("stream: no routed via on a cut layer")

    add_seal_ring(layout, top, args.seal)
    inside = region_of(layout, top, EDGESEAL).holes()
    if inside.is_empty():
        sys.exit("stream: the seal ring encloses nothing")

    # fill in tiles, side by side
    area = top.bbox()
    step = int(TILE / layout.dbu)
    tiles = [(x, y, min(x + step, area.right), min(y + step, area.top))
             for x in range(area.left, area.right, step) for y in range(area.bottom, area.top, step)]
    with multiprocessing.Pool(args.threads, start_worker, (args.def_path, args.seal)) as pool:
        results = pool.map(fill_tile, tiles)
    chip = area.area()
    for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
        target = top.shapes(layout.layer(layer[0], FILL))
        count = 0
        area_sum = 0
        for boxes, drawn in results:
            area_sum += drawn[layer]
            for box in boxes.get(layer, []):
                target.insert(db.Box(*box))
                area_sum += (box[2] - box[0]) * (box[3] - box[1])
            count += len(boxes.get(layer, []))
        print("stream: %-9s %7d fill shapes, density %.1f%%" % (name, count, 100.0 * area_sum / chip))

    # the fill of neighbouring tiles must not merge into shapes that break the filler rules
    faults = []
    for layer, (least, most, space) in FILL_RULES.items():
        merged = db.Region(top.shapes(layout.layer(layer[0], FILL)))
        merged.merge()
        narrow = merged.width_check(int(round(least / layout.dbu))).count()
        wide = merged.with_bbox_max(int(round(most / layout.dbu)) + 1, None).count()
        close = merged.space_check(int(round(space / layout.dbu))).count()
        if narrow or wide or close:
            faults.append("%d/%d: %d narrow, %d wide, %d close" % (layer[0], FILL, narrow, wide, close))
    if faults:
        sys.exit("stream: fill breaks the filler rules: " + "; ".join(faults))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
