#!/usr/bin/env python3
# Layout picture

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first, with frame and fill colour and dither pattern
LAYERS = (
    ("OUTLINE", 0x4a7fb0, 0x9cc3e6, 5),
    ("PLACEMENT_BLK", 0xb0b0b0, 0xd8d8d8, 9),
    ("M4", 0xc08a30, 0xc08a30, 1),
    ("M7", 0x808080, 0x808080, 1),
    ("M5.PIN", 0xd02020, 0xd02020, 0),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    platform = os.path.abspath(arguments.platform)
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")]
    missing = [path for path in lefs + [arguments.def_file] if not os.path.isfile(path)]
    if missing:
        sys.exit("layout_image: missing %s" % " ".join(missing))

    # Read the placed DEF
    print("layout_image: reading %s" % arguments.def_file)
    options = db.LoadLayoutOptions()
    # LEF paths count from the DEF folder unless they are absolute
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.produce_cell_outlines = True
    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    view.max_hier()

    # Draw the chosen layers only
    styles = {name: (frame, fill, dither) for name, frame, fill, dither in LAYERS}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        name = properties.source.split("@")[0].split()[0]
        properties.visible = name in styles
        if name in styles:
            frame, fill, dither = styles[name]
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = dither
        node.next()
    view.set_config("background-color", "#ffffff")

    # Save at 3:2
    view.zoom_fit()
    height = arguments.width * 2 // 3
    view.save_image(arguments.image, arguments.width, height)
    print("layout_image: wrote %s (%d bytes)" % (arguments.image, os.path.getsize(arguments.image)))


if __name__ == "__main__":
    main()
