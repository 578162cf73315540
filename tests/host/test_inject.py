# ============================================================================
# test_inject.py
# Injection campaign expectations against the scripted device
# ============================================================================

import sys
import unittest

import support

sys.path.insert(0, str(support.HOST / "tests_support"))

import standin  # noqa: E402

inject = support.module("inject")

# The cases that the scripted device models, P4 to P6 need resets of clk_sys and a
# partner's PAUSE, which it does not
MODELLED = ("F1", "F2", "E1", "E2", "E3", "D1", "D2", "D3", "D4", "D5", "P1", "P2", "P3", "P7", "P8")


class StandinConfig:
    path = "standin.cfg"
    flows = []


class Campaign:
    def __init__(self, name, cases, prepare=None):
        self.folder = support.scratch_folder(f"inject_{name}")
        self.session = standin.StandinSession()
        flows = {d: inject.flow_of(StandinConfig, d) for d in (0, 1)}
        self.device = standin.InjectDevice(self.session, flows)
        if prepare:
            prepare(self.device)
        self.lines = []
        self.status, self.campaign = inject.run(self.session, StandinConfig, cases, str(self.folder),
                                                standin.InjectTraffic(self.device), self.lines.append)

    def report(self):
        return (self.folder / "inject.txt").read_text()


class Expectations(unittest.TestCase):

    def test_predicted_counters_match(self):
        run = Campaign("match", MODELLED)
        self.assertEqual(run.status, 0, "\n".join(run.lines))
        report = run.report()
        self.assertEqual(report.count(": match"), 2 + 2 + 2 * (4 + 3 + 1 + 4 * 5) + 2 * 5)
        self.assertNotIn("deviation", report)
        self.assertIn("moved ", report)

    def test_test_frames_of_the_simulated_board(self):
        # 10.0.0.1:1024 to 10.0.1.1:80, TCP, and 10.1.0.1 on port 1
        self.assertEqual([inject.flow_of(StandinConfig, d)[1] for d in (0, 1)], [240, 240])
        line = support.module("config").Line("test", 1, "")
        key = support.module("config").flow_key({"type": "tcp", "src": "10.1.0.1:1024", "dst": "10.0.1.1:80"}, line)
        self.assertEqual(inject.flow_of(StandinConfig, 1)[0], support.module("config").flow_index(key))

    def test_payload_record_and_window_saved(self):
        run = Campaign("records", ("P1",))
        self.assertEqual(run.status, 0, "\n".join(run.lines))
        records = (run.folder / "P1_d1" / "records.txt").read_text()
        self.assertRegex(records, r"payload: code=0x81 chk\.payload1 port=1 handle=0x[0-9a-f]{3} mark=1")

        # a campaign has no run start, so the time is the device cycle alone
        self.assertRegex(records, r"mark=1 time=\d+ cycles\n")
        self.assertIn("chk.payload1", (run.folder / "P1_d1" / "trace.txt").read_text())

    def test_extra_counter_move_is_a_deviation(self):
        run = Campaign("extra", ("P1",), lambda device: device.extra.update({"MAC0.TX_FRAMES": 1}))
        self.assertEqual(run.status, 1)
        self.assertIn("MAC0.TX_FRAMES moved +2, predicted +1", run.report())

    def test_missing_counter_move_is_a_deviation(self):
        run = Campaign("missing", ("D3",), lambda device: device.uncounted.add("REORDER2.ECC_DROPS"))
        self.assertEqual(run.status, 1)
        self.assertIn("REORDER2.ECC_DROPS moved +0, predicted +1", run.report())
        self.assertEqual(run.report().count(": match"), 6)

    def test_wrong_checker_response_is_a_deviation(self):
        def prepare(device):
            original = device.frame

            def frame(port):
                original(port)
                device.registers[standin.ADDRESS["GLOBAL.PAYLOAD_RECORD0"]] &= ~(1 << 17)
            device.frame = frame
        run = Campaign("mark", ("P1",), prepare)
        self.assertEqual(run.status, 1)
        self.assertIn("PAYLOAD_RECORD0.MARK 0, expected 1", run.report())

    def test_injection_never_taken_has_not_run(self):
        run = Campaign("stuck", ("P2",), lambda device: setattr(device, "never_hit", True))
        self.assertEqual(run.status, 2)
        self.assertIn("still armed", run.report())

    def test_unknown_case_refused(self):
        with self.assertRaises(support.exception("ConfigError")):
            inject.parse_cases("F1,Z9")
        self.assertEqual(inject.parse_cases("f1, e2"), ["F1", "E2"])


if __name__ == "__main__":
    unittest.main()
