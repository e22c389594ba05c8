"""Floorplan and scan targets of the revision D0 lane, run as openroad -python -exit lane_check_floorplan.py [--final [STAGE]]."""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import check_floorplan as lane_checks  # noqa: E402
import check_floorplan_c0 as c0_checks  # noqa: E402
from check_floorplan import load, report, results, run, um  # noqa: E402

GROUPS = ("west", "middle", "east")


def north_pins(database, settings):
    """Signal pins of the north edge as (name, group, box), west to east, and the pins found elsewhere."""
    block = database.getChip().getBlock()
    die = block.getDieArea()
    patterns = {group: settings[f"{group}_pins"] for group in GROUPS}
    pins = []
    elsewhere = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1 or boxes[0].yMax() != die.yMax():
            elsewhere.append(name)
            continue
        group = next((group for group in GROUPS
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns[group])), None)
        pins.append((name, group, boxes[0]))
    pins.sort(key=lambda pin: pin[2].xMin())
    return pins, elsewhere


def pin_tracks(database, settings):
    """The pin layer, its track coordinates along the north edge and their pitch."""
    block = database.getChip().getBlock()
    layer = database.getTech().findLayer(settings["pin_layer"][0])
    if layer is None or layer.getDirection() != "VERTICAL":
        raise ValueError(f"{settings['pin_layer'][0]} is not a vertical layer")
    grid = block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsX() == 0:
        raise ValueError(f"no {layer.getName()} tracks")
    tracks = sorted(grid.getGridX())
    pitch = min(grid.getGridPatternX(index)[2] for index in range(grid.getNumGridPatternsX()))
    return layer, tracks, pitch


def track_problems(database, pins, layer, tracks):
    """Pins off the layer or its tracks, and pins that share a track or crowd their neighbour."""
    track_index = {2 * track: index for index, track in enumerate(tracks)}
    other_layer = []
    off_grid = []
    shared = []
    used = {}
    for name, _, box in pins:
        # Centres are compared doubled, so that a pin of odd width stays exact.
        index = track_index.get(box.xMin() + box.xMax())
        if box.getTechLayer().getName() != layer.getName():
            other_layer.append(f"{name} on {box.getTechLayer().getName()}")
        elif index is None:
            off_grid.append(f"{name} at x {um(database, box.xMin() + box.xMax()) / 2:.4f}")
        elif index in used:
            shared.append(f"{name} with {used[index]}")
        else:
            used[index] = name

    # Neighbours on the pin layer
    overlapping = []
    crowded = []
    on_layer = [pin for pin in pins if pin[2].getTechLayer().getName() == layer.getName()]
    for (first, _, west), (second, _, east) in zip(on_layer, on_layer[1:]):
        pitch = (east.xMin() + east.xMax() - west.xMin() - west.xMax()) / 2
        gap = east.xMin() - west.xMax()
        if gap < 0:
            overlapping.append(f"{first} and {second}")
        elif pitch < layer.getPitch() or gap < layer.getSpacing():
            crowded.append(f"{first} and {second} {um(database, pitch):.3f} um apart")

    problems = []
    minimum = um(database, layer.getPitch())
    for found, noun, what in ((other_layer, "pin", "on another layer"),
                              (off_grid, "pin", f"off the {layer.getName()} tracks"),
                              (shared, "pin", "sharing a track"),
                              (overlapping, "pair", "overlapping"),
                              (crowded, "pair", f"closer than the {layer.getName()} pitch of {minimum:.3f} um")):
        if found:
            problems.append(f"{len(found)} {noun if len(found) == 1 else noun + 's'} {what} ({found[0]})")
    return problems


def pin_margin(database, settings):
    return int(round((float(settings["core_margin"][0]) + float(settings["pin_edge_offset"][0]))
                     * database.getTech().getDbUnitsPerMicron()))


def north_edge_tracks(database, settings):
    block = database.getChip().getBlock()
    die = block.getDieArea()
    layer, tracks, pitch = pin_tracks(database, settings)
    pins, elsewhere = north_pins(database, settings)

    # Tracks between the margins at both ends
    margin = pin_margin(database, settings)
    west = die.xMin() + margin
    east = die.xMax() - margin
    available = sum(1 for track in tracks if west <= track <= east)
    problems = []
    if len(pins) > available:
        problems.append("more pins than tracks")
    if elsewhere:
        problems.append(f"{len(elsewhere)} not a single pin on the north edge ({elsewhere[0]})")
    problems += track_problems(database, pins, layer, tracks)
    span = um(database, east - west)
    detail = (f"{len(pins)} pins on {available} {layer.getName()} tracks of {span:.2f} um at {um(database, pitch):.3f} um "
              f"({len(pins) / max(available, 1):.1%}), {span / max(len(pins), 1):.2f} um a pin")
    return not problems, "; ".join(problems + [detail]) if problems else detail


# Densest group, at the column-gap end
def east_group_pitch(database, settings):
    block = database.getChip().getBlock()
    die = block.getDieArea()
    layer, tracks, pitch = pin_tracks(database, settings)
    pins, _ = north_pins(database, settings)
    east = [pin for pin in pins if pin[1] == "east"]
    middle = [pin for pin in pins if pin[1] == "middle"]
    if not east or not middle:
        return False, f"{len(east)} east and {len(middle)} middle pins found"
    problems = track_problems(database, east, layer, tracks)

    # Between the middle group and the edge offset
    # The floorplan rounds each pin to the nearest track, so the last one may
    # stand up to half a pitch beyond the offset.
    offset = die.xMax() - pin_margin(database, settings)
    limit = offset + pitch // 2
    last_middle = max(box.xMax() for _, _, box in middle)
    first = min(box.xMin() for _, _, box in east)
    last = max(box.xMax() for _, _, box in east)
    outside = [name for name, _, box in east if (box.xMin() + box.xMax()) / 2 > limit]
    if outside:
        problems.append(f"{len(outside)} beyond the edge offset ({outside[0]})")
    if first - last_middle < layer.getSpacing():
        problems.append(f"the group starts {um(database, first - last_middle):.3f} um east of the middle group")
    stray = [name for name, group, box in pins if group != "east" and box.xMax() > first]
    if stray:
        problems.append(f"{len(stray)} of another group inside it ({stray[0]})")
    span = max(um(database, last - first), 1e-3)
    room = um(database, offset - last_middle)
    detail = (f"{len(east)} pins in {span:.3f} um ({len(east) / span:.2f} a um) on {layer.getName()} tracks "
              f"of {um(database, pitch):.3f} um, {room:.2f} um from the middle group to the edge offset")
    return not problems, "; ".join(problems + [detail]) if problems else detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fft_lane_d0", help="folder with floorplan.odb, place.odb and scan.odb")
    parser.add_argument("--setup", default="flow/fft_lane_d0/setup.tcl")
    parser.add_argument("--final", nargs="?", const="final", metavar="STAGE",
                        help="check the routed database (final.odb, or STAGE.odb) in place of place.odb and scan.odb")
    args = parser.parse_args()
    build = Path(args.build)

    settings = None
    try:
        settings = c0_checks.read_settings(args.setup)
        run("fft_lane_d0 planned settings", c0_checks.planned_settings, settings)
    except Exception as error:
        report("fft_lane_d0 settings", False, f"could not read {args.setup} ({error})")

    databases = {}
    stages = ("floorplan", args.final) if args.final else ("floorplan", "place", "scan")
    for stage in stages:
        try:
            databases[stage] = load(build / f"{stage}.odb")
        except Exception as error:
            report(f"fft_lane_d0 {stage} database", False, f"could not read ({error})")

    # Outline and pins
    floorplan = databases.get("floorplan")
    if settings and floorplan:
        run("fft_lane_d0 outline", c0_checks.outline, floorplan)
        run("fft_lane_d0 utilization at floorplan", lane_checks.utilization, floorplan, settings)
        run("fft_lane_d0 north edge pin tracks", north_edge_tracks, floorplan, settings)
        run("fft_lane_d0 east pin pitch", east_group_pitch, floorplan, settings)

    # Placed or routed lane
    place = databases.get(args.final or "place")
    scan = databases.get(args.final or "scan")
    if settings and place and args.final:
        run(f"fft_lane_d0 utilization, {args.final}", lane_checks.final_utilization, place, settings)
    elif settings and place:
        run("fft_lane_d0 utilization after placement", lane_checks.placed_utilization, place, settings)
    if settings and place:
        run("fft_lane_d0 register files", lane_checks.macro_placement, place, settings)
        run("fft_lane_d0 keep-outs", lane_checks.keep_outs, place, settings)
        run("fft_lane_d0 pin sides", lane_checks.pin_sides, place, settings)
        run("fft_lane_d0 routing layers", lane_checks.routing_layers, place, settings, "fft_lane")
    if place and args.final:
        run("fft_lane_d0 signal wires", c0_checks.signal_wires, place)
    if scan:
        run("fft_lane_d0 scan flops", lane_checks.scan_flops, scan)
        run("fft_lane_d0 scan chains", c0_checks.chains_match_summary, scan, build / "reports" / "scan_summary.txt")

    failed = results.count("FAIL") + results.count("N/A")
    print(f"lane_check_floorplan: {results.count('PASS')} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
