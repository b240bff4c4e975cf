# Routed layout picture

import sys

import klayout.lay as lay

gds_file, layer_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]

# Draw every level of the GDS with the platform's layer colors
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
print(f"picture: reading {gds_file}")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 1000)
print(f"picture: wrote {image_file}")
