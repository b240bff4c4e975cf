# Routed layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
marker_file = sys.argv[3] if len(sys.argv) > 3 else None

# Load the GDS on a white background
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
print(f"picture: reading {gds_file}")
index = view.load_layout(gds_file, False)
view.max_hier()
cellview = view.cellview(index)
layout = cellview.layout()
top = cellview.cell

# Add the router's markers on a layer of their own, each widened to 1 um
markers = 0
if marker_file:
    marker_layer = layout.layer(999, 0)
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(marker_file) as report:
        for match in pattern.finditer(report.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            box = db.DBox(x0, y0, x1, y1).enlarged(0.5, 0.5)
            top.shapes(marker_layer).insert(box)
            markers += 1
    print(f"picture: {markers} markers from {marker_file}")

# Show M3 to M7, the highest last, and the markers on top
# M1 and M2 are left out, because their supply rails cover every row.
view.clear_layers()
shown = [("30/0", "#f0b27a", 0), ("40/0", "#f7dc6f", 0), ("50/0", "#76d7c4", 0), ("60/0", "#85c1e9", 0),
         ("70/0", "#bb8fce", 0), ("999/0", "#e00000", 0)]
for source, color, pattern in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image_file, 1400, 1000)
print(f"picture: wrote {image_file}")
