#!/usr/bin/env python3
"""East-west demand and supply at vertical cuts of the top, from a dump that
tests/route/cut_demand.tcl writes.

    python3 tests/route/cut_demand.py OUT/NAME.dump

Writes OUT/NAME.txt (also printed) and OUT/NAME.csv.
"""
import bisect
import csv
import math
import re
import sys
from collections import defaultdict

CUT_STEP = 10.0
DENSITY_BIN = 10.0
DENSITY_REACH = 70.0

# Cuts at a memory's edge sit this far inside it, past its pins (0.036 um deep) and the buffer
# macro's M4 inset (0.1 um), so that they count the wires that pass over the memory and not the
# pin stubs. The ends of an open gap get a cut as far into the gap as well.
EDGE_OFFSET = 0.2

CLASSES = ["column", "rotate_in", "rotate_out", "table", "control", "clock", "test_reset", "tile_io", "write",
           "other"]
ZONES = ["tiles", "band", "row"]

# Register groups by instance name, first match wins
# Yosys keeps the window's rows under the rotation's names, since the rotation reads them.
GROUPS = [
    (r"^u_bitbuf\.g_column\[\d+\]\.u_column\.u_macro$", "column"),
    (r"^u_ptable\.u_ram$", "table"),
    (r"^g_tile\[\d+\]\.u_tile$", "tile"),
    (r"^u_rotate\.(g_chunk\[\d+\]\.candidate|window)\[\d+\]_reg$", "window"),
    (r"^u_rotate\.g_stage\[0\]\.stage_in\[\d+\]_reg$", "window"),
    (r"^u_window\.(low_row|high_row)\[\d+\]_reg$", "window"),
    (r"^(rotate|carry)_bits\[\d+\]_reg$", "rotate"),
    (r"^carry_row\[\d+\]_reg$", "table"),
    (r"^g_tile\[\d+\]\.slice_(groups|row)\[\d+\]_reg$", "slice"),
    (r"^beat_data\[\d+\]_reg$", "write"),
    (r"(^|\.)u_reset_sync\.", "reset"),
    (r"^(u_cfg_port\.|cfg_rdata|cfg_ack|held_|req_to_core)", "cfg"),
    (r"^(u_credit_loop|u_window|u_regs|u_fec_port|u_symbol_tag|u_carry|u_rotate)\.", "control"),
    (r"^u_bitbuf\.g_column\[\d+\]\.u_column\.write_row\[\d+\]_reg$", "control"),
    (r"^g_tile\[\d+\]\.(slice_valid|slice_thirteen)_reg$", "control"),
    (r"^g_tile\[\d+\]\.u_slice\.", "control"),
    (r"^(decision|active|pending|table_cmd|rotate|carry)_\w+(\[\d+\])?_reg$", "control"),
    (r"^(issuing|frame_act|run|row_freed|beat_valid|fec_ready|core_alive|ack_from_core|"
     r"rdata_from_core\[\d+\]|sym_valid|sym_mode\[\d+\])_reg$", "control"),
]
GROUP_PATTERNS = [(re.compile(pattern), group) for pattern, group in GROUPS]

PORT_GROUPS = [
    (r"^(clk|cfg_clk)$", "clock"),
    (r"^(rst_n|cfg_rst_n)$", "reset"),
    (r"^(scan_en|test_mode|scan_in|scan_out)", "test"),
    (r"^cfg_", "cfg"),
    (r"^fec_data", "write"),
    (r"^(fec_valid|fec_ready|frame_start|sym_valid|sym_mode)", "control"),
    (r"^sym_data", "output"),
]
PORT_PATTERNS = [(re.compile(pattern), group) for pattern, group in PORT_GROUPS]

SCAN_PINS = {"SI", "SE"}


def fail(message):
    sys.exit(f"cut_demand: {message}")


def plain(name):
    return name.replace("\\", "")


class Dump:
    def __init__(self, path):
        self.layers = {}
        self.tracks = {}
        self.gcell_x = None
        self.blocks = []
        self.blockages = defaultdict(list)
        self.rows = []
        self.insts = {}
        self.nets = {}
        self.pair_gap = None
        self.database = None
        self.routes = None
        self.die = None
        self.signal_layers = None
        self.read(path)

    def read(self, path):
        net = None
        ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                tag = fields[0]
                try:
                    if tag == "piece":
                        net["pieces"].append((fields[1], *map(int, fields[2:6])))
                    elif tag == "term":
                        net["terms"].append((fields[1], fields[2], fields[3], fields[4]))
                    elif tag == "port":
                        net["ports"].append((fields[1], fields[2]))
                    elif tag == "net":
                        net = {"name": fields[1], "type": fields[2], "terms": [], "ports": [], "pieces": []}
                        self.nets[fields[1]] = net
                    elif tag == "inst":
                        name, master, kind, sequential, status = fields[1:6]
                        box = tuple(map(int, fields[6:10]))
                        self.insts[name] = {"master": master, "kind": kind, "sequential": sequential == "1",
                                            "status": status, "box": box}
                    elif tag == "blockage":
                        box = tuple(map(int, fields[2:6]))
                        self.blockages[fields[1]].append((box, fields[6], fields[7]))
                    elif tag == "row":
                        self.rows.append(tuple(map(int, fields[1:5])))
                    elif tag == "block":
                        name, master, kind, orient = fields[1:5]
                        self.blocks.append({"name": name, "master": master, "kind": kind, "orient": orient,
                                            "box": tuple(map(int, fields[5:9]))})
                    elif tag == "layer":
                        self.layers[fields[1]] = {"direction": fields[2], "pitch": int(fields[3]),
                                                  "width": int(fields[4]), "spacing": int(fields[5])}
                    elif tag == "tracks":
                        self.tracks[fields[1]] = sorted(map(int, fields[2:]))
                    elif tag == "gcell_x":
                        self.gcell_x = sorted(map(int, fields[1:]))
                    elif tag == "die":
                        self.die = tuple(map(int, fields[1:5]))
                        self.dbu = int(fields[5])
                    elif tag == "signal_layers":
                        self.signal_layers = (fields[1], fields[2])
                    elif tag == "pair_gap":
                        self.pair_gap = float(fields[1])
                    elif tag == "database":
                        self.database = fields[1]
                    elif tag == "routes":
                        self.routes = fields[1]
                    elif tag == "end":
                        ended = True
                    else:
                        fail(f"{path}:{number}: unknown line: {line.strip()}")
                except (IndexError, ValueError, TypeError) as error:
                    fail(f"{path}:{number}: unread line ({error}): {line.strip()}")
        if not ended:
            fail(f"{path}: dump ends early")
        for item in ("die", "signal_layers", "pair_gap", "routes"):
            if getattr(self, item) is None:
                fail(f"{path}: no {item} line")
        if self.routes == "guides":
            if self.gcell_x is None:
                fail(f"{path}: guides without a gcell grid")
            # The grid lists the gcells' lower edges, so the die's edge closes the last one.
            if self.gcell_x[-1] < self.die[2]:
                self.gcell_x.append(self.die[2])


def um(dump, value):
    return value / dump.dbu


# Floorplan
def floorplan(dump):
    tiles = [block for block in dump.blocks if block["kind"] == "tile"]
    memories = sorted((block for block in dump.blocks if block["kind"] == "memory"), key=lambda b: b["box"][0])
    if not tiles or not memories:
        fail("no tiles or no memories in the database")
    for memory in memories:
        name = plain(memory["name"])
        match = re.search(r"g_column\[(\d+)\]", name)
        memory["label"] = f"column {match.group(1)}" if match else ("point table" if "ptable" in name else name)
    tile_top = max(tile["box"][3] for tile in tiles)
    gaps = []
    for west, east in zip(memories, memories[1:]):
        width = east["box"][0] - west["box"][2]
        kind = "open" if um(dump, width) > dump.pair_gap + 1.0 else "narrow"
        gaps.append({"west": west, "east": east, "x0": west["box"][2], "x1": east["box"][0], "kind": kind})
    return tiles, memories, tile_top, gaps


def horizontal_layers(dump):
    names = list(dump.layers)
    low, high = dump.signal_layers
    span = names[names.index(low):names.index(high) + 1]
    return [name for name in span if dump.layers[name]["direction"] == "HORIZONTAL"]


def make_cuts(dump, memories, gaps):
    x0, _, x1, _ = dump.die
    step = round(CUT_STEP * dump.dbu)
    offset = round(EDGE_OFFSET * dump.dbu)
    cuts = {}
    for x in range(x0 + step, x1, step):
        cuts[x] = f"{um(dump, x):.0f}"
    for memory in memories:
        west, _, east, _ = memory["box"]
        cuts[west + offset] = f"{memory['label']} west, inside"
        cuts[east - offset] = f"{memory['label']} east, inside"
    for gap in gaps:
        if gap["kind"] == "open":
            cuts[gap["x0"] + offset] = f"open gap west end, in the gap"
            cuts[gap["x1"] - offset] = f"open gap east end, in the gap"
    return sorted(cuts.items())


def row_bottom(memories, gaps, x):
    """Lower edge of the memory row at x: the memory over x, or the higher of its neighbours."""
    for memory in memories:
        if memory["box"][0] <= x <= memory["box"][2]:
            return memory["box"][1], memory["label"]
    for gap in gaps:
        if gap["x0"] < x < gap["x1"]:
            return max(gap["west"]["box"][1], gap["east"]["box"][1]), None
    nearest = min(memories, key=lambda m: min(abs(m["box"][0] - x), abs(m["box"][2] - x)))
    return nearest["box"][1], None


def zone_of(y, tile_top, bottom):
    if y < tile_top:
        return "tiles"
    if y < bottom:
        return "band"
    return "row"


# Supply
def tracks_inside(tracks, intervals):
    count = 0
    reach = None
    for low, high in sorted(intervals):
        if reach is not None and low <= reach[1]:
            reach = (reach[0], max(reach[1], high))
            continue
        if reach is not None:
            count += bisect.bisect_left(tracks, reach[1]) - bisect.bisect_right(tracks, reach[0])
        reach = (low, high)
    if reach is not None:
        count += bisect.bisect_left(tracks, reach[1]) - bisect.bisect_right(tracks, reach[0])
    return count


def supply_at(dump, blockages, layer, x, zone_bounds):
    """Free and blocked tracks of one layer at cut x, for each zone (y0, y1)."""
    rule = dump.layers[layer]
    reach = rule["spacing"] + rule["width"] / 2
    tracks = dump.tracks.get(layer)
    if not tracks:
        fail(f"no track grid on {layer}")
    blocks = []
    grid = []
    for (x0, y0, x1, y1), kind in blockages.get(layer, []):
        if x0 <= x <= x1:
            (grid if kind == "grid" else blocks).append((y0 - reach, y1 + reach))
    result = {}
    for zone, (low, high) in zone_bounds.items():
        in_zone = tracks[bisect.bisect_left(tracks, low):bisect.bisect_left(tracks, high)]
        by_blocks = tracks_inside(in_zone, blocks)
        by_either = tracks_inside(in_zone, blocks + grid)
        result[zone] = {"tracks": len(in_zone), "memory": by_blocks, "grid": by_either - by_blocks,
                        "free": len(in_zone) - by_either}
    return result


# Net classes
def group_of(name):
    clean = plain(name)
    for pattern, group in GROUP_PATTERNS:
        if pattern.search(clean):
            return group
    return None


def port_group(name):
    clean = plain(name)
    for pattern, group in PORT_PATTERNS:
        if pattern.search(clean):
            return group
    fail(f"port {name} is in no group")


class Netlist:
    def __init__(self, dump):
        self.dump = dump
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        for name, net in dump.nets.items():
            for inst, pin, direction, kind in net["terms"]:
                if direction == "OUTPUT":
                    self.outputs[inst].append(name)
                    self.driver[name] = ("inst", inst, pin)
                elif direction == "INPUT":
                    self.inputs[inst].append(name)
                else:
                    fail(f"{inst}/{pin} on {name} is {direction}")
            for port, direction in net["ports"]:
                if direction == "INPUT":
                    self.driver[name] = ("port", port, None)
        self.groups = {}
        unmatched = []
        for name, inst in dump.insts.items():
            if inst["sequential"]:
                group = group_of(name)
                if group is None:
                    unmatched.append(name)
                self.groups[name] = group
        if unmatched:
            fail(f"{len(unmatched)} registers or blocks in no group, such as {', '.join(unmatched[:5])}")
        self.source_memo = {}
        self.sink_memo = {}

        # The window is found by name, so a register that takes column data under another name
        # stops the check rather than moving its nets to another class.
        misnamed = []
        for name, net in dump.nets.items():
            for inst, pin, direction, _ in net["terms"]:
                if direction == "INPUT" and pin == "D" and dump.insts[inst]["sequential"] \
                        and self.groups[inst] != "window" and "column" in self.sources(name):
                    misnamed.append(inst)
        if misnamed:
            fail(f"{len(misnamed)} registers take column data outside the window group, such as "
                 f"{', '.join(misnamed[:5])}")

    def sources(self, net):
        done = self.source_memo.get(net)
        if done is not None:
            return done
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.source_memo and self.source_memo[current] is not None:
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.source_memo[current] = frozenset()
                continue
            kind, name, _ = driver
            if kind == "port":
                self.source_memo[current] = frozenset([port_group(name)])
                continue
            if self.dump.insts[name]["sequential"]:
                self.source_memo[current] = frozenset([self.groups[name]])
                continue
            upstream = self.inputs[name]
            if expanded:
                found = set()
                for other in upstream:
                    found |= self.source_memo[other]
                self.source_memo[current] = frozenset(found)
                continue
            if current in self.source_memo:
                fail(f"combinational loop through {current}")
            self.source_memo[current] = None
            stack.append((current, True))
            for other in upstream:
                if other not in self.source_memo:
                    stack.append((other, False))
                elif self.source_memo[other] is None:
                    fail(f"combinational loop through {other}")
        return self.source_memo[net]

    def sinks(self, net):
        done = self.sink_memo.get(net)
        if done is not None:
            return done
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sink_memo and self.sink_memo[current] is not None:
                continue
            found = set()
            downstream = []
            entry = self.dump.nets[current]
            for port, direction in entry["ports"]:
                if direction != "INPUT":
                    found.add(port_group(port))
            for inst, pin, direction, kind in entry["terms"]:
                if direction != "INPUT":
                    continue
                if self.dump.insts[inst]["sequential"]:
                    found.add("scan" if pin in SCAN_PINS else self.groups[inst])
                else:
                    downstream.extend(self.outputs[inst])
            if expanded:
                for other in downstream:
                    found |= self.sink_memo[other]
                self.sink_memo[current] = frozenset(found)
                continue
            pending = [other for other in downstream if other not in self.sink_memo]
            if not pending:
                for other in downstream:
                    if self.sink_memo[other] is None:
                        fail(f"combinational loop through {other}")
                    found |= self.sink_memo[other]
                self.sink_memo[current] = frozenset(found)
                continue
            self.sink_memo[current] = None
            stack.append((current, True))
            for other in pending:
                stack.append((other, False))
        return self.sink_memo[net]

    def net_class(self, name):
        net = self.dump.nets[name]
        if net["type"] == "CLOCK":
            return "clock"
        if any(kind == "CLOCK" for _, _, direction, kind in net["terms"] if direction == "INPUT"):
            return "clock"
        driver = self.driver.get(name)
        if driver and driver[0] == "inst" and self.dump.insts[driver[1]]["master"].startswith("ICG"):
            return "clock"
        sources = self.sources(name)
        sinks = self.sinks(name)
        if sinks and sinks <= {"scan", "test"}:
            return "test_reset"
        if sources and sources <= {"test", "reset"}:
            return "test_reset"
        if "column" in sources:
            return "column"
        if "window" in sources:
            return "rotate_in" if "rotate" in sinks else "column"
        if "rotate" in sources:
            return "rotate_out"
        if "table" in sources:
            return "table"
        if "control" in sources:
            return "control"
        if sources & {"slice", "tile"}:
            return "tile_io"
        if "write" in sources or (not sources and "column" in sinks):
            return "write"
        return "other"


# Demand
def gcell_centres(dump, x0, x1):
    grid = dump.gcell_x
    first = bisect.bisect_right(grid, x0) - 1
    last = bisect.bisect_left(grid, x1)
    if first < 0 or last >= len(grid) or first >= last:
        fail(f"guide from {x0} to {x1} is off the gcell grid")
    return (grid[first] + grid[first + 1]) / 2, (grid[last - 1] + grid[last]) / 2


def measure(dump, netlist, cuts, layers, tile_top, bottoms):
    cut_xs = [x for x, _ in cuts]
    demand = defaultdict(int)
    nets_at = defaultdict(set)
    classes = {}
    for name, net in dump.nets.items():
        if not net["pieces"]:
            continue
        net_class = netlist.net_class(name)
        classes[name] = net_class
        crossings = set()
        for layer, x0, y0, x1, y1 in net["pieces"]:
            if dump.routes == "guides":
                low, high = gcell_centres(dump, x0, x1)
                y = (y0 + y1) // 2
            else:
                low, high = x0, x1
                y = y0
            first = bisect.bisect_right(cut_xs, low)
            last = bisect.bisect_left(cut_xs, high)
            for index in range(first, last):
                crossings.add((index, layer, y))
        for index, layer, y in crossings:
            zone = zone_of(y, tile_top, bottoms[index])
            key_layer = layer if layer in layers else "vertical"
            demand[(index, net_class, key_layer, zone)] += 1
            nets_at[(index, net_class)].add(name)
    return demand, nets_at, classes


# Placement
def density(dump, tile_top, gaps):
    opens = [gap for gap in gaps if gap["kind"] == "open"]
    if not opens:
        fail("the memory row has no open gap")
    step = round(DENSITY_BIN * dump.dbu)
    reach = round(DENSITY_REACH * dump.dbu)
    x_low = (opens[0]["x0"] - reach) // step * step
    x_high = -(-(opens[-1]["x1"] + reach) // step) * step
    y_low = tile_top // step * step
    y_high = -(-dump.die[3] // step) * step
    columns = list(range(x_low, x_high, step))
    bins_y = list(range(y_low, y_high, step))

    def overlap(box, x, y):
        return max(0, min(box[2], x + step) - max(box[0], x)) * max(0, min(box[3], y + step) - max(box[1], y))

    cell_area = defaultdict(float)
    row_area = defaultdict(float)
    for row in dump.rows:
        for x in columns:
            for y in bins_y:
                row_area[(x, y)] += overlap(row, x, y)
    for name, inst in dump.insts.items():
        if inst["kind"] in ("BLOCK", "CORE_SPACER") or inst["master"].startswith("FILLER"):
            continue
        box = inst["box"]
        if box[2] < x_low or box[0] > x_high or box[3] < y_low:
            continue
        for x in columns:
            for y in bins_y:
                cell_area[(x, y)] += overlap(box, x, y)
    return columns, bins_y, cell_area, row_area


def spread(dump, netlist, classes):
    groups = defaultdict(list)
    for name, inst in dump.insts.items():
        if inst["kind"] == "BLOCK":
            continue
        box = inst["box"]
        centre = ((box[0] + box[2]) / 2 / dump.dbu, (box[1] + box[3]) / 2 / dump.dbu)
        group = netlist.groups.get(name)
        clean = plain(name)
        if group == "window":
            groups["window registers"].append(centre)
        elif clean.startswith("rotate_bits"):
            groups["rotate_bits registers"].append(centre)
        elif clean.startswith("carry_bits"):
            groups["carry_bits registers"].append(centre)
        elif group == "slice":
            groups["slice registers"].append(centre)
        elif not inst["sequential"]:
            outputs = netlist.outputs.get(name, [])
            if outputs and all(classes.get(net) == "rotate_in" for net in outputs):
                groups["rotation select cells"].append(centre)
    return groups


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def turning_nets(dump, netlist, cuts, memories, nets_at):
    """Nets that cross a cut just inside a memory and have a cell in the neighbouring gap above
    the memory's lower edge: they must turn at that corner."""
    result = {}
    for index, (x, label) in enumerate(cuts):
        memory = next((m for m in memories if label.startswith(m["label"] + " ")), None)
        if memory is None:
            continue
        position = memories.index(memory)
        if label.endswith("west, inside"):
            neighbour = memories[position - 1]["box"][2] if position > 0 else dump.die[0]
            low, high = neighbour, memory["box"][0]
        else:
            neighbour = memories[position + 1]["box"][0] if position + 1 < len(memories) else dump.die[2]
            low, high = memory["box"][2], neighbour
        bottom = memory["box"][1]
        counts = defaultdict(int)
        for net_class in CLASSES:
            for name in nets_at.get((index, net_class), ()):
                for inst, _, _, _ in dump.nets[name]["terms"]:
                    box = dump.insts[inst]["box"]
                    cx = (box[0] + box[2]) / 2
                    cy = (box[1] + box[3]) / 2
                    if low < cx < high and cy > bottom:
                        counts[net_class] += 1
                        break
        result[index] = counts
    return result


def ratio_of(demand, free):
    if free:
        return demand / free
    return math.inf if demand else 0.0


def main():
    if len(sys.argv) != 2:
        fail("usage: cut_demand.py OUT/NAME.dump")
    path = sys.argv[1]
    dump = Dump(path)
    stem = re.sub(r"\.dump$", "", path)
    tiles, memories, tile_top, gaps = floorplan(dump)
    layers = horizontal_layers(dump)
    cuts = make_cuts(dump, memories, gaps)
    bottoms = [row_bottom(memories, gaps, x)[0] for x, _ in cuts]
    netlist = Netlist(dump)
    demand, nets_at, classes = measure(dump, netlist, cuts, layers, tile_top, bottoms)
    if not classes:
        fail(f"no {dump.routes} in the database")
    blockages = {layer: [(box, kind) for box, kind, _ in items] for layer, items in dump.blockages.items()}
    die_x0, die_y0, die_x1, die_y1 = dump.die
    supplies = []
    for index, (x, _) in enumerate(cuts):
        bounds = {"tiles": (die_y0, tile_top), "band": (tile_top, bottoms[index]), "row": (bottoms[index], die_y1)}
        supplies.append({layer: supply_at(dump, blockages, layer, x, bounds) for layer in layers})
    turning = turning_nets(dump, netlist, cuts, memories, nets_at)

    def count(index, net_class=None, layer=None, zone=None):
        return sum(value for (i, c, l, z), value in demand.items()
                   if i == index and net_class in (None, c) and layer in (None, l) and zone in (None, z))

    lines = []
    out = lines.append
    out(f"database {dump.database}, {dump.routes}")
    out(f"die {um(dump, die_x1):.2f} x {um(dump, die_y1):.2f} um, tiles' top {um(dump, tile_top):.2f} um")
    out("horizontal signal layers " + ", ".join(f"{layer} (pitch {dump.layers[layer]['pitch']} nm)" for layer in layers) +
        "; vertical " + " ".join(name for name, rule in dump.layers.items() if rule["direction"] == "VERTICAL"))
    blocked_layers = defaultdict(set)
    masters = {block["name"]: block["master"] for block in dump.blocks}
    for layer, items in dump.blockages.items():
        for _, kind, owner in items:
            if kind == "obstruction" and owner in masters:
                blocked_layers[masters[owner]].add(layer)
    for master, names in sorted(blocked_layers.items()):
        out(f"obstructions of {master}: {' '.join(sorted(names, key=list(dump.layers).index))}")
    out("memory row: " + ", ".join(
        f"{m['label']} {um(dump, m['box'][0]):.2f}-{um(dump, m['box'][2]):.2f}" for m in memories))
    out("memory bottoms: " + ", ".join(sorted({f"{um(dump, m['box'][1]):.2f}" for m in memories})) + " um")
    out("gaps: " + ", ".join(f"{um(dump, g['x0']):.2f}-{um(dump, g['x1']):.2f} "
                             f"({um(dump, g['x1'] - g['x0']):.2f}{' open' if g['kind'] == 'open' else ''})"
                             for g in gaps))
    out(f"Zones: tiles below {um(dump, tile_top):.2f} um, band from there to the memory row's lower edge at the "
        "cut, row above it. A net counts once per layer and track (wires) or gcell row (guides).")
    if dump.routes == "guides":
        out("Guides have gcell resolution and are widened around pins, so cuts within a gcell of a memory's "
            "pins read high on its pin layer.")
    out("")

    short = {"column": "col", "rotate_in": "rot_in", "rotate_out": "rot_out", "table": "table",
             "control": "ctrl", "clock": "clock", "test_reset": "test", "tile_io": "tile_io", "write": "write",
             "other": "other"}
    out("Demand by class (crossings on every layer), nets crossing, and nets turning at the memory corner")
    out(f"{'x um':>7} {'cut':<31}" + "".join(f"{short[c]:>8}" for c in CLASSES) + f"{'total':>8}{'nets':>7}{'turn':>6}")
    for index, (x, label) in enumerate(cuts):
        values = [count(index, net_class=c) for c in CLASSES]
        nets = sum(len(nets_at.get((index, c), ())) for c in CLASSES)
        turn = f"{sum(turning[index].values()):6d}" if index in turning else f"{'':6}"
        out(f"{um(dump, x):7.2f} {label:<31}" + "".join(f"{v:8d}" for v in values) + f"{sum(values):8d}{nets:7d}{turn}")
    out("")

    out("Demand / free tracks by layer and zone, and the ratio of each zone")
    out(f"{'x um':>7} " + "".join(f"{layer + ' ' + zone:>14}" for zone in ZONES for layer in layers) +
        "".join(f"{zone:>7}" for zone in ZONES))
    worst = {}
    for index, (x, label) in enumerate(cuts):
        cells = []
        ratios = []
        for zone in ZONES:
            zone_demand = 0
            zone_free = 0
            for layer in layers:
                value = count(index, layer=layer, zone=zone)
                free = supplies[index][layer][zone]["free"]
                zone_demand += value
                zone_free += free
                cells.append(f"{value:>7d}/{free:<6d}")
                ratio = ratio_of(value, free)
                if (layer, zone) not in worst or ratio > worst[(layer, zone)][0]:
                    worst[(layer, zone)] = (ratio, x, label, value, free)
            ratio = ratio_of(zone_demand, zone_free)
            ratios.append(f"{ratio:7.2f}")
            if ("all", zone) not in worst or ratio > worst[("all", zone)][0]:
                worst[("all", zone)] = (ratio, x, label, zone_demand, zone_free)
        out(f"{um(dump, x):7.2f} " + "".join(cells) + "".join(ratios))
    out("")
    out("Worst cut by layer and zone")
    for zone in ZONES:
        for layer in layers + ["all"]:
            ratio, x, label, value, free = worst[(layer, zone)]
            out(f"  {zone:<6}{layer:<5}{ratio:6.2f}  {value:5d}/{free:<5d} at {um(dump, x):.2f} um ({label})")
    out("")

    out("Track supply by kind of cut: tracks, blocked by blocks' obstructions and pins, blocked by the grid")
    signatures = defaultdict(list)
    for index, (x, label) in enumerate(cuts):
        key = tuple((layer, zone, item["tracks"], item["memory"], item["grid"])
                    for layer in layers for zone in ZONES for item in [supplies[index][layer][zone]])
        signatures[key].append(um(dump, x))
    for key, xs in sorted(signatures.items(), key=lambda kv: -len(kv[1])):
        where = ", ".join(f"{x:.1f}" for x in xs[:6]) + (f" and {len(xs) - 6} more" if len(xs) > 6 else "")
        out(f"  at {where}:")
        for zone in ZONES:
            out("    " + zone + ": " + ", ".join(f"{layer} {tracks}/{blocked}/{grid}"
                                               for layer, z, tracks, blocked, grid in key if z == zone))
    out("")

    out("Demand by class in the band / over the row at the memory edges")
    out(f"{'x um':>7} {'cut':<31}" + "".join(f"{short[c]:>10}" for c in CLASSES))
    for index, (x, label) in enumerate(cuts):
        if label[0].isdigit():
            continue
        out(f"{um(dump, x):7.2f} {label:<31}" + "".join(
            f"{str(count(index, net_class=c, zone='band')) + '/' + str(count(index, net_class=c, zone='row')):>10}"
            for c in CLASSES))
    out("")

    out("Nets turning at each open gap's corners, by class")
    for index, (x, label) in enumerate(cuts):
        if index in turning and any(g["kind"] == "open" and g["x0"] - 1000 < x < g["x1"] + 1000 for g in gaps):
            parts = ", ".join(f"{short[c]} {n}" for c, n in sorted(turning[index].items(), key=lambda kv: -kv[1]))
            out(f"  {um(dump, x):7.2f} {label}: {sum(turning[index].values())} ({parts})")
    out("")

    columns, bins_y, cell_area, row_area = density(dump, tile_top, gaps)
    out("Standard-cell density in 10 um bins (cell area over row area, %; '-' where rows cover under a tenth)")
    out(f"{'y / x':>7} " + "".join(f"{um(dump, x):6.0f}" for x in columns))
    for y in reversed(bins_y):
        values = []
        for x in columns:
            rows = row_area[(x, y)]
            if rows < 0.1 * (DENSITY_BIN * dump.dbu) ** 2:
                values.append(f"{'-':>6}")
            else:
                values.append(f"{100 * cell_area[(x, y)] / rows:6.0f}")
        out(f"{um(dump, y):7.0f} " + "".join(values))
    out("")

    out("Cell positions (um)")
    out(f"  {'group':<24}{'cells':>7}{'x mean':>9}{'y mean':>9}{'x p5':>8}{'x p50':>8}{'x p95':>8}{'x sd':>7}")
    groups = spread(dump, netlist, classes)
    for group in ("window registers", "rotation select cells", "rotate_bits registers", "carry_bits registers",
                  "slice registers"):
        points = groups.get(group)
        if not points:
            fail(f"no {group} found")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        mean_x = sum(xs) / len(xs)
        sd = math.sqrt(sum((v - mean_x) ** 2 for v in xs) / len(xs))
        out(f"  {group:<24}{len(points):7d}{mean_x:9.1f}{sum(ys) / len(ys):9.1f}{percentile(xs, 0.05):8.1f}"
            f"{percentile(xs, 0.5):8.1f}{percentile(xs, 0.95):8.1f}{sd:7.1f}")

    text = "\n".join(lines) + "\n"
    with open(stem + ".txt", "w") as stream:
        stream.write(text)
    print(text, end="")

    with open(stem + ".csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["database", "routes", "x_um", "cut", "zone", "layer", "tracks", "blocked_blocks",
                         "blocked_grid", "free", "demand"] + [f"demand_{c}" for c in CLASSES] + ["turning"])
        for index, (x, label) in enumerate(cuts):
            turn = sum(turning[index].values()) if index in turning else ""
            for zone in ZONES:
                for layer in layers + ["vertical"]:
                    values = [demand.get((index, c, layer, zone), 0) for c in CLASSES]
                    item = supplies[index][layer][zone] if layer in layers else None
                    writer.writerow([dump.database, dump.routes, f"{um(dump, x):.3f}", label, zone, layer,
                                     item["tracks"] if item else "", item["memory"] if item else "",
                                     item["grid"] if item else "", item["free"] if item else "",
                                     sum(values)] + values + [turn])


if __name__ == "__main__":
    main()
