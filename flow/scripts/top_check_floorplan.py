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
COLUMN_GAP_LIMIT = 2.2
MOUTH_SHARE = 0.8
CUBE_PIN_REACH = 15.0
BANK_GAP_MIN = 2.0
HALO_LIMIT = 4.0
PORT_REACH = 30.0
# The cube pins span 42 um of the west edge around the channel, and their port
# registers may stand anywhere between them and the mouth, 45.5 um east.
CUBE_REGISTER_REACH = 60.0
LANE_REGISTER_REACH = 20.0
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


if len(sys.argv) not in (2, 3):
    sys.exit("usage: top_check_floorplan.py DATABASE [MOUTH_REPORT]")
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
notch_x, leg_top = (xs[1], ys[1]) if len(xs) == 3 and len(ys) == 3 else (die_width, die_height)
notch_corner = (die_width, die_height) not in outline
share = (die_width - notch_x) * (die_height - leg_top) / (die_width * die_height)
check("notch", notch_corner and NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1],
      f"north-east, x {notch_x:.3f} to {die_width:.3f}, y {leg_top:.3f} to {die_height:.3f} um, {100 * share:.1f}% of the box")

# Lanes
lanes = [block.findInst(f"u_lane{k}") for k in range(4)]
if None in lanes:
    check("lanes", False, "u_lane0 to u_lane3 not all found")
    sys.exit(1)
orients = [lane.getOrient() for lane in lanes]
boxes = [box(lane) for lane in lanes]
check("lane orientation", orients == ["R0", "MY", "MX", "R180"], " ".join(orients))
columns_ok = abs(boxes[0][0] - boxes[2][0]) < 0.001 and abs(boxes[1][0] - boxes[3][0]) < 0.001
rows_ok = abs(boxes[0][1] - boxes[1][1]) < 0.001 and abs(boxes[2][1] - boxes[3][1]) < 0.001
check("lane block", columns_ok and rows_ok and boxes[0][0] < boxes[1][0] and boxes[0][1] < boxes[2][1],
      ", ".join(f"u_lane{k} at {b[0]:.3f} {b[1]:.3f}" for k, b in enumerate(boxes)))
channel_low, channel_high = boxes[0][3], boxes[2][1]
check("channel", 0 < channel_high - channel_low <= CHANNEL_LIMIT, f"y {channel_low:.3f} to {channel_high:.3f} um, {channel_high - channel_low:.3f} um")
gap_west, gap_east = boxes[0][2], boxes[1][0]
check("column gap", 0 <= gap_east - gap_west <= COLUMN_GAP_LIMIT, f"{gap_east - gap_west:.3f} um")
gap_rows = [row.getName() for row in block.getRows()
            if row.getBBox().xMin() / dbu < gap_east and row.getBBox().xMax() / dbu > gap_west
            and not (channel_low <= row.getBBox().yMin() / dbu and row.getBBox().yMax() / dbu <= channel_high)
            and row.getBBox().yMin() / dbu < boxes[2][3]]
check("column gap rows", not gap_rows, "none beside the lanes" if not gap_rows else f"{len(gap_rows)} rows, {gap_rows[0]}")
check("long leg", abs(boxes[0][0] - notch_x) < 0.001 and leg_top >= boxes[2][3] and leg_top - boxes[2][3] < 1.2,
      f"lanes from the notch's west edge x {notch_x:.3f} um, leg top {leg_top:.3f} um")
check("lane status", all(lane.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for lane in lanes),
      " ".join(lane.getPlacementStatus() for lane in lanes))

# Mouth of the channel, from the floorplan's report
# Revision B0 keeps the A0 floorplan, so its check names the A0 report.
mouth_report = Path(sys.argv[2]) if len(sys.argv) == 3 else database.parent / "reports" / "floorplan_mouth.txt"
if mouth_report.is_file():
    figures = {}
    for line in mouth_report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("nets", "long_nets"):
            figures[fields[0]] = (int(fields[1]), int(fields[-1]))
    if set(figures) == {"nets", "long_nets"} and min(value[1] for value in figures.values()) > 0:
        nets, free = figures["nets"]
        long_nets, free_long = figures["long_nets"]
        check("mouth", nets <= MOUTH_SHARE * free and long_nets <= MOUTH_SHARE * free_long,
              f"{nets} nets on {free} free tracks ({100 * nets / free:.0f}%), {long_nets} long ones on {free_long} "
              f"free M4 and M6 tracks ({100 * long_nets / free_long:.0f}%), limit {100 * MOUTH_SHARE:.0f}%")
    else:
        check("mouth", False, f"{mouth_report} lacks its nets or tracks")
else:
    check("mouth", False, f"{mouth_report} is missing")

# Register files
insts = list(block.getInsts())
banks = [inst for inst in insts if inst.getMaster().getName() == "fakeregfile_128x64"]
fifos = [inst for inst in insts if inst.getMaster().getName() == "fakeregfile_64x64"]
check("bank count", len(banks) == 4 and len(fifos) == 1, f"{len(banks)} banks, {len(fifos)} FIFO")
core = block.getCoreArea()
columns = sorted({round(box(bank)[0], 3) for bank in banks})
if len(columns) == 2 and len(banks) == 4:
    west = [box(bank) for bank in banks if round(box(bank)[0], 3) == columns[0]]
    east = [box(bank) for bank in banks if round(box(bank)[0], 3) == columns[1]]
    column_gap = east[0][0] - west[0][2]
    check("bank columns", len(west) == 2 and len(east) == 2 and column_gap >= BANK_GAP_MIN,
          f"two columns at x {columns[0]:.3f} and {columns[1]:.3f} um, gap {column_gap:.3f} um")
    check("bank place", all(b[2] <= notch_x and b[3] <= channel_low for b in west + east),
          f"in the short leg below the mouth, east column {notch_x - east[0][2]:.3f} um from the lanes")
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
    check("FIFO", fifo[1] - core.yMin() / dbu < 1.2 and fifo[2] < notch_x and near,
          f"x {fifo[0]:.3f} y {fifo[1]:.3f} um, facing {pins_side(fifos[0])}, det_* pins beside it")

# Pins by side
def side_check(name, pattern, test, where):
    found = pin_boxes(ports(pattern))
    bad = [pin[0] for pin in found if not test(pin)]
    check(name, found and not bad, f"{len(found)} pins {where}" + (f", misplaced: {' '.join(bad[:4])}" if bad else ""))


low, high = channel_low - CUBE_PIN_REACH, channel_high + CUBE_PIN_REACH
for k in range(4):
    side_check(f"cube{k} pins", f"cube{k}_*", lambda p: p[2] == 0 and low <= p[3] and p[5] <= high,
               f"on the west edge in y {low:.3f} to {high:.3f} um")
for pattern in ("det_*", "ring_*", "scan_*", "clk", "rst_n"):
    side_check(f"{pattern} pins", pattern, lambda p: p[3] == 0 and p[4] <= notch_x, "on the short leg's south edge")
side_check("fault_code pins", "fault_code*", lambda p: abs(p[4] - notch_x) < 0.001 and leg_top <= p[3] <= leg_top + 10,
           "on the notch's west edge at its south end")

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
    for k, lane in enumerate(lanes):
        found = set()
        for iterm in lane.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND") or name.startswith(("clk", "scan_", "in_")):
                continue
            found |= registers([iterm.getNet()], not iterm.isOutputSignal())
        outside = [inst.getName() for inst in found
                   if not (channel_low <= box(inst)[1] and box(inst)[3] <= channel_high
                           and gap_west - LANE_REGISTER_REACH <= box(inst)[0] and box(inst)[2] <= gap_east + LANE_REGISTER_REACH)]
        check(f"lane {k} registers", found and not outside,
              f"{len(found)} in the channel within {LANE_REGISTER_REACH:.0f} um of the column gap"
              + (f", {len(outside)} outside" if outside else ""))

    for pattern, reach in (("cube*", CUBE_REGISTER_REACH), ("fault_code*", PORT_REACH), ("det_*", PORT_REACH)):
        far = []
        count = 0
        for bterm in ports(pattern):
            pin = bterm.getBPins()[0].getBBox()
            x, y = (pin.xMin() + pin.xMax()) / 2 / dbu, (pin.yMin() + pin.yMax()) / 2 / dbu
            for inst in registers([bterm.getNet()], bterm.getIoType() == "OUTPUT"):
                count += 1
                if near(inst, x, y) > reach:
                    far.append(f"{inst.getName()} {near(inst, x, y):.0f} um")
        check(f"{pattern} port registers", count and not far,
              f"{count} within {reach:.0f} um of their pins" + (f", too far: {' '.join(far[:3])}" if far else ""))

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
    regions = {"short leg": (0, 0, notch_x, die_height),
               "channel": (notch_x, channel_low, die_width, channel_high)}
    for name, area in regions.items():
        cells, rows = region_figures(*area)
        print(f"INFO utilization {name}: {cells:.0f} of {rows:.0f} um2 of rows, {100 * cells / rows:.1f}%")

sys.exit(0 if all(results) else 1)
