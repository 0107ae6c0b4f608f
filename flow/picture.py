# ----------------------------------------------------------------------------
# picture.py : placed or routed layout as a PNG
# ----------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, tech_file, layer_file, png_file = sys.argv[1:5]
pixels = int(sys.argv[5]) if len(sys.argv) > 5 else 1600

# A DEF's LEF paths count from its folder, as the technology gives them
view = lay.LayoutView()
if layout_file.endswith(".gds"):
    view.load_layout(layout_file, True)
else:
    technology = db.Technology()
    technology.load(tech_file)
    view.load_layout(layout_file, technology.load_layout_options, True)
view.load_layer_props(layer_file)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, pixels, pixels)
