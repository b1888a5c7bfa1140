#!/usr/bin/env python3
# LEF abstract against the database and the GDS

import argparse
import os
import re
import shutil
import sys
import tempfile

import klayout.db as db

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
OBSTRUCTED_LAYERS = [f"M{number}" for number in range(1, 7)]
SUPPLY_LAYER = "M7"
SUPPLY_NETS = ("VDD", "VSS")
DEF_ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45}


class Unparsed(Exception):
    pass


def nm(value):
    return int(round(float(value) * 1000))


def box(x1, y1, x2, y2):
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def expected_edge(pin):
    return "east" if pin.startswith("m_axis_") else "west"


# LEF
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    def geometry(owner):
        nonlocal position
        shapes = []
        layer = None
        while True:
            word = tokens[position]
            if word == "END":
                position += 1
                return shapes
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [value for value in words[1:] if value != "MASK"][-4:]
                shapes.append((layer, db.Polygon(box(*[nm(value) for value in values]))))
            elif words[0] == "POLYGON":
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                points = [db.Point(nm(values[index]), nm(values[index + 1])) for index in range(0, len(values), 2)]
                shapes.append((layer, db.Polygon(points)))
            elif words[0] not in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
                raise Unparsed(f"{path}: {' '.join(words)} in {owner}")

    macros = {}
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"pins": {}, "obs": [], "size": None, "origin": (0, 0), "class": None, "foreign": None}
            while True:
                word = tokens[position]
                if word == "END" and tokens[position + 1] == name:
                    position += 2
                    break
                if word == "PIN":
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            pin["shapes"] += geometry(f"pin {pin_name}")
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                        elif not (words[0] in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                                               "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY")
                                  or words[0].startswith("ANTENNA")):
                            raise Unparsed(f"{path}: {' '.join(words)} in pin {pin_name}")
                    position += 2
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    position += 1
                    macro["obs"] += geometry("OBS")
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (nm(words[1]), nm(words[3]))
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (nm(words[1]), nm(words[2]))
                    elif words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "FOREIGN":
                        macro["foreign"] = words[1:]
                    elif words[0] not in ("SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"):
                        raise Unparsed(f"{path}: {' '.join(words)} in macro {name}")
            macros[name] = macro
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position = tokens.index("END", position) + 2
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            break
        else:
            statement()
    return macros


# DEF: die, rows and pins
def read_def(path):
    units = None
    die = None
    rows = []
    pins = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = box(*values[:4])
            elif words[0] == "ROW":
                rows.append((int(words[4]), words[5]))
            elif words[0] == "PINS":
                text = []
                for pin_line in stream:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                for entry in " ".join(text).split(";"):
                    if entry.strip():
                        name, pin = def_pin(entry.split(), path)
                        pins[name] = pin
                break
    if units is None or die is None or not pins:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    scale = 1000 // units
    transform = db.ICplxTrans(scale)
    die = die.transformed(transform)
    for pin in pins.values():
        pin["shapes"] = [(layer, polygon.transformed(transform)) for layer, polygon in pin["shapes"]]
    return die, rows, units, pins


def def_pin(words, path):
    if words[0] != "-":
        raise Unparsed(f"{path}: pin entry {' '.join(words[:4])}")
    name = words[1]
    pin = {"net": None, "special": False, "use": "SIGNAL", "direction": None, "shapes": []}
    ports = []
    port = None
    position = 2
    while position < len(words):
        word = words[position]
        if word != "+":
            raise Unparsed(f"{path}: pin {name} near {' '.join(words[position:position + 4])}")
        key = words[position + 1]
        position += 2
        if key == "NET":
            pin["net"] = words[position]
            position += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[position]
            position += 1
        elif key == "USE":
            pin["use"] = words[position]
            position += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = words[position]
            position += 1
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            points = []
            while position < len(words) and words[position] == "(":
                points.append(db.Point(int(words[position + 1]), int(words[position + 2])))
                position += 4
            if key == "LAYER":
                points = [box(points[0].x, points[0].y, points[1].x, points[1].y)]
            port["shapes"].append((layer, db.Polygon(points[0]) if key == "LAYER" else db.Polygon(points)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["place"] = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
            position += 5
        else:
            raise Unparsed(f"{path}: pin {name} + {key}")
    for port in ports:
        if port["place"] is None:
            raise Unparsed(f"{path}: pin {name} has a port without a place")
        x, y, orientation = port["place"]
        transform = db.Trans(DEF_ORIENTATIONS[orientation], x, y)
        pin["shapes"] += [(layer, polygon.transformed(transform)) for layer, polygon in port["shapes"]]
    return name, pin


# GDS: layers by name, pin shapes and labels of the top cell
def layer_map():
    tech = os.environ.get("KLAYOUT_TECH") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/KLayout/asap7.lyt")
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech).read())
    if not pairs:
        raise Unparsed(f"{tech}: no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def read_gds(path, layers):
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == "cfr"]
    if len(tops) != 1:
        raise Unparsed(f"{path}: no single top cell cfr")
    scale = 0.001 / layout.dbu
    if abs(scale - round(scale)) > 1e-9:
        raise Unparsed(f"{path}: database unit {layout.dbu} um is no fraction of a nanometre")
    return layout, tops[0], int(round(scale))


def gds_region(layout, cell, layers, name, recursive=True):
    if name not in layers:
        return db.Region()
    index = layout.find_layer(*layers[name])
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def gds_labels(layout, cell, layers, name):
    labels = {}
    index = layout.find_layer(*layers[name]) if name in layers else None
    if index is None:
        return labels
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append(db.Point(shape.text.x, shape.text.y))
    return labels


def region_of(shapes, layer, scale):
    region = db.Region()
    for shape_layer, polygon in shapes:
        if shape_layer == layer:
            region.insert(polygon.transformed(db.ICplxTrans(scale)))
    return region.merged()


def describe(region, scale, limit=3):
    boxes = [polygon.bbox() for polygon in region.each_merged()]
    text = ", ".join(f"({b.left / scale / 1000:.3f} {b.bottom / scale / 1000:.3f}) to "
                     f"({b.right / scale / 1000:.3f} {b.top / scale / 1000:.3f})" for b in boxes[:limit])
    more = f" and {len(boxes) - limit} more" if len(boxes) > limit else ""
    return f"{len(boxes)} areas, {region.area() / scale / scale / 1e6:.3f} um2: {text}{more}"


def check(lef_path, def_path, gds_path, access, cache=None):
    misses = []

    def miss(text):
        misses.append(text)
        print(f"check_lef: MISS: {text}")

    layers = layer_map()
    die_area = os.environ.get("DIE_AREA", "0 0 280.80 70.20").split()
    expected = (nm(die_area[2]) - nm(die_area[0]), nm(die_area[3]) - nm(die_area[1]))
    pin_layer = os.environ.get("PIN_LAYER", "M4")

    # Read the three views
    print(f"check_lef: abstract {lef_path}")
    macros = read_lef(lef_path)
    if "cfr" not in macros:
        raise Unparsed(f"{lef_path}: no MACRO cfr")
    macro = macros["cfr"]
    if cache is not None and "def" in cache:
        die, rows, units, def_pins = cache["def"]
        layout, top, scale = cache["gds"]
    else:
        print(f"check_lef: database {def_path}")
        die, rows, units, def_pins = read_def(def_path)
        print(f"check_lef: layout {gds_path}")
        layout, top, scale = read_gds(gds_path, layers)
        if cache is not None:
            cache["def"] = (die, rows, units, def_pins)
            cache["gds"] = (layout, top, scale)
    die_box = db.Box(0, 0, expected[0], expected[1])
    margin = min(row_y for row_y, _ in rows) * 1000 // units if rows else 0

    # Size and class
    print(f"check_lef: LEF SIZE {macro['size'][0] / 1000:.3f} x {macro['size'][1] / 1000:.3f} um, "
          f"DEF die {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um, expected "
          f"{expected[0] / 1000:.3f} x {expected[1] / 1000:.3f} um; core margin {margin / 1000:.3f} um")
    if macro["size"] != expected:
        miss(f"LEF SIZE {macro['size']} nm differs from the die {expected} nm")
    if macro["origin"] != (0, 0):
        miss(f"LEF ORIGIN {macro['origin']} is not 0 0")
    if die != die_box:
        miss(f"DEF DIEAREA {die} differs from 0 0 {expected}")
    if macro["class"] != "BLOCK":
        miss(f"LEF CLASS {macro['class']} is not BLOCK")

    # Pins of the three views
    lef_signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supply = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    def_signal = {name for name, pin in def_pins.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    def_supply = {name for name, pin in def_pins.items() if name not in def_signal}
    gds_pin_labels = gds_labels(layout, top, layers, f"{pin_layer}.LABEL")
    gds_supply_labels = gds_labels(layout, top, layers, f"{SUPPLY_LAYER}.LABEL")
    print(f"check_lef: signal pins: LEF {len(lef_signal)}, DEF {len(def_signal)}, GDS {pin_layer} labels "
          f"{len(gds_pin_labels)}; supply pins: LEF {sorted(lef_supply)}, DEF {sorted(def_supply)}, GDS "
          f"{SUPPLY_LAYER} labels {sorted(gds_supply_labels)}")
    for label, only, other in (("LEF", lef_signal - def_signal, "DEF"), ("DEF", def_signal - lef_signal, "LEF"),
                               ("LEF", lef_signal - set(gds_pin_labels), "GDS"),
                               ("GDS", set(gds_pin_labels) - lef_signal, "LEF")):
        if only:
            miss(f"{len(only)} signal pins in the {label} are missing from the {other}: {', '.join(sorted(only)[:5])}")
    if lef_supply != set(SUPPLY_NETS) or def_supply != set(SUPPLY_NETS) or set(gds_supply_labels) != set(SUPPLY_NETS):
        miss(f"the supply pins are not VDD and VSS in every view")

    # Signal pins: layer, edge and place
    gds_pin_shapes = gds_region(layout, top, layers, f"{pin_layer}.PIN", recursive=False)
    margin_scaled = margin * scale
    edges = {"west": 0, "east": 0}
    bad_layer, bad_edge, bad_place, bad_gds, in_margin = [], [], [], [], []
    signal_region = db.Region()
    for name in sorted(lef_signal & def_signal):
        shapes = macro["pins"][name]["shapes"]
        if not shapes or any(layer != pin_layer for layer, _ in shapes):
            bad_layer.append(f"{name} on {sorted({layer for layer, _ in shapes})}")
            continue
        lef_region = region_of(shapes, pin_layer, scale)
        signal_region += lef_region
        def_region = region_of(def_pins[name]["shapes"], pin_layer, scale)
        if (lef_region ^ def_region).area() or any(layer != pin_layer for layer, _ in def_pins[name]["shapes"]):
            bad_place.append(f"{name} LEF {lef_region.bbox()} DEF {def_region.bbox()}")
        bounds = lef_region.bbox()
        edge = "west" if bounds.left == 0 else "east" if bounds.right == expected[0] * scale else None
        if edge != expected_edge(name):
            bad_edge.append(f"{name} on {edge or 'no edge'}")
        else:
            edges[edge] += 1
        if bounds.bottom < margin_scaled or bounds.top > (expected[1] - margin) * scale:
            in_margin.append(name)
        gds_match = gds_pin_shapes.interacting(lef_region)
        labels = gds_pin_labels.get(name, [])
        if (gds_match ^ lef_region).area() or not any(lef_region.bbox().contains(point) for point in labels):
            bad_gds.append(f"{name} LEF {lef_region.bbox()} GDS shape {gds_match.bbox()} label {labels[:1]}")
    print(f"check_lef: signal pins on the west edge {edges['west']}, on the east edge {edges['east']}")
    for label, items in (("not only on " + pin_layer, bad_layer), ("off their edge", bad_edge),
                         ("placed elsewhere than in the DEF", bad_place),
                         ("without the same pin shape and label in the GDS", bad_gds),
                         ("within the core margin of the north or south edge", in_margin)):
        if items:
            miss(f"{len(items)} signal pins {label}: {'; '.join(items[:3])}")

    # Supply pins: M7 straps as in the DEF and the GDS
    gds_supply_shapes = gds_region(layout, top, layers, f"{SUPPLY_LAYER}.PIN", recursive=False)
    supply_region = db.Region()
    for name in sorted(lef_supply & def_supply & set(SUPPLY_NETS)):
        shapes = macro["pins"][name]["shapes"]
        layers_used = {layer for layer, _ in shapes}
        if layers_used != {SUPPLY_LAYER}:
            miss(f"supply pin {name} on {sorted(layers_used)}, not {SUPPLY_LAYER} alone")
        lef_region = region_of(shapes, SUPPLY_LAYER, scale)
        supply_region += lef_region
        def_region = region_of(def_pins[name]["shapes"], SUPPLY_LAYER, scale)
        if (lef_region ^ def_region).area():
            miss(f"supply pin {name} differs between LEF and DEF: {describe(lef_region ^ def_region, scale)}")
        if (gds_supply_shapes.interacting(lef_region) ^ lef_region).area():
            miss(f"supply pin {name} differs between LEF and GDS pin shapes")
        if not any(lef_region.interacting(db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).count()
                   for point in gds_supply_labels.get(name, [])):
            miss(f"supply pin {name} has no GDS label on its shapes")
        straps = list(lef_region.each_merged())
        spans = sorted({(p.bbox().bottom / scale / 1000, p.bbox().top / scale / 1000) for p in straps})
        print(f"check_lef: {name}: {len(straps)} {SUPPLY_LAYER} straps, y from {spans[0][0]:.3f} to {spans[-1][1]:.3f} um")

    # Obstructions
    die_region = db.Region(db.Box(0, 0, expected[0] * scale, expected[1] * scale))
    obstructions = {layer: region_of(macro["obs"], layer, scale) for layer in ROUTING_LAYERS}
    for layer in ROUTING_LAYERS:
        bounds = obstructions[layer].bbox()
        if not obstructions[layer].is_empty():
            print(f"check_lef: OBS {layer}: {obstructions[layer].count()} shapes, bounding box "
                  f"({bounds.left / scale / 1000:.3f} {bounds.bottom / scale / 1000:.3f}) to "
                  f"({bounds.right / scale / 1000:.3f} {bounds.top / scale / 1000:.3f})")
    access_region = signal_region.sized(int(round(access * 1000 * scale)))
    for layer in OBSTRUCTED_LAYERS + [SUPPLY_LAYER]:
        open_region = die_region - obstructions[layer]
        if layer == pin_layer:
            open_region -= access_region
            covered = signal_region & obstructions[layer]
            if not covered.is_empty():
                miss(f"OBS {layer} covers {signal_region.interacting(covered).count()} signal pins, "
                     f"which leaves them no access")
        if layer == SUPPLY_LAYER:
            if obstructions[layer].is_empty():
                print(f"check_lef: OBS {layer}: none")
                continue
            open_region -= supply_region
            covered = supply_region & obstructions[layer]
            if not covered.is_empty():
                miss(f"OBS {layer} covers the supply pins: {describe(covered, scale)}")
        if not open_region.is_empty():
            miss(f"OBS {layer} leaves part of the block open: {describe(open_region, scale)}")

    # Every drawn shape obstructed or a pin
    for layer in ROUTING_LAYERS:
        if cache is not None and layer in cache:
            drawn = cache[layer]
        else:
            drawn = gds_region(layout, top, layers, layer)
            if cache is not None:
                cache[layer] = drawn
        if drawn.is_empty():
            continue
        pins = signal_region if layer == pin_layer else supply_region if layer == SUPPLY_LAYER else db.Region()
        bare = drawn - obstructions[layer] - pins
        if layer == pin_layer:
            bare -= (bare & access_region).interacting(signal_region)
        print(f"check_lef: GDS {layer}: {drawn.count()} shapes, {bare.count()} outside the obstructions and pins")
        if not bare.is_empty():
            miss(f"GDS {layer} has shapes that the abstract neither obstructs nor declares: {describe(bare, scale)}")
    return misses


def run(lef_path, def_path, gds_path, access, cache=None):
    try:
        misses = check(lef_path, def_path, gds_path, access, cache)
    except Exception as error:
        print(f"check_lef: FAIL, cannot check: {error}")
        return 2, [f"cannot check: {error}"]
    if misses:
        print(f"check_lef: FAIL, {len(misses)} misses")
        return 1, misses
    print("check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS")
    return 0, misses


# Abstract with the obstructions that the check asks for: the die on M1 to M6 and M7, open at the pins
def repaired(text, access):
    macro = read_lef_text(text)
    die = db.Box(0, 0, *macro["size"])
    lines = []
    for layer in OBSTRUCTED_LAYERS + [SUPPLY_LAYER]:
        region = db.Region(die)
        pins = [shape for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        region -= db.Region([polygon for _, polygon in pins]).sized(access if layer != SUPPLY_LAYER else 0)
        lines.append(f"    LAYER {layer} ;")
        for piece in region.decompose_trapezoids_to_region().each():
            b = piece.bbox()
            lines.append(f"     RECT  {b.left / 1000:.3f} {b.bottom / 1000:.3f} {b.right / 1000:.3f} {b.top / 1000:.3f} ;")
    start = text.index("\n  OBS\n")
    stop = text.index("\n  END\n", start)
    return text[:start] + "\n  OBS\n" + "\n".join(lines) + text[stop:]


def read_lef_text(text):
    with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as stream:
        stream.write(text)
    try:
        return read_lef(stream.name)["cfr"]
    finally:
        os.unlink(stream.name)


# Kinds of misses, without their figures
def kinds(misses):
    return {re.sub(r"(?<![A-Za-z_\d])[-\d.]+", "#", miss) for miss in misses}


def self_test(lef_path, def_path, gds_path, access):
    cache = {}
    work = tempfile.mkdtemp(prefix="check_lef.")
    text = open(lef_path).read()
    print("check_lef: self-test; the views as built first, for the record")
    status, _ = run(lef_path, def_path, gds_path, access, cache)
    print(f"check_lef: views as built: exit {status}")

    # Abstract with the obstructions that the check asks for, then broken copies of it
    good = repaired(text, int(round(access * 1000)))
    cases = [("repaired_obstructions", "pass", good)]
    pin = re.search(r"  PIN (s_axis_tdata\[3\])\n.*?RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", good, re.S)
    moved = good[:pin.start(3)] + f"{float(pin.group(3)) + 0.5:.3f}" + good[pin.end(3):pin.start(5)] + \
        f"{float(pin.group(5)) + 0.5:.3f}" + good[pin.end(5):]
    cases.append(("pin_moved_0.5um", "fail", moved))
    layer = re.search(r"  PIN m_axis_tdata\[7\]\n.*?LAYER (M4)", good, re.S)
    cases.append(("pin_layer_M5", "fail", good[:layer.start(1)] + "M5" + good[layer.end(1):]))
    obs = re.search(r"    LAYER M3 ;\n(     RECT[^\n]*\n)+", good)
    cases.append(("no_M3_obstruction", "fail", good[:obs.start()] + good[obs.end():]))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", good)
    cases.append(("size_changed", "fail", good[:size.start(2)] + "70.47" + good[size.end(2):]))
    cases.append(("unparsed_statement", "fail", good.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  FOO BAR ;")))

    # A broken copy must fail with a kind of miss that the repaired abstract does not have
    passed = failed = 0
    baseline = set()
    for name, want, content in cases:
        path = os.path.join(work, f"{name}.lef")
        open(path, "w").write(content)
        print(f"check_lef: --- {name}, wanted {want}")
        status, misses = run(path, def_path, gds_path, access, cache)
        new = kinds(misses) - baseline
        if want == "pass":
            baseline = kinds(misses)
        if (want == "pass" and status == 0) or (want == "fail" and status != 0 and new):
            print(f"ok   {name} (exit {status}, wanted {want})")
            passed += 1
        else:
            print(f"FAIL {name} (exit {status}, wanted {want}{', no new kind of miss' if want == 'fail' else ''})")
            failed += 1
    shutil.rmtree(work)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the DEF and the GDS")
    parser.add_argument("handoff", help="hand-off folder with cfr.lef and cfr.gds")
    parser.add_argument("def_file", help="DEF that the views were written from")
    parser.add_argument("--access", type=float, default=0.0,
                        help="opening left around each signal pin in the obstructions, um (default 0: the pin itself)")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    lef_path = os.path.join(arguments.handoff, "cfr.lef")
    gds_path = os.path.join(arguments.handoff, "cfr.gds")
    for path in (lef_path, gds_path, arguments.def_file):
        if not os.path.isfile(path):
            print(f"check_lef: FAIL, missing {path}")
            return 2
    if arguments.self_test:
        return self_test(lef_path, arguments.def_file, gds_path, arguments.access)
    return run(lef_path, arguments.def_file, gds_path, arguments.access)[0]


if __name__ == "__main__":
    sys.exit(main())
