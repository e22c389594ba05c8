"""Static drop over fft_top's bank columns, from a resistor mesh of the short leg's M6 and M7 straps."""

import os
import re
from pathlib import Path

import numpy

SUPPLY_VOLTS = 0.63
MACRO_WATTS = {"fakeregfile_128x64": 4.0e-3, "fakeregfile_64x64": 4.0e-3}
FEED_PITCH = 40.0
# The chip's first M8 strap of a rail may cross the short leg anywhere up to a
# pitch from the block's south edge. The estimate is judged with it 5 to 20 um
# up, which the integration must keep, and also read for the other phases,
# where the bank columns' south end hangs off the end of the M7 straps.
JUDGED_PHASES = (5.0, 10.0, 15.0, 20.0)
OTHER_PHASES = (0.0, 25.0, 30.0, 35.0)


def sheet_resistance(tech, layer_name):
    """Ohms a square, from the platform's per-micron resistance of a minimum-width wire (kohm/um)."""
    rc_file = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl"
    match = re.search(rf"-layer {layer_name} -resistance (\S+)", rc_file.read_text())
    if not match:
        raise ValueError(f"no resistance for {layer_name} in {rc_file}")
    layer = tech.findLayer(layer_name)
    return float(match.group(1)) * 1000.0 * layer.getWidth() / tech.getDbUnitsPerMicron()


def straps(block, net_name, layer_name, notch_x):
    """Boxes (x0, y0, x1, y1 in um) of a supply net's straps on one layer, clipped to the short leg."""
    net = block.findNet(net_name)
    if net is None:
        raise ValueError(f"no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if x0 < notch_x:
                found.append((x0, y0, min(x1, notch_x), y1))

    # Pieces of one strap that touch become one strap.
    vertical = layer_name == "M7"
    found.sort(key=lambda box: (box[0], box[2], box[1]) if vertical else (box[1], box[3], box[0]))
    merged = []
    for box in found:
        if merged:
            last = merged[-1]
            if vertical and box[0] == last[0] and box[2] == last[2] and box[1] <= last[3]:
                merged[-1] = (last[0], last[1], last[2], max(last[3], box[3]))
                continue
            if not vertical and box[1] == last[1] and box[3] == last[3] and box[0] <= last[2]:
                merged[-1] = (last[0], last[1], max(last[2], box[2]), last[3])
                continue
        merged.append(box)
    return merged


def solve(nodes, edges, loads, feeds):
    """Node voltages below the feeds, in volts, for currents drawn at the load nodes."""
    index = {node: k for k, node in enumerate(sorted(set(nodes) - feeds))}
    size = len(index)
    conductance = numpy.zeros((size, size))
    current = numpy.zeros(size)
    for a, b, ohms in edges:
        g = 1.0 / max(ohms, 1e-6)
        for p, q in ((a, b), (b, a)):
            if p in index:
                conductance[index[p], index[p]] += g
                if q in index:
                    conductance[index[p], index[q]] -= g
    # A node that reaches no feed would leave the system singular, so every
    # node leaks a negligible conductance to its feed.
    conductance += numpy.eye(size) * 1e-9
    for node, amps in loads.items():
        if node in index:
            current[index[node]] += amps
    drop = numpy.linalg.solve(conductance, current)
    return {node: drop[k] for node, k in index.items()}


def bank_column_drop(block, net_name, notch_x):
    """Worst drop at the register files of the short leg, with the M6 mesh and on the M7 straps alone.

    Each M7 strap is fed where the chip's M8 straps would cross it, every 40 um.
    A register file's current rises through its M5 macro grid into the M6
    straps over it, so it is drawn evenly at the M6 and M7 crossings over it.
    Vias and the M5 macro grid are left out, so only the two top layers' own
    resistance counts.
    """
    tech = block.getDataBase().getTech()
    vertical = straps(block, net_name, "M7", notch_x)
    horizontal = straps(block, net_name, "M6", notch_x)
    if not vertical or not horizontal:
        raise ValueError(f"{net_name} has {len(vertical)} M7 and {len(horizontal)} M6 straps in the short leg")
    sheet7 = sheet_resistance(tech, "M7")
    sheet6 = sheet_resistance(tech, "M6")
    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        watts = MACRO_WATTS.get(inst.getMaster().getName())
        if watts:
            bbox = inst.getBBox()
            macros.append(((bbox.xMin() / dbu, bbox.yMin() / dbu, bbox.xMax() / dbu, bbox.yMax() / dbu), watts / SUPPLY_VOLTS))
    if not macros:
        raise ValueError("no register file in the short leg")

    worst = {"mesh": (0.0, None), "alone": (0.0, None), "other": (0.0, None)}
    for phase in JUDGED_PHASES + OTHER_PHASES:
        nodes = set()
        feeds = set()
        m7_edges = []
        crossings = {}
        for i, (x0, y0, x1, y1) in enumerate(vertical):
            x = (x0 + x1) / 2
            points = {y for (hx0, hy0, hx1, hy1) in horizontal
                      for y in [(hy0 + hy1) / 2] if hx0 <= x <= hx1 and y0 <= y <= y1}
            for y in points:
                crossings.setdefault(y, []).append((x, (i, y)))
            feed_points = {float(y) for y in numpy.arange(phase, y1 + FEED_PITCH, FEED_PITCH) if y0 <= y <= y1}
            feeds |= {(i, y) for y in feed_points}
            along = sorted(points | feed_points)
            nodes |= {(i, y) for y in along}
            for a, b in zip(along, along[1:]):
                m7_edges.append(((i, a), (i, b), sheet7 * (b - a) / (x1 - x0)))
        m6_edges = []
        for (hx0, hy0, hx1, hy1) in horizontal:
            y = (hy0 + hy1) / 2
            row = sorted(crossings.get(y, []))
            for (xa, a), (xb, b) in zip(row, row[1:]):
                m6_edges.append((a, b, sheet6 * (xb - xa) / (hy1 - hy0)))

        loads = {}
        for (x0, y0, x1, y1), amps in macros:
            over = [(i, y) for (i, y) in nodes if x0 <= (vertical[i][0] + vertical[i][2]) / 2 <= x1 and y0 <= y <= y1]
            if not over:
                raise ValueError(f"no {net_name} strap crossing over the register file at {x0:.1f} {y0:.1f}")
            for node in over:
                loads[node] = loads.get(node, 0.0) + amps / len(over)

        cases = (("mesh", m7_edges + m6_edges), ("alone", m7_edges)) if phase in JUDGED_PHASES else (("other", m7_edges + m6_edges),)
        for case, edges in cases:
            drops = solve(nodes, edges, loads, feeds)
            node, volts = max(((node, drops.get(node, 0.0)) for node in loads), key=lambda item: item[1])
            if volts > worst[case][0]:
                worst[case] = (volts, node)

    volts, node = worst["mesh"]
    where = "none" if node is None else f"x {(vertical[node[0]][0] + vertical[node[0]][2]) / 2:.2f} y {node[1]:.2f} um"
    return {
        "mesh_mv": 1000 * volts,
        "mesh_pct": 100 * volts / SUPPLY_VOLTS,
        "alone_pct": 100 * worst["alone"][0] / SUPPLY_VOLTS,
        "other_pct": 100 * worst["other"][0] / SUPPLY_VOLTS,
        "where": where,
        "straps": len(vertical),
        "mesh": len(horizontal),
    }
