# ---------------------------------------------------------------------------
# routed_picture.py   PNG of the routed GDS, metal layers
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture_file = sys.argv[1], sys.argv[2]

# ASAP7 GDS layers of the signal metals M2 to M7, lowest drawn first. M1
# inside the cells and the supply straps above M7 would hide the routing.
metals = [
    ("M2", 20, 0x5aa05a),
    ("M3", 30, 0xc05050),
    ("M4", 40, 0xd0a030),
    ("M5", 50, 0x9060c0),
    ("M6", 60, 0x40b0b0),
    ("M7", 70, 0xe07030),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
view.max_hier()

# Only the metals, filled lightly, so that crowded channels read darker
view.clear_layers()
found = 0
for name, number, colour in metals:
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    found += 1
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

if found == 0:
    sys.exit(f"{gds_file}: no metal layer found")

view.zoom_fit()
view.save_image(picture_file, 1200, 760)
print(f"PICTURE {picture_file} from {gds_file}, {found} metal layers")
