"""Render a placed or routed DEF to a PNG with the kit's layer colours.

usage: layout_picture.py DEF PNG WIDTH_PX [LEF ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
view.save_image(png_path, width, height)
