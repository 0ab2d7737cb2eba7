# Damaged copies of the hand-off views, each of which its check must refuse
# $PYTHON_EXE tests/handoff/damage.py FOLDER, from the repository root
import os
import re
import sys

import klayout.db as db

from signoff_windows import memories_of, read_die, windows_of

source = "build/handoff"
target = sys.argv[1]


def edit(text, pattern, change, what):
    """Apply change to the first match of pattern, which must exist."""
    match = re.search(pattern, text, flags=re.S)
    if match is None:
        sys.exit(f"damage: no {what} found")
    print(f"damage: {what}")
    return text[:match.start(1)] + change(match.group(1)) + text[match.end(1):]


# LEF: one signal pin moved by a track, and one M8 strap taken off the VDD pin
with open(f"{source}/smap.lef") as lef_file:
    lef = lef_file.read()


def shift_rect(rect):
    x1, y1, x2, y2 = map(float, rect.split())
    return f"{x1 + 0.048:g} {y1:g} {x2 + 0.048:g} {y2:g}"


lef = edit(lef, r"PIN sym_data\[100\]\n.*?RECT\s+([^;]*?)\s*;", shift_rect,
           "sym_data[100] moved 0.048 um east in the LEF")
lef = edit(lef, r"PIN VDD\n.*?LAYER M8 ;\n(\s+RECT [^;]*;\n)", lambda rect: "",
           "the first M8 strap of VDD taken out of the LEF")
with open(f"{target}/smap.lef", "w") as lef_file:
    lef_file.write(lef)

# Liberty: one setup arc, one output table and one clock insertion scaled
with open(f"{source}/smap.slow.lib") as lib_file:
    lib = lib_file.read()


def scale(values, factor):
    return ",".join(f"{float(value) * factor:.5f}" for value in values.split(","))


lib = edit(lib, r'pin\("fec_data\[0\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]*)"\)',
           lambda values: scale(values, 1.1), "setup of fec_data[0], rising, scaled by 1.1")
lib = edit(lib, r'pin\("sym_data\[0\]"\).*?cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)',
           lambda values: scale(values, 1.05), "rising delay to sym_data[0] scaled by 1.05")
lib = edit(lib, r'pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)',
           lambda values: scale(values, 1.05), "latest rising insertion of clk scaled by 1.05")
with open(f"{target}/smap.slow.lib", "w") as lib_file:
    lib_file.write(lib)

# GDS: one M3 shape of the top taken out inside the first window that the check compares, and
# one shape of the tile's own cell
layout = db.Layout()
layout.read(f"{source}/smap.gds")
top = layout.cell("smap")
tile = layout.cell("smap_tile")
m3 = layout.find_layer(30, 0)
die = read_die("build/smap/final.def")
clear = [box for _, box in memories_of(layout, top) if box is not None]
path, window, _ = next(windows_of(die, clear))
box = window.to_itype(layout.dbu)
removed = None
for shape in top.shapes(m3).each_touching(box):
    if shape.bbox().inside(box):
        removed = shape.bbox()
        top.shapes(m3).erase(shape)
        break
if removed is None:
    sys.exit(f"damage: no M3 shape of the top inside {window}")
print(f"damage: M3 shape at {removed.to_dtype(layout.dbu)} taken out of the top cell, in the window of {os.path.basename(path)}")
tile_shape = next(iter(tile.shapes(m3).each()))
print(f"damage: M3 shape at {tile_shape.bbox().to_dtype(layout.dbu)} taken out of the {tile.name} cell")
tile.shapes(m3).erase(tile_shape)
layout.write(f"{target}/smap.gds")
