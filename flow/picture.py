# ----------------------------------------------------------------------------
# picture.py : placed layout as a PNG
# ----------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

def_file, tech_file, layer_file, png_file = sys.argv[1:5]

# The technology's LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(tech_file)

view = lay.LayoutView()
view.load_layout(def_file, technology.load_layout_options, True)
view.load_layer_props(layer_file)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
