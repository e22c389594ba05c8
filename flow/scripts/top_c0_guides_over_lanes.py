#!/usr/bin/env python3
"""Global-route guides of the top inside the fft_lane outlines, on the layers that the lane abstract blocks.

Run as: openroad -python -exit flow/scripts/top_c0_guides_over_lanes.py DATABASE GUIDES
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


if len(sys.argv) != 3:
    fail("usage: top_c0_guides_over_lanes.py DATABASE GUIDES")
database, guides = Path(sys.argv[1]), Path(sys.argv[2])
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
                if dx > 0 and dy > 0:
                    wire[(name, fields[4])] += max(dx, dy) / dbu
                    nets[(name, fields[4])].add(net)
        else:
            fail(f"{guides}:{number}: {line.strip()}")
if guide_count == 0:
    fail(f"{guides} holds no guide")

print(f"Top guides inside {LANE_MASTER} outlines, more than one gcell ({gcell / dbu:.2f} um) in from each edge ({guides})")
print(f"{'lane':10s} {'layer':6s} {'guide_um':>10s} {'nets':>6s}")
for name in sorted(lanes):
    for layer in BLOCKED_LAYERS:
        print(f"{name:10s} {layer:6s} {wire[(name, layer)]:10.2f} {len(nets[(name, layer)]):6d}")
total = sum(wire.values())
print(f"{len(lanes)} lanes, {guide_count} guides, {total:.2f} um of top guides on M1 to M6 inside them")
if total > 0:
    print("FAIL: top guides inside a lane on " + ", ".join(f"{name} {layer}" for (name, layer), um in sorted(wire.items()) if um > 0))
    sys.exit(1)
print("PASS: no top guide inside a lane on M1 to M6")
