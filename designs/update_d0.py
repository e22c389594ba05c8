#!/usr/bin/env python3
"""Writes the revision D0 designs from the C0 designs, with D0's flow.

The top names the D0 copy of the RTL, which holds the top's mends of rtl_d0/, and its bench gains the
D0 runs. The lane keeps C0's RTL and bench. designs/update.py writes the C0 designs from the RTL
lists; run it first."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
C0_RTL = "build/c0/rtl/"
D0_RTL = "build/d0/rtl/"
# One run for both reset cases, because sign-off takes at most twelve
D0_TOP_RUNS = ["+test=after_reset +revision=B0"]


def d0_copy(names):
    return [D0_RTL + name[len(C0_RTL):] if name.startswith(C0_RTL) else name for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="only report designs that are out of date")
    args = parser.parse_args()
    stale = []
    for level in ("fft_lane", "fft_top"):
        path = ROOT / "designs" / f"{level}_d0.json"
        old = path.read_text() if path.is_file() else ""
        design = json.loads((ROOT / "designs" / f"{level}_c0.json").read_text())
        design["flow"]["config"] = f"flow/{level}_d0/setup.tcl"
        if level == "fft_top":
            design["files"] = d0_copy(design["files"])
            design["bench"]["files"] = d0_copy(design["bench"]["files"])
            design["bench"]["plusargs"] += D0_TOP_RUNS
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
