#!/usr/bin/env python3
# ============================================================================
# pcapgen.py
# Generates the pcap test captures in tests/cases
# ============================================================================

import argparse
import os
import random
import struct
import sys
import zlib

MAGIC_NS = 0xA1B23C4D
MAGIC_US = 0xA1B2C3D4
LINKTYPE_ETHERNET = 1

# FCS bits of the link-type word in libpcap's form: bit 26 says that bits
# [31:28] give the FCS length in 16-bit words
LINKTYPE_ETHERNET_FCS = LINKTYPE_ETHERNET | 1 << 26 | 2 << 28


def fcs_bytes(link_type):
    """FCS bytes at the end of every frame, or None for a length that is refused."""
    if not link_type & 1 << 26:
        return 0
    return 4 if link_type >> 28 == 2 else None


# ----------------------------------------------------------------------------
# Flows
# ----------------------------------------------------------------------------
# The flow set of the top-level cases, with the pass list as pools by pass
# (None for a disabled pass).
FLOWS = {
    "a0": dict(port=0, kind="tcp", src="10.0.0.1", dst="10.0.1.1", sport=1000, dport=80,
               passes=[0, 1, 2, 3], egress=1, profile=1),
    "a1": dict(port=0, kind="udp", src="10.0.0.2", dst="10.0.1.2", sport=5353, dport=53,
               passes=[2, 0], egress=1, profile=2),
    "a2": dict(port=0, kind="nonip", dmac="02:00:00:00:01:01", smac="02:00:00:00:02:01",
               passes=[], egress=1, profile=0),
    "a3": dict(port=0, kind="tcp", src="10.0.0.3", dst="10.0.0.4", sport=2222, dport=22,
               passes=[1, 3], egress=0, profile=3),
    "b0": dict(port=1, kind="tcp", src="10.1.0.1", dst="10.1.1.1", sport=2000, dport=443,
               passes=[3, 2, 1, 0], egress=0, profile=1),
    "b1": dict(port=1, kind="icmp", src="10.1.0.2", dst="10.1.1.2",
               passes=[1], egress=0, profile=3),
    "b3": dict(port=1, kind="udp", src="10.1.0.4", dst="10.1.1.4", sport=4000, dport=4789,
               passes=[0, 0, 1, 1], egress=0, profile=4),
    "b4": dict(port=1, kind="nonip", dmac="02:00:00:00:11:01", smac="02:00:00:00:12:05",
               passes=[None, 1, None, 3], egress=1, profile=0),
}

# Rules of the top-level cases: pool None for every pool
RULES = [
    dict(profile=1, dport=0, service=20, jitter=63),
    dict(profile=1, dport=11, service=12, jitter=31),
    dict(profile=2, dport=5, service=30, jitter=15),
    dict(profile=3, dport=6, service=40, jitter=7),
    dict(profile=4, dport=5, service=10, jitter=31),
]


def pass_list(passes):
    value = 0
    for index, pool in enumerate(passes):
        if pool is not None:
            value |= (4 | pool) << (3 * index)
    return value


def ft_config(flow):
    return 1 | pass_list(flow["passes"]) << 1 | flow["egress"] << 13 | flow["profile"] << 14


def mac_bytes(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip_bytes(text):
    return bytes(int(part) for part in text.split("."))


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------
def build_frame(flow, length, number, rng):
    """Frame of `length` bytes without FCS, random payload."""
    length = max(length, 14 + 20 + 8 if flow["kind"] != "nonip" else 14)
    frame = bytearray(rng.getrandbits(8) for _ in range(length))
    frame[0:6] = mac_bytes(flow.get("dmac", "02:00:00:00:00:01"))
    frame[6:12] = mac_bytes(flow.get("smac", "02:00:00:00:00:02"))
    if flow["kind"] == "nonip":
        frame[12:14] = b"\x88\xb5"
        return bytes(frame)
    proto = {"tcp": 6, "udp": 17, "icmp": 1}[flow["kind"]]
    frame[12:14] = b"\x08\x00"
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, length - 14, number & 0xFFFF, 0x4000, 64, proto, 0,
                         ip_bytes(flow["src"]), ip_bytes(flow["dst"]))
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    frame[14:34] = header[:10] + struct.pack(">H", ~total & 0xFFFF) + header[12:]
    if proto in (6, 17):
        frame[34:38] = struct.pack(">HH", flow["sport"], flow["dport"])
    if proto == 17:
        frame[38:42] = struct.pack(">HH", length - 34, 0)
    return bytes(frame)


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def flow_key(frame):
    """104-bit flow key as the ingress parser derives it."""
    ethertype = frame[12] << 8 | frame[13]
    if ethertype == 0x0800 and frame[14] >> 4 == 4:
        ihl = frame[14] & 15
        unfragmented = (frame[20] << 8 | frame[21]) & 0x3FFF == 0
        proto = frame[23]
        ports = frame[34:38] if ihl == 5 and unfragmented and proto in (6, 17) else bytes(4)
        return frame[26:30] + frame[30:34] + bytes([proto]) + ports
    key = bytearray(frame[1:14])
    key[12] ^= frame[0]
    return bytes(key)


def flow_index(frame):
    """Flow-table index: the XOR of the key's nine 12-bit chunks."""
    value = int.from_bytes(flow_key(frame), "big")
    index = 0
    for chunk in range(9):
        index ^= value >> (12 * chunk) & 0xFFF
    return index


def flow_index_of(name):
    return flow_index(build_frame(FLOWS[name], 64, 0, random.Random(1)))


# ----------------------------------------------------------------------------
# Captures
# ----------------------------------------------------------------------------
def write_pcap(path, records, with_fcs, microseconds=False):
    link_type = LINKTYPE_ETHERNET_FCS if with_fcs else LINKTYPE_ETHERNET
    with open(path, "wb") as out:
        out.write(struct.pack("<IHHiIII", MAGIC_US if microseconds else MAGIC_NS, 2, 4, 0, 0, 65535, link_type))
        for time_ns, data in records:
            if microseconds:
                seconds, fraction = time_ns // 1000000000, time_ns % 1000000000 // 1000
            else:
                seconds, fraction = time_ns // 1000000000, time_ns % 1000000000
            out.write(struct.pack("<IIII", seconds, fraction, len(data), len(data)))
            out.write(data)


def wire_time(frame_bytes):
    # preamble, frame with FCS and the 12-byte gap at 8 ns a byte
    return (8 + frame_bytes + 12) * 8


def stream(flows, sizes, load, rng, fcs_rule=None):
    """(time, frame with FCS) records at `load` of line rate."""
    records = []
    now = 1000
    for number, size in enumerate(sizes):
        flow = FLOWS[flows[number % len(flows)]]
        frame = build_frame(flow, size - 4, number, rng)
        wire = frame + fcs(frame)
        if fcs_rule:
            wire = fcs_rule(number, frame, wire)
        records.append((now, wire))
        now += int(wire_time(max(len(wire), 64)) / load)
    return records


def generate(out_dir):
    rng = random.Random(2026)
    port_flows = [[n for n, f in FLOWS.items() if f["port"] == p] for p in (0, 1)]
    made = {}

    # 64-byte frames at line rate
    for port in (0, 1):
        made[f"board_line64_p{port}.pcap"] = (stream(port_flows[port], [64] * 120, 1.0, rng), True)

    # mixed sizes at 80 percent of line rate
    choices = [64, 64, 128, 256, 512, 1024, 1518]
    for port in (0, 1):
        sizes = [rng.choice(choices) for _ in range(60)]
        made[f"board_mixed_p{port}.pcap"] = (stream(port_flows[port], sizes, 0.8, rng), True)

    # runts with a good FCS and frames with a bad FCS among good ones
    def damage(number, frame, wire):
        if number % 5 == 1:
            short = frame[:40]
            return short + fcs(short)
        if number % 5 == 3:
            return wire[:-4] + bytes(b ^ 0xFF for b in wire[-4:])
        return wire
    made["board_errors_p0.pcap"] = (stream(port_flows[0], [rng.choice(choices[:5]) for _ in range(40)], 0.5, rng,
                                           damage), True)

    # frames without FCS, every second one shorter than 60 bytes
    records = []
    now = 1000
    for number in range(40):
        flow = FLOWS[port_flows[0][number % len(port_flows[0])]]
        length = 42 + number % 18 if number % 2 == 0 else rng.choice([60, 124, 508])
        frame = build_frame(flow, length, number, rng)
        records.append((now, frame))
        now += wire_time(max(len(frame), 60) + 4) * 2
    made["board_nofcs_p0.pcap"] = (records, False)

    for name, (records, with_fcs) in sorted(made.items()):
        write_pcap(os.path.join(out_dir, name), records, with_fcs)
        print(f"{name:24s} {len(records):4d} frames, FCS {'kept' if with_fcs else 'absent'}")
    generate_replay(out_dir)


# ----------------------------------------------------------------------------
# Replay case of the top-level testbench
# ----------------------------------------------------------------------------
def generate_replay(out_dir):
    """replay_p0.pcap without FCS and replay_p1.pcap with it, for top_ci_replay."""
    rng = random.Random(4711)
    port_flows = [[n for n, f in FLOWS.items() if f["port"] == p] for p in (0, 1)]

    # Port 0: frames without FCS, nanosecond stamps. The first is the 54-byte
    # frame, and short and longer frames alternate in runs of six of one flow.
    # Frames 30 to 37 share one timestamp and are short frames of a0, whose
    # jitter of 63 cycles reorders them in every pool.
    records = []
    now = 2000
    for number in range(48):
        burst = 30 <= number < 38
        flow = FLOWS["a0" if burst else port_flows[0][number // 6 % len(port_flows[0])]]
        if number == 0:
            length = 54
        elif burst or number % 3 == 1:
            length = 42 + rng.randrange(18)
        else:
            length = rng.choice([60, 61, 100, 250, 508, 1000])
        frame = build_frame(flow, length, number, rng)
        records.append((now, frame))
        if not 30 <= number < 37:
            now += int(wire_time(max(len(frame), 60) + 4) / 0.6)
    write_pcap(os.path.join(out_dir, "replay_p0.pcap"), records, False)
    print(f"{'replay_p0.pcap':24s} {len(records):4d} frames, FCS absent")

    # Port 1: frames with FCS and microsecond stamps, with
    # runts of a good FCS, frames with a bad FCS, a 64-byte frame and a burst
    # of eight 64-byte frames of b0 within one microsecond.
    records = []
    now = 3000
    for number in range(48):
        burst = 20 <= number < 28
        flow = FLOWS["b0" if burst else port_flows[1][number // 6 % len(port_flows[1])]]
        size = 64 if number == 0 or burst else rng.choice([64, 65, 128, 300, 700])
        frame = build_frame(flow, size - 4, number, rng)
        wire = frame + fcs(frame)
        if number % 8 == 3 and not burst:
            short = frame[:44 + rng.randrange(12)]
            wire = short + fcs(short)
        elif number % 8 == 6 and not burst:
            wire = wire[:-4] + bytes(b ^ 0x5A for b in wire[-4:])
        records.append((now, wire))
        if 20 <= number < 27:
            now += 100
        else:
            now += int(wire_time(max(len(wire), 64)) / 0.6)
    write_pcap(os.path.join(out_dir, "replay_p1.pcap"), records, True, microseconds=True)
    print(f"{'replay_p1.pcap':24s} {len(records):4d} frames, FCS kept, microsecond stamps")


def main():
    parser = argparse.ArgumentParser(description="writes the board test captures")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--list-flows", action="store_true")
    args = parser.parse_args()
    if args.list_flows:
        for name in FLOWS:
            print(f"{name:4s} index 0x{flow_index_of(name):03x} config 0x{ft_config(FLOWS[name]):05x}")
        return 0
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
