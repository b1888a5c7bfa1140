# Routed layout picture
# Draws the routing layers M2 to M7 of the merged GDS, one colour each, so that the wiring over the bands and the
# macros can be seen at a glance. Cell boundaries and texts are left out.
import os

import pya

build = os.environ["BUILD_DIR"]
gds = os.path.join(build, os.environ.get("PICTURE_GDS", "6_final.gds"))
out = os.path.join(build, "6_final.png")
layers = [("M2", 20, 0x4e79a7), ("M3", 30, 0xf28e2b), ("M4", 40, 0x59a14f), ("M5", 50, 0xe15759),
          ("M6", 60, 0xb07aa1), ("M7", 70, 0x9c755f)]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 640)
print(f"[cfr] wrote {out} from {gds}: M2 blue, M3 orange, M4 green, M5 red, M6 purple, M7 brown")
