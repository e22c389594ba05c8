#!/usr/bin/env python3
"""Copy the hand-off views of both levels into build/handoff/LEVEL/ and list them with their sources."""

import hashlib
import shutil
import sys
from pathlib import Path

HANDOFF = Path("build/handoff")
CORNERS = ["SS", "TT", "FF"]

# kind: (level, source file, stage that makes it, files that it must not be older than)
VIEWS = {
    "gds": [
        ("fft_lane", "build/fft_lane/final.gds", "fft_lane.gds", ["build/fft_lane/final.def"]),
        ("fft_top", "build/fft_top/final.gds", "fft_top.gds", ["build/fft_top/final.def"]),
    ],
    "lef": [
        ("fft_lane", "build/fft_lane/views/fft_lane.lef", "fft_lane.routed_views", ["build/fft_lane/final.odb"]),
    ],
    "lib": [
        ("fft_lane", f"build/fft_lane/views/fft_lane_{corner}.lib", "fft_lane.routed_views",
         ["build/fft_lane/final.odb", f"build/fft_lane/final.{corner}.spef"]) for corner in CORNERS
    ],
    "netlist": [
        ("fft_lane", "build/fft_lane/final.v", "fft_lane.final", []),
        ("fft_top", "build/fft_top/final.v", "fft_top.final", []),
    ],
    "spef": [
        (level, f"build/{level}/final.{corner}.spef", f"{level}.final", [])
        for level in ("fft_lane", "fft_top") for corner in CORNERS
    ],
    "sdc": [
        ("fft_top", "constraints/fft_top/func.sdc", "committed", []),
        ("fft_top", "constraints/fft_top/shift.sdc", "committed", []),
        ("fft_top", "constraints/fft_top/common.sdc", "committed", []),
        ("fft_lane", "constraints/fft_lane/views.sdc", "committed", []),
    ],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_manifest(path):
    entries = {}
    if path.is_file():
        for line in path.read_text().splitlines()[1:]:
            words = line.split("\t")
            if len(words) != 4:
                raise ValueError(f"unreadable line in {path}: {line!r}")
            entries[words[0]] = words
    return entries


def main(kinds):
    unknown = [kind for kind in kinds if kind not in VIEWS]
    if not kinds or unknown:
        sys.exit(f"usage: handoff.py {{{','.join(VIEWS)}}} ...; unknown: {' '.join(unknown)}")

    problems = []
    copied = {}
    for kind in kinds:
        for level, source, stage, inputs in VIEWS[kind]:
            source = Path(source)
            if not source.is_file():
                problems.append(f"{source} is missing (made by {stage})")
                continue
            missing = [name for name in inputs if not Path(name).is_file()]
            stale = [name for name in inputs if name not in missing and Path(name).stat().st_mtime > source.stat().st_mtime]
            if missing or stale:
                problems.append(f"{source} cannot be from {stage}: " + " ".join(
                    [f"{name} is missing" for name in missing] + [f"{name} is newer" for name in stale]))
                continue
            target = HANDOFF / level / source.name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
            copied.setdefault(level, []).append([target.name, kind, stage, sha256(target)])
            print(f"{kind:8} {level:9} {target}")

    for level, rows in copied.items():
        manifest = HANDOFF / level / "manifest.tsv"
        entries = read_manifest(manifest)
        for row in rows:
            entries[row[0]] = row
        lines = ["file\tview\tsource stage\tsha256"] + ["\t".join(entries[name]) for name in sorted(entries)]
        manifest.write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("handoff: FAIL")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
