#!/usr/bin/env python3
"""Draw a small window of a GDS, a few metal and cut layers, to a PNG.

Generator of doc/via_enclosure_east_edge.png (make via-enclosure-picture):
the top's M6 to M8 and their cuts around a place, in the layer numbers of the
kit's GDS map.
"""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = [("M6", 60, 0x40a040), ("V6", 65, 0x205020), ("M7", 70, 0x4060ff),
          ("V7", 75, 0xff2020), ("M8", 80, 0xe0a000)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--at", required=True, help="x,y of the window's centre in um")
    parser.add_argument("--size", type=float, default=0.4, help="window width and height in um")
    parser.add_argument("--pixels", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x, y = (float(value) for value in args.at.split(","))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (number, index + 1)
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name.startswith("M") else 0
        view.insert_layer(view.end_layers(), props)
    half = args.size / 2
    view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
    view.save_image(args.out, args.pixels, args.pixels)


if __name__ == "__main__":
    main()
