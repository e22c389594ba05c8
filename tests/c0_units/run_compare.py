#!/usr/bin/env python3
"""Runs a C0 lane unit against its B0 module, cycle for cycle, in Verilator.

The B0 lane sources are copied with every module and package renamed NAME_b0, so that the bench
tests/c0_units/UNIT_tb.sv can instantiate both versions side by side.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def listed(files_f):
    lines = Path(files_f).read_text().splitlines()
    return [Path(line.strip()) for line in lines if line.strip() and not line.lstrip().startswith(("#", "//"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="+", help="bench names under tests/c0_units, without _tb.sv")
    parser.add_argument("--b0", default="build/eco/rtl_b0", help="B0 RTL copy")
    parser.add_argument("--c0", default="build/c0/rtl", help="C0 RTL copy")
    parser.add_argument("--work", default="build/checks/c0_units")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    b0_files = listed(ROOT / args.b0 / "lane/files.f")
    c0_files = listed(ROOT / args.c0 / "lane/files.f")
    declared = set()
    for path in b0_files:
        declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", (ROOT / path).read_text(), re.M))
    if not declared:
        sys.exit("no B0 modules found")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    failed = []
    for unit in args.units:
        work = ROOT / args.work / unit
        shutil.rmtree(work, ignore_errors=True)
        (work / "b0").mkdir(parents=True)
        renamed = []
        for path in b0_files:
            target = work / "b0" / path.name
            target.write_text(pattern.sub(lambda match: match.group(1) + "_b0", (ROOT / path).read_text()))
            if path.name != "fft_lane.sv":
                renamed.append(str(target))
        bench = ROOT / "tests/c0_units" / f"{unit}_tb.sv"
        build = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", f"{unit}_tb", "-Mdir", str(work / "obj"), "-o", "sim",
            *renamed, *[str(ROOT / path) for path in c0_files if path.name != "fft_lane.sv"], str(bench),
        ]
        log = work / "build.log"
        with open(log, "w") as handle:
            result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        if result.returncode != 0:
            print(f"{unit}: build failed, see {log.relative_to(ROOT)}")
            failed.append(unit)
            continue
        run = subprocess.run([str(work / "obj/sim"), f"+seed={args.seed}", f"+verilator+seed+{args.seed}"],
                             capture_output=True, text=True, cwd=ROOT, timeout=600)
        (work / "run.log").write_text(run.stdout + run.stderr)
        # Verilator prints its own summary after $finish, so the verdict is the last COMPARE line.
        verdicts = [line for line in run.stdout.splitlines() if line.startswith("COMPARE ")]
        last = verdicts[-1] if verdicts else ""
        verdict = run.returncode == 0 and last.startswith("COMPARE PASS") and "%Error" not in run.stdout + run.stderr
        print(f"{unit}: {last if last else 'no COMPARE line'}")
        if not verdict:
            failed.append(unit)

    print(f"{len(args.units) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
