"""Picture of a level's GDS, all layers with KLayout's default colours.

    python flow/gds_picture.py build/walker/final.gds runs/walker_routed.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, 1600, 820)
