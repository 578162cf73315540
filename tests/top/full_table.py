#!/usr/bin/env python3
# ============================================================================
# full_table.py
# Rate, backlog and PAUSE table of the full-length runs
# ============================================================================

import argparse
import glob
import os
import re
import sys

PATTERNS = {
    "carried": re.compile(r"^offered, carried (\d+)/(\d+) us of port 0 wire, (\d+)/(\d+) us of port 1"),
    "flight": re.compile(r"^in flight\s+egress (\d): \d+ at \d+ us, ([\d.]+) after the middle of the window, "
                         r"([\d.]+) at its end, most (\d+)"),
    "port": re.compile(r"^port (\d)\s+in ([\d.]+)% of line rate, out ([\d.]+)%, PAUSE from DUT (\d+) xoff / (\d+) xon"),
    "during": re.compile(r"^\s+XOFF PAUSE frames during traffic: (\d+)"),
    "frames": re.compile(r"^frames out\s+(\d+) of (\d+) expected"),
    "verdict": re.compile(r"^(PASS|FAIL) (\S+)"),
}


class LogError(Exception):
    pass


def read_log(path):
    found = {"flight": {}, "port": {}, "during": []}
    with open(path) as log:
        for line in log:
            for key, pattern in PATTERNS.items():
                match = pattern.match(line)
                if not match:
                    continue
                if key == "flight":
                    found["flight"][int(match[1])] = (float(match[2]), float(match[3]), int(match[4]))
                elif key == "port":
                    found["port"][int(match[1])] = (float(match[3]), int(match[4]), int(match[5]))
                elif key == "during":
                    found["during"].append(int(match[1]))
                else:
                    found[key] = match

    # every section must be there, or the run is not judged
    missing = [key for key in ("carried", "frames", "verdict") if key not in found]
    missing += ["in flight %d" % q for q in (0, 1) if q not in found["flight"]]
    missing += ["port %d" % p for p in (0, 1) if p not in found["port"]]
    if len(found["during"]) != 2:
        missing.append("XOFF during traffic")
    if missing:
        raise LogError("%s: no %s line" % (path, ", ".join(missing)))
    return found


def row(path):
    found = read_log(path)
    name, view = os.path.basename(path).split(".")[:2]
    offered0, carried0, offered1, carried1 = (int(found["carried"][i]) for i in range(1, 5))
    share = ["%.1f" % (100.0 * carried / offered) if offered else "-"
             for offered, carried in ((offered0, carried0), (offered1, carried1))]
    growth = ["%+.1f" % (found["flight"][q][1] - found["flight"][q][0]) for q in (0, 1)]
    most = ["%d" % found["flight"][q][2] for q in (0, 1)]
    out = ["%.1f" % found["port"][p][0] for p in (0, 1)]
    pauses = ["%d/%d" % found["port"][p][1:] for p in (0, 1)]
    return [name.replace("top_full_", ""), view,
            "%s of %s" % (found["frames"][1], found["frames"][2]),
            " / ".join(share), " / ".join(out), " / ".join(growth), " / ".join(most),
            " / ".join(str(n) for n in found["during"]), " / ".join(pauses), found["verdict"][1].lower()]


def main():
    parser = argparse.ArgumentParser(description="rate, backlog and PAUSE table of the full-length runs")
    parser.add_argument("folders", nargs="+", help="folders of run_top.py output")
    args = parser.parse_args()

    logs = sorted(path for folder in args.folders for path in glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        print("full_table.py: no logs in %s" % " ".join(args.folders))
        return 1

    header = ["Case", "View", "Frames out", "Carried, %", "Out, % of line", "Backlog growth",
              "Most in flight", "XOFF in traffic", "PAUSE xoff/xon", "Result"]
    try:
        rows = [row(path) for path in logs]
    except LogError as error:
        print("full_table.py: %s" % error)
        return 1

    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)

    failed = [r[0] for r in rows if r[-1] != "pass"]
    if failed:
        print("full_table.py: %d of %d runs failed: %s" % (len(failed), len(rows), ", ".join(failed)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
