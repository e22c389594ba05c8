#!/usr/bin/env python3
"""Hold fft_top's floorplan or placed database to the floorplan targets.

Run as: openroad -python -exit flow/scripts/top_check_floorplan.py build/fft_top/place.odb
"""

import fnmatch
import re
import sys
from pathlib import Path

import odb

NOTCH_SHARE = (0.28, 0.32)
CHANNEL_LIMIT = 12.0
BANK_GAP_MIN = 2.0
HALO_LIMIT = 4.0
PORT_REACH = 20.0
TOP_LAYER = "M7"

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def box(inst):
    bbox = inst.getBBox()
    return [value / dbu for value in (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())]


def pins_side(inst):
    """Side of the instance that holds the centre of its signal pins."""
    x0, y0, x1, y1 = box(inst)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = iterm.getBBox()
        xs.append((rect.xMin() + rect.xMax()) / 2 / dbu)
        ys.append((rect.yMin() + rect.yMax()) / 2 / dbu)
    if not xs:
        return "none"
    cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
    return min(distances, key=distances.get)


def ports(pattern):
    return [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)]


def pin_boxes(bterms):
    found = []
    for bterm in bterms:
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                found.append((bterm.getName(), shape.getTechLayer().getName(),
                              shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu))
    return found


if len(sys.argv) != 2:
    sys.exit("usage: top_check_floorplan.py DATABASE")
database = Path(sys.argv[1])
if not database.is_file():
    sys.exit(f"FAIL read: {database} is missing")
setup = settings("flow/fft_top/setup.tcl")
db = odb.dbDatabase.create()
db = odb.read_db(db, str(database))
if db is None or db.getChip() is None:
    sys.exit(f"FAIL read: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Outline
outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
if len(outline) > 1 and outline[0] == outline[-1]:
    outline = outline[:-1]
die = block.getDieArea()
die_width, die_height = die.xMax() / dbu, die.yMax() / dbu
xs = sorted({x for x, _ in outline})
ys = sorted({y for _, y in outline})
check("outline", len(outline) == 6 and len(xs) == 3 and len(ys) == 3,
      f"{len(outline)} vertices, box {die_width:.3f} x {die_height:.3f} um")
notch_x, foot_top = (xs[1], ys[1]) if len(xs) == 3 and len(ys) == 3 else (die_width, die_height)
notch_corner = (die_width, die_height) not in outline
share = (die_width - notch_x) * (die_height - foot_top) / (die_width * die_height)
check("notch", notch_corner and NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1],
      f"north-east, x {notch_x:.3f} to {die_width:.3f}, y {foot_top:.3f} to {die_height:.3f} um, {100 * share:.1f}% of the box")

# Lanes
lanes = [block.findInst(f"u_lane{k}") for k in range(4)]
if None in lanes:
    check("lanes", False, "u_lane0 to u_lane3 not all found")
    sys.exit(1)
orients = [lane.getOrient() for lane in lanes]
boxes = [box(lane) for lane in lanes]
check("lane orientation", orients == ["R0", "MX", "R0", "MX"], " ".join(orients))
check("lane stack", all(boxes[k][1] < boxes[k + 1][1] for k in range(3)) and len({round(b[0], 3) for b in boxes}) == 1,
      "west, " + ", ".join(f"u_lane{k} y {b[1]:.3f}" for k, b in enumerate(boxes)))
for low, high, name in ((0, 1, "channel 0-1"), (2, 3, "channel 2-3")):
    width = boxes[high][1] - boxes[low][3]
    check(name, 0 < width <= CHANNEL_LIMIT, f"{width:.3f} um")
gap = boxes[2][1] - boxes[1][3]
check("gap 1-2", 0 <= gap <= CHANNEL_LIMIT, f"{gap:.3f} um")
check("lane status", all(lane.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for lane in lanes),
      " ".join(lane.getPlacementStatus() for lane in lanes))
check("foot height", abs(foot_top - boxes[1][1]) < 0.01, f"foot top {foot_top:.3f} um at lane 1's edge")

# Register files
insts = list(block.getInsts())
banks = [inst for inst in insts if inst.getMaster().getName() == "fakeregfile_128x64"]
fifos = [inst for inst in insts if inst.getMaster().getName() == "fakeregfile_64x64"]
check("bank count", len(banks) == 4 and len(fifos) == 1, f"{len(banks)} banks, {len(fifos)} FIFO")
core = block.getCoreArea()
core_east = core.xMax() / dbu
columns = sorted({round(box(bank)[0], 3) for bank in banks})
if len(columns) == 2 and len(banks) == 4:
    west = [box(bank) for bank in banks if round(box(bank)[0], 3) == columns[0]]
    east = [box(bank) for bank in banks if round(box(bank)[0], 3) == columns[1]]
    column_gap = east[0][0] - west[0][2]
    check("bank columns", len(west) == 2 and len(east) == 2 and column_gap >= BANK_GAP_MIN,
          f"two columns at x {columns[0]:.3f} and {columns[1]:.3f} um, gap {column_gap:.3f} um")
    check("bank east edge", core_east - east[0][2] < 0.06 and all(b[3] <= foot_top for b in west + east),
          f"east column ends {core_east - east[0][2]:.3f} um from the core edge, inside the foot")
else:
    check("bank columns", False, f"columns at {columns}")
sides = [pins_side(bank) for bank in banks]
check("bank pins", all(side == "west" for side in sides), "facing " + " ".join(sides))
check("bank status", all(bank.getPlacementStatus() in ("FIRM", "LOCKED") for bank in banks),
      " ".join(bank.getPlacementStatus() for bank in banks))
halo = float(setup.get("macro_halo", "nan"))
check("macro halo", halo <= HALO_LIMIT, f"{halo} um")
if fifos:
    fifo = box(fifos[0])
    detections = pin_boxes(ports("det_*"))
    near = all(pin[3] == 0 and fifo[0] - 30 <= pin[2] <= fifo[2] for pin in detections)
    check("FIFO", fifo[1] - core.yMin() / dbu < 1.2 and fifo[0] > notch_x - 1 and near,
          f"x {fifo[0]:.3f} y {fifo[1]:.3f} um, facing {pins_side(fifos[0])}, det_* pins beside it")

# Pins by side
def side_check(name, pattern, test, where):
    found = pin_boxes(ports(pattern))
    bad = [pin[0] for pin in found if not test(pin)]
    check(name, found and not bad, f"{len(found)} pins {where}" + (f", misplaced: {' '.join(bad[:4])}" if bad else ""))


channel = {0: (boxes[0][3], boxes[1][1]), 2: (boxes[2][3], boxes[3][1])}
for k in range(4):
    low, high = channel[k - k % 2]
    side_check(f"cube{k} pins", f"cube{k}_*", lambda p, low=low, high=high: p[2] == 0 and low <= p[3] and p[5] <= high,
               f"on the west edge in y {low:.3f} to {high:.3f} um")
foot_west = boxes[0][2]
for pattern in ("det_*", "ring_*", "scan_*", "clk", "rst_n"):
    side_check(f"{pattern} pins", pattern, lambda p: p[3] == 0 and p[2] >= foot_west, "on the foot's south edge")
south = sorted(pin_boxes([bterm for bterm in block.getBTerms()]), key=lambda p: p[2])
south = [pin for pin in south if pin[3] == 0]
check("clock pins", {pin[0] for pin in south[:2]} == {"clk", "rst_n"}, "clk and rst_n at the foot's west end")
side_check("fault_code pins", "fault_code*", lambda p: abs(p[5] - foot_top) < 0.001 and p[2] >= notch_x,
           "on the notch's south edge")

# Layers
layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
top_index = layer_order.index(TOP_LAYER)
check("routing layer setting", setup.get("max_routing_layer") == TOP_LAYER,
      f"max_routing_layer {setup.get('max_routing_layer')}")
high_pins = [pin[0] for pin in pin_boxes(list(block.getBTerms())) if layer_order.index(pin[1]) > top_index]
check("pin layers", not high_pins, f"no pin above {TOP_LAYER}" if not high_pins else " ".join(high_pins[:4]))
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                supply_layers.update(shape.getTechLayer().getName() for shape in bpin.getBoxes())
check("supply pins", supply_layers == {TOP_LAYER}, "on " + " ".join(sorted(supply_layers)))
high_wires = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in layer_order and layer_order.index(layer.getName()) > top_index:
                high_wires.add(net.getName())
check("signal wires", not high_wires, f"none above {TOP_LAYER}" if not high_wires else " ".join(sorted(high_wires)[:4]))

# Scan flops
plain = [inst.getName() for inst in insts if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
scan = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
check("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain")

# Registers beside their pins and lanes, once placed
def registers(nets, outward):
    """Registers that drive (outward) or load the nets, looking through buffers and inverters."""
    found = set()
    for _ in range(4):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    continue
                if master.isSequential():
                    if iterm.isOutputSignal() == outward:
                        found.add(inst)
                elif master.getName().startswith(("BUF", "INV")):
                    following += [term.getNet() for term in inst.getITerms()
                                  if term.getNet() and term.getNet() != net and term.getSigType() not in ("POWER", "GROUND")]
        nets = following
    return found


def near(inst, x, y):
    box = inst.getBBox()
    return abs((box.xMin() + box.xMax()) / 2 / dbu - x) + abs((box.yMin() + box.yMax()) / 2 / dbu - y)


if all(inst.isPlaced() for inst in insts):
    for k in range(4):
        low, high = channel[k - k % 2]
        found = set()
        for bterm in ports(f"cube{k}_*"):
            found |= registers([bterm.getNet()], bterm.getIoType() == "OUTPUT")
        outside = [inst.getName() for inst in found if not (low <= box(inst)[1] and box(inst)[3] <= high)]
        check(f"cube{k} port registers", found and not outside,
              f"{len(found)} in their channel" + (f", {len(outside)} outside" if outside else ""))

    low, high = channel[0]
    for k, lane in enumerate(lanes):
        found = set()
        for iterm in lane.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND") or name.startswith(("clk", "scan_", "in_")):
                continue
            found |= registers([iterm.getNet()], not iterm.isOutputSignal())
        outside = [inst.getName() for inst in found if not (low <= box(inst)[1] and box(inst)[3] <= high)]
        check(f"lane {k} registers", found and not outside,
              f"{len(found)} in channel 0-1" + (f", {len(outside)} outside" if outside else ""))

    for pattern in ("fault_code*", "det_*", "cube*_ready"):
        far = []
        count = 0
        for bterm in ports(pattern):
            pin = bterm.getBPins()[0].getBBox()
            x, y = (pin.xMin() + pin.xMax()) / 2 / dbu, (pin.yMin() + pin.yMax()) / 2 / dbu
            for inst in registers([bterm.getNet()], bterm.getIoType() == "OUTPUT"):
                count += 1
                if near(inst, x, y) > PORT_REACH:
                    far.append(f"{inst.getName()} {near(inst, x, y):.0f} um")
        check(f"{pattern} port registers", count and not far,
              f"{count} within {PORT_REACH:.0f} um of their pins" + (f", too far: {' '.join(far[:3])}" if far else ""))

# Utilization by region, from the rows' free sites
def region_figures(x0, y0, x1, y1):
    rows = 0.0
    for row in block.getRows():
        bbox = row.getBBox()
        overlap_x = min(bbox.xMax(), x1 * dbu) - max(bbox.xMin(), x0 * dbu)
        overlap_y = min(bbox.yMax(), y1 * dbu) - max(bbox.yMin(), y0 * dbu)
        if overlap_x > 0 and overlap_y > 0:
            rows += overlap_x * overlap_y / dbu / dbu
    cells = 0.0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER",) or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if x0 * dbu <= x < x1 * dbu and y0 * dbu <= y < y1 * dbu:
            cells += master.getWidth() * master.getHeight() / dbu / dbu
    return cells, rows


if all(inst.isPlaced() for inst in insts):
    regions = {"foot": (foot_west, 0, die_width, foot_top),
               "channel 0-1": (0, boxes[0][3], foot_west, boxes[1][1]),
               "channel 2-3": (0, boxes[2][3], foot_west, boxes[3][1])}
    for name, area in regions.items():
        cells, rows = region_figures(*area)
        print(f"INFO utilization {name}: {cells:.0f} of {rows:.0f} um2 of rows, {100 * cells / rows:.1f}%")

sys.exit(0 if all(results) else 1)
