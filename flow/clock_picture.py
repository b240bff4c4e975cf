# Clock tree picture

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "core": 0x808080,
    "sram": 0x404040,
    "clk": 0xd02020,
    "gated": 0x2040d0,
    "axi": 0x20a020,
}

lines_file, image_file = sys.argv[1], sys.argv[2]

# Read the outline, SRAMs and driver-to-load lines into one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmu_clocks")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(COLORS)}
count = 0
with open(lines_file) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if kind == "core":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 200))
        elif kind == "sram":
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
        else:
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], 60))
            count += 1
print(f"clock picture: {count} lines")

# Draw lines over hatched SRAMs on a white background
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.clear_layers()
for kind, color in COLORS.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(COLORS).index(kind)}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if kind == "sram" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 1000)
print(f"clock picture: wrote {image_file}")
