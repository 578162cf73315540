# ============================================================================
# test_soak.py
# Soak run and audit against the scripted checker block
# ============================================================================

import hashlib
import pathlib
import re
import sys
import unittest

import support

sys.path.insert(0, str(support.HOST / "tests_support"))

import standin  # noqa: E402

soak = support.module("soak")
trace = support.module("trace")

LENGTH = 400_000
INTERVAL = 100_000

# A plant for each term that breaks it and no other, as one fault would
PLANTS = {
    "A1": {"GLOBAL.FRAMES_TAKEN0": 1},
    "A2": {"GLOBAL.RP3_RELEASES": -1, "GLOBAL.RELEASED_SKIPS": -1},
    "A3": {"GLOBAL.RELEASED_SKIPS": 1},
    "A4 q=1": {"GLOBAL.FRAMES_SENT1": -1},
    "A5 d=0": {"PBUF.FREE_COUNT0": -1},
    "A6 d=1": {"GLOBAL.HANDLES_HELD": 1 << 16},
    "A7": {"GLOBAL.TAGS_HELD": 1},
    "A8": {"GLOBAL.CHECK_STATUS": 4, "GLOBAL.TAG_VIOLATIONS": 1},
    "A9 q=1": {"MAC1.PAYLOAD_STORE_ERRORS": 1},
}


class StandinConfig:
    path = "standin.cfg"

    def __init__(self):
        self.trace = dict(enable=0x01F0, pre=0, post=4095, mode=0, offload=0)
        self.trace_given = {"enable", "offload"}
        self.triggers = {1: (0, 0, {}), 2: (0, 0, {})}
        self.written = 0

    def write(self, session, *arguments, **options):
        self.written += 1


class Run:
    """One soak on a fresh scripted device."""

    def __init__(self, name, prepare=None, config=None, **settings):
        self.folder = support.scratch_folder(f"soak_{name}")
        self.session = standin.StandinSession()
        self.device = standin.CheckerDevice(self.session)
        self.traffic = standin.ScriptedTraffic(self.device)
        self.options = soak.Options(simulated=True)
        self.options.length = LENGTH
        self.options.interval = INTERVAL
        self.options.out = str(self.folder)
        for key, value in settings.items():
            setattr(self.options, key, value)
        if prepare:
            prepare(self.device)
        self.lines = []
        self.config = config or StandinConfig()
        self.status, self.soak = soak.run(self.session, self.config, self.options, self.traffic, self.lines.append)

    def text(self, name):
        return (self.folder / name).read_text()

    def failed_terms(self):
        return sorted({line.split()[0] + (" " + line.split()[1] if "=" in line.split()[1] else "")
                       for line in self.text("audit.txt").splitlines() if line.endswith("FAIL")})

    def output(self):
        return "\n".join(self.lines)


class Audit(unittest.TestCase):

    def test_balanced_counts_pass(self):
        run = Run("balanced")
        self.assertEqual(run.status, 0, run.output())
        audit = run.text("audit.txt")
        self.assertEqual(run.failed_terms(), [], audit)
        self.assertEqual(len([line for line in audit.splitlines() if line.endswith(" ok")]), 15)
        self.assertIn("part 1 from 0.000000 s: passed", audit)
        self.assertEqual(run.config.written, 1)

        # one read a fixed device time apart, ending at the length
        times = [float(line.split()[0]) for line in run.lines if re.match(r"^\s*\d+\.\d{6} s ", line)]
        self.assertEqual(len(times), LENGTH // INTERVAL)
        for number, seconds in enumerate(times, 1):
            self.assertLess(abs(seconds * 50e6 - number * INTERVAL), 5_000, times)
        self.assertRegex(run.output(), r"taken0=\d+ .* violations=0")

    def test_each_term_fails_on_its_own_imbalance(self):
        for term, plant in PLANTS.items():
            with self.subTest(term=term):
                run = Run(f"plant_{term.replace(' ', '_').replace('=', '')}",
                          lambda device, plant=plant: device.plants.update(plant))
                self.assertEqual(run.status, 1, run.output())
                self.assertEqual(run.failed_terms(), [term], run.text("audit.txt"))

    def test_tag_not_returned_is_unsettled(self):
        run = Run("unsettled", lambda device: device.plants.update({"FLOWTABLE.TAG_FREE": -1}))
        self.assertEqual(run.status, 1)
        audit = run.text("audit.txt")
        self.assertIn("not settled", audit)
        self.assertEqual(run.failed_terms(), ["A7"])

    def test_counts_above_32_bits(self):
        # a balanced jump of 2^32 passes only if COUNT_HIGH is taken with each count
        jump = {name: 1 << 32 for name in ("GLOBAL.FRAMES_TAKEN1", "GLOBAL.DESCRIPTORS_ISSUED",
                                           "GLOBAL.RP3_RELEASES", "GLOBAL.RELEASED_SKIPS")}
        run = Run("wide", lambda device: device.plants.update(jump))
        self.assertEqual(run.status, 0, run.text("audit.txt"))
        self.assertIn("FRAMES_TAKEN1=42949", run.text("audit.txt"))


class Violation(unittest.TestCase):

    def test_records_and_window_saved(self):
        run = Run("violation", lambda device: device.violation(150_000))
        self.assertEqual(run.status, 1)
        self.assertRegex(run.output(), r"violations=1!")
        records = run.text("records.txt")
        self.assertIn("CHECK_STATUS 0x00000002", records)
        self.assertRegex(records, r"order: code=0x82 chk\.order port=1 tag=0x011 flow=0x1a3 seq=9 expected=8 "
                                  r"time=\d+ cycles, \d+ cycles \(0\.00\d+ s\) into the run")
        self.assertIn("INJECT 0x00000000", records)
        window = run.text("trace.txt")
        self.assertIn("# start trigger", window)
        self.assertRegex(window, r"0040 \d+ u0 0x82 chk\.order flow=0x1a3 tag=17 seq=9 .*fire")
        self.assertIn("A8", run.failed_terms())

    def test_window_names_the_file_alone(self):
        # the SHA-256 of the file itself, not of the file and its includes
        config = StandinConfig()
        config.path = str(support.scratch_folder("soak_digest") / "soak.cfg")
        pathlib.Path(config.path).write_text("include flows.cfg\n")
        run = Run("digest", lambda device: device.violation(150_000), config=config)
        digest = hashlib.sha256(b"include flows.cfg\n").hexdigest()
        self.assertIn(f"# config {config.path} {digest}\n", run.text("trace.txt"))

    def test_first_records_kept_when_the_session_is_lost(self):
        def prepare(device):
            device.violation(150_000)

            def lose(address):
                raise standin.StandinTimeout("session lost")
            device.events.append((320_000, lambda: device.session.readers.__setitem__(
                standin.ADDRESS["GLOBAL.STATUS"], lose)))
        run = Run("lost", prepare)
        self.assertEqual(run.status, 1, run.output())
        self.assertIn("chk.order", run.text("records.txt"))
        self.assertIn("chk.order", run.text("trace.txt"))

    def test_store_error_fails(self):
        run = Run("store", lambda device: device.store_error(1, 210_000))
        self.assertEqual(run.status, 1)
        self.assertIn("PAYLOAD_STORE_ERRORS 1", run.text("records.txt").replace("MAC1.", ""))
        self.assertEqual(run.failed_terms(), ["A9 q=1"])

    def test_session_lost_without_violation_cannot_run(self):
        def prepare(device):
            def lose(address):
                raise standin.StandinTimeout("session lost")
            device.events.append((220_000, lambda: device.session.readers.__setitem__(
                standin.ADDRESS["GLOBAL.STATUS"], lose)))
        self.assertEqual(Run("lost_clean", prepare).status, 2)


class CoreReset(unittest.TestCase):

    def test_reset_not_requested_leaves_a_part_incomplete(self):
        run = Run("foreign", lambda device: device.foreign_reset(230_000))
        self.assertEqual(run.status, 3, run.output())
        audit = run.text("audit.txt")
        self.assertRegex(audit, r"part 1 from 0\.000000 s: incomplete")
        self.assertRegex(audit, r"part 2 from 0\.00\d+ s: passed")
        self.assertIn("core_reset", run.text("intervals.txt"))

    def test_reset_not_requested_with_a_failure_is_a_failure(self):
        def prepare(device):
            device.foreign_reset(230_000)
            device.plants.update({"GLOBAL.FRAMES_SENT0": -1})
        self.assertEqual(Run("foreign_fail", prepare).status, 1)

    def test_requested_reset_audits_both_sides(self):
        run = Run("requested", core_reset=200_000)
        self.assertEqual(run.status, 0, run.output())
        audit = run.text("audit.txt")
        self.assertIn("part 1 from 0.000000 s: passed", audit)
        self.assertRegex(audit, r"part 2 from 0\.00\d+ s: passed")
        self.assertEqual(run.device.resets, 1)
        frames = [command for command in run.traffic.commands if command[0] == "frames"]
        self.assertEqual(len(frames), 4, "the source is started again after the reset")

    def test_requested_reset_with_a_lost_buffer_fails_its_part(self):
        def prepare(device):
            device.plants.update({"PBUF.FREE_COUNT1": -1})
            device.plant_after_traffic = False
        run = Run("requested_fail", prepare, core_reset=200_000)
        self.assertEqual(run.status, 1)
        self.assertRegex(run.text("audit.txt"), r"part 1 from 0\.000000 s: FAILED")


class Flush(unittest.TestCase):

    def test_link_flap_is_listed_and_the_run_audited_whole(self):
        run = Run("flap", flap=(1, 120_000))
        self.assertEqual(run.status, 0, run.output())
        self.assertIn(("link", 1, False), run.traffic.commands)
        self.assertIn(("link", 1, True), run.traffic.commands)
        self.assertRegex(run.text("audit.txt"), r"flush or link event at 0\.00\d+ s port1:.*FLUSH_LOSSES1")
        self.assertIn("FLUSH_LOSSES1=1", run.text("audit.txt"))

    def test_flap_between_two_reads_is_listed(self):
        # down at 120,000 and up at 170,000 cycles, with no frame in the RX FIFO
        def quiet_flap(device):
            device.set_link = lambda port, up: device.link_up.__setitem__(port, up)
        run = Run("flap_between", quiet_flap, flap=(1, 120_000))
        self.assertEqual(run.status, 0, run.output())
        self.assertRegex(run.text("audit.txt"), r"flush or link event at 0\.00\d+ s port1:link_down\n")


class Command(unittest.TestCase):

    def test_options(self):
        folder = support.scratch_folder("soak_options")
        captures = [str(folder / f"port{port}.pcap") for port in (0, 1)]
        for path in captures:
            support.module("pcap").write(path, [])
        path, options = soak.parse(["run.cfg", "--length", "300000", "--pcap", *captures, "--flap",
                                    "1", "1000"], simulated=True)
        self.assertEqual(options.pcaps, captures)
        self.assertEqual((path, options.length, options.interval, options.flap), ("run.cfg", 300000, 100000, (1, 1000)))
        _, board = soak.parse(["run.cfg"], simulated=False)
        self.assertEqual((board.length, board.interval), (3_000_000_000, 50_000_000))

    def test_refusals(self):
        for words in (["run.cfg", "--interval", "99999"], ["run.cfg", "--bytes", "63"],
                      ["run.cfg", "--core-reset", "3000000"], ["run.cfg", "--flap", "2", "10"],
                      ["run.cfg", "--speed", "1"], ["run.cfg", "other.cfg"]):
            with self.subTest(words=words):
                with self.assertRaises(support.exception("ConfigError")):
                    soak.parse(words, simulated=True)

    def test_not_at_rest_cannot_run(self):
        run = Run("busy", lambda device: device.plants.update({"EGRESS.QUEUE_DEPTH0": 1}) or
                  setattr(device, "plant_after_traffic", False))
        self.assertEqual(run.status, 2)
        self.assertIn("step 3", run.output())

    def test_checker_events_decoded(self):
        names = {code: trace.decode_word(trace.make_word(code=code, unit=0, seq=0x123))[0]
                 for code in range(0x80, 0x8A)}
        self.assertEqual(names, {0x80: "chk.payload0", 0x81: "chk.payload1", 0x82: "chk.order", 0x83: "unknown",
                                 0x84: "chk.tag_taken", 0x85: "chk.tag_returned", 0x86: "chk.handle_taken",
                                 0x87: "chk.handle_freed", 0x88: "chk.store0", 0x89: "chk.store1"})
        self.assertEqual(trace.decode_word(trace.make_word(code=0x86, unit=0, seq=0x123))[1], {"handle": 0x123})


if __name__ == "__main__":
    unittest.main()
