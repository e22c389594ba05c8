#!/usr/bin/env python3
"""Counts the inverters next to the flops of a mapped netlist: those driven by a flop output and those
driving a flop's D, with what the first kind drives."""

import argparse
import collections
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    flop_outputs = set()
    flop_inputs = set()
    inverters = []
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if re.match(r"(DFF|SDF)", cell):
            flop_outputs.add(pins.get("QN") or pins.get("Q"))
            flop_inputs.add(pins.get("D"))
        elif cell.startswith("INV"):
            inverters.append((pins.get("A"), pins.get("Y")))
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append(cell)
    after_flop = [(a, y) for a, y in inverters if a in flop_outputs]
    before_flop = [(a, y) for a, y in inverters if y in flop_inputs]
    flop_to_flop = [(a, y) for a, y in after_flop if y in flop_inputs]
    fanout = collections.Counter(min(len(loads[y]), 5) for _, y in after_flop)
    print(f"inverters {len(inverters)}")
    print(f"driven by a flop output {len(after_flop)}")
    print(f"driving a flop D {len(before_flop)}")
    print(f"between two flops with nothing else {len(flop_to_flop)}")
    print("fanout of those driven by a flop: " + ", ".join(f"{'5+' if k == 5 else k}: {v}" for k, v in sorted(fanout.items())))


if __name__ == "__main__":
    main()
