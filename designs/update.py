#!/usr/bin/env python3
"""Rewrites the RTL file lists in designs/*.json from the files.f lists of the RTL.

The C0 designs take everything else from their B0 designs."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
C0_RTL = "build/c0/rtl/"


def listed(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.lstrip().startswith(("#", "//"))]


def bench_files(design):
    return [name for name in design["bench"]["files"] if name.startswith("tb/")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="only report designs whose lists are out of date")
    args = parser.parse_args()

    lane = listed("rtl/lane/files.f")
    # The top also takes the shared blocks that the lane does not use.
    common = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/common").glob("*.sv"))
    shared = [name for name in common if name not in lane]
    top = shared + [name for name in listed("rtl/top/files.f") if name not in lane + shared]
    missing = [name for name in lane + top if not (ROOT / name).is_file()]
    if missing:
        sys.exit(f"files.f names files that do not exist: {', '.join(missing)}")

    # The lane is tested where it stands in the top's bench, so its bench carries the rest of the top's RTL.
    stale = []
    for name, files, rest in (("fft_lane", lane, top), ("fft_top", lane + top, [])):
        path = ROOT / "designs" / f"{name}.json"
        old = path.read_text()
        design = json.loads(old)
        design["files"] = files
        design["bench"]["files"] = rest + bench_files(design)
        new = json.dumps(design, indent=2) + "\n"
        if new != old:
            stale.append(path.relative_to(ROOT))
            if not args.check:
                path.write_text(new)

    # Revision C0 runs the B0 benches on the C0 copy of the RTL, where rtl_c0/ may bring its own lane list.
    c0_lane_list = "rtl_c0/lane/files.f" if (ROOT / "rtl_c0/lane/files.f").is_file() else "rtl/lane/files.f"
    c0_lane = [name.replace("rtl/", C0_RTL, 1) for name in listed(c0_lane_list)]
    c0_top = [name.replace("rtl/", C0_RTL, 1) for name in top]
    missing = [name for name in c0_lane if not (ROOT / name.replace(C0_RTL, "rtl_c0/", 1)).is_file()
               and not (ROOT / name.replace(C0_RTL, "rtl/", 1)).is_file()]
    if missing:
        sys.exit(f"{c0_lane_list} names files that neither rtl_c0/ nor rtl/ holds: {', '.join(missing)}")
    for name, template, files, rest in (("fft_lane_c0", "fft_lane_b0", c0_lane, c0_top),
                                        ("fft_top_c0", "fft_top_b0", c0_lane + c0_top, [])):
        path = ROOT / "designs" / f"{name}.json"
        old = path.read_text() if path.is_file() else ""
        design = json.loads((ROOT / "designs" / f"{template}.json").read_text())
        design["files"] = files
        design["bench"]["files"] = rest + bench_files(design)
        design["flow"]["config"] = f"flow/{name}/setup.tcl"
        new = json.dumps(design, indent=2) + "\n"
        if new != old:
            stale.append(path.relative_to(ROOT))
            if not args.check:
                path.write_text(new)

    for path in stale:
        print(f"{path}: {'out of date' if args.check else 'rewritten'}")
    sys.exit(1 if args.check and stale else 0)


if __name__ == "__main__":
    main()
