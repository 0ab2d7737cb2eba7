# Nets whose wires would stop the ECO stage's route on DRT-1231 (flow/eco.tcl)
#
# The detailed router stops with DRT-1231 when a wire that it reads from the database ends on a
# pin shape inside one of its workers' boxes while none of that pin's access points lie in the box
# (FlexDRWorker's net setup). Both stops of run 027's first ECO round were of this kind: a wire on
# M2 that the database holds in two pieces, split on a global-route cell line, ends on that line
# on the M2 bar of a scan register's SE or SI pin, and the pin's access point is in the cell on
# the other side (g_tile[1].slice_groups[75]_reg/SE at x 215.460 um, carry_bits[270]_reg/SI at
# x 260.490 um). The workers' boxes are made of whole cells, so the box that ends on that line
# holds the wire's end and no access point.
#
# This script reads the repaired database that the ECO stage writes before its route, runs pin
# access on it, and names every pin of a net with wires
#   * whose preferred access point is no longer the one that the database held (new cells can
#     move it on their neighbours), or
#   * on whose shape a wire piece ends, away from every via, in a global-route cell (a point on a
#     cell line is in both cells) that does not hold the pin's preferred access point.
# It writes "<instance> <pin> <net> <reason>" lines; the stage removes those nets' wires, so that
# the router routes them from their guides. The second test knows only the preferred access
# point, so it also names pins whose other access points would have served.
# Environment: ECO_ACCESS_DB (input database), ECO_ACCESS_OUT (list to write), THREADS.
import bisect
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {int(os.environ['THREADS'])}")
design.readDb(os.environ["ECO_ACCESS_DB"])
block = design.getBlock()


def preferred(block):
    """Preferred access points of the pins of wired nets, relative to their cells."""
    points = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                continue
            points[(iterm.getInst().getName(), iterm.getMTerm().getName())] = [
                (tuple(point.getPoint()), point.getLayer().getName())
                for point in iterm.getPrefAccessPoints()]
    return points


before = preferred(block)
design.evalTclString("pin_access")
after = preferred(block)
if set(before) != set(after):
    raise SystemExit("eco_access: pin access changed the set of pins on wired nets")

grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("eco_access: the database has no global-route cell grid")
lines_x = sorted(grid.getGridX())
lines_y = sorted(grid.getGridY())


def cells_1d(lines, value):
    index = bisect.bisect_right(lines, value)
    found = {index}
    if index > 0 and lines[index - 1] == value:
        found.add(index - 1)
    return found


def cells(x, y):
    return {(i, j) for i in cells_1d(lines_x, x) for j in cells_1d(lines_y, y)}


def pin_shapes(iterm):
    transform = iterm.getInst().getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


named = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    ends = []
    vias = set()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        ends.append((path.layer.getName(), path.point.x(), path.point.y()))
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia()
                if via is None:
                    raise SystemExit(f"eco_access: net {net.getName()} has a via that is not the technology's")
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    vias.add((layer.getName(), shape.point.x(), shape.point.y()))
            else:
                ends.append((shape.layer.getName(), shape.point.x(), shape.point.y()))
    ends = [end for end in ends if end not in vias]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        key = (inst.getName(), iterm.getMTerm().getName())
        if after[key] != before[key]:
            named.append((key, net.getName(), "moved"))
            continue
        if not ends:
            continue
        x0, y0 = inst.getLocation()
        held = set()
        for (dx, dy), _ in after[key]:
            held |= cells(x0 + dx, y0 + dy)
        shapes = pin_shapes(iterm)
        for layer, x, y in ends:
            if any(name == layer and xl <= x <= xh and yl <= y <= yh for name, xl, yl, xh, yh in shapes):
                if not cells(x, y) <= held:
                    named.append((key, net.getName(), f"end:{layer}:{x}:{y}"))
                    break

with open(os.environ["ECO_ACCESS_OUT"] + ".tmp", "w") as stream:
    for (inst_name, term_name), net_name, reason in named:
        stream.write(f"{{{inst_name}}} {term_name} {{{net_name}}} {reason}\n")
os.replace(os.environ["ECO_ACCESS_OUT"] + ".tmp", os.environ["ECO_ACCESS_OUT"])
moved = sum(1 for item in named if item[2] == "moved")
print(f"eco_access: {len(before)} pins on wired nets; {moved} with another preferred access point, "
      f"{len(named) - moved} with a wire end in a cell without it, on {len({item[1] for item in named})} nets")
