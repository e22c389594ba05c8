"""Floorplan and scan targets of the revision C0 lane, run as openroad -python -exit check_floorplan_c0.py [--final [STAGE]]."""

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_floorplan as lane_checks  # noqa: E402
from check_floorplan import load, report, results, run, um  # noqa: E402

TARGET_UTILIZATION = 0.46
ASPECT_RATIO = 2.0
CORE_MARGIN_UM = 1.08
CHAIN_COUNT = 4
TOP_LAYER = "M6"


def read_settings(path):
    """Settings of a setup file, following the files that it sources, later values winning."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        sourced = re.match(r"source (\S+)$", line)
        if sourced:
            settings.update(read_settings(sourced.group(1)))
            continue
        plain = re.match(r"set (\w+) (.+)$", line)
        array = re.match(r"array set (\w+) \{(.+)\}$", line)
        if array:
            words = array.group(2).split()
            settings[array.group(1)] = dict(zip(words[::2], words[1::2]))
        elif plain:
            settings[plain.group(1)] = plain.group(2).strip("{}").split()
    return settings


def planned_settings(settings):
    problems = []
    for name, wanted in (("target_utilization", TARGET_UTILIZATION), ("aspect_ratio", ASPECT_RATIO),
                         ("core_margin", CORE_MARGIN_UM)):
        value = float(settings[name][0])
        if abs(value - wanted) > 1e-9:
            problems.append(f"{name} is {value}, not {wanted}")
    return not problems, "; ".join(problems) or (
        f"utilization {TARGET_UTILIZATION:.0%}, aspect {ASPECT_RATIO:g}:1, margin {CORE_MARGIN_UM} um")


def outline(database):
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    margins = [um(database, value) for value in
               (core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())]
    width = um(database, core.dx())
    height = um(database, core.dy())
    aspect = width / height
    # The floorplan rounds the height up by at most a row and then the width by at most a site,
    # and a taller core is also narrower, so the row counts twice.
    aspect_tolerance = (2 * 0.270 / height + 0.054 / width) * ASPECT_RATIO
    problems = []
    if any(abs(margin - CORE_MARGIN_UM) > 1e-6 for margin in margins):
        problems.append("margins " + ", ".join(f"{margin:.3f}" for margin in margins) + " um")
    if abs(aspect - ASPECT_RATIO) > aspect_tolerance:
        problems.append(f"aspect {aspect:.3f}")
    detail = (f"die {um(database, die.dx()):.2f} x {um(database, die.dy()):.2f} um, "
              f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, margin {CORE_MARGIN_UM} um")
    return not problems, "; ".join(problems + [detail]) if problems else detail


def chains_match_summary(database, summary_path):
    passed, detail = lane_checks.chains(database)
    if passed is None:
        return False, detail
    lengths = [int(value) for value in re.findall(r"-?\d+", detail.split("]")[0])]
    rows = Path(summary_path).read_text().split("\n")
    if rows[0].split() != ["chain", "flops", "inversion"]:
        raise ValueError(f"unexpected header in {summary_path}: {rows[0]}")
    listed = [int(row.split()[1]) for row in rows[1:] if row.strip()]
    problems = []
    if len(lengths) != CHAIN_COUNT:
        problems.append(f"{len(lengths)} chains, not {CHAIN_COUNT}")
    if lengths != listed:
        problems.append(f"{summary_path} lists {listed}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append("chains differ by more than one flop")
    return passed and not problems, "; ".join(problems + [detail]) if problems else detail


def signal_wires(database):
    block = database.getChip().getBlock()
    top = database.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    routed = 0
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                high.add(net.getName())
    if not routed:
        return False, "no signal net is routed"
    detail = f"{routed} routed signal nets, none above {TOP_LAYER}"
    return not high, f"{len(high)} nets above {TOP_LAYER}, e.g. {sorted(high)[0]}" if high else detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fft_lane_c0", help="folder with floorplan.odb, place.odb and scan.odb")
    parser.add_argument("--setup", default="flow/fft_lane_c0/setup.tcl")
    parser.add_argument("--final", nargs="?", const="final", metavar="STAGE",
                        help="check the routed database (final.odb, or STAGE.odb) in place of place.odb and scan.odb")
    args = parser.parse_args()
    build = Path(args.build)

    settings = None
    try:
        settings = read_settings(args.setup)
        run("fft_lane_c0 planned settings", planned_settings, settings)
    except Exception as error:
        report("fft_lane_c0 settings", False, f"could not read {args.setup} ({error})")

    databases = {}
    stages = ("floorplan", args.final) if args.final else ("floorplan", "place", "scan")
    for stage in stages:
        try:
            databases[stage] = load(build / f"{stage}.odb")
        except Exception as error:
            report(f"fft_lane_c0 {stage} database", False, f"could not read ({error})")

    # A routed database stands in for both the placed and the stitched one.
    floorplan = databases.get("floorplan")
    place = databases.get(args.final or "place")
    scan = databases.get(args.final or "scan")
    if settings and floorplan:
        run("fft_lane_c0 outline", outline, floorplan)
        run("fft_lane_c0 utilization at floorplan", lane_checks.utilization, floorplan, settings)
    if settings and place and args.final:
        run(f"fft_lane_c0 utilization, {args.final}", lane_checks.final_utilization, place, settings)
    elif settings and place:
        run("fft_lane_c0 utilization after placement", lane_checks.placed_utilization, place, settings)
    if settings and place:
        run("fft_lane_c0 register files", lane_checks.macro_placement, place, settings)
        run("fft_lane_c0 keep-outs", lane_checks.keep_outs, place, settings)
        run("fft_lane_c0 pin sides", lane_checks.pin_sides, place, settings)
        run("fft_lane_c0 routing layers", lane_checks.routing_layers, place, settings, "fft_lane")
    if place and args.final:
        run("fft_lane_c0 signal wires", signal_wires, place)
    if scan:
        run("fft_lane_c0 scan flops", lane_checks.scan_flops, scan)
        run("fft_lane_c0 scan chains", chains_match_summary, scan, build / "reports" / "scan_summary.txt")

    failed = results.count("FAIL") + results.count("N/A")
    print(f"check_floorplan_c0: {results.count('PASS')} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
