#!/usr/bin/env python3
# Obstructions of the LEF abstract: the whole die on every layer that the block routes, open at the pins
#
# write_abstract_lef -bloat_occupied_layers gives one rectangle per layer over the bounding box of the drawn shapes,
# which covers the signal pins on M4 and the supply pins on M7 and leaves strips of the die open along the north
# and south edges. This script replaces the OBS section of such an abstract: on each layer from M1 to M7, the die
# less the pin shapes on that layer, cut into rectangles. Layers that are not routing layers keep the writer's
# rectangles.
#
# Usage: abstract_obs.py IN.lef OUT.lef

import re
import sys

import klayout.db as db

OBSTRUCTED = [f"M{number}" for number in range(1, 8)]
UNITS = 1000  # nm per um in the regions


def um(text):
    return int(round(float(text) * UNITS))


def parse(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE statement")
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in block.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise ValueError(f"pin {block.group(1)}: unparsed line {line.strip()!r}")
                pins.setdefault(layer, []).append(db.Box(*(um(value) for value in words[1:5])))
    start = text.find("\n  OBS\n")
    if start < 0:
        raise ValueError("no OBS section")
    stop = text.find("\n  END\n", start)
    if stop < 0:
        raise ValueError("OBS section without END")
    return (um(size.group(1)), um(size.group(2))), pins, start, stop


def kept_layers(section):
    # Layers of the writer's OBS section that are not rewritten here, with their lines
    kept, layer = [], None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer is not None and layer not in OBSTRUCTED and words and words[0] in ("LAYER", "RECT"):
            kept.append(line)
    return kept


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_obs.py IN.lef OUT.lef")
    text = open(sys.argv[1]).read()
    (width, height), pins, start, stop = parse(text)
    lines = kept_layers(text[start:stop])
    die = db.Region(db.Box(0, 0, width, height))
    for layer in OBSTRUCTED:
        region = die - db.Region(pins.get(layer, []))
        lines.append(f"    LAYER {layer} ;")
        count = 0
        for piece in region.decompose_trapezoids_to_region().each():
            box = piece.bbox()
            lines.append(f"     RECT  {box.left / UNITS:.3f} {box.bottom / UNITS:.3f} "
                         f"{box.right / UNITS:.3f} {box.top / UNITS:.3f} ;")
            count += 1
        print(f"[cfr] abstract OBS {layer}: {count} rectangles, open at {len(pins.get(layer, []))} pin shapes")
    open(sys.argv[2], "w").write(text[:start] + "\n  OBS\n" + "\n".join(lines) + text[stop:])


if __name__ == "__main__":
    main()
