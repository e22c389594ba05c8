"""Figures of one synthesis lever's build folder for the synthesis record.

Run as: openroad -python -exit flow/d0/lever_figures.py BUILD_DIR"""

import re
import sys
from pathlib import Path

import odb


def last_number(path, pattern):
    found = re.findall(pattern, Path(path).read_text(), re.M)
    if not found:
        sys.exit(f"lever_figures: no '{pattern}' in {path}")
    return float(found[-1])


def endpoint_slack(path, kind):
    """Worst slack of the endpoints listed under every group header of one kind (max_delay or min_delay)."""
    current = None
    slacks = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^(max_delay|min_delay)/\S+ group", line)
        if header:
            current = header.group(1)
            continue
        match = re.match(r"^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", line)
        if match and current == kind:
            slacks.append(float(match.group(1)))
    if not slacks:
        sys.exit(f"lever_figures: no {kind} endpoint in {path}")
    return min(slacks)


def placed_figures(database_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(database_path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    area = 0.0
    hold_buffers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP", "fakeregfile")):
            continue
        cells += 1
        area += master.getWidth() * master.getHeight() / dbu / dbu
        hold_buffers += inst.getName().startswith("hold")
    return cells, area, hold_buffers


def main():
    build = Path(sys.argv[1])
    reports = build / "reports"
    synth_cells = last_number(reports / "synth_cells.txt", r"^cells (\d+)")
    synth_area = last_number(reports / "synth_stat.txt", r"Chip area for (?:top )?module '\\\S+': ([\d.]+)")
    place_cells = placed_figures(build / "place.odb")[0]
    place_setup = last_number(reports / "place_slack.txt", r"^worst slack max (-?[\d.]+)")
    cts_cells, cts_area, hold_buffers = placed_figures(build / "cts.odb")
    setup_ss = endpoint_slack(reports / "cts_paths_slow.txt", "max_delay")
    hold_ff = endpoint_slack(reports / "cts_paths_fast.txt", "min_delay")
    print("synth_cells synth_area_um2 place_cells place_setup_ps cts_cells cts_area_um2 hold_buffers cts_setup_ss_ps cts_hold_ff_ps")
    print(f"{synth_cells:.0f} {synth_area:.1f} {place_cells:.0f} {place_setup:.1f} {cts_cells} {cts_area:.1f} {hold_buffers} "
          f"{setup_ss:.1f} {hold_ff:.1f}")


main()
