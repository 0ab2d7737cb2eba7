# GDS merge: the routed DEF with the kit's cell layouts, cells kept as instances
import os
import re
import sys

import pya

kit_tech = "/platforms/asap7/KLayout/asap7.lyt"

# Layer map and reader settings come from the kit's technology file. Its LEF paths are
# relative to the DEF, so the LEFs are given here by full path.
technology = pya.Technology()
technology.load(os.environ["FLOW_HOME"] + kit_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Collinear middle points of routed wires are dropped from a copy of the DEF. KLayout joins a
# wire whose last leg is shorter than its width with the leg before, and then loses both legs.
# Dropping a middle point on a straight run leaves the same metal.
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+)?)\s*\)")


def straighten(line):
    """Drop the middle one of three successive points on one straight run in a routing line."""
    tokens = re.split(r"(\([^()]*\))", line)
    points = []
    for index, token in enumerate(tokens):
        match = point.fullmatch(token.strip())
        if match:
            points.append((index, match))
        elif token.strip():
            points.append((index, None))
    drop = set()
    last_x = last_y = None
    run = []
    for index, match in points:
        if match is None:
            # A via keeps the point and starts a run on its other layer.
            words = tokens[index].split()
            if any(word in ("NEW", "ROUTED", "FIXED", "COVER", "+", ";", "RECT", "VIRTUAL") for word in words):
                run = []
            else:
                run = run[-1:]
            continue
        x = last_x if match.group(1) == "*" else match.group(1)
        y = last_y if match.group(2) == "*" else match.group(2)
        run.append((index, x, y, match.group(3).strip()))
        last_x, last_y = x, y
        if len(run) >= 3:
            (_, x0, y0, _), (i1, x1, y1, e1), (_, x2, y2, _) = run[-3:]
            if None not in (x0, y0, x1, y1, x2, y2) and not e1:
                x0, y0, x1, y1, x2, y2 = map(int, (x0, y0, x1, y1, x2, y2))
                straight = (y0 == y1 == y2 and min(x0, x2) <= x1 <= max(x0, x2)) or \
                           (x0 == x1 == x2 and min(y0, y2) <= y1 <= max(y0, y2))
                if straight:
                    drop.add(i1)
                    run.pop(-2)
    if not drop:
        return line
    return "".join(" " if index in drop else token for index, token in enumerate(tokens))


straight_def = out + ".straight.def"
with open(def_path) as source, open(straight_def, "w") as target:
    in_nets = False
    for line in source:
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            in_nets = True
        elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            in_nets = False
        target.write(straighten(line) if in_nets else line)

layout = pya.Layout()
layout.read(straight_def, options)
os.remove(straight_def)
top_index = layout.cell(design).cell_index()

# The cells read from LEF are emptied and filled from the layouts. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# Memories have no layout of their own and stay as empty black boxes.
black_boxes = re.compile(r"^(fakeram|fakeregfile)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

merged.write(out)
print(f"gds: {out}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
