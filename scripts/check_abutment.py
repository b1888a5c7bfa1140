#!/usr/bin/env python3
# Abutment of the GDS in the row of eight

import argparse
import os
import re
import shutil
import sys
import tempfile

import klayout.db as db

METALS = [f"M{number}" for number in range(1, 10)]
VIAS = [f"V{number}" for number in range(0, 10)]
SUPPLY_NETS = ("VDD", "VSS")


class Unparsed(Exception):
    pass


def layer_map():
    tech = os.environ.get("KLAYOUT_TECH") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/KLayout/asap7.lyt")
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech).read())
    if not pairs:
        raise Unparsed(f"{tech}: no layer map")
    return tech, {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


# Supply shapes of the DEF by net and layer, in the GDS database unit
def read_supplies(def_path, tech, dbu):
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = (os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split()
                        + os.environ["MACRO_LEFS"].split())
    config.net_property_name = "net"
    config.produce_routing = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None or top.name != "cfr":
        raise Unparsed(f"{def_path}: no top cell cfr")
    supplies = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in METALS:
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in SUPPLY_NETS and shape.polygon is not None:
                supplies.setdefault((info.name, net), db.Region()).insert(shape.polygon)
    if not supplies:
        raise Unparsed(f"{def_path}: no VDD or VSS shapes")
    rows = []
    die = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values[:4]
            elif line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append(int(words[4]))
            elif line.startswith("COMPONENTS"):
                break
    if die is None or not rows:
        raise Unparsed(f"{def_path}: no DIEAREA or ROW")
    scale = 0.001 / dbu * 1000 / units
    die_box = db.Box(*[int(round(value * scale)) for value in die])
    core_margin = int(round(min(rows) * scale))
    return supplies, die_box, core_margin


def um(value, scale):
    return round(value / scale / 1000, 3) + 0.0


# Shapes that belong to each supply net: those on the net's DEF shapes, then those joined to them through the
# metal and via layers, so that via pads and the cells' rails count as supply too
def supply_parts(shapes, supplies, window):
    parts = {}
    clip = db.Region(window.enlarged(db.Vector(window.height(), window.height())))
    for net in SUPPLY_NETS:
        seeds = {name: supplies[(name, net)] & clip for name in shapes if (name, net) in supplies}
        marked = {name: (region.interacting(seeds[name]) if name in seeds else db.Region())
                  for name, region in shapes.items()}
        for _ in range(2 * len(METALS)):
            grown = 0
            for name, region in shapes.items():
                number = int(name[1:])
                if name in METALS:
                    neighbours = [f"V{number - 1}", f"V{number}"]
                else:
                    neighbours = [f"M{number}", f"M{number + 1}"]
                touching = db.Region()
                for neighbour in neighbours:
                    touching += marked.get(neighbour, db.Region())
                updated = region.interacting(touching + marked[name])
                if updated.count() != marked[name].count():
                    marked[name] = updated
                    grown += 1
            if not grown:
                break
        parts[net] = marked
    return parts


def check(gds_path, def_path, margin_um):
    misses = []

    def miss(text):
        misses.append(text)
        print(f"check_abutment: MISS: {text}")

    tech, layers = layer_map()
    print(f"check_abutment: layout {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell for cell in layout.top_cells() if cell.name == "cfr"]
    if len(tops) != 1:
        raise Unparsed(f"{gds_path}: no single top cell cfr")
    top = tops[0]
    scale = int(round(0.001 / layout.dbu))
    print(f"check_abutment: supply shapes of {def_path}")
    supplies, die, core_margin = read_supplies(def_path, tech, layout.dbu)
    width, height = die.width(), die.height()
    margin = int(round(margin_um * 1000 * scale)) if margin_um is not None else core_margin
    print(f"check_abutment: die {um(width, scale):.3f} x {um(height, scale):.3f} um, margin "
          f"{um(margin, scale):.3f} um ({'given' if margin_um is not None else 'the core margin of the DEF rows'})")
    names = {value: name for name, value in layers.items()}
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = index

    # Nothing outside the die
    outside = []
    for name, index in sorted(indexes.items()):
        bounds = top.bbox_per_layer(index)
        if bounds.empty() or bounds.inside(die):
            continue
        region = db.Region(top.begin_shapes_rec(index)) - db.Region(die)
        texts = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if not die.contains(shape.text.position())]
        if not region.is_empty() or texts:
            b = region.bbox() if not region.is_empty() else texts[0].bbox
            outside.append(f"{name} ({um(b.left, scale):.3f} {um(b.bottom, scale):.3f}) to "
                           f"({um(b.right, scale):.3f} {um(b.top, scale):.3f})")
    print(f"check_abutment: {len(indexes)} layers, {len(outside)} with shapes outside the die")
    if outside:
        miss(f"shapes outside the die on {len(outside)} layers: {'; '.join(outside[:4])}")

    # Pins and signal shapes in the margins of the north and south edges
    conductors = [name for name in METALS + VIAS if name in indexes]
    bands = {"south": db.Box(0, 0, width, margin), "north": db.Box(0, height - margin, width, height)}
    for edge, band in bands.items():
        band_region = db.Region(band)
        found = []
        for name, index in sorted(indexes.items()):
            if not (name.endswith(".PIN") or name.endswith(".LABEL")):
                continue
            shapes = db.Region(top.begin_shapes_rec_touching(index, band)) & band_region
            metal = name.split(".")[0]
            for net in SUPPLY_NETS:
                if (metal, net) in supplies:
                    shapes -= shapes.interacting(supplies[(metal, net)])
            texts = [shape.text.string for shape in top.shapes(index).each(db.Shapes.STexts)
                     if band.contains(shape.text.position()) and shape.text.string not in SUPPLY_NETS]
            if not shapes.is_empty() or texts:
                found.append(f"{name} {texts[:3] or shapes.count()}")
        if found:
            miss(f"signal pins in the {edge} margin: {'; '.join(found)}")
        shapes = {}
        for name in conductors:
            region = db.Region(top.begin_shapes_rec_touching(indexes[name], band))
            region.merged_semantics = False
            shapes[name] = region
        parts = supply_parts(shapes, supplies, band)
        supply_count = {}
        for name, region in shapes.items():
            region = region.interacting(band_region)
            if region.is_empty():
                continue
            supply = db.Region()
            for net in SUPPLY_NETS:
                part = region.interacting(parts[net][name])
                if not part.is_empty():
                    supply_count[f"{name} {net}"] = part.count()
                supply += part
            signal = region - supply
            if not signal.is_empty():
                b = signal.bbox()
                miss(f"{signal.count()} signal or unknown {name} shapes in the {edge} margin, within "
                     f"({um(b.left, scale):.3f} {um(b.bottom, scale):.3f}) to ({um(b.right, scale):.3f} "
                     f"{um(b.top, scale):.3f})")
        print(f"check_abutment: {edge} margin holds supply shapes: "
              f"{', '.join(f'{key} {count}' for key, count in sorted(supply_count.items())) or 'none'}")

    # Two instances at each abutment of the row
    window = margin
    placements = {
        "translated north (R0 at 0 H)": (db.Trans(0, height), "north"),
        "mirrored about x below (MX at 0 0)": (db.Trans(db.Trans.M0, 0, 0), "south"),
        "mirrored about x above (MX at 0 2H)": (db.Trans(db.Trans.M0, 0, 2 * height), "north"),
    }
    for label, (transform, edge) in placements.items():
        own_window = db.Box(0, height - window, width, height) if edge == "north" else db.Box(0, 0, width, window)
        other_side = db.Box(0, height, width, height + window) if edge == "north" else db.Box(0, -window, width, 0)
        other_window = other_side.transformed(transform.inverted())
        own, other = {}, {}
        for name in conductors:
            own[name] = db.Region(top.begin_shapes_rec_touching(indexes[name], own_window))
            other[name] = db.Region(top.begin_shapes_rec_touching(indexes[name], other_window))
            for region in (own[name], other[name]):
                region.merged_semantics = False
        own_parts = supply_parts(own, supplies, own_window)
        other_parts = supply_parts(other, supplies, other_window)
        other = {name: region.transformed(transform) for name, region in other.items()}
        other_parts = {net: {name: region.transformed(transform) for name, region in marked.items()}
                       for net, marked in other_parts.items()}
        meetings = []
        nearest = None
        for name in conductors:
            if own[name].is_empty() or other[name].is_empty():
                continue
            own_edge = own[name].bbox().top if edge == "north" else own[name].bbox().bottom
            other_edge = other[name].bbox().bottom if edge == "north" else other[name].bbox().top
            gap = other_edge - own_edge if edge == "north" else own_edge - other_edge
            if nearest is None or gap < nearest[0]:
                nearest = (gap, name)
            meeting = own[name].sized(1) & other[name]
            if meeting.is_empty():
                continue
            nets = []
            allowed = db.Region()
            for net in SUPPLY_NETS:
                both = own_parts[net][name].sized(1) & other_parts[net][name]
                if not both.is_empty():
                    nets.append(net)
                    allowed += both
            rest = meeting - allowed
            meetings.append(f"{name} ({'/'.join(nets) or 'no supply'})")
            if not rest.is_empty():
                b = rest.bbox()
                short = any(not (own_parts[first][name].sized(1) & other_parts[second][name] & rest).is_empty()
                            for first, second in (("VDD", "VSS"), ("VSS", "VDD")))
                kind = "a VDD to VSS short" if short else "signal or unknown shapes"
                miss(f"{label}: {name} meets as {kind} at ({um(b.left, scale):.3f} {um(b.bottom, scale):.3f}) to "
                     f"({um(b.right, scale):.3f} {um(b.top, scale):.3f})")
        gap_text = (f"nearest shapes across the seam {um(nearest[0], scale):.3f} um apart, on {nearest[1]}"
                    if nearest else f"no shapes within {um(window, scale):.3f} um of the seam")
        print(f"check_abutment: {label}: meet on {', '.join(meetings) or 'no layer'}; {gap_text}")
    return misses


def run(gds_path, def_path, margin):
    try:
        misses = check(gds_path, def_path, margin)
    except Exception as error:
        print(f"check_abutment: FAIL, cannot check: {error}")
        return 2, [f"cannot check: {error}"]
    if misses:
        print(f"check_abutment: FAIL, {len(misses)} misses")
        return 1, misses
    print("check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances "
          "meet in supply shapes only")
    return 0, misses


def self_test(gds_path, def_path, margin):
    _, layers = layer_map()
    work = tempfile.mkdtemp(prefix="check_abutment.")
    print("check_abutment: self-test; the views as built first, for the record")
    cases = [("views_as_built", "record", None)]

    def edit(name, change):
        layout = db.Layout()
        layout.read(gds_path)
        top = layout.top_cell()
        change(layout, top, int(round(0.001 / layout.dbu)))
        path = os.path.join(work, f"{name}.gds")
        layout.write(path)
        return path

    def layer(layout, name):
        return layout.layer(*layers[name])

    def over_edge(layout, top, scale):
        height = top.bbox().height()
        top.shapes(layer(layout, "M3")).insert(db.Box(100000 * scale, height - 500 * scale, 100036 * scale,
                                                      height + 500 * scale))

    def signal_in_margin(layout, top, scale):
        top.shapes(layer(layout, "M1")).insert(db.Box(150000 * scale, 400 * scale, 150018 * scale, 900 * scale))

    def pin_in_margin(layout, top, scale):
        height = top.bbox().height()
        top.shapes(layer(layout, "M4.PIN")).insert(db.Box(0, height - 600 * scale, 84 * scale, height - 576 * scale))
        top.shapes(layer(layout, "M4.LABEL")).insert(db.Text("stray_pin", 42 * scale, height - 588 * scale))

    def rails_to_edges(layout, top, scale):
        height = top.bbox().height()
        top.shapes(layer(layout, "M6")).insert(db.Box(20000 * scale, 0, 20288 * scale, 2000 * scale))
        top.shapes(layer(layout, "M6")).insert(db.Box(20000 * scale, height - 2000 * scale, 20288 * scale, height))

    for name, change in (("shape_over_north_edge", over_edge), ("signal_in_south_margin", signal_in_margin),
                         ("pin_in_north_margin", pin_in_margin), ("straps_meeting_across_the_seam", rails_to_edges)):
        cases.append((name, "fail", edit(name, change)))

    # A broken copy must fail with a kind of miss that the views as built do not have
    passed = failed = 0
    baseline = set()
    for name, want, path in cases:
        print(f"check_abutment: --- {name}, wanted {want}")
        status, misses = run(path or gds_path, def_path, margin)
        found = {re.sub(r"(?<![A-Za-z_\d])[-\d.]+", "#", miss) for miss in misses}
        if path is None:
            baseline = found
            print(f"check_abutment: views as built: exit {status}, for the record")
            continue
        if status != 0 and found - baseline:
            print(f"ok   {name} (exit {status}, wanted {want})")
            passed += 1
        else:
            print(f"FAIL {name} (exit {status}, wanted {want} with a new kind of miss)")
            failed += 1
    shutil.rmtree(work)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Abutment of the GDS in the row of eight")
    parser.add_argument("handoff", help="hand-off folder with cfr.gds")
    parser.add_argument("def_file", help="DEF that the GDS was written from")
    parser.add_argument("--margin", type=float, help="margin of the north and south edges, um (default: core margin)")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    gds_path = os.path.join(arguments.handoff, "cfr.gds")
    for path in (gds_path, arguments.def_file):
        if not os.path.isfile(path):
            print(f"check_abutment: FAIL, missing {path}")
            return 2
    for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        if not os.environ.get(name):
            print(f"check_abutment: FAIL, {name} is not set (run the check through make)")
            return 2
    if arguments.self_test:
        return self_test(gds_path, arguments.def_file, arguments.margin)
    return run(gds_path, arguments.def_file, arguments.margin)[0]


if __name__ == "__main__":
    sys.exit(main())
