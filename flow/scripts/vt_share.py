"""SLVT share of the standard cells in a placed block, run as openroad -python -exit vt_share.py DB [DB ...]."""

import os
import sys

import odb

LIMIT = 0.25
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def flavour(master_name):
    for suffix, name in FLAVOURS.items():
        if master_name.endswith(suffix):
            return name
    return None


def share(path):
    if not os.path.exists(path):
        print(f"{path}: missing")
        return False

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"{path}: no block in the database")
        return False
    block = chip.getBlock()

    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = 0
    blocks = 0
    unknown = set()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            blocks += 1
            continue
        name = flavour(master.getName())
        if name is None:
            unknown.add(master.getName())
            continue

        # Taps and fillers carry a Vt name but no logic, so they stay out of the share
        if master.getType() in PHYSICAL:
            physical += 1
            continue
        counts[name] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        print(f"{path}: cannot classify {', '.join(sorted(unknown)) or 'an empty block'}")
        return False

    slvt = counts["SLVT"] / total
    passed = slvt <= LIMIT
    print(f"{block.getName()}: LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']} "
          f"of {total} cells, SLVT {100 * slvt:.1f}% (limit {100 * LIMIT:.0f}%), "
          f"{physical} taps and fillers and {blocks} macros not counted: {'PASS' if passed else 'FAIL'}")
    return passed


results = [share(path) for path in sys.argv[1:]]
if not results or not all(results):
    print("vt_share: FAIL")
    sys.exit(1)
print("vt_share: PASS")
