#!/usr/bin/env python3
"""Per-unit cell counts of a block from the hierarchical synthesis in unit_sizes.tcl."""

import argparse
import json
import re
import sys
from functools import lru_cache


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat.json written by unit_sizes.tcl")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = open(args.stat).read()
    # Yosys prints its log banner ahead of the JSON under tee.
    start = text.find("{")
    if start < 0:
        sys.exit(f"{args.stat}: no JSON")
    modules = json.loads(text[start:])["modules"]

    def find(name):
        for key in (name, "\\" + name):
            if key in modules:
                return modules[key]
        return None

    @lru_cache(maxsize=None)
    def total(name):
        module = find(name)
        if module is None:
            return 0
        count = 0
        for cell_type, number in module["num_cells_by_type"].items():
            if find(cell_type.lstrip("\\")) is not None:
                count += number * total(cell_type.lstrip("\\"))
            else:
                count += number
        return count

    top = find(args.top)
    if top is None:
        sys.exit(f"{args.stat}: no module {args.top}")

    # Instances of the top come from the module's cells, which stat lists only by type, so the
    # rollup goes by type: each unit type's count times its instances.
    rows = []
    own = 0
    for cell_type, number in sorted(top["num_cells_by_type"].items()):
        name = cell_type.lstrip("\\")
        if find(name) is not None:
            rows.append((name, number, total(name)))
        else:
            own += number
    width = max(len(row[0]) for row in rows) if rows else 10
    print(f"{'unit':<{width}}  instances  cells each  cells")
    for name, number, each in sorted(rows, key=lambda row: -row[1] * row[2]):
        print(f"{name:<{width}}  {number:9d}  {each:10d}  {number * each:5d}")
    print(f"{'own cells of ' + args.top:<{width}}  {'':9}  {'':10}  {own:5d}")
    print(f"{'total':<{width}}  {'':9}  {'':10}  {total(args.top):5d}")


if __name__ == "__main__":
    main()
