# ============================================================================
# pcap.py
# Classic pcap reader and writer with the kit's FCS bits
# ============================================================================

import struct
import zlib

from . import ConfigError

MAGIC_US = 0xA1B2C3D4
MAGIC_NS = 0xA1B23C4D
LINKTYPE_ETHERNET = 1

# Kit form: F at bit 28, FCS length in 16-bit words at [31:29]
KIT_FCS_FLAG = 1 << 28
KIT_WITH_FCS = KIT_FCS_FLAG | 2 << 29 | LINKTYPE_ETHERNET

# libpcap form: F at bit 26, FCS length at [31:28]
LIBPCAP_FCS_FLAG = 1 << 26
FCS_WORDS = 2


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
    """Whether frames carry their FCS, from the link-type word."""
    if word & 0xFFFF != LINKTYPE_ETHERNET:
        raise ConfigError(f"{path}: link type {word & 0xFFFF}, only LINKTYPE_ETHERNET (1) is read")
    if word & KIT_FCS_FLAG:
        length = word >> 29 & 7
        if length != FCS_WORDS:
            raise ConfigError(f"{path}: FCS bit set with a length of {length} words, only 2 is read")
        return True, True
    if word & LIBPCAP_FCS_FLAG:
        length = word >> 28 & 15
        if length != FCS_WORDS:
            raise ConfigError(f"{path}: libpcap FCS bit set with a length of {length} words, only 2 is read")
        return True, True
    return False, False


def read(path, assume_fcs=None):
    """Frames of a capture as (timestamp in ns, bytes).

    assume_fcs states the FCS for a file whose link-type word gives none."""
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
    fcs, stated = link_fcs(link, path)
    if not stated and assume_fcs is not None:
        fcs = bool(assume_fcs)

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
    return Capture(path, nanoseconds, fcs, stated, frames)


def write(path, frames, fcs=True):
    """Writes (timestamp in ns, bytes) records, or bare frames 1 us apart.

    With fcs every frame must already end in its FCS, and the file carries
    the kit's link-type word 0x5000_0001."""
    records = []
    for number, frame in enumerate(frames):
        stamp, body = frame if isinstance(frame, tuple) else (number * 1000, frame)
        records.append((int(stamp), bytes(body)))
    link = KIT_WITH_FCS if fcs else LINKTYPE_ETHERNET
    snap = max([65535] + [len(body) for _, body in records])
    with open(path, "wb") as stream:
        stream.write(struct.pack("<IHHiIII", MAGIC_NS, 2, 4, 0, 0, snap, link))
        for stamp, body in records:
            seconds, fraction = divmod(stamp, 1_000_000_000)
            stream.write(struct.pack("<IIII", seconds, fraction, len(body), len(body)))
            stream.write(body)
