#!/usr/bin/env python3
# ============================================================================
# host_soak.py
# Release soak and injection campaign, simulated board
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import time

import support

from sfc_host import bringup, pcap  # noqa: E402

CONFIG = support.CASES / "host_soak.cfg"
LENGTH = 1_000_000
INTERVAL = 100_000
FLAP = (1, 400_000)
BOARD_OPTIONS = ["--poll-steps", "1024"]
WALL_LIMIT = 5400
SOAK_TIMEOUT = 3600
CAMPAIGN_TIMEOUT = 4800

# Every run of the campaign: F and P rows once a device, E and D rows once a
# device and reorder point, E2 on points 0 to 2 and E3 on point 3
RUNS = 2 * (2 + 4 + 3 + 1 + 4 * 5) + 2 * 8

# Captures of 180 frames a port, each flow of the port and a frame of no flow
# in turn, at every size, spaced for 80 percent of line rate. One file lasts
# about 1 ms, longer than the soak's dwell between feeds.
FRAMES_PER_FILE = 180
SIZES = (64, 128, 256, 512, 1024, 1518)
LOAD = 0.8


def captures(folder):
    flows = support.load_named(CONFIG).flows
    paths = []
    for port in (0, 1):
        own = [flow for flow in flows if flow.port == port]
        stranger = {"type": "tcp", "src": f"10.{port}.9.9:7", "dst": "10.9.9.8:9"}
        choices = own + [stranger]
        frames = []
        stamp = 0
        for number in range(FRAMES_PER_FILE):
            size = SIZES[number // len(choices) % len(SIZES)]
            frames.append((stamp, bringup.flow_frame(choices[number % len(choices)], number, size)))
            stamp += round((size + 20) * 8 / LOAD)
        path = folder / f"soak{port}.pcap"
        pcap.write(str(path), frames)
        paths.append(path)
    return paths


def start_board(name, port, folder):
    folder.mkdir(parents=True, exist_ok=True)
    board = support.Board(name, options=BOARD_OPTIONS, wall_limit=WALL_LIMIT, port=port, folder=folder)
    transport = support.module("transport").SimTransport("127.0.0.1", board.port)
    session = support.module("session").Session(transport)
    try:
        support.wait_ready(session)
    finally:
        session.close()
    board.release_control()
    return board


def kit(board, arguments, log_path, timeout):
    """One command of the kit's command line against the board, its output kept."""
    started = time.monotonic()
    try:
        result = support.run_cli(["--sim", board.address, *arguments], timeout=timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output, status = output + f"\ntime-out after {timeout} s\n", "time-out"
    log_path.write_text(output)
    return status, output, time.monotonic() - started


def stop(board):
    board.take_control()
    board.stop()


# ----------------------------------------------------------------------------
# Soak
# ----------------------------------------------------------------------------
def soak(folder, port):
    paths = captures(folder)
    board = start_board("soak", port, folder / "soak_board")
    try:
        arguments = ["soak", str(CONFIG), "--length", str(LENGTH), "--interval", str(INTERVAL),
                     "--pcap", *map(str, paths), "--flap", *map(str, FLAP), "--out", str(folder / "soak")]
        status, output, seconds = kit(board, arguments, folder / "soak.log", SOAK_TIMEOUT)
    finally:
        stop(board)
    problems = [] if status == 0 else [f"soak exit status {status}"]
    lines = [f"soak: exit status {status} after {seconds:.0f} s"]

    audit_path = folder / "soak" / "audit.txt"
    if not audit_path.exists():
        return problems + ["no audit.txt"], lines
    audit = audit_path.read_text()
    values = {name: int(value) for name, value in re.findall(r"\b([A-Z_0-9.]+)=(\d+)", audit)}
    intervals = [line for line in output.splitlines() if re.match(r"\s*\d+\.\d+ s taken0=", line)]
    terms = [line.strip() for line in audit.splitlines() if re.match(r"\s+A\d", line)]
    seconds_run = float(intervals[-1].split()[0]) if intervals else 0.0
    lines.append(f"soak: {seconds_run * 50e6:,.0f} clk_core cycles of traffic, {len(intervals)} interval reads, "
                 f"{sum(term.endswith(' ok') for term in terms)} of {len(terms)} audit terms ok")
    lines += ["  " + term for term in terms]

    # the run must have carried what the release soak asks for
    wanted = {"no-flow drops of port 0": values.get("NO_FLOW_DROPS0", 0),
              "no-flow drops of port 1": values.get("NO_FLOW_DROPS1", 0),
              "rule drops (RELEASED_SKIPS)": values.get("RELEASED_SKIPS", 0),
              "frames sent on port 1": values.get("FRAMES_SENT1", 0)}
    for what, count in wanted.items():
        lines.append(f"  {what}: {count}")
        if not count:
            problems.append(f"no {what}")
    if seconds_run * 50e6 < LENGTH:
        problems.append(f"the traffic ran {seconds_run * 50e6:,.0f} cycles, short of {LENGTH:,}")
    if not re.search(r"flush or link event at [\d.]+ s port1:link_down", audit):
        problems.append("no interval saw port 1 down")

    # own1 enters and leaves on port 1
    returned = [frame for _, frame in pcap.read(str(folder / "soak_board" / "egress1.pcap"), fcs=True)
                if frame[26:30] == bytes((10, 1, 0, 1))]
    lines.append(f"  frames of own1 back out of port 1: {len(returned)}")
    if not returned:
        problems.append("no frame of own1 left on port 1")
    return problems, lines


# ----------------------------------------------------------------------------
# Injection campaign
# ----------------------------------------------------------------------------
def campaign(folder, port):
    board = start_board("inject", port, folder / "inject_board")
    try:
        arguments = ["inject", str(CONFIG), "--out", str(folder / "inject")]
        status, output, seconds = kit(board, arguments, folder / "inject.log", CAMPAIGN_TIMEOUT)
    finally:
        stop(board)
    cases = [line for line in output.splitlines() if line.startswith("case ")]
    matches = [line for line in cases if line.endswith(": match")]
    lines = [f"campaign: exit status {status} after {seconds:.0f} s, {len(matches)} of {len(cases)} runs match, "
             f"{RUNS} expected"]
    lines += ["  " + line for line in cases if not line.endswith(": match")]
    problems = [] if status == 0 else [f"campaign exit status {status}"]
    if len(cases) != RUNS or len(matches) != RUNS:
        problems.append(f"{len(matches)} of {len(cases)} runs match, {RUNS} expected")
    return problems, lines


def main():
    parser = argparse.ArgumentParser(description="release soak and injection campaign on the simulated board")
    parser.add_argument("--out", default=str(support.ROOT / "build" / "host-soak"))
    parser.add_argument("--port", type=int, help="data port of the boards, a free pair when not given")
    args = parser.parse_args()
    folder = pathlib.Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # each part runs whatever the other gave, and either failing fails the run
    problems, lines = [], []
    for part in (soak, campaign):
        try:
            found, text = part(folder, args.port)
        except (AssertionError, OSError) as error:
            found, text = [f"{part.__name__} could not run: {error}"], []
        problems += found
        lines += text
        print("\n".join(text), flush=True)

    lines.append(f"host-soak: {'failed' if problems else 'passed'} in {time.monotonic() - started:.0f} s")
    lines += [f"  {problem}" for problem in problems]
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(problems):]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
