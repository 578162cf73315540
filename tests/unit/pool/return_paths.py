#!/usr/bin/env python3
# ============================================================================
# return_paths.py
# Pool return-counter paths of routed whole-design seeds
# ============================================================================

import json
import pathlib
import re
import sys

COUNTERS = ("returned", "verdict_drops", "verdict_exceptions", "timeouts", "late_answers",
            "log_lost")
ENDPOINT = re.compile(r"u_core\.g_pool\[(\d)\]\.u_pool\.(\w+)")


def short(name):
    return name.replace("u_core.", "").replace(".u_pool.", ".")


# ----------------------------------------------------------------------------
# One seed
# ----------------------------------------------------------------------------
# The input is the --json result of tools/setup_paths.py. Its clk_core list
# holds the worst endpoints only, so a counter that is not in it has at least
# the slack of the last one listed.
def seed_rows(path):
    try:
        result = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    if result.get("status") == "error":
        return None, f"{path}: setup_paths.py ended with an error"
    paths = result.get("paths", {}).get("clk_core")
    figures = [row for row in result.get("agreement", []) if row.get("clock") == "clk_core"]
    if not paths or not figures or figures[0].get("nextpnr_fmax_mhz") is None:
        return None, f"{path}: no clk_core paths or Fmax"

    worst = paths[0]
    row = {"fmax": figures[0]["nextpnr_fmax_mhz"], "listed": len(paths),
           "worst": f"{short(worst['endpoint_name'])} from {short(worst['launch_name'])}",
           "worst_slack": worst["slack_ns"], "counter": None, "last_slack": paths[-1]["slack_ns"]}
    for rank, entry in enumerate(paths, 1):
        match = ENDPOINT.match(entry["endpoint_name"])
        if match and match.group(2) in COUNTERS:
            row["counter"] = {
                "rank": rank, "slack": entry["slack_ns"], "delay": entry["delay_ns"],
                "levels": entry["levels"],
                "routing": 100 * entry["routing_ns"] / entry["delay_ns"],
                "endpoint": short(entry["endpoint_name"]), "launch": short(entry["launch_name"])}
            break
    return row, None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: return_paths.py SETUP_JSON...")
    problems = []
    print(f"{'seed':<28} {'MHz':>6}  {'slack':>6}  {'delay':>6}  {'levels':>6}  {'routing':>7}  "
          f"{'rank':>4}  path")
    for path in sys.argv[1:]:
        row, problem = seed_rows(path)
        name = pathlib.Path(path).stem
        if problem:
            problems.append(problem)
            continue
        counter = row["counter"]
        if counter:
            print(f"{name:<28} {row['fmax']:6.2f}  {counter['slack']:6.3f}  {counter['delay']:6.2f}  "
                  f"{counter['levels']:6d}  {counter['routing']:5.0f} %  {counter['rank']:4d}  "
                  f"{counter['endpoint']} from {counter['launch']}")
        else:
            print(f"{name:<28} {row['fmax']:6.2f}  {'>' + format(row['last_slack'], '.3f'):>6}  "
                  f"{'':6}  {'':6}  {'':7}  {'':>4}  no return counter among the "
                  f"{row['listed']} worst endpoints")
        if not counter or counter["rank"] != 1:
            print(f"{'':<28} worst clk_core endpoint, slack {row['worst_slack']:.3f} ns: "
                  f"{row['worst']}")

    for problem in problems:
        print(f"FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
