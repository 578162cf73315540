# ============================================================================
# test_board_capture.py
# Capture from a core reset, simulated board
# ============================================================================

import sys
import time
import unittest

import support
from support import ADDRESS, CASES

CONFIG = CASES / "host_first_traffic.cfg"
BOARD_OPTIONS = ["--poll-steps", "1024"]
ARM_DELAY = 50_000
CORE_READY = 1 << 1
RESET_CORE = 1 << 0
ARM = 1 << 0
ACCEPT_CODES = (0x10, 0x11)
ISSUE = 0x20
INGRESS_UNIT = 4


def board():
    shared = support.shared_board("later", options=BOARD_OPTIONS)
    shared.release_control()
    return shared


class DelayedArm(support.module("session").Session):
    """A session that waits ARM_DELAY cycles once the core reset of a capture has ended,
    after running an optional action there, so that the arm is late by device time.
    It notes for every arm whether core_ready had been read since the last core reset."""

    def __init__(self, transport, delay=None, action=None):
        self.delay = delay
        self.action = action
        self.marks = []
        self.arms = []
        self.ready = True
        super().__init__(transport)

    def transact(self, operations, pipeline=(), repeat=True):
        for operation in operations:
            if operation[0] == "w" and operation[1] == ADDRESS["GLOBAL.RESET_REQ"] and operation[2] & RESET_CORE:
                self.ready = False
            if operation[0] == "w" and operation[1] == ADDRESS["TRACE.TRACE_CTRL"] and operation[2] & ARM:
                self.arms.append(self.ready)
        return super().transact(operations, pipeline, repeat)

    def wait_until(self, register, condition, deadline, what=None):
        value = super().wait_until(register, condition, deadline, what)
        if support.module("session").address_of(register) != ADDRESS["GLOBAL.STATUS"] or not value & CORE_READY:
            return value
        self.ready = True
        if self.delay is not None:
            ready = self.cycles()
            if self.action:
                self.action(self)
            self.marks.append((ready, self.dwell(self.delay)))
        return value


def open_session(port, delay=None, action=None):
    transport = support.module("transport").SimTransport("127.0.0.1", port)
    return DelayedArm(transport, delay, action)


def one_frame(session):
    """A frame on port 0 between the reset and the arm, which the arm must refuse."""
    control = support.module("trace")._simulation_control(session)
    before = int(control.command("rx_stats 0").split()[1])
    control.command("frames 0 1 64")
    deadline = time.monotonic() + 120
    while int(control.command("rx_stats 0").split()[1]) == before:
        if time.monotonic() > deadline:
            raise AssertionError("the frame between the reset and the arm was never sent")
        time.sleep(0.2)
    session.dwell(2_000)


class CaptureFromReset(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.board = board()
        cls.config = support.configure_named(CONFIG, lambda: open_session(cls.board.port))

    def test_arm_late_after_the_reset(self):
        bringup = support.module("bringup")
        session = open_session(self.board.port, delay=ARM_DELAY)
        context = {"folder": str(support.scratch_folder("capture"))}
        try:
            reading = bringup.step_trace(session, self.config, context)
            errors = session.control.command("errors")
        finally:
            session.close()
        capture = context["capture"]
        print(f"\n{reading}, core_ready at cycle {session.marks[0][0]}, arm after cycle {session.marks[0][1]}",
              file=sys.stderr)

        # the arm came 1 ms of device time after core_ready
        self.assertTrue(session.arms and all(session.arms), f"TRACE_CTRL armed before core_ready: {session.arms}")
        self.assertEqual(len(session.marks), 1, "the capture waited for core_ready other than once")
        self.assertGreaterEqual(session.marks[0][1] - session.marks[0][0], ARM_DELAY)
        self.assertIn("from core_reset", reading)

        # the window starts at the first frame, and every sequence space at 0
        trace = support.module("trace")
        first = capture.words[0]
        self.assertEqual(trace.field(first, "unit"), INGRESS_UNIT, f"word 0 is 0x{first:018x}")
        self.assertIn(trace.field(first, "code"), ACCEPT_CODES, f"word 0 is 0x{first:018x}")
        self.assertEqual(capture.trigger_index, 0)
        accepted = sum(1 for word in capture.words if trace.field(word, "code") in ACCEPT_CODES)
        frames = sum(8 for flow in self.config.flows)
        self.assertEqual(accepted, frames, "accept words in the window")
        issued = {}
        for word in capture.words:
            if trace.field(word, "code") == ISSUE:
                issued.setdefault(trace.field(word, "flow"), []).append(trace.field(word, "seq"))
        valid = {flow.index for flow in self.config.flows if flow.valid}
        self.assertEqual(set(issued), valid)
        for flow, numbers in issued.items():
            self.assertEqual(numbers, list(range(8)), f"sequence numbers of flow 0x{flow:03x}")
        self.assertEqual(errors.split()[-1], "errors=0")

    def test_refused_when_a_mac_counter_moved(self):
        bringup = support.module("bringup")
        session = open_session(self.board.port, delay=ARM_DELAY, action=one_frame)
        context = {"folder": str(support.scratch_folder("capture_refused"))}
        try:
            with self.assertRaises(bringup.StepFailed) as caught:
                bringup.step_trace(session, self.config, context)
            status = session.read(ADDRESS["GLOBAL.STATUS"])
        finally:
            session.close()
        print(f"\nrefused: {caught.exception}", file=sys.stderr)
        self.assertIn("MAC0.RX_FRAMES", str(caught.exception))
        self.assertTrue(status & CORE_READY)

    def test_refusal_exit_status(self):
        # the command line gives status 2 for a capture that cannot start
        trace = support.module("trace")
        refused = trace.TraceRefused("moved")

        class Refusing:
            def verify(self, session):
                raise refused

        saved = trace._load_config
        trace._load_config = lambda path: Refusing()
        try:
            status = trace.run_command(None, ["arm", str(CONFIG)])
        finally:
            trace._load_config = saved
        self.assertEqual(status, 2)


if __name__ == "__main__":
    unittest.main()
