#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py: PNG of a placed DEF, headless
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

LEFS = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram7_256x32.lef",
)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py DEF PNG")
    def_path, png_path = sys.argv[1:]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in LEFS]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True

    view = lay.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()

    # Outlines and macro blockages only; wires and rails would hide the cells
    keep = ("OUTLINE", "M4.OBS", "M4.BLK", "PLACEMENT_BLK", "M6.PIN", "M5.PIN", "M7.PIN")
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = any(tag in props.source for tag in keep)
        view.set_layer_properties(node, props)
        node.next()

    view.save_image(png_path, 1000, 1400)
    if not os.path.getsize(png_path):
        sys.exit(f"layout_image.py: empty image {png_path}")


main()
