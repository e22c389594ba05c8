"""Cell counts of a mapped netlist."""

import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", re.M)
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    text = Path(sys.argv[1]).read_text()
    kinds = collections.Counter()
    flavours = collections.Counter()
    macros = collections.Counter()
    buffers = 0
    taps = 0
    for cell_type, _ in INSTANCE.findall(text):
        if cell_type in KEYWORDS:
            continue
        match = CELL.match(cell_type)
        if match and match.group(1).startswith("TAPCELL"):
            taps += 1
        elif match:
            base = match.group(1)
            flavours[FLAVOUR[match.group(2)]] += 1
            kinds["flop" if re.match(r"(DFF|SDF)", base) else "clock gate" if base.startswith("ICG") else "tie" if base.startswith("TIE") else "logic"] += 1
            buffers += base.startswith(("BUF", "HB"))
        elif cell_type.startswith("fakeregfile"):
            macros[cell_type] += 1
    total = sum(flavours.values())
    print(f"cells {total} (flops {kinds['flop']}, clock gates {kinds['clock gate']}, ties {kinds['tie']}, buffers {buffers})")
    print("Vt " + ", ".join(f"{name} {flavours[name]} ({flavours[name] / total:.1%})" for name in ("LVT", "RVT", "SLVT")))
    print("macros " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) + (f", taps {taps}" if taps else ""))


if __name__ == "__main__":
    main()
