# Layout picture
import os

import pya

build = os.environ["BUILD_DIR"]
name = os.environ.get("IMAGE_NAME", "3_place")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfr")

# Colours from the bottom layer up: straps, five bands west to east, the spine, inserted buffers, taps, macros,
# pins, outlines, text
# The power straps lie under the cells, so that they show faintly between them and leave the bands clear.
colours = {"strap": 0xe4e4e4, "1": 0x4e79a7, "2": 0xf28e2b, "3": 0xe15759, "4": 0x76b7b2, "5": 0x59a14f,
           "6": 0x9c755f, "buffer": 0x8c8c8c, "tap": 0xd5d0cc, "macro": 0x3a3a3a, "pin": 0xff00ff, "core": 0x999999, "die": 0x000000,
           "leader": 0x777777, "text": 0x202020}
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0)

# Sizes in um: text magnification (0.6 um by 0.8 um a character) of labels and legend, margins, pin marks
magnification = 6.0
legend_magnification = 5.5
text_height = 0.8 * magnification
gap = 0.5 * text_height
margin = 1.5
pin_out = 2.0
pin_in = 1.0
pin_width = 0.4


def outline(box, width):
    return pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1],
                     width)


# Make text polygons at the origin, thickened for a small picture
generator = pya.TextGenerator.default_generator()


def text(string, size=magnification):
    region = generator.text(string, layout.dbu, size).sized(int(0.02 * size / layout.dbu))
    return region.moved(-region.bbox().left, -region.bbox().bottom)


def put_text(region, x, y):
    top.shapes(layers["text"]).insert(region.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))


# Read the list that flow/image.tcl wrote
boxes = {"die": None, "core": None}
bands = []
macros = []
pins = []
with open(os.path.join(build, name + "_cells.txt")) as cells:
    for line in cells:
        fields = line.split(None, 5)
        if fields[0] == "band":
            bands.append((fields[1], line.split(None, 2)[2].strip()))
            continue
        box = pya.DBox(*[float(field) for field in fields[1:5]])
        if fields[0] in boxes:
            boxes[fields[0]] = box
        elif fields[0] == "macro":
            macros.append((box, fields[5].strip() if len(fields) > 5 else ""))
        elif fields[0] == "pin":
            pins.append(box)
        else:
            top.shapes(layers[fields[0]]).insert(box)
die = boxes["die"]
top.shapes(layers["die"]).insert(outline(die, 0.3))
top.shapes(layers["core"]).insert(outline(boxes["core"], 0.15))
for box, _ in macros:
    top.shapes(layers["macro"]).insert(box)
print(f"image: {len(macros)} macros, {len(pins)} pins, {len(bands)} bands")

# Draw the pins as marks across the die edge, so that they can be seen in a small picture
for box in pins:
    centre = box.center()
    if box.left <= die.left:
        mark = pya.DBox(die.left - pin_out, centre.y - pin_width / 2, die.left + pin_in, centre.y + pin_width / 2)
    elif box.right >= die.right:
        mark = pya.DBox(die.right - pin_in, centre.y - pin_width / 2, die.right + pin_out, centre.y + pin_width / 2)
    elif box.bottom <= die.bottom:
        mark = pya.DBox(centre.x - pin_width / 2, die.bottom - pin_out, centre.x + pin_width / 2, die.bottom + pin_in)
    else:
        mark = pya.DBox(centre.x - pin_width / 2, die.top - pin_in, centre.x + pin_width / 2, die.top + pin_out)
    top.shapes(layers["pin"]).insert(mark)

# Place the macro labels in rows under the die, each on a leader from its macro
# Every choice of row and of text to the left, centre or right of the leader is tried. A leader must not cross
# a label in a row above its own, and labels in one row keep a gap. Fewer rows win, then a smaller offset.
labels = []
for box, label in sorted(macros, key=lambda item: item[0].center().x):
    region = text(label)
    labels.append((box, region, region.bbox().width() * layout.dbu))


def options(anchor, width):
    for row in range(3):
        for left in (anchor - width / 2, anchor - width, anchor):
            left = min(max(left, die.left), die.right - width)
            if left <= anchor <= left + width:
                yield row, left


best = None


def search(index, chosen, rows, offset):
    global best
    if best is not None and (rows, offset) >= best[0]:
        return
    if index == len(labels):
        best = ((rows, offset), list(chosen))
        return
    box, region, width = labels[index]
    anchor = box.center().x
    for row, left in options(anchor, width):
        clear = True
        for (other_row, other_left), (other_box, other_region, other_width) in zip(chosen, labels):
            other_anchor = other_box.center().x
            if other_row == row and left < other_left + other_width + gap and other_left < left + width + gap:
                clear = False
            if other_row < row and other_left - gap / 2 <= anchor <= other_left + other_width + gap / 2:
                clear = False
            if row < other_row and left - gap / 2 <= other_anchor <= left + width + gap / 2:
                clear = False
        if clear:
            chosen.append((row, left))
            search(index + 1, chosen, max(rows, row + 1), offset + abs(left + width / 2 - anchor))
            chosen.pop()


search(0, [], 0, 0.0)
drawn = top.dbbox()
if best is None:
    raise SystemExit("image: the macro labels do not fit under the die")
row_pitch = text_height + gap
for (row, left), (box, region, width) in zip(best[1], labels):
    row_top = drawn.bottom - gap - row * row_pitch
    put_text(region, left, row_top - text_height)
    top.shapes(layers["leader"]).insert(pya.DPath([pya.DPoint(box.center().x, box.bottom),
                                                   pya.DPoint(box.center().x, row_top + 0.3)], 0.3))
print(f"image: macro labels in {best[0][0]} rows")

# Draw the legend above the die, bands west to east and then the spine
entries = []
for number, band in bands:
    entries.append((number, text(band, legend_magnification)))
legend_height = 0.8 * legend_magnification
swatch = 0.7 * legend_height
widths = [swatch + gap / 2 + region.bbox().width() * layout.dbu for number, region in entries]
spacing = min(3 * gap, (drawn.width() - sum(widths)) / max(len(entries) - 1, 1))
if spacing < gap / 2:
    raise SystemExit("image: the legend does not fit over the die")
x = drawn.center().x - (sum(widths) + spacing * (len(entries) - 1)) / 2
y = drawn.top + gap
for (number, region), width in zip(entries, widths):
    top.shapes(layers[number]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    put_text(region, x + swatch + gap / 2, y)
    x += width + spacing

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(colours).index(kind) + 1)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(margin, margin)
width = 1200
height = int(round(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image_with_options(os.path.join(build, name + ".png"), width, height, 0, 3, 0, frame, False)
print(f"image: wrote {os.path.join(build, name + '.png')}, {width} x {height} pixels")
