# Picture of the merged GDS of the top

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=480)
args = parser.parse_args()

# Layers to draw, bottom to top: source, colour
# The supply grid is left out except for the TopMetal1 pins, which are the supply taps.
layers = [
    ("10/0", 0x8a7a20),
    ("30/0", 0x2f8f5f),
    ("126/2", 0xff3030),
    ("189/0", 0xffffff),
]

print(f"Reading {args.gds}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-cell-box", "true")
view.set_config("cell-box-color", "#c0c0c0")
view.set_config("min-inst-label-size", "1000")
view.load_layout(args.gds, True)

# Draw the chosen layers only, the taps with a wide frame
view.clear_layers()
for source, colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    if source == "126/2":
        node.width = 4
    view.insert_layer(view.end_layers(), node)

# Show the top and the core's wiring, with SRAMs and cells as outlines
view.max_hier_levels = 2
view.zoom_fit()
print(f"Writing {args.png}")
view.save_image(args.png, args.width, args.height)
