"""Layout picture of a placed block"""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF with its LEF views into a PNG file.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[LS]*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64")]
    for path in lefs + [args.def_file]:
        if not os.path.exists(path):
            sys.exit(f"layout_picture: {path} is missing")

    # Read the DEF with the cell and macro abstracts
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    print(f"layout_picture: reading {args.def_file}")
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, "", True)
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the picture as wide as the outline
    box = view.active_cellview().layout().top_cell().dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})")


if __name__ == "__main__":
    main()
