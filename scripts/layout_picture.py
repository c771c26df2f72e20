#!/usr/bin/env python3
"""Layout picture of a DEF"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        print("usage: layout_picture.py DESIGN.def PICTURE.png")
        return 2
    def_file, png_file = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    # Read the DEF with the kit's abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    ]
    for path in config.lef_files:
        if not os.path.exists(path):
            print(f"picture: missing {path}")
            return 1
    print(f"picture: reading {def_file}")
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()

    # Hide the power straps so that cells and macros show
    layer = view.begin_layers()
    while not layer.at_end():
        name = layer.current().source_name if hasattr(layer.current(), "source_name") else layer.current().source
        if "TopMetal" in name or "Metal5" in name or "Metal4" in name:
            layer.current().visible = False
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    # Write the picture
    view.save_image(png_file, 1000, 640)
    print(f"picture: wrote {png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
