#!/usr/bin/env python3
# ============================================================================
# ooc_paths.py
# Return-counter cones and worst paths of the pool alone
# ============================================================================

import json
import pathlib
import re
import sys

COUNTERS = ("returned", "verdict_drops", "verdict_exceptions", "timeouts", "late_answers",
            "log_lost")
RETURN_COUNT = "mem_count"
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
RAM_READ = {"TRELLIS_DPR16X4": lambda pin: pin.startswith("RAD")}
KNOWN = COMBINATIONAL | set(RAM_READ) | {"TRELLIS_FF", "DP16KD"}
CELL_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")


def fail(text):
    print(f"ooc_paths.py: {text}")
    sys.exit(1)


def read_json(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Cones of the counter registers in the synthesized netlist
# ----------------------------------------------------------------------------
# Every input pin of a counter flip-flop is followed back through LUTs, carry
# cells and distributed RAM read addresses to the flip-flops that launch it.
# The deepest path from a return FIFO count, in cells, is reported.
def counter_cones(netlist_path):
    netlist = read_json(netlist_path)
    module = netlist.get("modules", {}).get("sfc_pool")
    if module is None:
        fail(f"no module sfc_pool in {netlist_path}")
    unknown = sorted({cell["type"] for cell in module["cells"].values()} - KNOWN)
    if unknown:
        fail(f"cell types with no rule: {', '.join(unknown)}")

    register_of = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                register_of.setdefault(bit, set()).add(name)

    driver = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = cell

    rows = []
    for counter in COUNTERS:
        flops = [cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF" and
                 counter in register_of.get(cell["connections"]["Q"][0], set())]
        if len(flops) != 32:
            fail(f"counter {counter} has {len(flops)} flip-flops, 32 expected")
        depth = {}
        reach = -1
        stack = []
        for flop in flops:
            for pin in ("CE", "DI", "LSR", "M"):
                for bit in flop["connections"].get(pin, []):
                    if isinstance(bit, int):
                        stack.append((bit, 0))
        while stack:
            bit, level = stack.pop()
            cell = driver.get(bit)
            if cell is None:
                continue
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                if any(RETURN_COUNT in name for name in register_of.get(cell["connections"]["Q"][0], ())):
                    reach = max(reach, level)
                continue
            if kind == "DP16KD":
                continue
            if kind in COMBINATIONAL:
                pins = [pin for pin, d in cell["port_directions"].items() if d == "input"]
            else:
                pins = [pin for pin, d in cell["port_directions"].items()
                        if d == "input" and RAM_READ[kind](pin)]
            key = id(cell)
            if depth.get(key, -1) >= level + 1:
                continue
            depth[key] = level + 1
            for pin in pins:
                for source in cell["connections"][pin]:
                    if isinstance(source, int):
                        stack.append((source, level + 1))
        rows.append((counter, len(depth), reach))
    return rows


# ----------------------------------------------------------------------------
# Worst path of each seed from the nextpnr report
# ----------------------------------------------------------------------------
def register_name(cell):
    return CELL_SUFFIX.sub("", cell)


def seed_row(folder, seed):
    log = folder / f"pnr{seed}.log"
    if not log.is_file() or "Program finished normally" not in log.read_text():
        return None, f"seed {seed} did not finish"
    report = read_json(folder / f"report{seed}.json")
    figures = report.get("fmax", {}).get("clk")
    paths = [path for path in report.get("critical_paths", [])
             if path.get("from") == "posedge clk" and path.get("to") == "posedge clk"]
    if figures is None or not paths:
        return None, f"report{seed}.json holds no clk figures or path"
    steps = paths[0]["path"]
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    levels = sum(1 for step in steps if step["type"] == "logic")
    row = (seed, figures["achieved"], total, levels, 100 * routing / total,
           register_name(steps[0]["from"]["cell"]),
           f"{register_name(steps[-1]['to']['cell'])}.{steps[-1]['to']['port']}")
    if figures["achieved"] < figures["constraint"]:
        return row, f"seed {seed} misses {figures['constraint']:.2f} MHz"
    return row, None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_paths.py FOLDER SEED...")
    folder = pathlib.Path(sys.argv[1])
    problems = []

    print(f"counter             cone cells  {RETURN_COUNT} levels")
    for counter, cells, reach in counter_cones(folder / "sfc_pool.json"):
        print(f"{counter:<18}  {cells:10d}  {reach if reach >= 0 else 'not in cone':>16}")
        if reach >= 0:
            problems.append(f"{RETURN_COUNT} reaches {counter} through {reach} cells")

    print("seed  MHz     path ns  levels  routing  start -> end")
    for seed in sys.argv[2:]:
        row, problem = seed_row(folder, seed)
        if row is not None:
            print(f"{row[0]:<4}  {row[1]:6.2f}  {row[2]:7.2f}  {row[3]:6d}  {row[4]:5.0f} %  "
                  f"{row[5]} -> {row[6]}")
        if problem:
            problems.append(problem)

    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
