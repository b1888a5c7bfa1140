# Layout picture
import os
import pya

build = os.environ["BUILD_DIR"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfr")

# Colours: five bands west to east, the spine, macros, taps, pins and outlines
colours = {"1": 0x4e79a7, "2": 0xf28e2b, "3": 0xe15759, "4": 0x76b7b2, "5": 0x59a14f, "6": 0x9c755f,
           "macro": 0x444444, "tap": 0xbab0ac, "pin": 0xff00ff, "die": 0x000000, "core": 0x888888}
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0)

# Draw the boxes that flow/image.tcl listed
with open(os.path.join(build, "3_place_cells.txt")) as cells:
    for line in cells:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 0.2))
        else:
            top.shapes(layers[kind]).insert(box)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(colours).index(kind) + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "3_place.png"), 2400, 640)
print("image: wrote " + os.path.join(build, "3_place.png"))
