#!/usr/bin/env python3
# ============================================================================
# floors.py
# Resource floors of sfc_top from a synthesis and pack
# ============================================================================
"""Writes flow/floors.tsv from a synthesized netlist and a nextpnr log that holds
its device utilisation (a --pack-only log or the log of a full run), and the cells
of every unit instance from the separate netlists of flow/synth_units.sh.
pack_check.py reads the file back."""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOORS = ROOT / "flow" / "floors.tsv"

# Logic may move by this share between the floor run and a later build.
LOGIC_TOLERANCE = 0.03

# Every instance is synthesized in a process of its own, and an instance
# whose own source did not change keeps exactly its counts (REASONS below),
# so its logic is compared exactly like its memories.
INSTANCE_TOLERANCE = 0.0

# The separate netlists miss the optimization across unit boundaries, and the
# flattened one moves within LOGIC_TOLERANCE.
NETLIST_TOLERANCE = 0.10

REASONS = """\
Each unit instance is synthesized alone with the parameters of its instance,
and the logic between the units with the units as blackboxes. The syntheses
of commits 9127ba8, 7e349fd and 8cddf46 and of six copies of 8cddf46 with a
MAC port or a pool edited (a signal renamed, a reset value, the XOFF and XON
levels, the exception-log depth) gave every instance that was not edited the
same LUT4, CCU2C, LUT RAM, flip-flop and block RAM counts, so the instance
tolerance is 0 and a changed count means a changed unit. The sum of the
separate netlists exceeds the flattened netlist by 5.3 percent in LUT4, 2.2
percent in flip-flops and 0.2 percent in CCU2C at 8cddf46, because nothing is
optimized across a unit boundary there, and the flattened counts may move by
3 percent, so the two agree within 10 percent."""
CELL_TYPES = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")
EXACT_TYPES = ("TRELLIS_DPR16X4", "DP16KD")

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%\s*$")
TOTALS = ("TRELLIS_COMB", "TRELLIS_FF")
DEVICE = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO")

# Instances of the sequencer are one level further down
NESTED = {"u_core"}


class FloorError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def utilisation(text, required=DEVICE):
    """{resource: (used, available)} of the last utilisation table of a log."""
    blocks = text.split("Device utilisation:")
    if len(blocks) < 2:
        raise FloorError("the log has no device utilisation table")
    rows = {}
    for line in blocks[-1].splitlines()[1:]:
        match = LINE.match(line)
        if not match:
            break
        rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not rows:
        raise FloorError("the device utilisation table is empty")
    missing = [name for name in required if name not in rows]
    if missing:
        raise FloorError(f"the utilisation table lacks {', '.join(missing)}")
    return rows


def read_log(path, required=DEVICE):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FloorError(f"{path} is missing")
    text = path.read_text(errors="replace")
    if "Program finished normally" not in text:
        raise FloorError(f"{path} does not finish")
    return utilisation(text, required)


def unit_of(cell_name):
    parts = cell_name.split(".")
    depth = 2 if parts[0] in NESTED and len(parts) > 2 else 1
    return ".".join(parts[:depth])


def block_ram_by_unit(netlist_path, top="sfc_top"):
    path = pathlib.Path(netlist_path)
    if not path.is_file():
        raise FloorError(f"{path} is missing")
    try:
        modules = json.loads(path.read_text())["modules"]
        cells = modules[top]["cells"]
    except (ValueError, KeyError) as error:
        raise FloorError(f"{path} has no cells of {top} ({error})")
    counts = collections.Counter()
    for name, cell in cells.items():
        if cell.get("type") == "DP16KD":
            counts[unit_of(name)] += 1
    if not counts:
        raise FloorError(f"{path} holds no DP16KD")
    return dict(sorted(counts.items()))


def load_modules(netlist_path, top):
    path = pathlib.Path(netlist_path)
    if not path.is_file():
        raise FloorError(f"{path} is missing")
    try:
        modules = json.loads(path.read_text())["modules"]
        modules[top]["cells"]
    except (ValueError, KeyError) as error:
        raise FloorError(f"{path} has no cells of {top} ({error})")
    return modules


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", 0)
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def cells_of(netlist_path, top):
    """{cell type: count} of one netlist, its submodules included."""
    modules = load_modules(netlist_path, top)
    counts = dict.fromkeys(CELL_TYPES, 0)

    def walk(module_name):
        for cell in modules[module_name]["cells"].values():
            kind = cell.get("type")
            if kind in modules and not is_blackbox(modules[kind]):
                walk(kind)
            elif kind in counts:
                counts[kind] += 1

    walk(top)
    return counts


def cells_by_instance(index_path):
    """{instance: {cell type: count}} from the index of flow/synth_units.sh,
    which names the netlist of every unit instance and of the logic between
    them, the latter under the name of the top."""
    path = pathlib.Path(index_path)
    if not path.is_file():
        raise FloorError(f"{path} is missing")
    instances = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        if len(fields) != 3:
            raise FloorError(f"{path}:{number}: cannot read '{text}'")
        name, module, netlist = fields
        if name in instances:
            raise FloorError(f"{path}:{number}: {name} is listed twice")
        instances[name] = cells_of(path.parent / netlist, module)
    if len(instances) < 2:
        raise FloorError(f"{path} lists no unit instance")
    return dict(sorted(instances.items()))


def cell_totals(netlist_path, top="sfc_top"):
    """{cell type: count} of a flattened netlist."""
    counts = dict.fromkeys(CELL_TYPES, 0)
    for cell in load_modules(netlist_path, top)[top]["cells"].values():
        if cell.get("type") in counts:
            counts[cell["type"]] += 1
    return counts


# ----------------------------------------------------------------------------
# Floor file
# ----------------------------------------------------------------------------
def read_floors(path=FLOORS):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FloorError(f"{path} is missing")
    floors = {"unit": {}, "total": {}, "device": {}, "instance": {}, "tolerance": None,
              "instance_tolerance": None, "netlist_tolerance": None}
    tolerances = {"logic": "tolerance", "instance": "instance_tolerance", "netlists": "netlist_tolerance"}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith(("#", "kind\t")):
            continue
        fields = text.split("\t")
        if len(fields) != 3 or fields[0] not in ("unit", "total", "device", "tolerance") + CELL_TYPES:
            raise FloorError(f"{path}:{number}: cannot read '{text}'")
        kind, name, value = fields
        try:
            if kind == "tolerance" and name in tolerances:
                floors[tolerances[name]] = float(value)
            elif kind == "tolerance":
                raise FloorError(f"{path}:{number}: no tolerance is named '{name}'")
            elif kind in CELL_TYPES:
                floors["instance"].setdefault(name, dict.fromkeys(CELL_TYPES, 0))[kind] = int(value)
            else:
                floors[kind][name] = int(value)
        except ValueError:
            raise FloorError(f"{path}:{number}: '{value}' is not a number")
    if floors["tolerance"] is None or not floors["unit"] or not floors["total"]:
        raise FloorError(f"{path} lacks its tolerance, unit or total rows")
    for name in TOTALS:
        if name not in floors["total"]:
            raise FloorError(f"{path} has no total of {name}")
    if floors["instance"] and None in (floors["instance_tolerance"], floors["netlist_tolerance"]):
        raise FloorError(f"{path} has instance rows without their instance and netlists tolerances")
    return floors


def write_floors(units, used, source, path=FLOORS, instances=None):
    lines = [
        "# " + "=" * 76,
        "# floors.tsv",
        "# Resource floors of sfc_top, generated by tools/floors.py",
        "# " + "=" * 76,
        f"# Source: {source}",
        "# Regenerate with: make floors",
    ]
    if instances:
        lines += ["#"] + ["# " + line for line in REASONS.splitlines()]
    lines += [
        "kind\tname\tvalue",
        f"tolerance\tlogic\t{LOGIC_TOLERANCE}",
    ]
    if instances:
        lines.append(f"tolerance\tinstance\t{INSTANCE_TOLERANCE}")
        lines.append(f"tolerance\tnetlists\t{NETLIST_TOLERANCE}")
    lines += [f"unit\t{name}\t{count}" for name, count in units.items()]
    lines += [f"total\t{name}\t{used[name][0]}" for name in TOTALS]
    lines += [f"device\t{name}\t{used[name][1]}" for name in DEVICE]
    for name, counts in (instances or {}).items():
        lines += [f"{kind}\t{name}\t{counts[kind]}" for kind in CELL_TYPES]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def commit_name():
    try:
        result = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"],
                                capture_output=True, text=True, check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"


def main():
    parser = argparse.ArgumentParser(description="Write flow/floors.tsv from a build")
    parser.add_argument("netlist", help="synthesized sfc_top.json")
    parser.add_argument("log", help="nextpnr log with the device utilisation table")
    parser.add_argument("--units", help="instances.tsv of flow/synth_units.sh, for the cells of each instance")
    parser.add_argument("--out", default=str(FLOORS))
    parser.add_argument("--source", help="run named in the file (default: the checkout's commit)")
    args = parser.parse_args()
    try:
        units = block_ram_by_unit(args.netlist)
        used = read_log(args.log)
        instances = cells_by_instance(args.units) if args.units else None
    except FloorError as error:
        print(f"floors.py: {error}")
        return 1
    source = args.source or f"make floors on commit {commit_name()}"
    write_floors(units, used, source, args.out, instances)
    print(f"floors.py: {sum(units.values())} DP16KD in {len(units)} units, "
          f"{used['TRELLIS_COMB'][0]} TRELLIS_COMB, {used['TRELLIS_FF'][0]} TRELLIS_FF"
          + (f", cells of {len(instances)} instances" if instances else "") + f" -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
