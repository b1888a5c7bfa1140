#!/usr/bin/env python3
# deliberate test bug: breaks one hand-off view in a copy of the build, for the faults check
#
# Usage: break_view.py KIND HANDOFF_DIR
#   lef_m3_open        drops the M3 obstructions of cfr.lef, which leaves the block's M3 wiring open to the top
#   gds_margin_wire    draws an M3 wire across the block 0.5 um above the south edge, in the abutment margin
#   liberty_slow_arcs  makes every delay arc of cfr_ss.lib 10% slower than the block is

import os
import re
import sys


# Write a broken file beside the original and move it into place, so that a hard link to the original in another
# folder keeps the original content.
def replace(path, write):
    stem, extension = os.path.splitext(path)
    temporary = stem + ".broken" + extension
    write(temporary)
    os.replace(temporary, path)


def replace_text(path, text):
    def write(temporary):
        with open(temporary, "w") as stream:
            stream.write(text)
    replace(path, write)


def lef_m3_open(handoff):
    path = os.path.join(handoff, "cfr.lef")
    text = open(path).read()
    obs = text.index("\n  OBS\n")
    broken = re.sub(r"    LAYER M3 ;\n(     RECT[^\n]*\n)+", "", text[obs:], count=1)
    if broken == text[obs:]:
        sys.exit("break_view: no M3 obstruction in cfr.lef")
    replace_text(path, text[:obs] + broken)


def gds_margin_wire(handoff):
    import klayout.db as db
    path = os.path.join(handoff, "cfr.gds")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    tech = os.environ.get("KLAYOUT_TECH") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    match = re.search(r"'M3 : (\d+)/(\d+)'", open(tech).read())
    if not match:
        sys.exit("break_view: no M3 in the layer map")
    layer = layout.layer(int(match.group(1)), int(match.group(2)))
    unit = round(1 / layout.dbu)
    top.shapes(layer).insert(db.Box(20 * unit, unit // 2, 60 * unit, unit // 2 + unit * 18 // 1000))
    replace(path, layout.write)


def liberty_slow_arcs(handoff):
    path = os.path.join(handoff, "cfr_ss.lib")
    text = open(path).read()

    def slower(match):
        values = ",".join(f"{float(value) * 1.1:.5f}" for value in match.group(2).split(","))
        return f"{match.group(1)}values(\"{values}\")"

    broken, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*(?:index_\d\([^)]*\);\s*)*)values\(\"([^\"]*)\"\)",
                            slower, text)
    if count == 0:
        sys.exit("break_view: no delay arc in cfr_ss.lib")
    replace_text(path, broken)
    print(f"break_view: {count} delay tables of cfr_ss.lib made 10% slower")


kinds = {"lef_m3_open": lef_m3_open, "gds_margin_wire": gds_margin_wire, "liberty_slow_arcs": liberty_slow_arcs}
if len(sys.argv) != 3 or sys.argv[1] not in kinds:
    sys.exit(f"usage: break_view.py {{{'|'.join(kinds)}}} HANDOFF_DIR")
kinds[sys.argv[1]](sys.argv[2])
