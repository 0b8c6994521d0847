#!/usr/bin/env python3

import argparse
import os

import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=800)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(args.gds, True)
view.load_layer_props(os.path.join(PLATFORM, "sg13g2.lyp"))

# the top cell's wiring and one level of cells, without fill
view.max_hier_levels = 1
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_datatype == 22:
        layers.current().visible = False
    layers.next()
view.zoom_fit()
view.save_image(args.out, args.size, args.size)
