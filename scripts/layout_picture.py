"""Render a placed or routed DEF to a PNG for the README and the run records.

Usage: python layout_picture.py DEF PNG LEF [LEF ...]
"""

import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, *lef_paths = sys.argv[1:]
if not lef_paths:
    sys.exit("layout_picture: give at least one LEF after the DEF and PNG")

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_paths
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_special_routes = False
config.produce_routing = False
config.produce_via_geometry = False
config.macro_resolution_mode = 1
config.read_lef_with_def = True
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_path, 1200, 800)
print(f"layout_picture: wrote {png_path}")
