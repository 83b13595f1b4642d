# Placed layout picture

import os

import pya

colours = {"die": 0x808080, "core": 0xb0b0b0, "cell": 0x6f8fc8, "flop": 0x2f4f98,
           "macro": 0x9a9a9a, "blockage": 0xe09020, "pin": 0xd03020}

# Build a layout of the outlines, one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colours, 1)}
with open(os.environ["LAYOUT_BOXES"]) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

# Draw the kinds in order, outlines first
outline = os.environ["LAYOUT_PNG"].removesuffix(".png") + ".oas"
layout.write(outline)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(outline, False)
view.clear_layers()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind in ("die", "core") else 0
    if kind == "blockage":
        properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 640, 940)
print(f"layout_image: wrote {os.environ['LAYOUT_PNG']}")
