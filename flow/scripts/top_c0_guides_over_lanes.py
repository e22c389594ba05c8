#!/usr/bin/env python3
"""Global-route guides of the top inside the fft_lane outlines, on the layers that the lane abstract blocks.

Run as: openroad -python -exit flow/scripts/top_c0_guides_over_lanes.py DATABASE GUIDES [--pin-gcells]

With --pin-gcells a guide may also hold the gcells that its own net's lane pin touches on the
pin's layer, however far in from the edge they lie (revision D0's check). A lane pin reaches
0.384 um into the outline, so where the outline's edge does not fall on the gcell grid the pin's
access point can lie in the second gcell from the edge, and the guide to it must hold that gcell.
"""

import sys
from collections import defaultdict
from pathlib import Path

import odb

BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
LANE_MASTER = "fft_lane"


def fail(message):
    print(f"FAIL: cannot check lane crossings: {message}")
    sys.exit(2)


arguments = sys.argv[1:]
pin_gcells = "--pin-gcells" in arguments
if pin_gcells:
    arguments.remove("--pin-gcells")
if len(arguments) != 2:
    fail("usage: top_c0_guides_over_lanes.py DATABASE GUIDES [--pin-gcells]")
database, guides = Path(arguments[0]), Path(arguments[1])
for path in (database, guides):
    if not path.is_file():
        fail(f"{path} is missing")
db = odb.dbDatabase.create()
db = odb.read_db(db, str(database))
if db is None or db.getChip() is None:
    fail(f"cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}

# A guide holds whole gcells, so the gcell at a lane's edge, where the top
# reaches the lane's pins, may lie partly inside the outline. Only guides that
# reach further in than one gcell count.
grid = block.getGCellGrid()
if grid is None:
    fail(f"{database} has no global-routing grid")
grid_x, grid_y = grid.getGridX(), grid.getGridY()
if len(grid_x) < 2 or len(grid_y) < 2:
    fail("the global-routing grid is empty")
gcell = max(max(b - a for a, b in zip(grid_x, grid_x[1:])), max(b - a for a, b in zip(grid_y, grid_y[1:])))

lanes = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == LANE_MASTER:
        box = inst.getBBox()
        lanes[inst.getName()] = (box.xMin() + gcell, box.yMin() + gcell, box.xMax() - gcell, box.yMax() - gcell)
if len(lanes) != 4:
    fail(f"{len(lanes)} instances of {LANE_MASTER}, not four")


def gcell_index(grid, value):
    """Index of the gcell of a grid (its lower edges) that holds a coordinate."""
    index = 0
    while index + 1 < len(grid) and grid[index + 1] <= value:
        index += 1
    return index


def gcell_span(grid, low, high):
    """Indices of the gcells that a closed interval touches."""
    return range(gcell_index(grid, low), gcell_index(grid, high) + 1)


# The gcells that each net's lane pins touch, by net, lane and layer (--pin-gcells)
pin_cells = defaultdict(set)
if pin_gcells:
    for inst in block.getInsts():
        if inst.getMaster().getName() != LANE_MASTER:
            continue
        for iterm in inst.getITerms():
            net_of_pin = iterm.getNet()
            if net_of_pin is None:
                continue
            for layer, rect in iterm.getGeometries():
                key = (net_of_pin.getName(), inst.getName(), layer.getName())
                for i in gcell_span(grid_x, rect.xMin(), rect.xMax()):
                    for j in gcell_span(grid_y, rect.yMin(), rect.yMax()):
                        pin_cells[key].add((i, j))
    if not pin_cells:
        fail("no lane pin has a net")
pin_allowed = defaultdict(int)

wire = defaultdict(float)
nets = defaultdict(set)
guide_count = 0
net = None
with guides.open() as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
        elif len(fields) == 1 and net is None:
            net = fields[0]
        elif len(fields) == 5 and net is not None and fields[4] in layers:
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                fail(f"{guides}:{number}: {line.strip()}")
            guide_count += 1
            if fields[4] not in BLOCKED_LAYERS:
                continue
            for name, (lx0, ly0, lx1, ly1) in lanes.items():
                dx = min(x1, lx1) - max(x0, lx0)
                dy = min(y1, ly1) - max(y0, ly0)
                if dx <= 0 or dy <= 0:
                    continue
                if pin_gcells:
                    # The gcells of the guide that reach past the edge band, less its net's pin gcells
                    cells = {(i, j) for i in gcell_span(grid_x, max(x0, lx0), min(x1, lx1) - 1)
                             for j in gcell_span(grid_y, max(y0, ly0), min(y1, ly1) - 1)}
                    own = cells & pin_cells[(net, name, fields[4])]
                    pin_allowed[(name, fields[4])] += len(own)
                    if cells == own:
                        continue
                    dx = dy = len(cells - own) * gcell
                wire[(name, fields[4])] += max(dx, dy) / dbu
                nets[(name, fields[4])].add(net)
        else:
            fail(f"{guides}:{number}: {line.strip()}")
if guide_count == 0:
    fail(f"{guides} holds no guide")

print(f"Top guides inside {LANE_MASTER} outlines, more than one gcell ({gcell / dbu:.2f} um) in from each edge ({guides})")
if pin_gcells:
    print("less the gcells of each net's own lane pin on the pin's layer (pin_gcells: guide gcells past the band so allowed)")
print(f"{'lane':10s} {'layer':6s} {'guide_um':>10s} {'nets':>6s}" + (f" {'pin_gcells':>10s}" if pin_gcells else ""))
for name in sorted(lanes):
    for layer in BLOCKED_LAYERS:
        line = f"{name:10s} {layer:6s} {wire[(name, layer)]:10.2f} {len(nets[(name, layer)]):6d}"
        print(line + (f" {pin_allowed[(name, layer)]:10d}" if pin_gcells else ""))
total = sum(wire.values())
print(f"{len(lanes)} lanes, {guide_count} guides, {total:.2f} um of top guides on M1 to M6 inside them")
if total > 0:
    print("FAIL: top guides inside a lane on " + ", ".join(f"{name} {layer}" for (name, layer), um in sorted(wire.items()) if um > 0))
    sys.exit(1)
print("PASS: no top guide inside a lane on M1 to M6")
