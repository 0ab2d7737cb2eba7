# Sign-off's DRC windows over the block, and the memories that they are kept clear of
import glob
import math
import os
import re

import klayout.db as db

signoff = "build/signoff/smap"
memories = ("fakeregfile_128x64", "fakeram7_64x256")

# Layer map and windows as the sign-off run draws them
# Its cut keeps the pin shapes of the metal and via layers (M1 19, V1 21, M2 20, Pad 96, M3 to M9
# at 30 to 90, V2 to V9 at 25 to 95) as drawn metal.
DRAWN, PIN = 0, 251
PIN_LAYERS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}
WINDOW_UM, MARGIN_UM = 10, 0.6


def memories_of(layout, top):
    """(name, placed box or None) of each memory instance, sized from the kit's LEF."""
    kit_lefs = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    found = []
    for name in memories:
        cell = layout.cell(name)
        try:
            with open(os.path.join(kit_lefs, f"{name}.lef")) as lef:
                width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups())
        except (OSError, AttributeError):
            cell = None
        if cell is None:
            found.append((name, None))
            continue
        for inst in top.each_inst():
            if inst.cell_index == cell.cell_index():
                found.append((name, db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)))
    return found


def windows_of(die, memory_boxes):
    """(file, window, cut) of each sign-off window clear of the memories, in the run's order.

    The run numbers its windows by rank, so each one is found again on the grid from the middle
    of its vias."""
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    step_x, step_y = die.width() / columns, die.height() / lines
    files = sorted(glob.glob(f"{signoff}/drc/window*.gds"),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    for path in files:
        cut = db.Layout()
        cut.read(path)
        vias = db.Region()
        for layer in (21, 25):
            index = cut.find_layer(layer, DRAWN)
            if index is not None:
                vias.insert(cut.top_cell().shapes(index))
        if vias.is_empty():
            continue
        center = vias.bbox().center().to_dtype(cut.dbu)
        column, line = int(center.x // step_x), int(center.y // step_y)
        window = db.DBox(column * step_x, line * step_y, (column + 1) * step_x, (line + 1) * step_y)
        zone = window.enlarged(MARGIN_UM)
        if any(zone.overlaps(memory.enlarged(1.0)) for memory in memory_boxes):
            continue
        yield path, window, cut


def region_of(owner, cell, layer, datatypes, box):
    """The shapes of a layer under a cell, on the given datatypes, cut to the box."""
    region = db.Region()
    for datatype in datatypes:
        index = owner.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec_touching(index, box))
    return region & db.Region(box)


def read_die(path):
    """The die of a DEF in um, from its UNITS and DIEAREA lines."""
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and units:
                return db.DBox(*(int(value) / units for value in match.groups()))
    return None
