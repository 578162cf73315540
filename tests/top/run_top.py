#!/usr/bin/env python3
# ============================================================================
# run_top.py
# Runs top-level cases in both views and compares traces
# ============================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_case(binary, case, out_dir, view, coverage, seed, timeout):
    name = os.path.splitext(os.path.basename(case))[0]
    log = os.path.join(out_dir, "%s.%s.log" % (name, view))
    trace = os.path.join(out_dir, "%s.%s.trace" % (name, view))
    command = [binary, "--case", case, "+core_trace=" + trace,
               "--egress-prefix", os.path.join(out_dir, "%s.%s." % (name, view))]
    if coverage:
        command += ["--coverage", os.path.join(out_dir, "%s.%s.cov" % (name, view))]
    if seed:
        command += ["--seed", str(seed)]
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = -1
        with open(log, "a") as out:
            out.write("\nwall-clock limit of %d s reached\n" % timeout)
    text = open(log).read()
    passed = code == 0 and "\nPASS " in text
    return name, view, passed, time.time() - start, log, trace


def compare_traces(a, b):
    if not os.path.exists(a) or not os.path.exists(b):
        return False, "trace missing"
    with open(a) as fa, open(b) as fb:
        number = 0
        for line_a, line_b in zip(fa, fb):
            number += 1
            if line_a != line_b:
                return False, "first difference at line %d: %s / %s" % (number, line_a.strip(), line_b.strip())
        rest_a, rest_b = fa.read(), fb.read()
    if rest_a or rest_b:
        return False, "lengths differ after %d lines" % number
    if number == 0:
        return False, "traces are empty"
    return True, "%d cycles identical" % number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder holding <view>/sfc_tb")
    parser.add_argument("--views", default="model,ecp5")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    views = args.views.split(",")
    passed = failed = 0
    if not args.cases:
        print("no cases given")
        print("0 passed, 1 failed")
        return 1
    binaries = {v: os.path.join(args.build, v, "sfc_tb") for v in views}
    for view, binary in binaries.items():
        if not os.access(binary, os.X_OK):
            print("FAIL build of view %s missing: %s" % (view, binary))
            print("0 passed, 1 failed")
            return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, binaries[v], c, args.out, v, args.coverage, args.seed, args.timeout)
                   for c in args.cases for v in views]
        for future in concurrent.futures.as_completed(futures):
            name, view, ok, seconds, log, trace = future.result()
            results[(name, view)] = (ok, trace)
            print("%s %-34s %-6s %6.1f s  %s" % ("PASS" if ok else "FAIL", name, view, seconds, log), flush=True)
            if ok:
                passed += 1
            else:
                failed += 1
                with open(log) as f:
                    lines = [l for l in f.read().splitlines() if l.startswith("ERROR") or "Error" in l]
                for l in lines[:5]:
                    print("     " + l)

    # each comparison of the two views' cycle traces counts as a test of its own
    if args.compare and len(views) == 2:
        for case in args.cases:
            name = os.path.splitext(os.path.basename(case))[0]
            a = results.get((name, views[0]), (False, ""))[1]
            b = results.get((name, views[1]), (False, ""))[1]
            ok, text = compare_traces(a, b)
            print("%s %-34s trace  %s" % ("PASS" if ok else "FAIL", name, text))
            if ok:
                passed += 1
            else:
                failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
