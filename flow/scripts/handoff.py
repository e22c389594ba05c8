#!/usr/bin/env python3
"""Copy the hand-off views of one revision into build/handoff/REVISION/LEVEL/ and list them with their sources."""

import fcntl
import hashlib
import shutil
import sys
from pathlib import Path

HANDOFF = Path("build/handoff")
CORNERS = ["SS", "TT", "FF"]
KINDS = ["gds", "lef", "lib", "netlist", "spef", "sdc"]

# Build folder of each level, whose name is also the prefix of its make targets
REVISIONS = {
    "A0": {"fft_lane": "build/fft_lane", "fft_top": "build/fft_top"},
    "B0": {"fft_lane": "build/fft_lane_b0", "fft_top": "build/fft_top_b0"},
    "C0": {"fft_lane": "build/fft_lane_c0", "fft_top": "build/fft_top_c0"},
    "D0": {"fft_lane": "build/fft_lane_d0", "fft_top": "build/fft_top_d0"},
}


def views(revision):
    """kind: [(level, source file, make target, files that it must not be older than, note)]"""
    lane = REVISIONS[revision]["fft_lane"]
    top = REVISIONS[revision]["fft_top"]
    lane_target = Path(lane).name
    top_target = Path(top).name
    copy_note = "copy of the SS extraction, because the kit has one set of extraction rules"
    sdc_note = {
        "A0": "",
        "B0": "the A0 file, because the ECOs change no constraint",
        "C0": "the A0 file, because C0 keeps A0's ports, clocks and budgets",
        "D0": "the A0 file, because D0 keeps A0's ports, clocks and budgets",
    }[revision]
    early_note = "early arcs, timed on cell copies at the low end of each input's capacitance range, for hold"
    lib_note = {"D0": {"FF": early_note}}.get(revision, {})

    return {
        "gds": [
            ("fft_lane", f"{lane}/final.gds", f"{lane_target}.gds", [f"{lane}/final.def"], ""),
            ("fft_top", f"{top}/final.gds", f"{top_target}.gds", [f"{top}/final.def", f"{lane}/final.gds"],
             "the lane's stream merged in"),
        ],
        "lef": [
            ("fft_lane", f"{lane}/views/fft_lane.lef", f"{lane_target}.routed_views", [f"{lane}/final.odb"], ""),
        ],
        "lib": [
            ("fft_lane", f"{lane}/views/fft_lane_{corner}.lib", f"{lane_target}.routed_views",
             [f"{lane}/final.odb", f"{lane}/final.{corner}.spef"], lib_note.get(corner, ""))
            for corner in CORNERS
        ],
        "netlist": [
            ("fft_lane", f"{lane}/final.v", f"{lane_target}.final", [], ""),
            ("fft_top", f"{top}/final.v", f"{top_target}.final", [], ""),
        ],
        "spef": [
            (level, f"{folder}/final.{corner}.spef", f"{Path(folder).name}.final", [],
             "" if corner == "SS" else copy_note)
            for level, folder in REVISIONS[revision].items() for corner in CORNERS
        ],
        "sdc": [
            ("fft_top", "constraints/fft_top/func.sdc", "committed", [], sdc_note),
            ("fft_top", "constraints/fft_top/shift.sdc", "committed", [], sdc_note),
            ("fft_top", "constraints/fft_top/common.sdc", "committed", [], sdc_note),
            ("fft_lane", "constraints/fft_lane/views.sdc", "committed", [], sdc_note),
        ],
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check(source, make_target, inputs):
    if not source.is_file():
        return f"{source} is missing (made by {make_target})"
    missing = [name for name in inputs if not Path(name).is_file()]
    stale = [name for name in inputs if name not in missing and Path(name).stat().st_mtime > source.stat().st_mtime]
    if missing or stale:
        return f"{source} cannot be from {make_target}: " + " ".join(
            [f"{name} is missing" for name in missing] + [f"{name} is newer" for name in stale])
    return None


def read_manifest(path):
    entries = {}
    if path.is_file():
        for line in path.read_text().splitlines()[1:]:
            words = line.split("\t")
            if len(words) != 5:
                raise ValueError(f"unreadable line in {path}: {line!r}")
            entries[words[0]] = words
    return entries


def update_manifest(folder, copied, dropped):
    manifest = folder / "manifest.tsv"
    entries = read_manifest(manifest)
    for name in dropped:
        entries.pop(name, None)
    for row in copied:
        entries[row[0]] = row
    lines = ["file\tview\tmake target\tsha256\tnote"] + ["\t".join(entries[name]) for name in sorted(entries)]
    manifest.write_text("\n".join(lines) + "\n")


def main(arguments):
    revision, kinds = (arguments[0], arguments[1:]) if arguments else ("", [])
    unknown = [kind for kind in kinds if kind not in KINDS]
    if revision not in REVISIONS or not kinds or unknown:
        sys.exit(f"usage: handoff.py {{{','.join(REVISIONS)}}} {{{','.join(KINDS)}}} ...")

    table = views(revision)
    problems = []
    copied = {}
    dropped = {}
    for kind in kinds:
        for level, source, make_target, inputs, note in table[kind]:
            source = Path(source)
            folder = HANDOFF / revision / level
            target = folder / source.name.replace("final", level, 1)
            problem = check(source, make_target, inputs)

            # A view that fails its check also leaves the hand-off, so that no earlier copy stands in for it.
            if problem:
                problems.append(problem)
                target.unlink(missing_ok=True)
                dropped.setdefault(folder, []).append(target.name)
                continue

            folder.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
            copied.setdefault(folder, []).append([target.name, kind, make_target, sha256(target), note])
            print(f"{kind:8} {target}")

    # Per-kind targets share a manifest and may run in parallel under make -j.
    HANDOFF.mkdir(parents=True, exist_ok=True)
    with open(HANDOFF / ".manifest.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        for folder in sorted(set(copied) | set(dropped)):
            if folder.is_dir():
                update_manifest(folder, copied.get(folder, []), dropped.get(folder, []))

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"handoff {revision}: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
