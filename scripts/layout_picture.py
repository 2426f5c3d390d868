# ---------------------------------------------------------------------------
# layout_picture.py   PNG of the placement, coloured by unit
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture_file = sys.argv[1], sys.argv[2]

colours = {
    "macro":            0x606060,
    "u_passthru":       0xe6a000,
    "u_slot_table":     0x2b7bd6,
    "u_tag_table":      0xd62b2b,
    "u_qstate":         0x3fae49,
    "u_fetch_sched":    0x8fd14f,
    "u_host_rx":        0x1d7a34,
    "u_host_rd":        0x9b59b6,
    "u_cpl_rx":         0xf06292,
    "u_prefetch_buf":   0xff8a65,
    "u_xlat":           0x00acc1,
    "u_desc_out":       0x795548,
    "u_mbist":          0xc0ca33,
    "u_tap":            0x000000,
    "u_counters":       0x546e7a,
}
other = 0xb0b0b0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("darter_wqf")
layers = {}
die = None

# Boxes in the database's units of 1 nm
with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        unit = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if unit == "die":
            die = (x0, y0, x1, y1)
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(db.Box(x0, y0, x1, y1))

if die is None:
    sys.exit("no die line in " + boxes_file)

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Dither pattern 0 is solid and 1 is hollow
def add(layer_index, colour, name, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_index}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

for unit, layer_index in layers.items():
    info = layout.get_info(layer_index)
    add(info.layer, colours.get(unit, other), unit)
add(100, 0x000000, "die", 1)

view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 800, 500)
