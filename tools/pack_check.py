#!/usr/bin/env python3
# ============================================================================
# pack_check.py
# Device resources of a packed design
# ============================================================================

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%\s*$")


def utilisation(text):
    """(resource, used, available) rows of the last utilisation table."""
    blocks = text.split("Device utilisation:")
    if len(blocks) < 2:
        return None
    rows = []
    for line in blocks[-1].splitlines()[1:]:
        match = LINE.match(line)
        if not match:
            break
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=(
        "Exit status 0 when nextpnr finished and every resource of its utilisation table fits "
        "the device, 2 when one does not fit, and 1 when the log is missing or unfinished."))
    parser.add_argument("log", help="nextpnr log of a --pack-only or full run")
    args = parser.parse_args()

    path = pathlib.Path(args.log)
    if not path.is_file():
        print(f"pack_check.py: {path} is missing")
        return 1
    text = path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        print("\n".join(errors[:5]))
        return 1
    if "Program finished normally" not in text:
        print(f"pack_check.py: {path} does not finish")
        return 1
    rows = utilisation(text)
    if not rows:
        print(f"pack_check.py: {path} has no device utilisation table")
        return 1

    over = [(name, used, available) for name, used, available in rows if used > available]
    for name, used, available in rows:
        if used:
            print(f"{name:<14} {used:>6} of {available:>6}")
    for name, used, available in over:
        print(f"pack_check.py: {name} needs {used}, the device has {available}")
    return 2 if over else 0


if __name__ == "__main__":
    sys.exit(main())
