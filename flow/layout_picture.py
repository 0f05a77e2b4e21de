#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : picture of a routed level from its GDS
# =============================================================================
# python3 flow/layout_picture.py GDS PNG [WIDTH], from the repository's root

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Layer colours come from the kit's own layer properties.
properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
if not os.path.isfile(gds) or not os.path.isfile(properties):
    sys.exit(f"picture: cannot read {gds} or {properties}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(properties)

# The signal layers' drawing, each in a colour of its own, so that the
# tiles, the spine and its crossings show apart from the supply straps above.
COLOURS = {"M3": 0x4060d0, "M4": 0xd04040, "M5": 0x30a050, "M6": 0xe09020, "M7": 0x9040c0}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    shown = len(words) >= 5 and words[3] in COLOURS and words[4] == "drawing"
    node.visible = shown
    if shown:
        node.fill_color = node.frame_color = COLOURS[words[3]]
        node.dither_pattern = 0
        node.transparent = False
    layer.next()
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: {png}, {width} x {height} px of {box.width():.3f} x {box.height():.3f} um")
