#!/usr/bin/env python3
"""Register stages from every residue checker's result register to fault_code.

Registers named after an RTL mismatch register are followed forward to the
class port registers, and every register that feeds one of them through logic
counts as a checked result at cycle 0. The lane is counted to its flt_class
port register and the top from the lane's flt_class pins on, and the two add.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

LIMIT = 6

CLASS_NAMES = [
    "interface words",
    "lane adders",
    "roundings",
    "lane multipliers",
    "lane memory words",
    "top adders",
    "top memory words",
    "CFAR",
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]


class CheckError(Exception):
    pass


def liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    stamps = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
              "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in stamps.items():
            path = os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}")
            if not os.path.exists(path):
                raise CheckError(f"liberty file {path} is missing")
            files.append(path)
    return files


def netlist_json(netlist, top, black_boxes, work):
    if not os.path.exists(netlist):
        raise CheckError(f"netlist {netlist} is missing")
    for path in black_boxes:
        if not os.path.exists(path):
            raise CheckError(f"black-box source {path} is missing")

    # Cells and macros as black boxes, so that only their pin directions are read
    script = "".join(f"read_liberty -lib {path}; " for path in liberty_files())
    script += "".join(f"read_verilog -lib {path}; " for path in black_boxes)
    script += f"read_verilog {netlist}; hierarchy -top {top}; flatten; "
    output = os.path.join(work, f"{top}.json")
    script += f"write_json {output}"
    log = os.path.join(work, f"{top}_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"Yosys could not read {netlist}, see {log}")
    with open(output) as handle:
        return json.load(handle)["modules"][top]


class Netlist:
    def __init__(self, module, name):
        self.name = name
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sinks = defaultdict(list)

        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"{name}: cell {cell_name} of type {cell['type']} has no known pins")
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckError(f"{name}: pin {pin} of {cell_name} has no direction")
                if directions[pin] == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.sinks[bit].append((cell_name, pin))

        for port_name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "output" and isinstance(bit, int):
                    self.sinks[bit].append((None, f"{port_name}[{index}]"))

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if SEQUENTIAL.match(cell_type):
            return "register"
        if CLOCK_GATE.match(cell_type) or not CELL.search(cell_type):
            return "boundary"
        return "logic"

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                bits.extend(bit for bit in pin_bits if isinstance(bit, int))
        return bits

    def fanout(self, bits):
        """Registers and output port bits reached from bits through logic only."""
        registers = set()
        ports = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, pin in self.sinks.get(bit, []):
                if cell_name is None:
                    ports.add(pin)
                    continue
                kind = self.kind(cell_name)
                if kind == "register":
                    if pin == "D":
                        registers.add(cell_name)
                elif kind == "logic":
                    stack.extend(self.outputs(cell_name))
        return registers, ports

    def registers_behind(self, bits):
        """Registers that drive bits through logic only."""
        if not hasattr(self, "drivers"):
            self.drivers = {}
            for name, cell in self.cells.items():
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for bit in pin_bits:
                            if isinstance(bit, int):
                                self.drivers[bit] = name
        registers = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            kind = self.kind(driver)
            if kind == "register":
                registers.add(driver)
            elif kind == "logic":
                for pin, pin_bits in self.cells[driver]["connections"].items():
                    if self.cells[driver]["port_directions"][pin] == "input":
                        stack.extend(pin_bits)
        return registers

    def fanin_registers(self, cell_name):
        return self.registers_behind(self.cells[cell_name]["connections"]["D"])

    def port_registers(self, port_name):
        """The registers that drive each bit of an output port through logic only."""
        if port_name not in self.ports:
            raise CheckError(f"{self.name}: no port {port_name}")
        return {index: self.registers_behind([bit])
                for index, bit in enumerate(self.ports[port_name]["bits"])}


def stages_to_endpoints(netlist, starts, endpoints):
    """Longest count of registers from each start register to each endpoint, both ends included."""
    successors = {}
    stack = list(starts)
    while stack:
        name = stack.pop()
        if name in successors:
            continue
        if name in endpoints:
            successors[name] = set()
            continue
        registers, _ = netlist.fanout(netlist.outputs(name))
        successors[name] = registers
        stack.extend(registers)

    # Counters and status registers loop on themselves, so keep only the registers that reach an endpoint
    predecessors = defaultdict(set)
    for name, registers in successors.items():
        for successor in registers:
            predecessors[successor].add(name)
    useful = set()
    stack = [name for name in successors if name in endpoints]
    while stack:
        name = stack.pop()
        if name in useful:
            continue
        useful.add(name)
        stack.extend(predecessors[name])
    for name in successors:
        successors[name] = successors[name] & useful

    # Longest path, refusing a loop on the way to an endpoint
    memo = {}
    active = set()

    def longest(name):
        if name in memo:
            return memo[name]
        if name not in useful:
            return {}
        if name in endpoints:
            memo[name] = {endpoints[name]: 1}
            return memo[name]
        if name in active:
            raise CheckError(f"{netlist.name}: register loop through {name} on a fault path")
        active.add(name)
        best = {}
        for successor in successors[name]:
            for target, count in longest(successor).items():
                best[target] = max(best.get(target, 0), count + 1)
        active.discard(name)
        memo[name] = best
        return best

    sys.setrecursionlimit(100000)
    return {name: longest(name) for name in starts}


def clean(name):
    return name.lstrip("\\").split("$")[0]


def check_lane(netlist):
    endpoints = {}
    for index, registers in netlist.port_registers("flt_class").items():
        for name in registers:
            endpoints[name] = index
    if not endpoints:
        raise CheckError("fft_lane: no register drives flt_class")

    mismatches = [name for name in netlist.cells
                  if netlist.kind(name) == "register" and "mismatch" in clean(name)]
    counts = stages_to_endpoints(netlist, mismatches, endpoints)
    return result_counts(netlist, counts)


def result_counts(netlist, counts):
    """Worst count per class, where the mismatch register is stage 1 after its result registers."""
    worst = {}
    checkers = defaultdict(lambda: [0, set()])
    for mismatch, targets in counts.items():
        if not targets:
            raise CheckError(f"{netlist.name}: {clean(mismatch)} reaches no class register")
        results = netlist.fanin_registers(mismatch) - {mismatch}
        if not results:
            raise CheckError(f"{netlist.name}: no result register feeds {clean(mismatch)}")
        for target, count in targets.items():
            checkers[target][0] += 1
            checkers[target][1] |= results
            if count > worst.get(target, (0, ""))[0]:
                worst[target] = (count, clean(mismatch))
    return worst, checkers


def check_top(netlist):
    endpoints = {}
    for index, registers in netlist.port_registers("fault_code").items():
        for name in registers:
            endpoints[name] = index
    if not endpoints:
        raise CheckError("fft_top: no register drives fault_code")

    mismatches = [name for name in netlist.cells
                  if netlist.kind(name) == "register" and "mismatch" in clean(name)]
    counts = stages_to_endpoints(netlist, mismatches, endpoints)
    top_worst, top_checkers = result_counts(netlist, counts)

    # From each lane's flt_class pins, through the channel register
    lanes = [name for name, cell in netlist.cells.items() if cell["type"] == "fft_lane"]
    if len(lanes) != 4:
        raise CheckError(f"fft_top: {len(lanes)} fft_lane instances, 4 expected")
    crossing = {}
    for lane in lanes:
        for index, bit in enumerate(netlist.cells[lane]["connections"]["flt_class"]):
            if not isinstance(bit, int):
                raise CheckError(f"fft_top: {lane} flt_class[{index}] is not connected")
            first, _ = netlist.fanout([bit])
            reached = stages_to_endpoints(netlist, first, endpoints)
            if not any(reached.values()):
                raise CheckError(f"fft_top: {lane} flt_class[{index}] reaches no fault_code register")
            for start in first:
                for target, count in reached[start].items():
                    key = (index, target)
                    crossing[key] = max(crossing.get(key, 0), count)
    return top_worst, top_checkers, crossing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", default="build/fft_lane/synth.v")
    parser.add_argument("--top", default="build/fft_top/synth.v")
    parser.add_argument("--work", default="build/checks/fault_path")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        macros = [f"rtl/macros/{name}.v" for name in MACROS]
        lane = Netlist(netlist_json(arguments.lane, "fft_lane", macros, arguments.work), "fft_lane")
        lane_worst, lane_checkers = check_lane(lane)

        top = Netlist(netlist_json(arguments.top, "fft_top", macros + [arguments.lane], arguments.work),
                      "fft_top")
        top_worst, top_checkers, crossing = check_top(top)
    except CheckError as error:
        print(f"fault_path: FAIL: {error}")
        return 1

    # Lane classes end at the lane port and continue at the top
    rows = []
    for lane_class, (lane_count, lane_source) in sorted(lane_worst.items()):
        targets = [(target, count) for (index, target), count in crossing.items() if index == lane_class]
        if not targets:
            rows.append((lane_class, "lane", lane_checkers[lane_class], None, lane_source, "no path to fault_code"))
            continue
        for target, count in targets:
            rows.append((target, "lane", lane_checkers[lane_class], lane_count + count, lane_source,
                         f"{lane_count} in fft_lane to flt_class[{lane_class}], {count} in fft_top"))
    for target, (count, source) in sorted(top_worst.items()):
        rows.append((target, "top", top_checkers[target], count, source, "in fft_top"))

    failed = False
    print(f"{'bit':>3}  {'class':<18} {'level':<5} {'mismatch':>8} {'results':>7} {'stages':>6}  worst path")
    for target, level, (mismatches, results), count, source, detail in sorted(rows, key=lambda row: row[:2]):
        shown = "none" if count is None else str(count)
        print(f"{target:>3}  {CLASS_NAMES[target]:<18} {level:<5} {mismatches:>8} {len(results):>7} {shown:>6}  "
              f"{source} ({detail})")
        if count is None or count > LIMIT:
            failed = True

    covered = {row[0] for row in rows if row[3] is not None}
    for bit in range(len(CLASS_NAMES)):
        if bit not in covered:
            print(f"fault_code[{bit}] ({CLASS_NAMES[bit]}) is reached by no checker")
            failed = True

    print(f"fault_path: {'FAIL' if failed else 'PASS'} (limit {LIMIT} register stages)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
