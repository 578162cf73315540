# ============================================================================
# test_pcap.py
# pcap reading and writing conventions of the kit
# ============================================================================

import inspect
import random
import struct
import unittest
import zlib

import support

MAGIC_NS = 0xA1B23C4D
MAGIC_US = 0xA1B2C3D4
LINK_FCS = 0x24000001
LINK_PLAIN = 0x00000001


def with_fcs(frame):
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def frames_without_fcs(count=6, seed=3):
    rng = random.Random(seed)
    return [bytes([0x02, 0, 0, 0, 0, 1, 0x02, 0, 0, 0, 0, 2, 0x88, 0xB5])
            + bytes(rng.getrandbits(8) for _ in range(size)) for size in (40, 46, 100, 500, 1500, 46)[:count]]


def pcap_bytes(records, magic=MAGIC_NS, link=LINK_FCS, order="<", short_capture=False):
    data = struct.pack(order + "IHHiIII", magic, 2, 4, 0, 0, 65535, link)
    for seconds, fraction, frame in records:
        original = len(frame) + (8 if short_capture else 0)
        data += struct.pack(order + "IIII", seconds, fraction, len(frame), original) + frame
    return data


def frames_of(result):
    """(timestamp, bytes) of each record, whichever shape the reader returns."""
    if hasattr(result, "frames"):
        result = result.frames
    elif isinstance(result, tuple) and len(result) == 2 and isinstance(result[1], list):
        result = result[1]
    records = []
    for item in result:
        if isinstance(item, (bytes, bytearray)):
            records.append((None, bytes(item)))
        elif isinstance(item, tuple):
            data = next(part for part in item if isinstance(part, (bytes, bytearray)))
            stamp = next((part for part in item if isinstance(part, int)), None)
            records.append((stamp, bytes(data)))
        else:
            data = next(getattr(item, key) for key in ("data", "frame", "bytes", "payload") if hasattr(item, key))
            stamp = next((getattr(item, key) for key in ("timestamp", "time", "ns", "time_ns", "stamp")
                          if hasattr(item, key)), None)
            records.append((stamp, bytes(data)))
    return records


class Pcap(unittest.TestCase):

    def setUp(self):
        self.folder = support.scratch_folder("pcap")
        self.pcap = support.module("pcap")
        self.refusals = support.kit_exceptions()

    def file(self, name, data):
        path = self.folder / name
        path.write_bytes(data)
        return str(path)

    def fcs_parameter(self):
        names = [name for name in inspect.signature(self.pcap.read).parameters if "fcs" in name.lower()]
        self.assertTrue(names, "pcap.read takes no FCS statement for a file without FCS bits")
        return names[0]

    # ---- writing
    def test_written_file_carries_nanoseconds_and_fcs_bits(self):
        frames = [with_fcs(frame) for frame in frames_without_fcs()]
        path = str(self.folder / "written.pcap")
        self.pcap.write(path, frames)
        data = open(path, "rb").read()
        magic = struct.unpack("<I", data[:4])[0]
        order = "<" if magic == MAGIC_NS else ">"
        self.assertEqual(struct.unpack(order + "I", data[:4])[0], MAGIC_NS)
        self.assertEqual(struct.unpack(order + "I", data[20:24])[0], LINK_FCS)
        self.assertEqual([frame for _, frame in frames_of(self.pcap.read(path))], frames)

    # ---- reading
    def test_both_magics_in_both_byte_orders(self):
        frames = [with_fcs(frame) for frame in frames_without_fcs()]
        readings = {}
        for magic, scale in ((MAGIC_NS, 1000), (MAGIC_US, 1)):
            for order in "<>":
                records = [(1, 5000 * scale * index, frame) for index, frame in enumerate(frames)]
                path = self.file(f"m{magic:x}{order == '<'}.pcap", pcap_bytes(records, magic, order=order))
                readings[(magic, order)] = frames_of(self.pcap.read(path))
        first = next(iter(readings.values()))
        for key, reading in readings.items():
            self.assertEqual([frame for _, frame in reading], frames, f"magic 0x{key[0]:08x} order {key[1]}")
            self.assertEqual([stamp for stamp, _ in reading], [stamp for stamp, _ in first],
                             "the same times in microseconds and nanoseconds read differently")

    def test_other_link_type_refused(self):
        path = self.file("link.pcap", pcap_bytes([(0, 0, with_fcs(frames_without_fcs()[0]))], link=0x24000065))
        with self.assertRaises(self.refusals):
            self.pcap.read(path)

    def test_other_fcs_length_refused(self):
        path = self.file("length.pcap", pcap_bytes([(0, 0, with_fcs(frames_without_fcs()[0]))], link=0x14000001))
        with self.assertRaises(self.refusals):
            self.pcap.read(path)

    def test_short_captured_length_refused(self):
        path = self.file("short.pcap", pcap_bytes([(0, 0, with_fcs(frames_without_fcs()[0]))], short_capture=True))
        with self.assertRaises(self.refusals):
            self.pcap.read(path)

    def test_file_without_bits_needs_a_statement(self):
        good = [with_fcs(frame) for frame in frames_without_fcs()]
        plain = frames_without_fcs()
        keyword = self.fcs_parameter()
        with_crc = self.file("with_crc.pcap", pcap_bytes([(0, 0, frame) for frame in good], link=LINK_PLAIN))
        without_crc = self.file("without_crc.pcap", pcap_bytes([(0, 0, frame) for frame in plain], link=LINK_PLAIN))
        one_crc = self.file("one_crc.pcap", pcap_bytes([(0, 0, good[0])] + [(0, 0, f) for f in plain[1:]],
                                                       link=LINK_PLAIN))
        with self.assertRaises(self.refusals):
            self.pcap.read(with_crc)
        self.assertEqual(len(frames_of(self.pcap.read(with_crc, **{keyword: True}))), len(good))
        self.assertEqual(len(frames_of(self.pcap.read(without_crc, **{keyword: False}))),
                         len(plain))
        with self.assertRaises(self.refusals):
            self.pcap.read(without_crc, **{keyword: True})
        with self.assertRaises(self.refusals):
            self.pcap.read(one_crc, **{keyword: False})


if __name__ == "__main__":
    unittest.main()
