"""Bad copies of a lane floorplan for the D0 pin checks.

Run as: openroad -python -exit tests/d0_checks/bad_lane_floorplan.py LANE_BUILD CASE OUT_FOLDER
CASE is one_track, off_grid, other_layer, past_offset or coarse_tracks."""
import os
import sys

import odb

SOURCE, case, folder = sys.argv[1:4]
SOURCE = os.path.abspath(SOURCE)
os.makedirs(folder, exist_ok=True)
for name in ("place.odb", "scan.odb", "reports"):
    link = f"{folder}/{name}"
    if not os.path.lexists(link):
        os.symlink(f"{SOURCE}/{name}", link)

db = odb.dbDatabase.create()
odb.read_db(db, f"{SOURCE}/floorplan.odb")
block = db.getChip().getBlock()
tech = db.getTech()


def move(name, x_center, layer_name=None):
    bpin = block.findBTerm(name).getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = tech.findLayer(layer_name) if layer_name else box.getTechLayer()
    half = (box.xMax() - box.xMin()) // 2
    y0, y1 = box.yMin(), box.yMax()
    odb.dbBox.destroy(box)
    odb.dbBox.create(bpin, layer, x_center - half, y0, x_center + half, y1)
    print(f"{case}: {name} to x {x_center} dbu on {layer.getName()}")


def center(name):
    box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2


if case == "one_track":
    move("scan_out[3]", center("scan_out[2]"))
elif case == "off_grid":
    move("pwr_data[5]", center("pwr_data[5]") + 10)
elif case == "other_layer":
    move("st_framing", center("st_framing"), "M4")
elif case == "past_offset":
    # Nearest M5 track to the core edge, beyond the 2.0 um edge offset
    move("scan_out[3]", 12 + round((block.getCoreArea().xMax() - 12) / 48) * 48)
elif case == "coarse_tracks":
    layer = tech.findLayer("M5")
    grid = block.findTrackGrid(layer)
    pattern_y = grid.getGridPatternY(0)
    odb.dbTrackGrid.destroy(grid)
    grid = odb.dbTrackGrid.create(block, layer)
    grid.addGridPatternX(12, 36, 4800)
    grid.addGridPatternY(*pattern_y)
    print(f"{case}: M5 tracks every 4.8 um, {len(grid.getGridX())} of them")
else:
    sys.exit(f"unknown case {case}")

odb.write_db(db, f"{folder}/floorplan.odb")
