"""Small PNG of a placed block, run as openroad -python -exit layout_picture.py DB PNG."""

import struct
import sys
import zlib

import odb

BIN_UM = 1.08
SCALE = 6
SHADES = 12
BACKGROUND = (16, 16, 24)
CORE = (40, 44, 56)
MACRO = (214, 160, 60)
PIN = (230, 60, 60)


def palette():
    colours = [BACKGROUND, CORE, MACRO, PIN]
    for shade in range(1, SHADES + 1):
        level = shade / SHADES
        colours.append((int(40 + 30 * level), int(60 + 170 * level), int(80 + 140 * level)))
    return colours


def write_png(path, rows, colours):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\0" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(bytes(colour) for colour in colours)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    step = int(BIN_UM * dbu)
    columns = die.dx() // step + 1
    lines = die.dy() // step + 1
    used = [[0] * columns for _ in range(lines)]
    grid = [[0] * columns for _ in range(lines)]

    for y in range(lines):
        for x in range(columns):
            if core.xMin() <= x * step < core.xMax() and core.yMin() <= y * step < core.yMax():
                grid[y][x] = 1

    # Cell area per bin, macros painted whole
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
