# ============================================================================
# test_bridge_model.py
# The bridge stand-in against the cut-command table
# ============================================================================

import struct
import unittest

import support
from support import SCRATCH, USB_BAD_OPCODE

TOKEN = 0x5EED0A0B
INTENDED = 0x6024
VALUE = 0xA5C3E1F7

START = bytes(6) + struct.pack(">BHI", 1, SCRATCH, TOKEN) + struct.pack(">BH", 2, SCRATCH)

# Cut-command table: n, completed access, zeros taken, bad opcodes
WRITE_CUTS = [
    (1, ("w", 0x0000, 0), 6, 0),
    (2, ("w", INTENDED & 0xFF00, 0), 5, 1),
    (3, ("w", INTENDED, 0), 4, 2),
    (4, ("w", INTENDED, VALUE & 0xFF000000), 3, 3),
    (5, ("w", INTENDED, VALUE & 0xFFFF0000), 2, 4),
    (6, ("w", INTENDED, VALUE & 0xFFFFFF00), 1, 5),
]
READ_CUTS = [
    (1, 0x0000, 2, 4),
    (2, INTENDED & 0xFF00, 1, 5),
]


class CutTable(unittest.TestCase):

    def start_after(self, cut):
        bridge = support.Bridge()
        bridge.cut_command(cut)
        bridge.host_write(START)
        return bridge

    def token_returned(self, bridge):
        return struct.pack(">BHI", 0x82, SCRATCH, TOKEN) in bytes(bridge.to_host)

    def test_write_cuts(self):
        command = struct.pack(">BHI", 1, INTENDED, VALUE)
        for cut, access, zeros, bad in WRITE_CUTS:
            with self.subTest(n=cut):
                bridge = self.start_after(command[:cut])
                self.assertTrue(self.token_returned(bridge), "token not returned")
                completed = [entry for entry in bridge.log if entry[0] in ("w", "r")][0]
                self.assertEqual(completed[:3], access)
                self.assertEqual(bridge.registers[USB_BAD_OPCODE], bad)
                self.assertEqual(6 - zeros, bad, "USB_BAD_OPCODE grows by 6 - m")

    def test_read_cuts(self):
        command = struct.pack(">BH", 2, INTENDED)
        for cut, address, zeros, bad in READ_CUTS:
            with self.subTest(n=cut):
                bridge = self.start_after(command[:cut])
                self.assertTrue(self.token_returned(bridge), "token not returned")
                completed = [entry for entry in bridge.log if entry[0] in ("w", "r")][0]
                self.assertEqual(completed[:2], ("r", address))
                self.assertEqual(bridge.registers[USB_BAD_OPCODE], bad)
                self.assertEqual(6 - zeros, bad)

    def test_start_cut_by_a_usb_reset(self):
        # a start cut at any byte and sent again leaves the parser on a boundary
        for cut in range(1, len(START)):
            with self.subTest(byte=cut):
                bridge = support.Bridge()
                bridge.cut_command(START[:cut])
                del bridge.command[:]
                bridge.cut_command(START[cut:])
                bridge.to_host.clear()
                bridge.host_write(START)
                self.assertTrue(self.token_returned(bridge))


if __name__ == "__main__":
    unittest.main()
