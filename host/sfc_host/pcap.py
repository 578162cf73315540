# ============================================================================
# pcap.py
# Classic pcap reader and writer with the libpcap FCS bits
# ============================================================================

import struct
import zlib

from . import ConfigError

MAGIC_US = 0xA1B2C3D4
MAGIC_NS = 0xA1B23C4D
LINKTYPE_ETHERNET = 1

# libpcap FCS bits: F at bit 26, FCS length in 16-bit words at [31:28]
FCS_FLAG = 1 << 26
FCS_WORDS = 2
WITH_FCS = FCS_WORDS << 28 | FCS_FLAG | LINKTYPE_ETHERNET


class Capture:
    def __init__(self, path, nanoseconds, fcs, fcs_stated, frames):
        self.path = path
        self.nanoseconds = nanoseconds
        self.fcs = fcs
        self.fcs_stated = fcs_stated
        self.frames = frames

    def __iter__(self):
        return iter(self.frames)

    def __len__(self):
        return len(self.frames)


def fcs_bytes(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def fcs_good(frame):
    return len(frame) >= 4 and fcs_bytes(frame[:-4]) == frame[-4:]


def link_fcs(word, path):
    """Whether frames carry their FCS by the link-type word, None when it does not say."""
    if word & 0xFFFF != LINKTYPE_ETHERNET:
        raise ConfigError(f"{path}: link type {word & 0xFFFF}, only LINKTYPE_ETHERNET (1) is read")
    if not word & FCS_FLAG:
        return None
    length = word >> 28 & 15
    if length != FCS_WORDS:
        raise ConfigError(f"{path}: FCS bit set with a length of {length} words, only 2 is read")
    return True


def statement(value):
    if value in (None, True, False):
        return value
    if value in ("yes", "no"):
        return value == "yes"
    raise ConfigError(f"FCS statement '{value}' is not yes or no")


def read(path, fcs=None):
    """Frames of a capture as (timestamp in ns, bytes).

    fcs is the engineer's statement (yes or no) for a file whose link-type
    word gives no FCS bits, checked against the CRC-32 of the frames."""
    stated = statement(fcs)
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise ConfigError(f"{path}: {error.strerror}") from None
    if len(data) < 24:
        raise ConfigError(f"{path}: {len(data)} bytes, shorter than a pcap header")
    for order in "<>":
        magic = struct.unpack(order + "I", data[:4])[0]
        if magic in (MAGIC_US, MAGIC_NS):
            break
    else:
        raise ConfigError(f"{path}: magic 0x{struct.unpack('<I', data[:4])[0]:08X} is not a classic pcap")
    nanoseconds = magic == MAGIC_NS
    link = struct.unpack(order + "I", data[20:24])[0]
    with_fcs = link_fcs(link, path)

    frames = []
    offset = 24
    while offset < len(data):
        if offset + 16 > len(data):
            raise ConfigError(f"{path}: record {len(frames)} has a cut header at byte {offset}")
        seconds, fraction, captured, original = struct.unpack(order + "IIII", data[offset:offset + 16])
        if captured < original:
            raise ConfigError(f"{path}: record {len(frames)} captured {captured} of {original} bytes")
        if offset + 16 + captured > len(data):
            raise ConfigError(f"{path}: record {len(frames)} is cut at the end of the file")
        stamp = seconds * 1_000_000_000 + fraction * (1 if nanoseconds else 1000)
        frames.append((stamp, data[offset + 16:offset + 16 + captured]))
        offset += 16 + captured

    if with_fcs is None:
        if stated is None:
            raise ConfigError(f"{path}: link-type word 0x{link:08X} gives no FCS bits, state --pcap-fcs yes|no")
        good = sum(1 for _, frame in frames if fcs_good(frame))
        if stated and 2 * good < len(frames):
            raise ConfigError(f"{path}: stated with FCS, but only {good} of {len(frames)} frames end in their CRC-32")
        if not stated and good:
            raise ConfigError(f"{path}: stated without FCS, but {good} of {len(frames)} frames end in their CRC-32")
        with_fcs = stated
    return Capture(path, nanoseconds, with_fcs, stated is not None and link & FCS_FLAG == 0, frames)


def write(path, frames, fcs=True):
    """Writes (timestamp in ns, bytes) records, or bare frames 1 us apart.

    With fcs every frame must already end in its FCS, and the file carries
    the link-type word 0x2400_0001."""
    records = []
    for number, frame in enumerate(frames):
        stamp, body = frame if isinstance(frame, tuple) else (number * 1000, frame)
        records.append((int(stamp), bytes(body)))
    link = WITH_FCS if fcs else LINKTYPE_ETHERNET
    snap = max([65535] + [len(body) for _, body in records])
    with open(path, "wb") as stream:
        stream.write(struct.pack("<IHHiIII", MAGIC_NS, 2, 4, 0, 0, snap, link))
        for stamp, body in records:
            seconds, fraction = divmod(stamp, 1_000_000_000)
            stream.write(struct.pack("<IIII", seconds, fraction, len(body), len(body)))
            stream.write(body)
