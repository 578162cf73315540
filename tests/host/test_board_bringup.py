# ============================================================================
# test_board_bringup.py
# Short bring-up and one receive sweep, simulated board
# ============================================================================

import unittest

import support
from support import ADDRESS

STEP_PS = 46
CORNER = "nominal"
# Window of the Specification, section 10.2, for the nominal corner at 46 ps:
# frames received at taps 0 to 59
WINDOW = (0, 59)
CENTER = WINDOW[0] + (WINDOW[1] - WINDOW[0]) // 2

# Steps 3 and 5 alone take 576,800 cycles of device time, 760 s at the slowest board rate
# seen (760 cycles a wall second), so the default 600 s of a command cannot hold them
BRINGUP_WALL_LIMIT = 1200
BOARD_WALL_LIMIT = 1600

# The PHY model answers MDIO as soon as its reset ends, so the test settles
# for 100 us rather than the 10 ms a real PHY needs.
CONFIG = """\
phy port=0 address=1 id=0x0141:0x0DD1 settle_us=100
phy port=1 address=3 id=0x0141:0x0DD1 settle_us=100
sweep frames=8 bytes=64
"""


class BringUp(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.board = support.Board("bringup", options=["--rx-tap-step", str(STEP_PS), "--rx-corner", CORNER,
                                                      "--poll-steps", "1024"], wall_limit=BOARD_WALL_LIMIT)

    @classmethod
    def tearDownClass(cls):
        cls.board.stop()

    def test_steps_and_sweep(self):
        folder = support.scratch_folder("bringup_config")
        path = folder / "bringup.cfg"
        path.write_text(CONFIG)

        # the board powers up as a board does, and bring-up starts once it is ready
        transport = support.module("transport").SimTransport("127.0.0.1", self.board.port)
        session = support.module("session").Session(transport)
        session.start()
        try:
            support.wait_ready(session)
        finally:
            session.close()

        # identify to link
        result = support.run_cli(["--sim", self.board.address, "bringup", str(path), "--steps", "1-6"],
                                 timeout=BRINGUP_WALL_LIMIT)
        self.assertEqual(result.returncode, 0, result.stdout[-3000:] + result.stderr[-3000:])

        # receive sweep of port 0, which needs the board's one control client
        self.board.release_control()
        result = support.run_cli(["--sim", self.board.address, "sweep", "0", str(path),
                                  "--step", str(STEP_PS), "--corner", CORNER])
        self.board.take_control()
        self.assertEqual(result.returncode, 0, result.stdout[-3000:] + result.stderr[-3000:])

        transport = support.module("transport").SimTransport("127.0.0.1", self.board.port)
        session = support.module("session").Session(transport)
        session.start()
        try:
            delays = session.read_many([ADDRESS["MAC0.RX_DELAY"], ADDRESS["MAC1.RX_DELAY"]])
        finally:
            session.close()
        self.assertEqual(delays[0] & 0x7F, CENTER, f"RX_DELAY of port 0 after the sweep, window {WINDOW}")
        self.assertEqual(delays[1] & 0x7F, 27, "the sweep of port 0 moved port 1")

        kept = folder / "sweep_0.conf"
        self.assertTrue(kept.exists(), "the sweep result is not kept beside the configuration")
        self.assertIn(f"rx_delay port=0 taps={CENTER}", kept.read_text())
        self.assertEqual(self.board.command("errors").split()[-1], "errors=0")


if __name__ == "__main__":
    unittest.main()
