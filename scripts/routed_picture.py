import sys

import pya

# Run as: klayout -zz -r scripts/routed_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=PIXELS
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# At this scale the lower metals fill every pixel, so only M5 (blue), M6 (red) and M7 (green) are drawn.
COLOURS = {50: 0x3060c0, 60: 0xc04040, 70: 0x40b040}
for layer in view.each_layer():
    number = layer.source_layer
    layer.visible = number in COLOURS and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = COLOURS[number]
        layer.frame_color = COLOURS[number]
        layer.dither_pattern = 0
view.update_content()

view.zoom_fit()
width = int(width)
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print("routed_picture: %s, %d x %d pixels" % (out, width, height))
