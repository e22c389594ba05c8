#!/usr/bin/env python3
"""Hold slack of each top register behind a lane output, read through the lane's view and flat."""

import argparse
import statistics
import sys
from pathlib import Path


def read(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        lane, endpoint, slack = line.split()
        key = (lane, endpoint)
        slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not slacks:
        sys.exit(f"view_against_flat: no paths in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("flat")
    args = parser.parse_args()
    view = read(args.view)
    flat = read(args.flat)
    missing = sorted(set(view) ^ set(flat))
    if missing:
        sys.exit(f"view_against_flat: {len(missing)} endpoints in one reading only, such as {missing[0]}")
    gaps = sorted((flat[key] - view[key], key) for key in view)
    differences = [gap for gap, _ in gaps]
    print(f"endpoints {len(gaps)}")
    print(f"worst view {min(view.values()):.2f} ps, worst flat {min(flat.values()):.2f} ps")
    print(f"flat minus view: median {statistics.median(differences):.2f} ps, "
          f"from {differences[0]:.2f} to {differences[-1]:.2f} ps")
    for lane in sorted({key[0] for key in view}):
        lane_gaps = [gap for gap, key in gaps if key[0] == lane]
        print(f"{lane}: {len(lane_gaps)} endpoints, flat minus view from {min(lane_gaps):.2f} to {max(lane_gaps):.2f} ps")
    print("largest gaps:")
    for gap, (lane, endpoint) in gaps[:5]:
        print(f"  {gap:.2f} ps {lane} {endpoint} (view {view[(lane, endpoint)]:.2f}, flat {flat[(lane, endpoint)]:.2f})")


if __name__ == "__main__":
    main()
