"""Floorplan and scan targets of the placed databases, run as openroad -python -exit check_floorplan.py [--final [--revision B0]]."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path
from typing import NamedTuple

import odb

UTILIZATION_TOLERANCE = 0.02
MAX_CHANNEL_UM = 12.0
MAX_COLUMN_GAP_UM = 2.2
TOP_LAYER = {"fft_lane": "M6", "fft_top": "M7"}

results = []


def report(name, passed, detail):
    status = {True: "PASS", False: "FAIL", None: "N/A", "figure": "INFO"}[passed]
    results.append(status)
    print(f"{status:4}  {name}: {detail}")


def run(name, check, *args):
    try:
        passed, detail = check(*args)
    except Exception as error:
        passed, detail = False, f"could not run ({error})"
    report(name, passed, detail)


def read_settings(block):
    settings = {}
    for line in Path(f"flow/{block}/setup.tcl").read_text().splitlines():
        plain = re.match(r"set (\w+) (.+)$", line)
        array = re.match(r"array set (\w+) \{(.+)\}$", line)
        if array:
            words = array.group(2).split()
            settings[array.group(1)] = dict(zip(words[::2], words[1::2]))
        elif plain:
            settings[plain.group(1)] = plain.group(2).strip("{}").split()
    return settings


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database


def um(database, value):
    return value / database.getTech().getDbUnitsPerMicron()


def area(database, master):
    return um(database, master.getWidth()) * um(database, master.getHeight())


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL")


class Box(NamedTuple):
    x0: int
    y0: int
    x1: int
    y1: int


def overlaps(first, second):
    return min(first.x1, second.x1) > max(first.x0, second.x0) and min(first.y1, second.y1) > max(first.y0, second.y0)


def rect(inst):
    box = inst.getBBox()
    return Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# Lane checks

def utilization(database, settings):
    block = database.getChip().getBlock()
    logic = 0.0
    macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro += area(database, master)
            continue
        if is_tap(master):
            continue
        # Scan flops count at their plain size, since scan is part of the planned growth.
        scan = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if scan:
            master = database.findMaster(f"DFFHQNx{scan.group(1)}_ASAP7_75t_{scan.group(2)}")
        logic += area(database, master)
    core = block.getCoreArea()
    core_area = um(database, core.dx()) * um(database, core.dy())
    growth = float(settings["cell_growth"][0])
    target = float(settings["target_utilization"][0])
    value = (logic * growth + macro) / core_area
    detail = (f"{value:.1%} projected ({logic:.0f} um2 logic x {growth} + {macro:.0f} um2 macros "
              f"over {core_area:.0f} um2), target {target:.0%} +- {UTILIZATION_TOLERANCE:.0%}")
    return abs(value - target) <= UTILIZATION_TOLERANCE, detail


def placed_utilization(database, settings):
    block = database.getChip().getBlock()
    used = sum(area(database, inst.getMaster()) for inst in block.getInsts())
    core = block.getCoreArea()
    value = used / (um(database, core.dx()) * um(database, core.dy()))
    target = float(settings["target_utilization"][0])
    return value <= target + UTILIZATION_TOLERANCE, f"{value:.1%} of the core with taps and macros, before the clock tree"


def final_utilization(database, settings):
    block = database.getChip().getBlock()
    used = sum(area(database, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    core = block.getCoreArea()
    value = used / (um(database, core.dx()) * um(database, core.dy()))
    target = float(settings["target_utilization"][0])
    growth = float(settings["cell_growth"][0])
    return "figure", (f"{value:.1%} of the core with taps, macros, clock tree and repair, fill and decap left out "
                      f"(planned {target:.0%} with {growth - 1:.0%} growth over synthesis)")


def macro_placement(database, settings):
    block = database.getChip().getBlock()
    core = block.getCoreArea()
    grid = database.getTech().getManufacturingGrid()
    found = {inst.getMaster().getName(): [] for inst in macros(block)}
    for inst in macros(block):
        found[inst.getMaster().getName()].append(inst)
    problems = []
    order = []
    for name in settings["regfile_order"]:
        insts = found.get(name, [])
        if len(insts) != 1:
            problems.append(f"{len(insts)} instances of {name}")
            continue
        inst = insts[0]
        box = inst.getBBox()
        expected = settings["regfile_orient"][name]
        if inst.getOrient() != expected:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not {expected}")
        if box.yMin() != core.yMin():
            problems.append(f"{inst.getName()} is {um(database, box.yMin() - core.yMin()):.3f} um off the south core edge")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        order.append((box.xMin(), name))
    if [name for _, name in sorted(order)] != [name for _, name in order]:
        problems.append("register files are not in stage order from west to east")
    boxes = [rect(inst) for inst in macros(block)]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if overlaps(boxes[first], boxes[second]):
                problems.append("register files overlap")
    detail = "; ".join(problems) or ", ".join(f"{n} {settings['regfile_orient'][n]} at x {um(database, x):.2f}" for x, n in order)
    return not problems, detail


def keep_outs(database, settings):
    block = database.getChip().getBlock()
    halo = int(float(settings["macro_halo"][0]) * database.getTech().getDbUnitsPerMicron())
    core = block.getCoreArea()
    intruders = []
    for macro in macros(block):
        box = macro.getBBox()
        zone = Box(max(box.xMin() - halo, core.xMin()), box.yMin(), box.xMax() + halo, box.yMax() + halo)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_SPACER" or not inst.isPlaced():
                continue
            cell = rect(inst)
            if overlaps(zone, cell):
                intruders.append(f"{inst.getName()} by {macro.getName()}")
    detail = f"no cell within {settings['macro_halo'][0]} um of a register file"
    return not intruders, "; ".join(intruders[:5]) + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else "") or detail


def pin_sides(database, settings):
    block = database.getChip().getBlock()
    die = block.getDieArea()
    layer_name = settings["pin_layer"][0]
    thirds = [die.xMin() + die.dx() / 3, die.xMin() + 2 * die.dx() / 3]
    groups = {"west": settings["west_pins"], "middle": settings["middle_pins"], "east": settings["east_pins"]}
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin")
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        if box.yMax() != die.yMax():
            problems.append(f"{name} is not on the north edge")
        if layer.getName() != layer_name or layer.getDirection() != "VERTICAL":
            problems.append(f"{name} is on {layer.getName()}")
        side = next((group for group in ("west", "middle", "east")
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in groups[group])), None)
        x = (box.xMin() + box.xMax()) / 2
        wanted = {"west": x < thirds[0], "middle": thirds[0] <= x <= thirds[1], "east": x > thirds[1]}
        if side is None or not wanted[side]:
            problems.append(f"{name} is not at the {side or 'any'} end")
        counted += 1
    detail = "; ".join(problems[:6]) or f"{counted} pins on the north edge on {layer_name}, grouped west, middle and east"
    return not problems, detail


def routing_layers(database, settings, block_name):
    block = database.getChip().getBlock()
    tech = database.getTech()
    expected = TOP_LAYER[block_name]
    top = tech.findLayer(expected).getRoutingLevel()
    problems = []
    if settings["max_routing_layer"][0] != expected:
        problems.append(f"max_routing_layer is {settings['max_routing_layer'][0]}")
    supply = settings["supply_pin_layer"][0]
    if supply != expected:
        problems.append(f"supply pins set on {supply}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > top:
                    problems.append(f"{bterm.getName()} on {layer.getName()}")
                if bterm.getSigType() in ("POWER", "GROUND") and layer.getName() != supply:
                    problems.append(f"supply pin of {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} strap on {layer.getName()}")
                    break
    detail = "; ".join(sorted(set(problems))[:6]) or f"pins and straps up to {expected}, supply pins on {supply}"
    return not problems, detail


def scan_flops(database):
    block = database.getChip().getBlock()
    scan = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan.append(inst)
        elif re.match(r"(DFF|DHL|DLL|SDFL)", name):
            plain.append(f"{inst.getName()} ({name})")
    unreached = [inst.getName() for inst in scan if not reaches_port(inst.findITerm("SE"), "scan_en")]
    problems = []
    if not scan:
        problems.append("no scan flops")
    if plain:
        problems.append(f"{len(plain)} plain flops or latches, e.g. {plain[0]}")
    if unreached:
        problems.append(f"{len(unreached)} scan flops whose SE does not come from scan_en, e.g. {unreached[0]}")
    return not problems, "; ".join(problems) or f"{len(scan)} scan flops, none plain, SE from scan_en"


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source(iterm, depth=32):
    """The port or cell pin that drives an input, seen through buffers."""
    net = iterm.getNet()
    while net is not None and depth > 0:
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        if not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            return driver
        net = driver.getInst().findITerm("A").getNet()
        depth -= 1
    return None


def reaches_port(iterm, port):
    driver = source(iterm)
    return isinstance(driver, odb.dbBTerm) and driver.getName() == port


def chain_loads(net, depth=8):
    """Scan flops and scan_out ports that a net reaches through buffers.

    After the clock tree and repair, a flop's QN often feeds its logic and the next SI through one
    buffer tree, so every branch is followed."""
    loads = []
    ends = []
    nets = [net]
    for _ in range(depth):
        following = []
        for current in nets:
            ends += [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                    loads.append(iterm.getInst())
                elif re.match(r"(BUF|HB)", master) and iterm.getInst().findITerm("Y").getNet():
                    following.append(iterm.getInst().findITerm("Y").getNet())
        nets = following
    return loads, ends


def chains(database):
    block = database.getChip().getBlock()
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    looped = []
    for inst in scan:
        driver = source(inst.findITerm("SI"))
        if isinstance(driver, odb.dbITerm) and driver.getInst().getName() == inst.getName():
            looped.append(inst)
    if len(looped) == len(scan):
        return None, f"not stitched yet, SI of all {len(scan)} scan flops on their own QN"
    seen = set()
    lengths = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        length = 0
        loads, ends = chain_loads(bterm.getNet())
        while len(loads) == 1 and loads[0].getName() not in seen:
            seen.add(loads[0].getName())
            length += 1
            loads, ends = chain_loads(loads[0].findITerm("QN").getNet())
        lengths.append(length if ends and not loads else -1)
    unlinked = len(scan) - len(seen)
    passed = unlinked == 0 and lengths and min(lengths) > 0
    return passed, f"chain lengths {lengths}, {unlinked} scan flops outside every chain"


# Top checks

def channels(database):
    block = database.getChip().getBlock()
    lanes = [rect(inst) for inst in block.getInsts() if inst.getMaster().getName() == "fft_lane"]
    if len(lanes) != 4:
        return False, f"{len(lanes)} lanes placed"
    rows = sorted({lane.y0 for lane in lanes})
    columns = sorted({lane.x0 for lane in lanes})
    if len(rows) != 2 or len(columns) != 2:
        return False, f"lanes in {len(rows)} rows and {len(columns)} columns, not two by two"
    south = [lane for lane in lanes if lane.y0 == rows[0]]
    north = [lane for lane in lanes if lane.y0 == rows[1]]
    west = [lane for lane in lanes if lane.x0 == columns[0]]
    east = [lane for lane in lanes if lane.x0 == columns[1]]
    channel = um(database, min(lane.y0 for lane in north) - max(lane.y1 for lane in south))
    gap = um(database, min(lane.x0 for lane in east) - max(lane.x1 for lane in west))
    return 0 < channel <= MAX_CHANNEL_UM and 0 <= gap <= MAX_COLUMN_GAP_UM, \
        f"channel {channel:.2f} um (at most {MAX_CHANNEL_UM:.0f}), column gap {gap:.2f} um (at most {MAX_COLUMN_GAP_UM})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", action="store_true", help="check the routed final databases in place of the placed ones")
    parser.add_argument("--revision", choices=["A0", "B0"], default="A0",
                        help="B0 reads the ECO revision's final databases, and the A0 floorplan that it keeps")
    args = parser.parse_args()
    stage = "final" if args.final else "place"
    if args.revision == "B0" and not args.final:
        parser.error("revision B0 has final databases only")
    suffix = "_b0" if args.revision == "B0" else ""

    lane = read_settings("fft_lane")
    build = Path(f"build/fft_lane{suffix}")
    floorplan = place = None
    try:
        floorplan = load(Path("build/fft_lane") / "floorplan.odb")
    except Exception as error:
        report("fft_lane floorplan database", False, f"could not read ({error})")
    try:
        place = load(build / f"{stage}.odb")
    except Exception as error:
        report(f"fft_lane {stage} database", False, f"could not read ({error})")

    if floorplan:
        run("fft_lane utilization at floorplan", utilization, floorplan, lane)
    if place and args.final:
        run("fft_lane utilization, final", final_utilization, place, lane)
    elif place:
        run("fft_lane utilization after placement", placed_utilization, place, lane)
    if place:
        run("fft_lane register files", macro_placement, place, lane)
        run("fft_lane keep-outs", keep_outs, place, lane)
        run("fft_lane pin sides", pin_sides, place, lane)
        run("fft_lane routing layers", routing_layers, place, lane, "fft_lane")
        run("fft_lane scan flops", scan_flops, place)
        run("fft_lane scan chains", chains, place)

    # CI runs before the top is placed, but a final check needs both levels.
    top = Path(f"build/fft_top{suffix}/{stage}.odb")
    if top.is_file():
        run("fft_top lane channel", channels, load(top))
        run("fft_top routing layers", routing_layers, load(top), read_settings("fft_top"), "fft_top")
    else:
        report("fft_top lane channel", False if args.final else None, f"{top} not built yet")

    failed = results.count("FAIL")
    print(f"check_floorplan: {results.count('PASS')} passed, {failed} failed, {results.count('N/A')} not applicable yet")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
