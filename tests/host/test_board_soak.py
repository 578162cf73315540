# ============================================================================
# test_board_soak.py
# Soak, injections and a planted violation, simulated board
# ============================================================================

import hashlib
import sys
import unittest

import support
from support import ADDRESS, CASES

CONFIG = CASES / "host_soak.cfg"
FRAMES_PER_FILE = 24
SPACING_NS = 1000

# 4 ms of device time with the link of port 1 down for 1 ms inside it. The
# board runs about 2,000 to 3,000 cycles a wall second with traffic.
LENGTH = 200_000
INTERVAL = 100_000
FLAP = (1, 60_000)
BOARD_WALL_LIMIT = 1800

# One run of each kind of plant: flow table, expected table, descriptor store
# and packet buffer
INJECTIONS = (("F1", 0, None), ("E1", 0, 1), ("D1", 0, 2), ("P1", 1, None))

soak = support.module("soak")
inject = support.module("inject")
bringup = support.module("bringup")


def open_session(port):
    transport = support.module("transport").SimTransport("127.0.0.1", port)
    return support.module("session").Session(transport)


def captures(config, folder):
    """One looped file a port: its two flows and a frame of no flow, in turn."""
    paths = []
    for port in (0, 1):
        flows = [flow for flow in config.flows if flow.port == port]
        stranger = {"type": "tcp", "src": f"10.{port}.9.9:7", "dst": "10.9.9.8:9"}
        frames = []
        for number in range(FRAMES_PER_FILE):
            choice = (flows + [stranger])[number % (len(flows) + 1)]
            frames.append((number * SPACING_NS, bringup.flow_frame(choice, number)))
        path = folder / f"soak{port}.pcap"
        support.module("pcap").write(str(path), frames)
        paths.append(str(path))
    return paths


class BoardSoak(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.board = support.Board("soak", options=["--poll-steps", "1024"], wall_limit=BOARD_WALL_LIMIT)
        cls.folder = support.scratch_folder("board_soak")
        cls.config = support.load_named(CONFIG)
        cls.config.write = lambda session, *arguments, **options: support.write_named(session, cls.config)
        cls.pcaps = captures(cls.config, cls.folder)
        session = open_session(cls.board.port)
        try:
            support.wait_ready(session)
        finally:
            session.close()
        cls.board.release_control()

    @classmethod
    def tearDownClass(cls):
        cls.board.take_control()
        cls.board.stop()

    def soak(self, name, **settings):
        options = soak.Options(simulated=True)
        options.length, options.interval, options.pcaps = LENGTH, INTERVAL, self.pcaps
        options.out = str(self.folder / name)
        for key, value in settings.items():
            setattr(options, key, value)
        lines = []
        session = open_session(self.board.port)
        try:
            status, run = soak.run(session, self.config, options, log=lines.append)
        finally:
            session.close()
        print(f"\n{name}: exit {status}\n" + "\n".join(lines[-24:]), file=sys.stderr)
        return status, run, "\n".join(lines)

    def test_1_soak_with_drops_and_a_flap(self):
        status, run, output = self.soak("clean", flap=FLAP)
        self.assertEqual(status, 0, output)
        end = run.parts[-1].end
        for port in (0, 1):
            self.assertGreater(end[f"GLOBAL.NO_FLOW_DROPS{port}"], 0, f"no-flow drops of port {port}")
        self.assertGreater(end["GLOBAL.RELEASED_SKIPS"], 0, "rule drops")
        self.assertGreater(end["GLOBAL.FRAMES_SENT1"], 0, "frames of own1 sent on their own port")
        self.assertIn("link of port 1 down", output)

    def test_2_one_injection_of_each_kind(self):
        session = open_session(self.board.port)
        try:
            campaign = inject.Campaign(session, self.config, soak.traffic_for(session, self.config),
                                       str(self.folder / "inject"), log=lambda text: None)
            campaign.start()
            results = []
            for case, device, point in INJECTIONS:
                run = inject.Run(case, device, point)
                try:
                    campaign.run(run)
                    campaign.report(run)
                except inject.CaseNotRun as error:
                    campaign.report(run, str(error))
                    run.deviations.append(f"not run: {error}")
                results.append(run)
        finally:
            session.close()
        text = "\n".join(line for line in campaign.lines if not line.startswith(("  before", "  after")))
        print("\n" + text, file=sys.stderr)
        for run in results:
            self.assertEqual(run.deviations, [], f"{run.name}\n{text}")

    def test_3_planted_violation_fails(self):
        # an injection that the soak does not expect hits the first frame of device 0
        session = open_session(self.board.port)
        try:
            session.write_many([(ADDRESS["PBUF.INJECT_MASK_LO"], 1), (ADDRESS["PBUF.INJECT_MASK_HI"], 0)])
            session.write(ADDRESS["PBUF.INJECT"], 1 << 1)
        finally:
            session.close()
        status, run, output = self.soak("planted", length=LENGTH)
        self.assertEqual(status, 1, output)
        records = (self.folder / "planted" / "records.txt").read_text()
        self.assertRegex(records, r"payload: code=0x8[01] chk\.payload[01] port=[01] handle=0x[0-9a-f]{3} mark=1")
        window = (self.folder / "planted" / "trace.txt").read_text()
        self.assertRegex(window, r" u0 0x8[01] chk\.payload")

        # the window names its configuration as trace arm does, by the file alone
        digest = hashlib.sha256(CONFIG.read_bytes()).hexdigest()
        self.assertRegex(window, rf"# config \S*host_soak\.cfg {digest}\n")


if __name__ == "__main__":
    unittest.main()
