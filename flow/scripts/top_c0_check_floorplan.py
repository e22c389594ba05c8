#!/usr/bin/env python3
"""Hold fft_top revision C0's floorplan or placed database to the floorplan targets.

Run as: openroad -python -exit flow/scripts/top_c0_check_floorplan.py [--final] build/fft_top_c0/floorplan.odb
"""

import fnmatch
import re
import runpy
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from top_bank_drop import bank_column_drop  # noqa: E402

A0_CHECK = Path(__file__).resolve().parent / "top_check_floorplan.py"
SETUP_FILES = ("flow/fft_top/setup.tcl", "flow/fft_top_c0/setup.tcl")
HALO_LIMIT = 4.0
TOP_LAYER = "M7"
CELL_GROWTH = 1.15
LEG_UTILIZATION = 0.46
DROP_LIMIT_PCT = 1.2

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


arguments = sys.argv[1:]
final = arguments[:1] == ["--final"]
if final:
    arguments = arguments[1:]
if len(arguments) != 1:
    sys.exit("usage: top_c0_check_floorplan.py [--final] DATABASE")
database = Path(arguments[0])
if not database.is_file():
    sys.exit(f"FAIL read: {database} is missing")

# A0's targets: outline, notch, lanes, channel, mouth, banks, FIFO, pins, layers, scan
# The A0 script reads its halo and top layer from A0's settings, so C0's are held to the same limits below.
saved_argv = sys.argv
sys.argv = [str(A0_CHECK), str(database), str(database.parent / "reports" / "floorplan_mouth.txt")]
try:
    runpy.run_path(str(A0_CHECK), run_name="__main__")
    a0_status = 0
except SystemExit as stop:
    a0_status = stop.code if isinstance(stop.code, int) else 1
    if not isinstance(stop.code, int):
        print(stop.code)
sys.argv = saved_argv
check("A0 floorplan targets", a0_status == 0, "all pass" if a0_status == 0 else "see the failures above")

setup = settings(SETUP_FILES)
halo = float(setup.get("macro_halo", "nan"))
check("C0 settings", halo <= HALO_LIMIT and setup.get("max_routing_layer") == TOP_LAYER,
      f"macro_halo {halo} um, max_routing_layer {setup.get('max_routing_layer')}")

db = odb.dbDatabase.create()
db = odb.read_db(db, str(database))
if db is None or db.getChip() is None:
    sys.exit(f"FAIL read: cannot read {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
insts = list(block.getInsts())
lanes = [block.findInst(f"u_lane{k}") for k in range(4)]
if None in lanes:
    sys.exit("FAIL lanes: u_lane0 to u_lane3 not all found")

outline = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
xs = sorted({x for x, _ in outline})
ys = sorted({y for _, y in outline})
if len(xs) != 3 or len(ys) != 3:
    sys.exit(f"FAIL outline: {len(outline)} vertices, no L")
notch_x, leg_top = xs[1], ys[1]
die_width, die_height = xs[2], ys[2]
print(f"INFO notch: x {notch_x:.3f} to {die_width:.3f} um, y {leg_top:.3f} to {die_height:.3f} um, "
      f"{(die_width - notch_x) * (die_height - leg_top):.0f} of {die_width * die_height:.0f} um2")

# Room for the top's own cells in the short leg
# Every top cell counts here, the channel's own ones too, with the growth that
# the lane's outline allows for scan, the clock tree and repair. A routed
# database has that growth in place, and its fill and decap cells stay out.
def row_area(x0, y0, x1, y1):
    total = 0.0
    for row in block.getRows():
        bbox = row.getBBox()
        width = min(bbox.xMax(), x1 * dbu) - max(bbox.xMin(), x0 * dbu)
        height = min(bbox.yMax(), y1 * dbu) - max(bbox.yMin(), y0 * dbu)
        if width > 0 and height > 0:
            total += width * height / dbu / dbu
    return total


growth = 1.0 if final else CELL_GROWTH
cells = [inst for inst in insts if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
leg_rows = row_area(0, 0, notch_x, die_height)
needed = cell_area * growth
check("short leg cells", leg_rows > 0 and needed <= LEG_UTILIZATION * leg_rows,
      f"{len(cells)} cells, {cell_area:.0f} um2 x {growth} on {leg_rows:.0f} um2 of rows, "
      f"{100 * needed / max(leg_rows, 1):.1f}% (limit {100 * LEG_UTILIZATION:.0f}%)")

# Port registers in the rows where placement packs them
def registers(nets, outward):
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


def port_group(pattern):
    found = set()
    spans = []
    for bterm in block.getBTerms():
        if fnmatch.fnmatchcase(bterm.getName(), pattern) and bterm.getNet() is not None:
            found |= registers([bterm.getNet()], bterm.getIoType() == "OUTPUT")
            pin = bterm.getBPins()[0].getBBox()
            spans.append((pin.xMin() / dbu, pin.yMin() / dbu, pin.xMax() / dbu, pin.yMax() / dbu))
    return found, spans


def row_room(reach_x, near_y, count, x0, x1):
    rows = [row.getBBox() for row in block.getRows() if row.getBBox().xMin() / dbu < reach_x <= row.getBBox().xMax() / dbu]
    rows.sort(key=lambda bbox: abs(bbox.yMin() / dbu - near_y))
    return sum(max(0.0, min(bbox.xMax() / dbu, x1) - max(bbox.xMin() / dbu, x0)) for bbox in rows[:count])


margin = float(setup.get("port_register_margin", "nan"))
reach = float(setup.get("port_register_reach", "nan"))
core_margin = float(setup.get("core_margin", "nan"))
lane0 = lanes[0].getBBox()
lane2 = lanes[2].getBBox()
notch_east = lane0.xMin() / dbu - core_margin
windows = []
flops, spans = port_group("det_*")
if spans:
    low, high = min(span[0] for span in spans), max(span[2] for span in spans)
    windows.append(("det_*", flops, row_room(low, 0.0, 20, low - margin, high + margin)))
flops, spans = port_group("fault_code*")
if spans:
    windows.append(("fault_code*", flops, row_room(notch_east - margin, lane2.yMax() / dbu, 12, notch_east - reach, notch_east)))
core_west = block.getCoreArea().xMin() / dbu
for k in range(4):
    flops, spans = port_group(f"cube{k}_ready")
    if spans:
        windows.append((f"cube{k}_ready", flops, row_room(core_west + margin, spans[0][1], 2, core_west, core_west + 4 * margin)))
for name, flops, room in windows:
    width = sum(inst.getMaster().getWidth() for inst in flops) / dbu
    check(f"{name} port register rows", flops and width <= room,
          f"{len(flops)} registers, {width:.1f} um of {room:.1f} um of rows beside their pins")
if len(windows) != 6:
    check("port register rows", False, f"{len(windows)} of 6 port groups found")

# Static drop over the bank columns
# The banks and the FIFO draw 4 mW each through the short leg's M6 and M7 straps,
# fed where the M7 straps cross the chip's M8 straps every 40 um, the first one
# 5 to 20 um from the south edge (top_bank_drop.py).
for net_name in ("VDD", "VSS"):
    try:
        figures = bank_column_drop(block, net_name, notch_x)
    except ValueError as error:
        check(f"bank drop {net_name}", False, str(error))
        continue
    check(f"bank drop {net_name}", figures["mesh_pct"] <= DROP_LIMIT_PCT,
          f"{figures['mesh_mv']:.2f} mV ({figures['mesh_pct']:.2f}%) at {figures['where']} with the M6 mesh, "
          f"{figures['alone_pct']:.2f}% on the M7 straps alone, {figures['other_pct']:.2f}% with the first M8 strap further up, "
          f"{figures['straps']} M7 and {figures['mesh']} M6 straps, limit {DROP_LIMIT_PCT}%")

sys.exit(0 if all(results) else 1)
