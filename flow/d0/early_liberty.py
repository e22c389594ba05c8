#!/usr/bin/env python3
"""Copies of Liberty files whose input pins take the low end of their capacitance ranges.

OpenSTA times the late analysis with each pin's largest capacitance and the early one with its
smallest, and write_timing_model writes the late arcs. A block's view written on these copies
carries early arcs, for the corner where the top's hold binds."""

import argparse
import gzip
import re
from pathlib import Path

RANGE = re.compile(r"(\b(rise|fall)_capacitance_range\s*\(\s*)([\d.eE+-]+)(\s*,\s*)([\d.eE+-]+)(\s*\))")


def early(text):
    pins = text.split("pin (")
    out = [pins[0]]
    for pin in pins[1:]:
        lows = {match.group(2): match.group(3) for match in RANGE.finditer(pin)}
        pin = RANGE.sub(lambda m: f"{m.group(1)}{m.group(3)}{m.group(4)}{m.group(3)}{m.group(6)}", pin)
        for edge, low in lows.items():
            pin = re.sub(rf"(\b{edge}_capacitance\s*:\s*)[\d.eE+-]+", rf"\g<1>{low}", pin, count=1)
        if lows:
            pin = re.sub(r"(\n\s*capacitance\s*:\s*)[\d.eE+-]+", rf"\g<1>{min(lows.values(), key=float)}", pin, count=1)
        out.append(pin)
    return "pin (".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libraries:
        path = Path(name)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        copied = early(text)
        if copied == text and "capacitance_range" in text:
            raise SystemExit(f"early_liberty: no range changed in {path}")
        target = out / (path.name[:-3] if path.suffix == ".gz" else path.name)
        target.write_text(copied)
        print(f"{target}: {len(RANGE.findall(text))} capacitance ranges set to their low end")


if __name__ == "__main__":
    main()
