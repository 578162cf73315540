# ============================================================================
# test_session_ftdi.py
# Session start and framing over the hardware transport
# ============================================================================

import sys
import time
import unittest

import support
from support import ADDRESS, SCRATCH, USB_BAD_OPCODE

DEVICE = "i:0x0403:0x6014"
START_LENGTH = 16


class FtdiCase(unittest.TestCase):
    """Every test opens the hardware transport on a bridge stand-in."""

    def setUp(self):
        self.saved = sys.modules.get("ftdi1")
        self.sessions = []
        self.fresh()

    def fresh(self):
        self.bridge = support.Bridge()
        self.ftdi = support.FakeFtdiModule(self.bridge)
        sys.modules["ftdi1"] = self.ftdi

    def tearDown(self):
        for session in self.sessions:
            try:
                session.close()
            except Exception:
                pass
        if self.saved is None:
            sys.modules.pop("ftdi1", None)
        else:
            sys.modules["ftdi1"] = self.saved

    def open(self, start=True):
        transport = support.module("transport").FtdiTransport(DEVICE)
        session = support.module("session").Session(transport)
        self.sessions.append(session)
        if start:
            session.start()
        self.opened_starts = len(self.bridge.session_starts())
        return session


# ----------------------------------------------------------------------------
# Opening and session start
# ----------------------------------------------------------------------------
class SessionStart(FtdiCase):

    def test_device_set_up_before_start(self):
        self.open()
        names = [name for name, _ in self.ftdi.calls]
        modes = [arguments[1] for name, arguments in self.ftdi.calls if name == "set_bitmode"]
        self.assertIn(support.FakeFtdiModule.BITMODE_SYNCFF, modes, "synchronous 245 FIFO mode never set")
        self.assertIn(("set_latency_timer", (1,)), self.ftdi.calls, "latency timer not set to 1 ms")

        # both queues purged before the first byte of the session
        first_write = next(index for index, event in enumerate(self.bridge.events) if event[0] == "write")
        purged_device = purged_host = False
        for event in self.bridge.events[:first_write]:
            if event[0] == "purge":
                purged_device |= event[1]
                purged_host |= event[2]
        self.assertTrue(purged_device and purged_host, f"purges before the start: {names}")

    def test_start_is_one_write_of_sixteen_bytes(self):
        self.open()
        first = self.bridge.writes[0]
        self.assertEqual(len(first), START_LENGTH, f"first write {first.hex()}")
        self.assertEqual(first[:6], bytes(6))
        self.assertEqual(first[6:9], bytes([0x01, 0x00, 0x0C]))
        self.assertEqual(first[13:16], bytes([0x02, 0x00, 0x0C]))
        starts = [data for data in self.bridge.writes if data[6:9] == bytes([0x01, 0x00, 0x0C])]
        self.assertTrue(all(len(data) == START_LENGTH for data in starts))
        self.assertEqual(self.bridge.registers[SCRATCH], self.bridge.session_starts()[-1])

    def test_tokens_hold_no_opcode_byte(self):
        session = self.open()
        for _ in range(199):
            session.start()
        tokens = self.bridge.session_starts()
        self.assertGreaterEqual(len(tokens), 200)
        for token in tokens:
            self.assertFalse({0x01, 0x02} & set(token.to_bytes(4, "big")), f"token 0x{token:08x}")
        self.assertGreater(len(set(tokens)), 190, "tokens are not drawn at random")

    def test_bytes_before_the_token_discarded(self):
        # tail of a trace frame, a whole frame and a response of an older
        # session reach the host after the purge
        stale = bytes([0x12, 0x34, 0x56, 0x78, 0x9A])
        stale += bytes([0x90]) + (0x705000000000001011).to_bytes(9, "big")
        stale += bytes([0x82, 0x00, 0x0C, 0x11, 0x22, 0x33, 0x44])
        self.bridge.stale += stale
        session = self.open()
        self.assertEqual(session.read(ADDRESS["GLOBAL.ID"]), support.ID_VALUE)

    def test_command_cut_before_the_session(self):
        # write cut after n bytes by the previous session: six zeros complete it
        intended = ADDRESS["TRACE.TRIG_VALUE0"]
        command = bytes([0x01, intended >> 8, intended & 0xFF, 0xA5, 0xC3, 0xE1, 0xF7])
        for cut in range(1, 7):
            with self.subTest(n=cut):
                self.fresh()
                self.bridge.cut_command(command[:cut])
                before = self.bridge.registers[USB_BAD_OPCODE]
                session = self.open()
                self.assertEqual(session.read(SCRATCH), self.bridge.session_starts()[-1])
                further = len(self.bridge.session_starts()) - 1
                self.assertEqual(self.bridge.registers[USB_BAD_OPCODE] - before, cut - 1 + 6 * further)
                completed = [entry for entry in self.bridge.log if entry[0] == "w"][0]
                expected_address = {1: 0x0000, 2: intended & 0xFF00}.get(cut, intended)
                expected_value = int.from_bytes(command[3:cut] + bytes(7 - cut), "big") if cut > 3 else 0
                self.assertEqual(completed[1:], (expected_address, expected_value & 0xFFFFFFFF))

    def test_read_cut_before_the_session(self):
        intended = ADDRESS["TRACE.READ_DATA2"]
        command = bytes([0x02, intended >> 8, intended & 0xFF])
        for cut in (1, 2):
            with self.subTest(n=cut):
                self.fresh()
                self.bridge.cut_command(command[:cut])
                before = self.bridge.registers[USB_BAD_OPCODE]
                session = self.open()
                self.assertEqual(session.read(ADDRESS["GLOBAL.ID"]), support.ID_VALUE)
                further = len(self.bridge.session_starts()) - 1
                self.assertEqual(self.bridge.registers[USB_BAD_OPCODE] - before, 3 + cut + 6 * further)
                completed = [entry for entry in self.bridge.log if entry[0] == "r"][0]
                self.assertEqual(completed[1], 0x0000 if cut == 1 else intended & 0xFF00)


# ----------------------------------------------------------------------------
# Framing after the start
# ----------------------------------------------------------------------------
class Framing(FtdiCase):

    def test_trace_frames_between_responses(self):
        session = self.open()
        self.bridge.offload_every = 1
        addresses = [ADDRESS["TRACE.TRIG_VALUE0"] + 4 * index for index in range(6)]
        for index, address in enumerate(addresses):
            self.bridge.registers[address] = 0x1000 + index
        self.assertEqual(session.read_many(addresses), [0x1000 + index for index in range(6)])
        self.assertEqual(session.read(ADDRESS["GLOBAL.ID"]), support.ID_VALUE)
        self.assertGreater(self.bridge.trace_sent, 6)

    def test_bad_header_byte_restarts_the_session(self):
        session = self.open()
        self.bridge.registers[ADDRESS["TRACE.TRIG_VALUE1"]] = 0xCAFE
        started = len(self.bridge.session_starts())
        self.bridge.bad_byte_after = 0
        self.assertEqual(session.read(ADDRESS["TRACE.TRIG_VALUE1"]), 0xCAFE)
        tokens = self.bridge.session_starts()
        self.assertEqual(len(tokens), started + 1, "no new session start after a framing error")
        self.assertNotEqual(tokens[-2], tokens[-1], "the new start reused the token")

    def test_response_of_another_command_restarts_the_session(self):
        session = self.open()
        self.bridge.registers[ADDRESS["TRACE.TRIG_VALUE2"]] = 0xBEEF
        started = len(self.bridge.session_starts())
        self.bridge.wrong_address_after = 0
        self.assertEqual(session.read(ADDRESS["TRACE.TRIG_VALUE2"]), 0xBEEF)
        self.assertEqual(len(self.bridge.session_starts()), started + 1)

    def test_three_failed_starts_end_the_session(self):
        # the device takes every byte and answers nothing
        self.bridge.mute_after = 0
        self.bridge.muted = True
        self.bridge.stale = bytearray()
        original_purge = self.bridge.purge

        def purge_keeping_silence(to_device=True, to_host=True):
            original_purge(to_device, to_host)
            self.bridge.muted = True

        self.bridge.purge = purge_keeping_silence
        started = time.monotonic()
        with self.assertRaises(support.kit_exceptions()):
            self.open()
        took = time.monotonic() - started
        self.assertEqual(len(self.bridge.session_starts()), 3)
        self.assertGreaterEqual(took, 2.9, "the response time-out of the hardware transport is 1 s")
        self.assertLess(took, 10.0)


if __name__ == "__main__":
    unittest.main()
