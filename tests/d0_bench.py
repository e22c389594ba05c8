#!/usr/bin/env python3
"""Runs of tb/fft_top_tb.sv on one revision's RTL or netlists, each expected to pass or to fail."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/fft_top_tb.sv"
MACRO_MODELS = "rtl/macros"
NETLIST_MACRO_MODELS = "tests/fault_reaction/regfile_models.v"
SEQUENTIAL_CELLS = "tests/d0_bench_cells.v"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "fft_top_tb",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


class CheckError(Exception):
    pass


def rtl_sources(design):
    with open(os.path.join(REPO, design)) as handle:
        files = json.load(handle)["files"]
    models = sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(os.path.join(REPO, MACRO_MODELS))
                    if name.endswith(".v"))
    sources = files + models
    missing = [path for path in sources if not os.path.exists(os.path.join(REPO, path))]
    if missing:
        raise CheckError(f"{missing[0]} is missing ({len(missing)} files of {design})")
    return sources


def kit_model(models, group):
    matches = sorted(name for name in os.listdir(models) if name.startswith(f"asap7sc7p5t_{group}_RVT_TT_"))
    if len(matches) != 1:
        raise CheckError(f"no single {group} cell model in {models}")
    return os.path.join(models, matches[0])


# The kit's combinational cell models, our sequential cells, and the register files of
# tests/fault_reaction. LVT and SLVT cells take the RVT models, which behave the same. Verilator is
# two-state and starts every flop and word at 0, so no X from an uninitialized memory can enter the
# butterfly feedback loops. A sequential cell that the netlists use and SEQUENTIAL_CELLS lacks stops
# the build.
def netlist_sources(lane_netlist, top_netlist, work):
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(models):
        raise CheckError(f"no cell models in {models}")
    sources = [SEQUENTIAL_CELLS] + [kit_model(models, group) for group in CELL_GROUPS]
    sources += [os.path.join(models, "empty.v"), NETLIST_MACRO_MODELS]
    for level, netlist in (("lane", lane_netlist), ("top", top_netlist)):
        if not os.path.exists(netlist):
            raise CheckError(f"netlist {netlist} is missing")
        with open(netlist) as handle:
            text = handle.read()
        copy = os.path.join(work, f"{level}_rvt.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_(L|SL)([ (])", r"_ASAP7_75t_R\2", text))
        sources.append(copy)
    return sources


def compile_bench(args, work):
    log = os.path.join(work, "compile.log")
    if args.lane_netlist:
        sources = netlist_sources(args.lane_netlist, args.top_netlist, work)
        flags = ["-Wno-SPECIFYIGN"]
    else:
        sources = rtl_sources(args.design)
        flags = ["-GBF_WIDTH=%d" % args.width, "-DDUT_BF_WIDTH_OVERRIDE"] if args.width != 17 else []
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    program = os.path.join(work, "obj", "bench")
    if os.path.exists(program):
        os.remove(program)
    command = ["verilator", *VERILATOR_FLAGS, *flags, "-j", str(args.jobs), "--Mdir", os.path.join(work, "obj"),
               "-o", "bench", *sources, BENCH]
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(f"cd {shlex.quote(REPO)} && {shlex.join(command)}\n")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(program):
        with open(log) as handle:
            errors = [line for line in handle if line.startswith("%Error")]
        raise CheckError(f"the bench does not build: {(errors or ['see ' + log])[0].strip()}")
    print(f"d0_bench: built in {time.time() - start:.0f} s, {log}")
    return [program]


# A run passes when its last bench verdict is BENCH PASS and nothing else stopped it. A missing
# vector file or another error of the simulator is no verdict, so it fails a run that must fail too.
def judge(output, code, timed_out):
    failure = next((line for line in output if line.startswith("BENCH FAIL")), None)
    assertion = next((line for line in output if "Assertion failed" in line), None)
    error = next((line for line in output if line.startswith("%Error") and "Assertion failed" not in line), None)
    if timed_out:
        return "no verdict", "time-out"
    if failure and re.search(r": missing \S+", failure):
        return "no verdict", failure
    if failure:
        return "BENCH FAIL", failure
    if assertion:
        return "assertion", assertion
    if error:
        return "no verdict", error
    verdicts = [line for line in output if line.startswith("BENCH PASS")]
    if verdicts and code == 0:
        return "pass", verdicts[-1]
    return "no verdict", f"exit status {code}, no BENCH PASS"


def run_one(program, plusargs, args, work, name):
    log = os.path.join(work, f"run.{name}.log")
    command = [*program, *shlex.split(plusargs), f"+period_ns={args.period}"]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {shlex.quote(REPO)} && {shlex.join(command)}\n")
    start = time.time()
    timed_out = False
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            timed_out, code = True, None
    seconds = time.time() - start
    with open(log) as handle:
        output = [line.rstrip("\n") for line in handle]
    verdict, line = judge(output, code, timed_out)
    return verdict, line, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="plusargs of each run, one quoted argument a run")
    parser.add_argument("--design", default="designs/fft_top_d0.json", help="design JSON whose files are the RTL")
    parser.add_argument("--lane-netlist", help="lane netlist, for a gate-level run")
    parser.add_argument("--top-netlist", help="top netlist, for a gate-level run")
    parser.add_argument("--width", type=int, default=17, help="BF_WIDTH of the bench and of the RTL")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: every run must stop on BENCH FAIL or on an assertion of the design")
    parser.add_argument("--work", default=os.path.join(REPO, "build/checks/d0_bench"))
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side, and Verilator's build jobs")
    parser.add_argument("--period", default="0.943", help="clk period in ns")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()
    if bool(args.lane_netlist) != bool(args.top_netlist):
        parser.error("a gate-level run needs --lane-netlist and --top-netlist")
    if args.lane_netlist and args.width != 17:
        parser.error("the netlists have the width they were synthesized with")
    if args.lane_netlist:
        args.lane_netlist = os.path.join(REPO, args.lane_netlist)
        args.top_netlist = os.path.join(REPO, args.top_netlist)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    what = f"netlists {args.lane_netlist} and {args.top_netlist}" if args.lane_netlist else f"RTL of {args.design}"
    print(f"d0_bench: {what}, BF_WIDTH {args.width}, every run expected to {args.expect}")
    try:
        program = compile_bench(args, work)
    except CheckError as error:
        print(f"d0_bench: FAIL, {error}")
        return 1

    names = [re.sub(r"[^\w.,=+-]", "_", ",".join(word.lstrip("+") for word in shlex.split(plusargs)))
             for plusargs in args.runs]
    results = {}
    processes = []
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        for name, plusargs in zip(names, args.runs):
            processes.append((name, pool.submit(run_one, program, plusargs, args, work, name)))
        for name, future in processes:
            results[name] = future.result()

    wrong = []
    for name, (verdict, line, seconds) in results.items():
        expected = verdict == "pass" if args.expect == "pass" else verdict in ("BENCH FAIL", "assertion")
        print(f"d0_bench: {name}: {verdict} in {seconds:.1f} s, {'as expected' if expected else 'NOT AS EXPECTED'}")
        if verdict != "pass":
            print(f"d0_bench:   {line.strip()}")
        if not expected:
            wrong.append(name)
    if wrong:
        print(f"d0_bench: FAIL, {len(wrong)} of {len(results)} runs did not {args.expect}: {', '.join(wrong)}")
        return 1
    print(f"d0_bench: PASS, {len(results)} of {len(results)} runs {'passed' if args.expect == 'pass' else 'failed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
