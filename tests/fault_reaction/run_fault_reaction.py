#!/usr/bin/env python3
"""Fault reaction of every checker class on the RTL and the final netlists of each revision."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(REPO, "tests/fault_reaction/fault_reaction_tb.sv")
MACRO_MODELS = os.path.join(REPO, "tests/fault_reaction/regfile_models.v")
CONFIGS = ["rtl-a0", "rtl-b0", "netlist-a0", "netlist-b0"]
# Revisions C0 and D0 run only when named.
OTHER_CONFIGS = ["rtl-c0", "netlist-c0", "rtl-d0", "netlist-d0"]
DESIGNS = {"a0": "designs/fft_top.json", "b0": "designs/fft_top_b0.json", "c0": "designs/fft_top_c0.json",
           "d0": "designs/fft_top_d0.json"}
NETLISTS = {
    "a0": ("build/fft_lane/final.v", "build/fft_top/final.v"),
    "b0": ("build/fft_lane_b0/final.v", "build/fft_top_b0/final.v"),
    "c0": ("build/fft_lane_c0/final.v", "build/fft_top_c0/final.v"),
    "d0": ("build/fft_lane_d0/final.v", "build/fft_top_d0/final.v"),
}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]

# Registers that mark cycle 0, by their RTL names.
# Synthesis names each lane armed flag after one of the inject ports that it
# drives, so the name below is that alias. The RTL run checks that each alias
# equals armed of its class in every cycle.
LANE_ARMED = [
    "armed[0]",
    "u_bf1.g_adder_register.g_check[0].u_check_difference.inject",
    "u_bf1.g_round_check[0].u_check_difference.inject",
    "u_power.g_square_check[0].u_check.inject",
    "u_bf1.g_memory.u_delay.inject",
]
TOP_ARMED = [f"u_fault_collector.armed[{group}]" for group in range(4)]
TOP_CHECKERS = [
    "g_capture[0].u_capture.u_check", "g_capture[1].u_capture.u_check",
    "g_capture[2].u_capture.u_check", "g_capture[3].u_capture.u_check",
    "u_power_sum.u_check_pair_low", "u_power_sum.u_check_pair_high",
    "u_power_sum.u_check_total", "u_integration.u_check_adder",
    "u_integration.u_check_read", "u_cfar_window.u_check_read",
    "u_detection_fifo.u_check_read",
    "u_cfar_window.u_check_lead", "u_cfar_window.u_check_trail",
    "u_cfar_threshold.u_check_noise", "u_cfar_threshold.u_check_product",
]
TOP_INJECTED = [f"{name}.injected" for name in TOP_CHECKERS]
CFAR_ARRIVE = "u_cfar_window.arrive"


class CheckError(Exception):
    pass


def rtl_sources(revision):
    with open(os.path.join(REPO, DESIGNS[revision])) as handle:
        files = json.load(handle)["files"]
    sources = [os.path.join(REPO, path) for path in files]
    sources += sorted(os.path.join(REPO, "rtl/macros", name) for name in os.listdir(os.path.join(REPO, "rtl/macros"))
                      if name.endswith(".v"))
    for path in sources:
        if not os.path.exists(path):
            hint = {"b0": " (make eco-rtl writes the B0 RTL)", "c0": " (make c0-rtl writes the C0 RTL)",
                    "d0": " (make d0-rtl writes the D0 RTL)"}.get(revision, "")
            raise CheckError(f"{path} is missing{hint}")
    return sources


def rtl_events():
    lines = ["`define RTL_EVENTS"]
    for lane in range(4):
        for fault_class, name in enumerate(LANE_ARMED):
            lines.append(f"assign lane_armed_raw[{5 * lane + fault_class}] = dut.u_lane{lane}.{name};")
            lines.append(f"assign lane_armed_rtl[{5 * lane + fault_class}] = dut.u_lane{lane}.armed[{fault_class}];")
            lines.append(f"assign lane_checked_rtl[{5 * lane + fault_class}] = dut.u_lane{lane}.checked_any[{fault_class}];")
    for group, name in enumerate(TOP_ARMED):
        lines.append(f"assign top_armed_raw[{group}] = dut.{name};")
    for index, name in enumerate(TOP_INJECTED):
        lines.append(f"assign top_injected_raw[{index}] = dut.{name};")
    lines.append(f"assign cfar_arrive_raw = dut.{CFAR_ARRIVE};")
    return lines


# A register keeps its RTL name with a suffix such as $_SDFF_PP0_, and SDFHx1 drives only QN
def flop_instance(netlist_text, netlist, name):
    pattern = re.compile(r"^\s*(\S+)\s+\\" + re.escape(name) + r"(\$\S*)\s", re.MULTILINE)
    found = [(cell, name + suffix) for cell, suffix in pattern.findall(netlist_text)
             if re.match(r"(SDFH|DFFH)", cell)]
    if len(found) != 1:
        raise CheckError(f"{netlist}: {len(found)} registers named {name}, 1 expected")
    return found[0][1]


def netlist_events(lane_text, lane_netlist, top_text, top_netlist):
    lines = []
    for fault_class, name in enumerate(LANE_ARMED):
        instance = flop_instance(lane_text, lane_netlist, name)
        for lane in range(4):
            lines.append(f"assign lane_armed_raw[{5 * lane + fault_class}] = dut.u_lane{lane}.\\{instance} .QN;")
    for group, name in enumerate(TOP_ARMED):
        instance = flop_instance(top_text, top_netlist, name)
        lines.append(f"assign top_armed_raw[{group}] = dut.\\{instance} .QN;")
    for index, name in enumerate(TOP_INJECTED):
        instance = flop_instance(top_text, top_netlist, name)
        lines.append(f"assign top_injected_raw[{index}] = dut.\\{instance} .QN;")
    instance = flop_instance(top_text, top_netlist, CFAR_ARRIVE)
    lines.append(f"assign cfar_arrive_raw = dut.\\{instance} .QN;")
    return lines


def kit_model(models, group):
    matches = sorted(name for name in os.listdir(models) if name.startswith(f"asap7sc7p5t_{group}_RVT_TT_"))
    if len(matches) != 1:
        raise CheckError(f"no single {group} cell model in {models}")
    return os.path.join(models, matches[0])


def netlist_sources(lane_netlist, top_netlist, work):
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(models):
        raise CheckError(f"no cell models in {models}")

    # Every flop starts at 0 instead of X, because an X in the butterfly feedback
    # loops never leaves a four-state gate-level simulation. The copy comes first,
    # since the first definition of each primitive wins.
    with open(kit_model(models, "SEQ")) as handle:
        text = handle.read()
    flop = re.compile(r"(primitive altos_dff \(q, v, clk, d, xcr\);\n\toutput q;\n\treg q;\n\tinput v, clk, d, xcr;\n)")
    text, count = flop.subn(r"\1\tinitial q = 1'b0;\n", text)
    if count == 0:
        raise CheckError("the flop primitive altos_dff is not in the kit's sequential models")
    sequential = os.path.join(work, "sequential_cells_cleared.v")
    with open(sequential, "w") as handle:
        handle.write(text)
    sources = [sequential] + [kit_model(models, group) for group in CELL_GROUPS]
    sources += [os.path.join(models, "empty.v"), MACRO_MODELS]

    # The kit has Verilog models for RVT only, and every Vt flavour behaves the same
    texts = []
    for level, netlist in (("lane", lane_netlist), ("top", top_netlist)):
        if not os.path.exists(netlist):
            raise CheckError(f"netlist {netlist} is missing")
        with open(netlist) as handle:
            text = handle.read()
        texts.append(text)
        copy = os.path.join(work, f"{level}_rvt.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_(L|SL)([ (])", r"_ASAP7_75t_R\2", text))
        sources.append(copy)
    return sources, netlist_events(texts[0], lane_netlist, texts[1], top_netlist)


def run(config, args):
    level, revision = config.split("-")
    work = os.path.join(args.work, config)
    os.makedirs(work, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    if level == "rtl":
        sources = rtl_sources(revision)
        events = rtl_events()
        print(f"fault_reaction {config}: RTL of {DESIGNS[revision]}")
    else:
        lane_netlist = args.lane_netlist or os.path.join(REPO, NETLISTS[revision][0])
        top_netlist = args.top_netlist or os.path.join(REPO, NETLISTS[revision][1])
        sources, events = netlist_sources(lane_netlist, top_netlist, work)
        print(f"fault_reaction {config}: lane {lane_netlist}")
        print(f"fault_reaction {config}: top {top_netlist}")
    with open(os.path.join(work, "fault_reaction_events.svh"), "w") as handle:
        handle.write(f"// Generated by tests/fault_reaction/run_fault_reaction.py for {config}\n")
        handle.write("\n".join(events) + "\n")

    # Compile and run
    start = time.time()
    image = os.path.join(work, "fault_reaction.vvp")
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "fault_reaction_tb", "-I", work]
                                + sources + [BENCH], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(os.path.join(work, "compile.log")) as log:
            print("".join(log.readlines()[-20:]), end="")
        raise CheckError("Icarus could not compile the design and bench")
    compiled = time.time()

    plusargs = [f"+bound={args.bound}", f"+targets={args.targets}"] + (["+product"] if args.product else [])
    try:
        with open(os.path.join(work, "run.log"), "w") as log:
            result = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {args.timeout} s")
    with open(os.path.join(work, "run.log")) as log:
        output = [line.rstrip("\n") for line in log if "$finish called" not in line]
    for line in output:
        print(line)
    print(f"fault_reaction {config}: {compiled - start:.0f} s to compile, {time.time() - compiled:.0f} s to run")
    if result.returncode != 0:
        raise CheckError(f"vvp stopped with status {result.returncode}")
    verdicts = [line for line in output if line.startswith("FAULT REACTION PASS") or line.startswith("FAULT REACTION FAIL")]
    if len(verdicts) != 1 or not verdicts[0].startswith("FAULT REACTION PASS"):
        raise CheckError("the bench did not pass")
    summary = [line for line in output if line.startswith("fault reaction:") and "detections" in line]
    return summary[0].split(", ", 1)[1] if summary else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="*", default=CONFIGS, help="any of " + ", ".join(CONFIGS + OTHER_CONFIGS))
    parser.add_argument("--bound", type=int, default=6, help="core cycles allowed from cycle 0 to fault_code")
    parser.add_argument("--targets", default="1f", help="hex mask of lanes 0 to 3 and the top (bit 4)")
    parser.add_argument("--product", action="store_true", help="also inject into the CFAR product checker")
    parser.add_argument("--lane-netlist", help="lane netlist instead of the revision's final.v")
    parser.add_argument("--top-netlist", help="top netlist instead of the revision's final.v")
    parser.add_argument("--work", default=os.path.join(REPO, "build/checks/fault_reaction"))
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one simulation")
    args = parser.parse_args()

    failed = []
    detections = {}
    for config in args.configs:
        if config not in CONFIGS + OTHER_CONFIGS:
            parser.error(f"unknown configuration {config}")
    netlist_configs = [config for config in args.configs if config.startswith("netlist")]
    if (args.lane_netlist or args.top_netlist) and len(netlist_configs) != 1:
        parser.error("--lane-netlist and --top-netlist need exactly one netlist configuration")

    # A netlist must give the detections of its RTL on the same stimulus, or the
    # simulation has lost data on the way, for example in a race between clocks.
    for config in args.configs:
        try:
            detections[config] = run(config, args)
            rtl = "rtl-" + config.split("-")[1]
            if config.startswith("netlist") and rtl in detections:
                if detections[config] != detections[rtl]:
                    raise CheckError(f"{detections[config]} against {detections[rtl]} on the RTL")
                print(f"fault_reaction {config}: {detections[config]}, as on the RTL")
            elif config.startswith("netlist"):
                print(f"fault_reaction {config}: detections not compared, {rtl} was not run")
            print(f"fault_reaction {config}: PASS")
        except CheckError as error:
            print(f"fault_reaction {config}: FAIL, {error}")
            failed.append(config)
    if failed:
        print("fault_reaction: FAIL in " + ", ".join(failed))
        return 1
    print("fault_reaction: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
