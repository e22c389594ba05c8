#!/usr/bin/env python3
"""Routing demand across the channel's mouth, where it opens into the short leg.

Counts the global-route guides of each horizontal layer that cross the line
x = lanes' west edge between lane 0 and lane 2, against the tracks on that line.
Run as: openroad -python -exit flow/scripts/top_congestion.py DATABASE GUIDES
"""

import sys
from collections import defaultdict

import odb

if len(sys.argv) != 3:
    sys.exit("usage: top_congestion.py DATABASE GUIDES")
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

lane0 = block.findInst("u_lane0").getBBox()
lane2 = block.findInst("u_lane2").getBBox()
cut_x = lane0.xMin()
low, high = lane0.yMax(), lane2.yMin()

crossing = defaultdict(set)
with open(sys.argv[2]) as guides:
    net = None
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if x0 < cut_x < x1 and y0 < high and y1 > low:
                crossing[fields[4]].add(net)

print(f"channel mouth: x {cut_x / dbu:.3f} um, y {low / dbu:.3f} to {high / dbu:.3f} um")
total_nets = set()
total_tracks = 0
top_level = db.getTech().findLayer("M7").getRoutingLevel()
for layer in db.getTech().getLayers():
    if layer.getType() != "ROUTING" or layer.getDirection() != "HORIZONTAL" or layer.getRoutingLevel() > top_level:
        continue
    grid = block.findTrackGrid(layer)
    if grid is None:
        continue
    tracks = sum(1 for y in grid.getGridY() if low <= y <= high)
    nets = crossing.get(layer.getName(), set())
    total_nets |= nets
    total_tracks += tracks
    if tracks:
        print(f"{layer.getName()}: {len(nets)} nets on {tracks} tracks, {100 * len(nets) / tracks:.0f}%")
print(f"all: {len(total_nets)} nets on {total_tracks} tracks, {100 * len(total_nets) / max(total_tracks, 1):.0f}%")
