# Block GDS against the sign-off run's and the tile's own layout
# $PYTHON_EXE tests/handoff/check_gds.py [GDS], from the repository root
import hashlib
import json
import os
import sys

import klayout.db as db

from signoff_windows import DRAWN, PIN, PIN_LAYERS, memories, memories_of, read_die, region_of, signoff, windows_of

gds_path = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/smap.gds"
design = "smap"
tile = "smap_tile"
def_path = "build/smap/final.def"
tile_gds_path = "build/smap_tile/final.gds"
windows_wanted = 12

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL gds: {message}")


def finish(summary):
    if failures:
        print(f"gds: FAIL, {len(failures)} failed, {summary}")
        sys.exit(1)
    print(f"gds: PASS, {summary}")
    sys.exit(0)


for path in (gds_path, def_path, tile_gds_path, f"{signoff}/report.json"):
    if not os.path.exists(path):
        fail(f"missing {path}")
if failures:
    finish("nothing compared")

# The sign-off run's GDS
# The run reads the routed top's GDS and keeps its hash, and its DRC step leaves a flat cut of
# that GDS around each window that it checked.
with open(f"{signoff}/report.json") as report_file:
    report = json.load(report_file)
signed_hash = report.get("inputs", {}).get("build/smap/final.gds")
with open(gds_path, "rb") as gds_file:
    handoff_hash = hashlib.sha256(gds_file.read()).hexdigest()
if signed_hash is None:
    fail("the sign-off report names no build/smap/final.gds")
elif handoff_hash != signed_hash:
    fail(f"{gds_path} hash {handoff_hash[:16]} is not the sign-off run's {signed_hash[:16]}")
else:
    print(f"  hash {handoff_hash[:16]} is the one sign-off ran on (verdict {report.get('verdict')})")

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, not [{design}]")
    finish("no top cell to compare")
top = layout.cell(design)

# Outline
die = read_die(def_path)
if die is None:
    fail(f"{def_path} has no DIEAREA")
    finish("no outline")
if top.dbbox() != die:
    fail(f"top cell extent {top.dbbox()} is not the die {die}")
else:
    print(f"  top cell {design}, extent {die}")

# Tiles
# The top's GDS must hold the tile's own layout, whole, in each of its eight instances.
tile_layout = db.Layout()
tile_layout.read(tile_gds_path)


def contents(cell):
    """Shapes on each layer and placed children, of the cell itself."""
    owner = cell.layout()
    shapes = {}
    for index in owner.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = owner.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted((owner.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return shapes, hashlib.sha256(repr(children).encode()).hexdigest(), len(children)


placed_tile = layout.cell(tile)
own_tile = tile_layout.cell(tile)
if placed_tile is None or own_tile is None:
    fail(f"no {tile} cell in {gds_path if placed_tile is None else tile_gds_path}")
else:
    tiles = [inst for inst in top.each_inst() if inst.cell_index == placed_tile.cell_index()]
    if len(tiles) != 8:
        fail(f"{len(tiles)} {tile} instances, not 8")
    placed_shapes, placed_children, child_count = contents(placed_tile)
    own_shapes, own_children, _ = contents(own_tile)
    if placed_shapes != own_shapes:
        changed = sorted(key for key in set(placed_shapes) | set(own_shapes)
                         if placed_shapes.get(key) != own_shapes.get(key))
        for key in changed[:10]:
            fail(f"{tile} layer {key[0]}/{key[1]}: {placed_shapes.get(key, 0)} shapes here, "
                 f"{own_shapes.get(key, 0)} in {tile_gds_path}")
    if placed_children != own_children:
        fail(f"{tile} cell instances differ from {tile_gds_path}")
    if placed_shapes == own_shapes and placed_children == own_children:
        print(f"  {len(tiles)} {tile} instances, the cell as in {tile_gds_path} "
              f"({sum(own_shapes.values())} shapes, {child_count} instances)")

# Memories
# The kit's memories have no layout, so they stay empty cells, and a window over one also holds
# their pins, which sign-off draws from the LEF.
memory_boxes = []
for name, box in memories_of(layout, top):
    if box is None:
        fail(f"no {name} cell, or no size for it in the kit's LEF")
    else:
        memory_boxes.append(box)
for name in memories:
    if layout.cell(name) is not None and not layout.cell(name).is_empty():
        fail(f"{name} holds shapes, where the kit has no layout")
print(f"  {len(memory_boxes)} memories as empty cells")

# Windows
# Within each window every shape of both files must match, pins counted as drawn metal as the cut
# counts them.
compared = []
for path, window, cut in windows_of(die, memory_boxes):
    if len(compared) == windows_wanted:
        break
    cut_top = cut.top_cell()
    box = window.to_itype(layout.dbu)
    layers = {layout.get_info(index).layer for index in layout.layer_indexes()
              if layout.get_info(index).datatype in (DRAWN, PIN)}
    layers |= {cut.get_info(index).layer for index in cut.layer_indexes()}
    polygons = 0
    differences = 0
    for layer in sorted(layers):
        datatypes = (DRAWN, PIN) if layer in PIN_LAYERS else (DRAWN,)
        handoff = region_of(layout, top, layer, datatypes, box)
        signed = region_of(cut, cut_top, layer, (DRAWN,), box)
        polygons += signed.count()
        xor = handoff ^ signed
        if not xor.is_empty():
            differences += 1
            fail(f"{os.path.basename(path)} at {window}: layer {layer} differs over "
                 f"{xor.area() * layout.dbu ** 2:.4f} um2 ({xor.count()} polygons, first at {xor.bbox().to_dtype(layout.dbu)})")
    compared.append((os.path.basename(path), window, len(layers), polygons, differences))

for name, window, layer_count, polygons, differences in compared:
    print(f"  {name} at {window}: {layer_count} layers, {polygons} polygons, "
          f"{'no' if not differences else differences} differences")
if len(compared) < windows_wanted:
    fail(f"{len(compared)} windows compared, {windows_wanted} wanted")

finish(f"{len(compared)} sign-off windows compared, the tile cell and the memories checked")
