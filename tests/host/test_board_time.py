# ============================================================================
# test_board_time.py
# Device time and counter rates, simulated board
# ============================================================================

import os
import re
import signal
import sys
import threading
import time
import unittest

import support
from support import ADDRESS

BOARD_OPTIONS = ["--poll-steps", "1024"]
NOMINAL_HZ = 50_000_000

# ----------------------------------------------------------------------------
# Device time
# ----------------------------------------------------------------------------
RATIO_CYCLES = 3_000
IDLE_SECONDS = 2.0
DWELL_CYCLES = 76_800

# The board's rate drops while the bridge is busy (395 against 591 cycles a wall
# second idle on a loaded machine), so the idle reading is held to a factor of
# two of the rate measured while polling. The exact check is the one against the
# board's own clk_core count.
RATIO_BAND = (0.5, 2.0)
OFFSET_SLACK = 200

# A dwell overshoots by at most its last sleep and one poll
DWELL_OVERSHOOT = 0.1
PAUSE_SECONDS = 3.0

# ----------------------------------------------------------------------------
# Counter rates
# ----------------------------------------------------------------------------
# 64-byte frames with preamble and minimum gap take 84 byte times, 1,518-byte
# frames 1,538, at 8 ns a byte
OFFERED = {0: (64, 2500), 1: (1518, 150)}
DUMP_EVERY = 20_000
DUMP_COUNT = 3
RATE_SLACK = 0.005
RATE_LINE = re.compile(r"0x([0-9A-F]{4})\s+(\S+)\s+0x([0-9A-F]{8})\s+([+-]\d+)\s+([\d.]+)/s")


def line_rate(size):
    return 1e9 / ((size + 20) * 8)


def open_session(port):
    transport = support.module("transport").SimTransport("127.0.0.1", port)
    return support.module("session").Session(transport)


def idle_advance(session):
    """Ratio measured while polling, then two readings IDLE_SECONDS apart with nothing sent."""
    first, started = session.cycles(), time.monotonic()
    session.dwell(RATIO_CYCLES)
    second, ended = session.cycles(), time.monotonic()
    ratio = (second - first) / (ended - started)

    before, started = session.cycles(), time.monotonic()
    time.sleep(IDLE_SECONDS)
    after, ended = session.cycles(), time.monotonic()
    idle = (after - before) / (ended - started)
    if not RATIO_BAND[0] <= idle / ratio <= RATIO_BAND[1]:
        raise AssertionError(f"idle readings advanced {after - before} cycles in {ended - started:.2f} s "
                             f"({idle:.0f} a second), against {ratio:.0f} a second measured while polling")
    return ratio, idle


class DeviceTime(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.board = support.Board("time", options=BOARD_OPTIONS)

    @classmethod
    def tearDownClass(cls):
        cls.board.stop()

    def board_cycles(self):
        pairs, numbers = support.values(self.board.command_ok("time"))
        return int(pairs.get("core_cycles", numbers[1] if len(numbers) > 1 else 0))

    def test_idle_readings(self):
        session = open_session(self.board.port)
        try:
            support.wait_ready(session)
            ratio, idle = idle_advance(session)

            # CYCLE_LO and CYCLE_HI keep a constant offset to the board's own count
            offsets = []
            for _ in range(3):
                board = self.board_cycles()
                device = session.cycles()
                offsets.append(board - device)
                time.sleep(IDLE_SECONDS / 2)
        finally:
            session.close()
        print(f"\nratio {ratio:.0f} cycles a wall second while polling, {idle:.0f} idle, "
              f"board minus device {offsets}", file=sys.stderr)
        self.assertLessEqual(max(offsets) - min(offsets), OFFSET_SLACK,
                             f"the device count drifts against the board's clk_core count: {offsets}")

    def test_dwell_under_load(self):
        session = open_session(self.board.port)
        process = self.board.process

        # the board stops for 3 s inside the dwell, as a machine under heavy load would
        def pause():
            time.sleep(2.0)
            os.kill(process.pid, signal.SIGSTOP)
            time.sleep(PAUSE_SECONDS)
            os.kill(process.pid, signal.SIGCONT)

        try:
            support.wait_ready(session)
            board_before = self.board_cycles()
            first = session.cycles()
            stopper = threading.Thread(target=pause)
            started = time.monotonic()
            stopper.start()
            try:
                last = session.dwell(DWELL_CYCLES)
            finally:
                stopper.join()
            wall = time.monotonic() - started
            board_after = self.board_cycles()
        finally:
            session.close()
        passed = board_after - board_before
        print(f"\ndwell of {DWELL_CYCLES} cycles: {last - first} by the device count, {passed} by the board, "
              f"{wall:.1f} s of wall time with a {PAUSE_SECONDS:.0f} s stop", file=sys.stderr)
        self.assertGreaterEqual(last - first, DWELL_CYCLES)
        self.assertGreaterEqual(passed, DWELL_CYCLES, "the dwell returned before its device time")
        self.assertLessEqual(passed, DWELL_CYCLES * (1 + DWELL_OVERSHOOT) + 2 * OFFSET_SLACK,
                             "the dwell overshot its device time")

    def test_dump_rates(self):
        session = open_session(self.board.port)
        try:
            support.wait_ready(session)
        finally:
            session.close()
        sent_before = {port: self.board.rx_stats(port)[0] for port in OFFERED}
        for port, (size, count) in OFFERED.items():
            self.board.command_ok(f"frames {port} {count} {size}")

        # the dump starts once both ports carry traffic, and the traffic must outlast it
        deadline = time.monotonic() + 120
        while any(self.board.rx_stats(port)[0] == sent_before[port] for port in OFFERED):
            self.assertLess(time.monotonic(), deadline, "the PHY models sent nothing")
            time.sleep(0.2)
        result = support.run_cli(["--sim", self.board.address, "dump", "--every", str(DUMP_EVERY),
                                  "--count", str(DUMP_COUNT)])
        pending = {port: self.board.rx_stats(port)[1] for port in OFFERED}
        self.assertEqual(result.returncode, 0, result.stdout[-3000:] + result.stderr[-3000:])
        self.assertTrue(all(pending.values()), f"the traffic ended inside the dump, frames pending {pending}")

        rates = {}
        for line in result.stdout.splitlines():
            found = RATE_LINE.match(line)
            if found:
                rates.setdefault(found.group(2), []).append((int(found.group(4)), float(found.group(5))))
        self.assertTrue(rates, "the dump printed no rate:\n" + result.stdout[:3000])

        faults = []
        shown = []
        for port, (size, _) in OFFERED.items():
            offered = line_rate(size)
            for name in (f"MAC{port}.RX_FRAMES", f"INGRESS.FRAMES{port}", f"FLOWTABLE.NO_FLOW_DROPS{port}"):
                readings = rates.get(name, [])
                if len(readings) != DUMP_COUNT - 1:
                    faults.append(f"{name}: {len(readings)} rate lines, expected {DUMP_COUNT - 1}")
                for difference, rate in readings:
                    # one frame at either end of the interval, and the read position
                    slack = offered * (RATE_SLACK + 2 / max(difference, 1))
                    shown.append(f"{name} {rate:.0f}/s ({difference} frames)")
                    if abs(rate - offered) > slack:
                        faults.append(f"{name}: {rate:.1f}/s against {offered:.1f}/s offered "
                                      f"(limit {slack:.1f})")
            for name in (f"MAC{port}.RX_OVERFLOW_DROPS", f"MAC{port}.RX_FCS_ERRORS"):
                for difference, _ in rates.get(name, []):
                    if difference:
                        faults.append(f"{name} grew by {difference}")
        print("\n" + ", ".join(shown), file=sys.stderr)
        self.assertEqual(faults, [], "\n".join(faults))
        self.assertEqual(self.board.command("errors").split()[-1], "errors=0")


class DeviceTimeStandIn(unittest.TestCase):
    """The same idle check on the bridge stand-in, whose count moves only with responses."""

    def setUp(self):
        self.saved = sys.modules.get("ftdi1")
        self.bridge = support.Bridge()
        sys.modules["ftdi1"] = support.FakeFtdiModule(self.bridge)

    def tearDown(self):
        if self.saved is None:
            sys.modules.pop("ftdi1", None)
        else:
            sys.modules["ftdi1"] = self.saved

    def test_count_moving_only_with_bytes_fails(self):
        transport = support.module("transport").FtdiTransport("i:0x0403:0x6014")
        session = support.module("session").Session(transport)
        try:
            with self.assertRaises(AssertionError) as caught:
                idle_advance(session)
        finally:
            session.close()
        self.assertIn("idle readings advanced", str(caught.exception))


if __name__ == "__main__":
    unittest.main()
