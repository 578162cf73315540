#!/usr/bin/env python3
# ============================================================================
# pack_check.py
# Device resources of a packed design against the floors
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import floors as floor_file


def compare(used, units, floors):
    """Messages for every count that leaves its floor."""
    problems = []
    for name, (count, available) in sorted(used.items()):
        if count > available:
            problems.append(f"{name} needs {count}, the device has {available}")
    for name, expected in floors["device"].items():
        if used[name][1] != expected:
            problems.append(f"{name}: the device offers {used[name][1]}, the floors were taken "
                            f"on one with {expected} (another device or package)")

    # block RAM per unit, exact
    for name in sorted(set(units) | set(floors["unit"])):
        count, expected = units.get(name, 0), floors["unit"].get(name, 0)
        if count != expected:
            problems.append(f"DP16KD of {name}: {count}, floor {expected}")

    # logic totals, within the tolerance
    tolerance = floors["tolerance"]
    for name, expected in floors["total"].items():
        count = used[name][0]
        if abs(count - expected) > tolerance * expected:
            problems.append(f"{name}: {count}, floor {expected} "
                            f"({100.0 * (count - expected) / expected:+.1f} percent, "
                            f"{100 * tolerance:.0f} allowed)")
    return problems


def compare_instances(instances, flat, floors):
    """Messages for every instance whose cells leave their floors, and for a
    unit netlist that disagrees with the flattened one."""
    problems = []
    tolerance = floors["instance_tolerance"]
    for name in sorted(set(instances) | set(floors["instance"])):
        if name not in instances:
            problems.append(f"{name}: not in the unit netlists")
            continue
        if name not in floors["instance"]:
            problems.append(f"{name}: in the unit netlists without a floor")
            continue
        for kind in floor_file.CELL_TYPES:
            count, expected = instances[name][kind], floors["instance"][name][kind]
            if kind in floor_file.EXACT_TYPES:
                if count != expected:
                    problems.append(f"{name}: {kind} {count}, floor {expected} (exact)")
            elif abs(count - expected) > tolerance * expected:
                change = 100.0 * (count - expected) / expected if expected else 100.0
                problems.append(f"{name}: {kind} {count}, floor {expected} "
                                f"({change:+.1f} percent, {100 * tolerance:g} allowed)")

    # The separate netlists against the flattened one. Memories must agree exactly.
    margin = floors["netlist_tolerance"]
    for kind in floor_file.CELL_TYPES:
        count = sum(counts[kind] for counts in instances.values())
        if kind in floor_file.EXACT_TYPES:
            if count != flat[kind]:
                problems.append(f"unit netlists hold {count} {kind}, the synthesized netlist {flat[kind]}")
        elif abs(count - flat[kind]) > margin * flat[kind]:
            problems.append(f"unit netlists hold {count} {kind}, the synthesized netlist {flat[kind]} "
                            f"(more than {100 * margin:.0f} percent apart)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=(
        "Exit status 0 when every resource fits the device and block RAM per unit, the LUT "
        "and flip-flop totals and the cells of every unit instance match flow/floors.tsv, 2 "
        "when one does not, and 1 when an input is missing or cannot be read."))
    parser.add_argument("log", help="nextpnr log of a --pack-only or full run")
    parser.add_argument("netlist", nargs="?", help="synthesized netlist (JSON) that the log packed")
    parser.add_argument("--units", help="instances.tsv of flow/synth_units.sh, needed when the floors hold instances")
    parser.add_argument("--floors", default=str(floor_file.FLOORS))
    parser.add_argument("--device-only", action="store_true",
                        help="compare with the device's counts alone, for a block other than sfc_top")
    args = parser.parse_args()
    if not args.netlist and not args.device_only:
        parser.error("the netlist is needed to compare with the floors")

    text = pathlib.Path(args.log).read_text(errors="replace") if pathlib.Path(args.log).is_file() else ""
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        print("\n".join(errors[:5]))
        return 1
    try:
        used = floor_file.read_log(args.log, required=() if args.device_only else floor_file.DEVICE)
        if not args.device_only:
            units = floor_file.block_ram_by_unit(args.netlist)
            floors = floor_file.read_floors(args.floors)
            instances = None
            if floors["instance"] and not args.units:
                raise floor_file.FloorError("the floors hold unit instances, so the index of the unit "
                                            "netlists (--units) must be given")
            if args.units:
                if not floors["instance"]:
                    raise floor_file.FloorError(f"{args.floors} holds no instance rows for {args.units}")
                instances = floor_file.cells_by_instance(args.units)
                flat = floor_file.cell_totals(args.netlist)
    except floor_file.FloorError as error:
        print(f"pack_check.py: {error}")
        return 1

    for name, (count, available) in sorted(used.items()):
        if count:
            print(f"{name:<14} {count:>6} of {available:>6}")
    if args.device_only:
        problems = [f"{name} needs {count}, the device has {available}"
                    for name, (count, available) in sorted(used.items()) if count > available]
        for problem in problems:
            print(f"pack_check.py: {problem}")
        print("pack_check.py: device counts only, no floors compared")
        return 2 if problems else 0
    print("DP16KD by unit: " + ", ".join(f"{name} {count}" for name, count in units.items()))
    problems = compare(used, units, floors)
    if instances:
        print(f"{'instance':<32}" + "".join(f"{kind:>16}" for kind in floor_file.CELL_TYPES))
        for name, counts in instances.items():
            print(f"{name:<32}" + "".join(f"{counts[kind]:>16}" for kind in floor_file.CELL_TYPES))
        problems += compare_instances(instances, flat, floors)
    for problem in problems:
        print(f"pack_check.py: {problem}")
    if not problems:
        print(f"pack_check.py: {len(units)} units, {len(floors['total'])} totals"
              + (f" and {len(instances)} instances" if instances else "") + " at their floors")
    return 2 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
