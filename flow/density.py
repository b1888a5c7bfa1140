# Routed wire density map
# Reads the routed DEF over the kit's LEF views, without the supply wiring, and gives for each tile and each
# routing layer the share of its tracks that signal and clock wires take: the metal area in the tile divided by
# the area that minimum-width wires on every track would cover. Writes a CSV of every tile and layer, and a picture
# of the worst layer in each tile, with the macros drawn over it.
import csv
import os

import pya

build = os.environ["BUILD_DIR"]
def_file = os.path.join(build, os.environ.get("DENSITY_DEF", "6_final.def"))
tile = float(os.environ.get("DENSITY_TILE_UM", "4.32"))

technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_cell_outlines = True
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(os.environ["DESIGN"])
print(f"[cfr] read {def_file}")

# Track pitch and minimum width of each routing layer, from the technology LEF
pitch = {}
width = {}
current = None
with open(os.environ["TECH_LEF"].split()[0]) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif current and len(words) >= 2 and words[0] == "PITCH":
            pitch[current] = float(words[1])
        elif current and len(words) >= 2 and words[0] == "WIDTH":
            width.setdefault(current, float(words[1]))
        elif len(words) >= 2 and words[0] == "END" and words[1] == current:
            current = None
layers = os.environ["DENSITY_LAYERS"].split()
missing = [name for name in layers if name not in pitch or name not in width]
if missing:
    raise SystemExit(f"[cfr] error: no pitch or width for {missing} in the technology LEF")

# Macro outlines, from the macros' LEF sizes and their places in the DEF
sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
macros = []
with open(def_file) as text:
    units = None
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif len(words) >= 9 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
            x, y = float(words[6]) / units, float(words[7]) / units
            size_x, size_y = sizes[words[2]]
            if words[9] in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            macros.append(pya.DBox(x, y, x + size_x, y + size_y))
if not macros:
    raise SystemExit("[cfr] error: no macros found in the DEF")
print(f"[cfr] {len(macros)} macros")

# Wires of each layer, flattened: the routing of the top cell only, since the cells' own shapes are cleared
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
wires = {}
for name in layers:
    region = pya.Region()
    for info in layout.layer_infos():
        if info.name == name:
            region += pya.Region(top.begin_shapes_rec(layout.layer(info)))
    wires[name] = region.merged()
    print(f"[cfr] {name}: {wires[name].area() * layout.dbu ** 2:.1f} um2 of wire")
    if wires[name].is_empty():
        raise SystemExit(f"[cfr] error: no wires on {name}; the layer names of the DEF reader do not match")

# Tiles over the core
die = top.dbbox()
core = pya.DBox(die.left, die.bottom, die.right, die.top)
columns = int(core.width() / tile + 0.999)
rows = int(core.height() / tile + 0.999)
out_csv = os.path.join(build, "reports", "6_wire_density.csv")
worst = {}
with open(out_csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["x_um", "y_um"] + [f"{name}_pct" for name in layers])
    for column in range(columns):
        for row in range(rows):
            box = pya.DBox(core.left + column * tile, core.bottom + row * tile,
                           min(core.left + (column + 1) * tile, core.right), min(core.bottom + (row + 1) * tile, core.top))
            ibox = box.to_itype(layout.dbu)
            shares = []
            for name in layers:
                area = (wires[name] & pya.Region(ibox)).area() * layout.dbu ** 2
                full = box.area() * width[name] / pitch[name]
                shares.append(100.0 * area / full)
            worst[(column, row)] = max(shares)
            writer.writerow([f"{box.left:.2f}", f"{box.bottom:.2f}"] + [f"{share:.1f}" for share in shares])
print(f"[cfr] wrote {out_csv}")
values = sorted(worst.values())
print(f"[cfr] worst layer per tile: median {values[len(values) // 2]:.1f}%, "
      f"95th percentile {values[int(0.95 * (len(values) - 1))]:.1f}%, highest {values[-1]:.1f}%")

# Picture: tiles coloured by the worst layer's share, macros outlined
picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("density")
steps = [(20, 0x2c7bb6), (40, 0xabd9e9), (60, 0xffffbf), (80, 0xfdae61), (None, 0xd7191c)]
step_layers = [picture.layer(number + 1, 0) for number in range(len(steps))]
outline_layer = picture.layer(10, 0)
for (column, row), share in worst.items():
    index = next(number for number, (limit, colour) in enumerate(steps) if limit is None or share < limit)
    box = pya.DBox(core.left + column * tile, core.bottom + row * tile,
                   min(core.left + (column + 1) * tile, core.right), min(core.bottom + (row + 1) * tile, core.top))
    cell.shapes(step_layers[index]).insert(box)
for box in macros:
    cell.shapes(outline_layer).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                 pya.DPoint(box.right, box.bottom), box.p1], 0.4))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for number, (limit, colour) in enumerate(steps):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "10/0"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
out_png = os.path.join(build, "6_wire_density.png")
view.save_image(out_png, 2400, 640)
print(f"[cfr] wrote {out_png}; tiles under 20, 40, 60, 80% and above in blue to red, macros outlined")
