"""Small PNG of the placed fft_top, drawn on its L-shaped die. Run as openroad -python -exit top_picture.py DB PNG."""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import BIN_UM, SCALE, SHADES, palette, write_png  # noqa: E402


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    step = int(BIN_UM * dbu)
    columns = die.dx() // step + 1
    lines = die.dy() // step + 1
    used = [[0] * columns for _ in range(lines)]
    grid = [[0] * columns for _ in range(lines)]

    for y in range(lines):
        for x in range(columns):
            if inside(polygon, (x + 0.5) * step, (y + 0.5) * step):
                grid[y][x] = 1

    # Blocks painted whole, cell area per bin
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            for y in range(box.yMin() // step, (box.yMax() - 1) // step + 1):
                for x in range(box.xMin() // step, (box.xMax() - 1) // step + 1):
                    grid[y][x] = 2
            continue
        if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
            continue
        x = ((box.xMin() + box.xMax()) // 2) // step
        y = ((box.yMin() + box.yMax()) // 2) // step
        used[y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

    for y in range(lines):
        for x in range(columns):
            if grid[y][x] == 1 and used[y][x]:
                density = min(1.0, used[y][x] / (step * step))
                grid[y][x] = 3 + max(1, round(density * SHADES))

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x = min(columns - 1, ((box.xMin() + box.xMax()) // 2) // step)
                y = min(lines - 1, ((box.yMin() + box.yMax()) // 2) // step)
                grid[y][x] = 3

    # North up, each bin a square of SCALE pixels
    rows = []
    for line in reversed(grid):
        row = [value for value in line for _ in range(SCALE)]
        rows.extend([row] * SCALE)
    write_png(sys.argv[2], rows, palette())


if __name__ == "__main__":
    main()
