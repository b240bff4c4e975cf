# Placed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x000000,
    "core": 0x808080,
    "sram": 0x404040,
    "red": 0xd02020,
    "green": 0x20a020,
    "blue": 0x2040d0,
    "sense": 0xe0a000,
    "other": 0xa0a0a0,
}

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Read the boxes into one layer per kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmu")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(COLORS)}
count = 0
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                                     db.Point(box.right, box.top), db.Point(box.left, box.top),
                                                     db.Point(box.left, box.bottom)], 200))
        else:
            top.shapes(layers[kind]).insert(box)
        count += 1
print(f"picture: {count} boxes")

# Draw filled boxes, SRAMs hatched, on a white background
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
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
print(f"picture: wrote {image_file}")
