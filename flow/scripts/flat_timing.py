#!/usr/bin/env python3
"""Flat timing of fft_top and its lanes at every corner and mode, judged against the top's targets."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOTALS = ["unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]
CROSSINGS = [f"{lane}_{side}_{check}" for lane in LANES for check in ("setup", "hold") for side in ("into", "out")]

# Setup is judged at the slow corner, hold at the slow and the fast one. TT is kept as a record.
JUDGED = {"SS": ("setup_wns", "hold_wns"), "TT": (), "FF": ("hold_wns",)}


class CheckError(Exception):
    pass


def run(command, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command[:1])} stopped with exit {result.returncode}, see {log}")
    errors = [line for line in Path(log).read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
    if errors:
        raise CheckError(f"{errors[0]} (see {log})")


def session(args, corner, mode):
    out_dir = Path(args.out) / f"{mode}_{corner}"
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "summary.txt"
    summary.unlink(missing_ok=True)
    files = {
        "TOP_DB": args.top_db,
        "TOP_NETLIST": args.top_netlist,
        "LANE_NETLIST": args.lane_netlist,
        "TOP_SPEF": args.top_spef.format(corner=corner),
        "LANE_SPEF": args.lane_spef.format(corner=corner),
        "LANE_VIEW": f"{args.lane_views}/fft_lane_{corner}.lib",
    }
    missing = [path for path in files.values() if not Path(path).is_file()]
    if missing:
        raise CheckError("missing " + " ".join(missing))

    env = {**files, "LANE_VIEWS": args.lane_views, "BLOCK": args.block, "CORNER": corner, "MODE": mode,
           "OUT_DIR": str(out_dir), "TOP_SDC": str(out_dir / "top.sdc")}
    threads = str(args.threads)
    run(["openroad", "-threads", threads, "-no_init", "-exit", "flow/scripts/flat_timing_sdc.tcl"], env,
        out_dir / "resolve.log")
    run(["sta", "-threads", threads, "-no_init", "-exit", "flow/scripts/flat_timing.tcl"], env, out_dir / "sta.log")
    return read_summary(summary, corner, mode)


def read_summary(path, corner, mode):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"unreadable line in {path}: {line!r}")
        key, value = words
        if key in ("corner", "mode"):
            values[key] = value
            continue
        if key not in TOTALS + CROSSINGS:
            raise CheckError(f"unknown figure in {path}: {line!r}")
        try:
            values[key] = None if value == "none" else float(value)
        except ValueError:
            raise CheckError(f"unreadable figure in {path}: {line!r}") from None
    absent = [key for key in TOTALS + CROSSINGS if key not in values]
    if absent or values.get("corner") != corner or values.get("mode") != mode:
        raise CheckError(f"{path} lacks {' '.join(absent) or 'its corner and mode'}")
    if any(values[key] is None for key in TOTALS):
        raise CheckError(f"{path} has no figure for a whole-design slack")
    return values


def worst(values, check):
    found = [values[f"{lane}_{side}_{check}"] for lane in LANES for side in ("into", "out")]
    found = [value for value in found if value is not None]
    return min(found) if found else None


def verdict(values, corner):
    misses = [key.split("_")[0] for key in JUDGED[corner] if values[key] < 0]
    if values["unannotated"] > 0:
        misses.append(f"{values['unannotated']:.0f} loaded nets without parasitics")
    if not JUDGED[corner] and not misses:
        return "record"
    return "FAIL " + ", ".join(misses) if misses else "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", default="build/fft_top/final.odb")
    parser.add_argument("--top-netlist", default="build/fft_top/final.v")
    parser.add_argument("--lane-netlist", default="build/fft_lane/final.v")
    parser.add_argument("--top-spef", default="build/fft_top/final.{corner}.spef")
    parser.add_argument("--lane-spef", default="build/fft_lane/final.{corner}.spef")
    parser.add_argument("--lane-views", default="build/fft_lane/views")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--block", default="fft_top", help="settings of flow/BLOCK/setup.tcl for the top's session")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads of each OpenROAD and OpenSTA session")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    args = parser.parse_args()

    cases = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {case: pool.submit(session, args, *case) for case in cases}
    results = {}
    for case, future in futures.items():
        try:
            results[case] = future.result()
        except Exception as error:
            results[case] = error

    lines = ["flat timing of fft_top with u_lane0 to u_lane3, slack in ps", "",
             f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
             f"{'lane setup':>10} {'lane hold':>10}  verdict"]
    failed = False
    for corner, mode in cases:
        values = results[(corner, mode)]
        if isinstance(values, Exception):
            failed = True
            lines.append(f"{mode:6} {corner:6} FAIL, could not run: {values}")
            continue
        judged = verdict(values, corner)
        failed |= judged.startswith("FAIL")
        crossing = [worst(values, check) for check in ("setup", "hold")]
        crossing = [f"{value:10.1f}" if value is not None else f"{'none':>10}" for value in crossing]
        lines.append(f"{mode:6} {corner:6} {values['setup_wns']:10.1f} {values['setup_tns']:12.1f} "
                     f"{values['hold_wns']:10.1f} {values['hold_tns']:12.1f} {crossing[0]} {crossing[1]}  {judged}")
    lines += ["", "lane setup and lane hold are the worst paths through a lane's pins; "
              "the paths are in MODE_CORNER/boundary_paths.txt.",
              f"flat_timing: {'FAIL' if failed else 'PASS'}"]
    text = "\n".join(lines) + "\n"
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
