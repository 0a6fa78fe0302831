#!/usr/bin/env python3
"""Layout picture from a GDS"""

import argparse
import sys

import klayout.lay as lay

# Signal metals M2 to M7 of the kit's GDS numbering; the rails, straps and
# fill of M1, M8 and M9 would hide the routing
SIGNAL_LAYERS = {20, 30, 40, 50, 60, 70}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=942)
    args = parser.parse_args()

    # Load the layout flat, with the signal metals alone
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in SIGNAL_LAYERS
        shown += node.visible
        layers.next()
    if not shown:
        print(f"LAYOUT IMAGE FAIL: no signal metal layer in {args.gds}")
        return 1

    # Write the whole die
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, args.width, args.height)
    print(f"Wrote {args.image} with {shown} layers shown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
