# ============================================================================
# trace.py
# Trace capture, readout, decoding and comparison
# ============================================================================

import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
import zlib
from collections import Counter, defaultdict

from . import regmap

try:
    from . import BridgeTimeout, CheckFailed, ConfigError
except ImportError:
    class CheckFailed(Exception):
        pass

    class ConfigError(Exception):
        pass

    class BridgeTimeout(Exception):
        pass


# ============================================================================
# Word format
# ============================================================================

WINDOW_WORDS = 4096
TIMESTAMP_BITS = 23
TIMESTAMP_WRAP = 1 << TIMESTAMP_BITS
TIMESTAMP_STEP_BACK = 1 << (TIMESTAMP_BITS - 1)
WORD_MASK = (1 << 72) - 1

# name, low bit, width
FIELDS = (
    ("timestamp", 0, 23),
    ("seq", 23, 16),
    ("tag", 39, 9),
    ("flow", 48, 12),
    ("unit", 60, 4),
    ("code", 64, 8),
)
FIELD_POSITION = {name: (low, width) for name, low, width in FIELDS}

KEYED = ("flow", "tag", "seq")
TRACE_UNITS = (4, 5, 6, 7, 8)


def field(word, name):
    low, width = FIELD_POSITION[name]
    return (word >> low) & ((1 << width) - 1)


def field_mask(name):
    low, width = FIELD_POSITION[name]
    return ((1 << width) - 1) << low


def make_word(code=0, unit=0, flow=0, tag=0, seq=0, timestamp=0):
    word = 0
    for name, value in (("code", code), ("unit", unit), ("flow", flow), ("tag", tag),
                        ("seq", seq), ("timestamp", timestamp)):
        low, width = FIELD_POSITION[name]
        word |= (value & ((1 << width) - 1)) << low
    return word


# ============================================================================
# Event names
# ============================================================================

def _event_table():
    table = {}
    for p in range(2):
        table[0x10 + p] = (f"in{p}.accept", ("flow",))
        table[0x12 + p] = (f"in{p}.drop", ())
        table[0x14 + p] = (f"in{p}.no_flow", ("flow",))
        table[0x50 + p] = (f"eg{p}.queue", KEYED)
        table[0x54 + p] = (f"eg{p}.sent", ("handle",))
        table[0x56 + p] = (f"eg{p}.port_down", ("handle",))
        table[0x60 + p] = (f"mac{p}.link_loss", ())
        table[0x62 + p] = (f"mac{p}.link_up", ())
        table[0x64 + p] = (f"mac{p}.xoff", ())
        table[0x66 + p] = (f"mac{p}.xon", ())
    for r in range(4):
        table[0x30 + r] = (f"rp{r}.store", KEYED)
        table[0x34 + r] = (f"rp{r}.release", KEYED)
        table[0x38 + r] = (f"rp{r}.skip_drop", KEYED)
        table[0x3C + r] = (f"rp{r}.skip_exception", KEYED)
        table[0x40 + r] = (f"pool{r}.dispatch", KEYED)
        table[0x44 + r] = (f"pool{r}.return", KEYED)
        table[0x48 + r] = (f"pool{r}.timeout", KEYED)
        table[0x4C + r] = (f"pool{r}.late", KEYED)
    table[0x20] = ("issue", KEYED)
    table[0x21] = ("tag_release", ("flow", "tag"))
    table[0x22] = ("ft_write", ("flow",))
    table[0x52] = ("eg.skip", KEYED)
    table[0x70] = ("sweep_done", ())
    table[0x71] = ("ecc_single", KEYED)
    table[0x72] = ("ecc_double", KEYED)

    # checker events of unit 0, of which only the store errors are not violations
    for q in range(2):
        table[0x80 + q] = (f"chk.payload{q}", ("handle",))
        table[0x88 + q] = (f"chk.store{q}", ("handle",))
    table[0x82] = ("chk.order", KEYED)
    table[0x84] = ("chk.tag_taken", KEYED)
    table[0x85] = ("chk.tag_returned", ("flow", "tag"))
    table[0x86] = ("chk.handle_taken", ("handle",))
    table[0x87] = ("chk.handle_freed", ("handle",))
    return table


EVENTS = _event_table()
UNKNOWN = ("unknown", KEYED)

# the handle of a sent or port-down event travels in the sequence field
WORD_FIELD = {"flow": "flow", "tag": "tag", "seq": "seq", "handle": "seq"}
HEX_FIELDS = ("flow", "handle")


def decode_word(word):
    """Name, fields and odd flag of one 72-bit word."""
    name, named = EVENTS.get(field(word, "code"), UNKNOWN)
    values = {}
    for key in named:
        values[key] = field(word, WORD_FIELD[key])
    used = {WORD_FIELD[key] for key in named}
    odd = False
    for key in ("flow", "tag", "seq"):
        if key not in used and field(word, key):
            values[key] = field(word, key)
            odd = True
    return name, values, odd


def format_fields(values):
    tokens = []
    for key, value in values.items():
        tokens.append(f"{key}=0x{value:x}" if key in HEX_FIELDS else f"{key}={value}")
    return tokens


# ============================================================================
# Triggers and setup
# ============================================================================

TRIGGER_FIELDS = ("code", "unit", "flow", "tag", "seq", "timestamp")
MODE_NAMES = ("1", "2", "either", "both", "1then2")


def format_trigger(value, mask):
    tokens = []
    for name in TRIGGER_FIELDS:
        full = field_mask(name)
        low, _ = FIELD_POSITION[name]
        field_value = (value & full) >> low
        field_bits = (mask & full) >> low
        if field_bits == 0:
            tokens.append(f"{name}=any")
        elif field_bits == full >> low:
            tokens.append(f"{name}=0x{field_value & field_bits:x}")
        else:
            tokens.append(f"{name}=0x{field_value & field_bits:x}/0x{field_bits:x}")
    return " ".join(tokens)


def parse_trigger(text):
    value = mask = 0
    seen = set()
    for token in text.split():
        name, _, setting = token.partition("=")
        if name not in FIELD_POSITION or name in seen or not setting:
            raise ValueError(f"trigger field '{token}'")
        seen.add(name)
        if setting == "any":
            continue
        low, width = FIELD_POSITION[name]
        full = (1 << width) - 1
        field_value, _, field_bits = setting.partition("/")
        bits = int(field_bits, 0) if field_bits else full
        value |= (int(field_value, 0) & bits & full) << low
        mask |= (bits & full) << low
    if seen != set(TRIGGER_FIELDS):
        raise ValueError(f"trigger lacks {sorted(set(TRIGGER_FIELDS) - seen)}")
    return value, mask


def trigger_matches(word, trigger):
    value, mask = trigger
    return mask != 0 and (word & mask) == (value & mask)


def mode_name(mode):
    return MODE_NAMES[mode] if mode < len(MODE_NAMES) else str(mode)


# ============================================================================
# Decoded text
# ============================================================================

HEADER_ITEMS = ("sfc-trace", "source", "start", "capture", "overflow", "setup", "trigger1",
                "trigger2", "config")
CAPTURE_KEYS = ("count", "trigger_index", "status", "lost_events", "trace_lost_ingress",
                "trace_lost_flowtable")
STATUS_TRIGGERED = 1 << 0
STATUS_DONE = 1 << 1


class Capture:
    """One captured window with what the header needs."""

    def __init__(self, words, count=None, trigger_index=0, status=0, lost_events=0,
                 trace_lost_ingress=0, trace_lost_flowtable=0, enable=0xFFFF, pre=0,
                 post=4095, mode=0, trigger1=(0, 0), trigger2=(0, 0), source="sim",
                 transport="-", device_id=0x5FC00001, start="core_reset",
                 config=("-", "-"), pcaps=(), rx_overflow=None):
        self.words = words
        self.count = len(words) if count is None else count
        self.trigger_index = trigger_index
        self.status = status
        self.lost_events = lost_events
        self.trace_lost_ingress = trace_lost_ingress
        self.trace_lost_flowtable = trace_lost_flowtable
        self.enable = enable
        self.pre = pre
        self.post = post
        self.mode = mode
        self.trigger1 = trigger1
        self.trigger2 = trigger2
        self.source = source
        self.transport = transport
        self.device_id = device_id
        self.start = start
        self.config = config
        self.pcaps = pcaps
        self.rx_overflow = rx_overflow


def decode(capture):
    """Lines of the decoded trace of a capture, header first."""
    lines = [
        "# sfc-trace 1",
        f"# source {capture.source} {capture.transport} id=0x{capture.device_id:08x}",
        f"# start {capture.start}",
        f"# capture count={capture.count} trigger_index={capture.trigger_index} "
        f"status=0x{capture.status:08x} lost_events={capture.lost_events} "
        f"trace_lost_ingress={capture.trace_lost_ingress} "
        f"trace_lost_flowtable={capture.trace_lost_flowtable}",
    ]
    armed, final = capture.rx_overflow or (None, None)
    lines.append("# overflow arm=" + (",".join(map(str, armed)) if armed else "-,-")
                 + " read=" + (",".join(map(str, final)) if final else "-,-"))
    lines += [
        f"# setup enable=0x{capture.enable:04x} pre={capture.pre} post={capture.post} "
        f"mode={mode_name(capture.mode)}",
        "# trigger1 " + format_trigger(*capture.trigger1),
        "# trigger2 " + format_trigger(*capture.trigger2),
        f"# config {capture.config[0]} {capture.config[1]}",
    ]
    for port, path, digest, unit, fcs in capture.pcaps:
        lines.append(f"# pcap {port} {path} {digest} {unit} {fcs}")

    # words in window order
    fired = capture.status & STATUS_TRIGGERED
    largest = None
    offset = 0
    unknown = odd_count = missing = 0
    for index, word in enumerate(capture.words):
        if word is None:
            missing += 1
            continue
        time = field(word, "timestamp") + offset
        if largest is not None and time < largest - TIMESTAMP_STEP_BACK:
            offset += TIMESTAMP_WRAP
            time += TIMESTAMP_WRAP
        largest = time if largest is None else max(largest, time)

        name, values, odd = decode_word(word)
        marks = []
        if trigger_matches(word, capture.trigger1):
            marks.append("t1")
        if trigger_matches(word, capture.trigger2):
            marks.append("t2")
        if fired and index == capture.trigger_index:
            marks.append("fire")
        if odd:
            marks.append("odd")
            odd_count += 1
        if name == "unknown":
            unknown += 1
        tokens = [f"{index:04d}", f"{time:09d}", f"u{field(word, 'unit')}",
                  f"0x{field(word, 'code'):02x}", name]
        tokens += format_fields(values) + marks + [f"w={word:018x}"]
        lines.append(" ".join(tokens))
    lines.append(f"# summary words={len(capture.words) - missing} missing={missing} "
                 f"unknown={unknown} odd={odd_count}")
    return lines


def write_decoded(path, capture):
    with open(path, "w") as stream:
        stream.write("\n".join(decode(capture)) + "\n")


class TraceFormatError(Exception):
    pass


class Entry:
    __slots__ = ("index", "time", "unit", "code", "name", "values", "word")

    def __init__(self, index, time, word):
        self.index = index
        self.time = time
        self.word = word
        self.unit = field(word, "unit")
        self.code = field(word, "code")
        self.name, self.values, _ = decode_word(word)


class DecodedTrace:
    """A decoded trace file read back for comparison."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.pcaps = []
        self.entries = []
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise TraceFormatError(f"{path}: {error.strerror}")
        if not lines or lines[0].strip() != "# sfc-trace 1":
            raise TraceFormatError(f"{path}: line 1 is not '# sfc-trace 1'")
        for number, line in enumerate(lines, 1):
            try:
                self._line(line)
            except (ValueError, KeyError, IndexError) as error:
                raise TraceFormatError(f"{path}:{number}: cannot parse '{line}' ({error})")
        self._settle()

    def _line(self, line):
        if not line.strip():
            return
        if line.startswith("#"):
            item, _, rest = line[1:].strip().partition(" ")
            if item == "pcap":
                port, name, digest, unit, fcs = rest.split()
                if unit not in ("ns", "us") or fcs not in ("fcs", "nofcs"):
                    raise ValueError("pcap unit or FCS")
                self.pcaps.append((int(port), name, digest, unit, fcs))
            elif item in self.header and item != "summary":
                raise ValueError(f"header item '{item}' given twice")
            else:
                self.header[item] = rest.strip()
            return

        tokens = line.split()
        index = int(tokens[0], 10)
        time = int(tokens[1], 10)
        if not tokens[2].startswith("u") or tokens[-1][:2] != "w=" or len(tokens[-1]) != 20:
            raise ValueError("unit or raw word token")
        word = int(tokens[-1][2:], 16)
        entry = Entry(index, time, word)
        if int(tokens[2][1:]) != entry.unit or int(tokens[3], 16) != entry.code \
                or tokens[4] != entry.name:
            raise ValueError("unit, code or name disagrees with the raw word")
        for token in tokens[5:-1]:
            if "=" in token:
                key, _, value = token.partition("=")
                if entry.values.get(key) != int(value, 16 if key in HEX_FIELDS else 10):
                    raise ValueError(f"field '{token}' disagrees with the raw word")
            elif token not in ("t1", "t2", "fire", "odd"):
                raise ValueError(f"mark '{token}'")
        if self.entries and index <= self.entries[-1].index:
            raise ValueError("window index not rising")
        self.entries.append(entry)

    def _settle(self):
        missing = [item for item in HEADER_ITEMS if item not in self.header]
        if missing:
            raise TraceFormatError(f"{self.path}: header item {', '.join(missing)} missing")
        try:
            capture = dict(token.split("=", 1) for token in self.header["capture"].split())
            self.capture = {key: int(capture[key], 0) for key in CAPTURE_KEYS}
            self.source = self.header["source"].split()[0]
            self.start = self.header["start"].split()[0]
            if self.source not in ("lab", "sim") or self.start not in ("core_reset", "trigger"):
                raise ValueError("source or start")
            self.trigger1 = parse_trigger(self.header["trigger1"])
            self.trigger2 = parse_trigger(self.header["trigger2"])
            settings = dict(token.split("=", 1) for token in self.header["overflow"].split())
            self.rx_overflow = tuple(None if settings[key] == "-,-" else
                                     tuple(int(part) for part in settings[key].split(","))
                                     for key in ("arm", "read"))
            setup = dict(token.split("=", 1) for token in self.header["setup"].split())
            self.post = int(setup["post"], 0)
        except (ValueError, KeyError) as error:
            raise TraceFormatError(f"{self.path}: header cannot be parsed ({error})")
        count = self.capture["count"]
        if any(entry.index >= count for entry in self.entries):
            raise TraceFormatError(f"{self.path}: a window index at or beyond count={count}")
        self.missing = count - len(self.entries)
        self.lost = (self.capture["lost_events"] + self.capture["trace_lost_ingress"]
                     + self.capture["trace_lost_flowtable"])

        # The capture stops after the trigger index, the trigger word and POST_DEPTH words,
        # or at the end of the memory. DONE is trusted only with that count, because a
        # status read after the count can show a window that grew past the words read.
        status = self.capture["status"]
        index = self.capture["trigger_index"]
        self.window = index + 1 + max(0, min(self.post, WINDOW_WORDS - 1 - index))
        done = bool(status & STATUS_TRIGGERED and status & STATUS_DONE)
        self.full = done and count == self.window
        self.done_short = done and count != self.window

    @property
    def has_losses(self):
        return self.lost > 0 or self.missing > 0

    @property
    def losses(self):
        return self.lost + self.missing


# ============================================================================
# Comparison
# ============================================================================

OUTCOMES = {"release", "skip_drop", "skip_exception"}
LISTED_LIMIT = 50


class KeyRecord:
    __slots__ = ("issued", "outcome", "timeouts", "late", "egress", "pools")

    def __init__(self):
        self.issued = False
        self.pools = set()
        self.outcome = ["none"] * 4
        self.timeouts = [0] * 4
        self.late = [0] * 4
        self.egress = "none"


class Packets:
    """Items of section 7.3 gathered from one trace."""

    def __init__(self, trace):
        self.issued = defaultdict(list)
        self.keys = {}
        self.egress_order = defaultdict(list)
        self.ingress = Counter()
        self.ports_of_flow = defaultdict(set)
        self.listed = Counter()
        for entry in trace.entries:
            self._add(entry)

    def _record(self, entry):
        key = (entry.values["flow"], entry.values["seq"])
        return self.keys.setdefault(key, KeyRecord())

    def _add(self, entry):
        name = entry.name
        unit, _, event = name.partition(".")
        if name == "issue":
            self.issued[entry.values["flow"]].append(entry.values["seq"])
            self._record(entry).issued = True
        elif unit.startswith("rp") and event in OUTCOMES:
            self._record(entry).outcome[int(unit[2:])] = event
        elif unit.startswith("pool") and event == "dispatch":
            self._record(entry).pools.add(int(unit[4:]))
        elif unit.startswith("pool") and event == "timeout":
            self._record(entry).timeouts[int(unit[4:])] += 1
        elif unit.startswith("pool") and event == "late":
            self._record(entry).late[int(unit[4:])] += 1
        elif event == "queue":
            port = int(unit[2:])
            self._record(entry).egress = f"queue{port}"
            self.egress_order[entry.values["flow"]].append(entry.values["seq"])
        elif name == "eg.skip":
            self._record(entry).egress = "skip"
        elif unit.startswith("in"):
            port = int(unit[2:])
            if event == "drop":
                self.ingress[(port, None, "drop")] += 1
            else:
                self.ingress[(port, entry.values["flow"], event)] += 1
                if event == "accept":
                    self.ports_of_flow[entry.values["flow"]].add(port)
        elif unit == "chk" or unit.startswith("mac") or name.startswith("ecc"):
            self.listed[name] += 1


class Comparison:
    def __init__(self):
        self.mismatches = []
        self.possibly_lost = []
        self.beyond = []
        self.before = []
        self.unfinished = []
        self.not_compared = []
        self.compared_keys = 0
        self.jittered_keys = 0
        self.jittered = []
        self.incomplete = []
        self.approximate = []
        self.listed = {}

    @property
    def verdict(self):
        if self.mismatches:
            return "mismatch"
        return "match"

    @property
    def status(self):
        if self.mismatches:
            return 1
        if self.incomplete or self.approximate:
            return 3
        return 0

    def report(self, lab_path, sim_path):
        lines = [f"lab {lab_path}", f"sim {sim_path}",
                 f"keys compared {self.compared_keys}, beyond the window {len(self.beyond)}, "
                 f"unfinished {len(self.unfinished)}, on jittered rules {self.jittered_keys}"]
        for title, items in (("mismatch", self.mismatches), ("possibly lost", self.possibly_lost),
                             ("beyond the window", self.beyond),
                             ("before the window", self.before),
                             ("unfinished, not compared", self.unfinished),
                             ("jittered rule, counted per pool", self.jittered),
                             ("not compared", self.not_compared)):
            for item in items[:LISTED_LIMIT]:
                lines.append(f"{title}: {item}")
            if len(items) > LISTED_LIMIT:
                lines.append(f"{title}: {len(items) - LISTED_LIMIT} more")
        for side, counts in self.listed.items():
            if counts:
                listed = " ".join(f"{name}={count}" for name, count in sorted(counts.items()))
                lines.append(f"listed, not compared, {side}: {listed}")
        for reason in self.incomplete:
            lines.append(f"incomplete: {reason}")
        for reason in self.approximate:
            lines.append(f"approximate: {reason}")
        qualifiers = [word for word, reasons in (("incomplete", self.incomplete),
                                                 ("approximate", self.approximate)) if reasons]
        lines.append(f"result {self.verdict}" + (f" ({', '.join(qualifiers)})" if qualifiers else ""))
        return lines


def _key_text(flow, seq):
    return f"flow=0x{flow:x} seq={seq}"


def _absent_events(record, other):
    """Compared events of a key in record that other lacks, a floor on the words lost."""
    if other is None:
        other = KeyRecord()
    count = int(record.issued and not other.issued)
    count += sum(1 for r in range(4) if record.outcome[r] != "none" and other.outcome[r] == "none")
    count += sum(max(0, record.timeouts[k] - other.timeouts[k]) + max(0, record.late[k] - other.late[k])
                 for k in range(4))
    count += int(record.egress != "none" and other.egress == "none")
    return count


def compare(lab, sim, pcap_device="two", pcap_from_start="no", jittered=()):
    """Compare a lab trace with the simulation of the same captures and configuration.

    jittered holds (flow, pool) pairs whose rule times out only for some LFSR states.
    """
    result = Comparison()
    jittered = set(jittered)
    jittered_counts = {"lab": Counter(), "sim": Counter()}
    traces = {"lab": lab, "sim": sim}

    # qualifiers
    for side, trace in traces.items():
        if trace.capture["lost_events"]:
            result.incomplete.append(f"{side} LOST_EVENTS {trace.capture['lost_events']}")
        for key in ("trace_lost_ingress", "trace_lost_flowtable"):
            if trace.capture[key]:
                result.incomplete.append(f"{side} {key} {trace.capture[key]}")
        if trace.missing:
            result.incomplete.append(f"{side} {trace.missing} words missing from the window")
        if trace.done_short:
            result.incomplete.append(f"{side} status has DONE with count={trace.capture['count']}, "
                                     f"short of its {trace.window}-word window")
        if trace.start != "core_reset":
            result.approximate.append(f"{side} trace starts at a trigger")
    armed, final = lab.rx_overflow
    if armed is None or final is None:
        result.approximate.append("lab RX_OVERFLOW_DROPS not known at the arm and the read")
    elif armed != final:
        result.approximate.append(f"lab RX_OVERFLOW_DROPS moved from {armed} to {final} "
                                  f"during the capture")
    for port, name, _, unit, fcs in sim.pcaps:
        if unit == "us":
            result.approximate.append(f"pcap {name} has microsecond timestamps")
        if fcs == "nofcs":
            result.approximate.append(f"pcap {name} lacks the FCS")
    if pcap_device != "one":
        result.approximate.append("pcap files not stated as taken by one device")
    if pcap_from_start != "yes":
        result.approximate.append("pcap files not stated as starting before the traffic")

    packets = {side: Packets(trace) for side, trace in traces.items()}
    for side, gathered in packets.items():
        for flow, ports in sorted(gathered.ports_of_flow.items()):
            if len(ports) > 1:
                result.approximate.append(f"{side} flow 0x{flow:x} arrives on both ports")
        result.listed[side] = gathered.listed
    lab_packets, sim_packets = packets["lab"], packets["sim"]

    absent_words = Counter()

    def absent(side, text, words=1):
        # an item absent from a side with losses may be a lost event rather than a fault
        if traces[side].has_losses:
            result.possibly_lost.append(text)
            absent_words[side] += words
        else:
            result.mismatches.append(text)

    def differ(key_text, item, lab_value, sim_value, none, words=1):
        text = f"{key_text} {item}: lab {lab_value}, sim {sim_value}"
        lacking = "lab" if lab_value == none else "sim" if sim_value == none else None
        if lacking:
            absent(lacking, text, words)
        else:
            result.mismatches.append(text)

    # highest key of each flow that reached the egress
    last_finished = {side: {} for side in traces}
    for side, gathered in packets.items():
        for (flow, seq), record in gathered.keys.items():
            if record.egress != "none" and seq > last_finished[side].get(flow, -1):
                last_finished[side][flow] = seq

    # keys, flow by flow, up to the smaller of the two highest sequence numbers
    flows = sorted(set(lab_packets.issued) | set(sim_packets.issued))
    compared = defaultdict(set)
    in_both = 0
    for flow in flows:
        seqs = {side: set(packets[side].issued.get(flow, ())) for side in traces}
        common = seqs["lab"] & seqs["sim"]
        in_both += len(common)
        bound = min(max(seqs[side], default=-1) for side in traces)
        for seq in sorted(seqs["lab"] ^ seqs["sim"]):
            present = "lab" if seq in seqs["lab"] else "sim"
            lacking = "sim" if present == "lab" else "lab"
            text = _key_text(flow, seq)

            # A trace from a trigger holds a flow from its first key in the window on.
            if traces[lacking].start == "trigger" and seqs[lacking] and seq < min(seqs[lacking]):
                result.before.append(f"{text} issued in {present} only, ahead of the {lacking} trigger")
            elif seq > bound and traces[lacking].full:
                result.beyond.append(f"{text} issued in {present} only")
            else:
                words = _absent_events(packets[present].keys[(flow, seq)],
                                       packets[lacking].keys.get((flow, seq)))
                differ(text, "issue", "issued" if present == "lab" else "none",
                       "issued" if present == "sim" else "none", "none", words)

        for seq in sorted(common):
            text = _key_text(flow, seq)
            lab_record = lab_packets.keys[(flow, seq)]
            sim_record = sim_packets.keys[(flow, seq)]

            # A flow leaves in order, so a later key that finished means this one was lost,
            # in a window of any length.
            waiting = [side for side, record in (("lab", lab_record), ("sim", sim_record))
                       if record.egress == "none"]
            stalled = [side for side in waiting if last_finished[side].get(flow, -1) > seq]
            ended = [side for side in waiting if traces[side].full]
            if stalled:
                for side in stalled:
                    absent(side, f"{text} egress: none in {side}, where later keys of the flow "
                                 f"finished")
                result.compared_keys += 1
                continue
            if ended:
                result.unfinished.append(f"{text} not finished in {' and '.join(ended)}")
                continue
            uncertain = sorted(pool for pool in lab_record.pools | sim_record.pools
                               if (flow, pool) in jittered)
            if uncertain:
                # which key draws a timing-out LFSR state depends on arrival order
                for side, record in (("lab", lab_record), ("sim", sim_record)):
                    for pool in range(4):
                        jittered_counts[side][(pool, flow, "timeout")] += record.timeouts[pool]
                        jittered_counts[side][(pool, flow, "late")] += record.late[pool]
                result.jittered_keys += 1
                continue
            result.compared_keys += 1
            compared[flow].add(seq)
            for r in range(4):
                if lab_record.outcome[r] != sim_record.outcome[r]:
                    differ(text, f"rp{r}", lab_record.outcome[r], sim_record.outcome[r], "none")
            for k in range(4):
                for item, lab_count, sim_count in (("timeout", lab_record.timeouts[k], sim_record.timeouts[k]),
                                                   ("late", lab_record.late[k], sim_record.late[k])):
                    if lab_count != sim_count:
                        differ(text, f"pool{k}.{item}", lab_count, sim_count, 0, lab_count + sim_count)
            if lab_record.egress != sim_record.egress:
                differ(text, "egress", lab_record.egress, sim_record.egress, "none")

    if not in_both:
        raise TraceFormatError("no key was issued in both traces, so they cannot be compared")
    if result.jittered_keys:
        result.approximate.append(f"{result.jittered_keys} keys pass a pool on a jittered rule")
        for pool, flow, event in sorted(set(jittered_counts["lab"]) | set(jittered_counts["sim"])):
            if not jittered_counts["lab"][(pool, flow, event)] + jittered_counts["sim"][(pool, flow, event)]:
                continue
            result.jittered.append(
                f"pool{pool}.{event} flow=0x{flow:x}: lab {jittered_counts['lab'][(pool, flow, event)]}, "
                f"sim {jittered_counts['sim'][(pool, flow, event)]}")

    # egress order of each flow over the keys queued in both
    for flow in flows:
        lab_order = [seq for seq in lab_packets.egress_order.get(flow, ()) if seq in compared[flow]]
        sim_order = [seq for seq in sim_packets.egress_order.get(flow, ()) if seq in compared[flow]]
        shared = set(lab_order) & set(sim_order)
        lab_order = [seq for seq in lab_order if seq in shared]
        sim_order = [seq for seq in sim_order if seq in shared]
        for position, (lab_seq, sim_seq) in enumerate(zip(lab_order, sim_order)):
            if lab_seq != sim_seq:
                result.mismatches.append(
                    f"flow=0x{flow:x} egress order at position {position}: lab seq {lab_seq}, "
                    f"sim seq {sim_seq}")
                break

    # ingress counts, which a window that ended early or started late cuts short
    cut = [f"{side} window {'ended' if trace.full else 'starts at a trigger'}"
           for side, trace in traces.items() if trace.full or trace.start == "trigger"]
    ingress_keys = sorted(set(lab_packets.ingress) | set(sim_packets.ingress),
                          key=lambda key: (key[0], -1 if key[1] is None else key[1], key[2]))
    for key in ingress_keys:
        port, flow, event = key
        text = f"in{port}.{event}" + ("" if flow is None else f" flow=0x{flow:x}")
        lab_count, sim_count = lab_packets.ingress[key], sim_packets.ingress[key]
        if lab_count == sim_count:
            continue
        if cut:
            result.not_compared.append(f"{text}: lab {lab_count}, sim {sim_count}, {cut[0]}")
            continue
        smaller = "lab" if lab_count < sim_count else "sim"
        absent(smaller, f"{text} count: lab {lab_count}, sim {sim_count}", abs(lab_count - sim_count))

    # A lost event removes one word, so absences beyond the losses are faults.
    for side, trace in traces.items():
        if absent_words[side] > trace.losses:
            result.mismatches.append(
                f"{side} lacks at least {absent_words[side]} compared events, more than its "
                f"{trace.losses} lost and missing words")
    return result


# ============================================================================
# Capture on the device
# ============================================================================

def _address(name):
    return regmap.ADDRESS[name]


TRACE_CTRL = "TRACE.TRACE_CTRL"
TRACE_STATUS = "TRACE.TRACE_STATUS"
CTRL_ARM = 1 << 0
CTRL_OFFLOAD = 1 << 1
CTRL_CLEAR = 1 << 2
STATUS_CORE_RESET_SEEN = 1 << 0
STATUS_CORE_READY = 1 << 1
RESET_CORE = 1 << 0

CORE_READY_DEADLINE = 100_000
ARM_STATE = "sfc_trace_arm.json"

# 2 ms of device time without a new word ends the stream, or a capture the traffic did not fill
QUIET_CYCLES = 100_000

RX_COUNTERS = ("RX_FRAMES", "RX_FCS_ERRORS", "RX_LENGTH_ERRORS", "RX_ABORTS",
               "RX_OVERFLOW_DROPS")

# first word of the ingress unit, as the capture from a core reset fires on
RESET_TRIGGER = (make_word(unit=4), field_mask("unit"))
RESET_ENABLE = 0x01F0


def _rx_counters(session):
    names = [f"MAC{port}.{name}" for port in range(2) for name in RX_COUNTERS]
    return dict(zip(names, session.read_many([_address(name) for name in names])))


def _write_trigger(session, number, trigger):
    prefix = "TRACE.TRIG_" if number == 1 else "TRACE.TRIG2_"
    value, mask = trigger
    pairs = []
    for part in range(3):
        pairs.append((_address(f"{prefix}VALUE{part}"), (value >> (32 * part)) & 0xFFFFFFFF))
        pairs.append((_address(f"{prefix}MASK{part}"), (mask >> (32 * part)) & 0xFFFFFFFF))
    session.write_many(pairs)


def _read_trigger(session, number):
    prefix = "TRACE.TRIG_" if number == 1 else "TRACE.TRIG2_"
    names = [f"{prefix}VALUE{part}" for part in range(3)] + [f"{prefix}MASK{part}" for part in range(3)]
    values = session.read_many([_address(name) for name in names])
    value = values[0] | values[1] << 32 | (values[2] & 0xFF) << 64
    mask = values[3] | values[4] << 32 | (values[5] & 0xFF) << 64
    return value, mask


def _file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def config_entry(path):
    """Name and SHA-256 of the configuration file alone, for the # config line."""
    return [path or "-", _file_digest(path) if path and os.path.isfile(path) else "-"]


def _armed(value):
    # the bus time-out answer 0xDEAD_0009 has bit 0 set as well
    return value & CTRL_ARM and not value & ~(CTRL_ARM | CTRL_OFFLOAD | CTRL_CLEAR)


def _arm_capture(session, offload):
    # clear before every arm, so a repeated arm after a time-out can be judged
    session.write(_address(TRACE_CTRL), CTRL_CLEAR | (CTRL_OFFLOAD if offload else 0))
    session.write(_address(TRACE_CTRL), CTRL_ARM | (CTRL_OFFLOAD if offload else 0))
    if not _armed(session.read(_address(TRACE_CTRL))):
        session.write(_address(TRACE_CTRL), CTRL_ARM | (CTRL_OFFLOAD if offload else 0))
        value = session.read(_address(TRACE_CTRL))
        if not _armed(value):
            raise CheckFailed(f"TRACE_CTRL reads 0x{value:08X} after two arms")


class TraceRefused(Exception):
    """The capture cannot start as asked, so the command could not run."""


def arm(session, config, config_path=None, reset=False, start_traffic=None, state_path=ARM_STATE):
    """Verify the configuration and arm, from a core reset with the traffic started after it."""
    if reset:
        config.verify(session, trace=False)
    else:
        config.verify(session)
    offload = bool(session.read(_address(TRACE_CTRL)) & CTRL_OFFLOAD)
    record = {"config": config_entry(config_path),
              "start": "trigger"}
    before = _rx_counters(session)

    if reset:
        session.write(_address("GLOBAL.STATUS"), STATUS_CORE_RESET_SEEN)
        session.write(_address("GLOBAL.RESET_REQ"), RESET_CORE)
        ready = STATUS_CORE_READY | STATUS_CORE_RESET_SEEN
        session.wait_until(_address("GLOBAL.STATUS"), lambda value: value & ready == ready,
                           CORE_READY_DEADLINE)

        # the reset cleared the capture, so its setup and arm follow it
        session.write(_address(TRACE_CTRL), CTRL_CLEAR | (CTRL_OFFLOAD if offload else 0))
        session.write_many([(_address("TRACE.TRIG_MODE"), 0), (_address("TRACE.PRE_DEPTH"), 0),
                            (_address("TRACE.POST_DEPTH"), WINDOW_WORDS - 1),
                            (_address("TRACE.EVENT_ENABLE"), RESET_ENABLE)])
        _write_trigger(session, 1, RESET_TRIGGER)
        _arm_capture(session, offload)

        after = _rx_counters(session)
        moved = [f"{name} {before[name]} to {after[name]}" for name in before
                 if before[name] != after[name]]
        if moved:
            raise TraceRefused("the MACs received frames between the core reset and the arm, so "
                               "the capture would not start with the traffic: " + ", ".join(moved))
        record["start"] = "core_reset"
        before = after
    else:
        _arm_capture(session, offload)

    record["rx_overflow_arm"] = [before[f"MAC{port}.RX_OVERFLOW_DROPS"] for port in range(2)]
    if state_path:
        with open(state_path, "w") as stream:
            json.dump(record, stream)
    if start_traffic:
        start_traffic()
    return record


def source_traffic(config, pcap_paths, control=None):
    """Start of the traffic by the source command of the configuration, one file a port."""
    if control is not None:
        def queue():
            for port, path in enumerate(pcap_paths):
                _queue_capture(control, port, path)
        return queue
    command = getattr(config, "source", None)
    if not command:
        raise ConfigError("the configuration has no source line to start the traffic")

    def start():
        for port, path in enumerate(pcap_paths):
            finished = subprocess.run(shlex.split(command) + ["pcap", str(port), path])
            if finished.returncode:
                raise CheckFailed(f"source pcap {port} {path} exited with {finished.returncode}")
    return start


class StreamCollector:
    """Offload words in arrival order, split where the session was started again."""

    def __init__(self, session):
        self.session = session
        self.segments = [[]]
        self.restarts = getattr(session, "restarts", 0)

    def __call__(self, word):
        if isinstance(word, (bytes, bytearray)):
            word = int.from_bytes(word, "big")
        restarts = getattr(self.session, "restarts", 0)
        if restarts != self.restarts:
            self.restarts = restarts
            self.segments.append([])
        self.segments[-1].append(word & WORD_MASK)

    def received(self):
        return sum(len(segment) for segment in self.segments)


def _dwell_in_steps(session, cycles, steps=20):
    # Short dwells keep each wall-clock backstop within reach on a loaded machine and let
    # the session take trace frames between them.
    for _ in range(steps):
        session.dwell(max(1, cycles // steps))


def _read_words(session, first, last):
    if last < first:
        return []
    session.write(_address("TRACE.READ_INDEX"), first)
    data = [_address(f"TRACE.READ_DATA{part}") for part in range(3)]
    values = session.read_many(data * (last - first + 1))
    return [values[at] | values[at + 1] << 32 | (values[at + 2] & 0xFF) << 64
            for at in range(0, len(values), 3)]


def read(session, done_deadline=5_000_000, armed_here=False, collector=None):
    """Wait for done, take the window from the offload stream and fill it from the registers."""
    collector = collector or StreamCollector(session)
    session.on_trace = collector
    status_address = _address(TRACE_STATUS)

    # a cut write in the trace window can clear offload, and setting it again continues the stream
    if session.read(_address(TRACE_CTRL)) & CTRL_OFFLOAD:
        session.on_restart = lambda: session.write(_address(TRACE_CTRL), CTRL_OFFLOAD)

    # done, a window that stopped growing, or the deadline
    start = session.cycles()
    last_count = -1
    while True:
        status = session.read(status_address)
        count = (status >> 16) & 0x1FFF
        if status & STATUS_DONE or session.cycles() - start > done_deadline:
            break
        if status & STATUS_TRIGGERED and count == last_count:
            break
        last_count = count
        _dwell_in_steps(session, QUIET_CYCLES)
    count = (session.read(status_address) >> 16) & 0x1FFF
    offload = bool(session.read(_address(TRACE_CTRL)) & CTRL_OFFLOAD)

    # 2 ms without a trace frame is longer than a whole offload, so the stream has ended
    if offload and status & STATUS_TRIGGERED:
        while collector.received() < count or len(collector.segments) > 1:
            seen = collector.received()
            _dwell_in_steps(session, QUIET_CYCLES)
            session.read(status_address)
            if collector.received() == seen:
                break

    # Only the words after the last restart have a known place (the tail of the stream),
    # and the first run only when the arm was in this session.
    words = [None] * count
    segments = collector.segments if offload else [[]]
    tail = segments[-1][-count:] if count else []
    for at, word in enumerate(tail):
        words[count - len(tail) + at] = word
    if armed_here and len(segments) > 1:
        for at, word in enumerate(segments[0][:count - len(tail)]):
            words[at] = word
    gaps = [index for index, word in enumerate(words) if word is None]
    if gaps:
        filled = _read_words(session, gaps[0], gaps[-1])
        for index, word in zip(range(gaps[0], gaps[-1] + 1), filled):
            if words[index] is None:
                words[index] = word
    session.on_trace = None
    session.on_restart = None

    names = ["TRACE.TRACE_STATUS", "TRACE.TRIGGER_INDEX", "TRACE.LOST_EVENTS",
             "INGRESS.TRACE_LOST", "FLOWTABLE.TRACE_LOST", "TRACE.EVENT_ENABLE",
             "TRACE.PRE_DEPTH", "TRACE.POST_DEPTH", "TRACE.TRIG_MODE", "GLOBAL.ID",
             "MAC0.RX_OVERFLOW_DROPS", "MAC1.RX_OVERFLOW_DROPS"]
    values = dict(zip(names, session.read_many([_address(name) for name in names])))
    return Capture(
        words, count=count, trigger_index=values["TRACE.TRIGGER_INDEX"] & 0xFFF,
        status=values["TRACE.TRACE_STATUS"], lost_events=values["TRACE.LOST_EVENTS"],
        trace_lost_ingress=values["INGRESS.TRACE_LOST"],
        trace_lost_flowtable=values["FLOWTABLE.TRACE_LOST"],
        enable=values["TRACE.EVENT_ENABLE"] & 0xFFFF, pre=values["TRACE.PRE_DEPTH"] & 0xFFF,
        post=values["TRACE.POST_DEPTH"] & 0xFFF, mode=values["TRACE.TRIG_MODE"] & 0x7,
        trigger1=_read_trigger(session, 1), trigger2=_read_trigger(session, 2),
        device_id=values["GLOBAL.ID"],
        rx_overflow=(None, [values[f"MAC{port}.RX_OVERFLOW_DROPS"] for port in range(2)]))


def _finish_capture(capture, record, source, transport_text):
    capture.source = source
    capture.transport = transport_text
    capture.start = record.get("start", "trigger")
    capture.config = tuple(record.get("config", ("-", "-")))
    armed = record.get("rx_overflow_arm")
    capture.rx_overflow = (armed, capture.rx_overflow[1])
    return capture


def _transport_text(session):
    transport = getattr(session, "transport", None)
    host, port = getattr(transport, "host", None), getattr(transport, "port", None)
    if host is not None:
        return f"sim:{host}:{port}"
    device = getattr(transport, "device", None)
    return f"ftdi:{device}" if device is not None else type(transport).__name__


PCAP_FCS_BITS = 0x24000000


def _pcap_header(path):
    """Timestamp unit, byte order and link-type word of a pcap file."""
    with open(path, "rb") as stream:
        head = stream.read(24)
    if len(head) == 24:
        for order in ("little", "big"):
            magic = int.from_bytes(head[:4], order)
            if magic in (0xA1B2C3D4, 0xA1B23C4D):
                return "ns" if magic == 0xA1B23C4D else "us", order, int.from_bytes(head[20:24], order)
    raise ConfigError(f"{path}: not a pcap file")


def _frames_ending_in_crc(path, order):
    with open(path, "rb") as stream:
        data = stream.read()
    ending = total = 0
    at = 24
    while at + 16 <= len(data):
        captured = int.from_bytes(data[at + 8:at + 12], order)
        frame = data[at + 16:at + 16 + captured]
        at += 16 + captured
        total += 1
        if len(frame) > 4 and zlib.crc32(frame[:-4]) & 0xFFFFFFFF == int.from_bytes(frame[-4:], "little"):
            ending += 1
    return ending, total


def stated_pcap(path, statement, folder):
    """The file to queue and its FCS reading, with the engineer's statement where the bits lack."""
    unit, order, link = _pcap_header(path)
    if link & 0xFFFF != 1:
        raise ConfigError(f"{path}: link type {link & 0xFFFF}, not Ethernet")
    if link & (1 << 26):
        if (link >> 28) & 0xF != 2:
            raise ConfigError(f"{path}: FCS length {(link >> 28) & 0xF} x 16 bits")
        return path, unit, "fcs"
    if statement not in ("yes", "no"):
        raise ConfigError(f"{path}: no FCS bits in the link type, so --pcap-fcs yes|no is needed")
    ending, total = _frames_ending_in_crc(path, order)
    if statement == "yes" and 2 * ending < total:
        raise ConfigError(f"{path}: --pcap-fcs yes but {ending} of {total} frames end in their CRC-32")
    if statement == "no" and ending:
        raise ConfigError(f"{path}: --pcap-fcs no but {ending} frames end in their CRC-32")
    if statement == "no":
        return path, unit, "nofcs"

    # the board reads only the bits, so the stated FCS goes into a copy
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    data[20:24] = (link | PCAP_FCS_BITS).to_bytes(4, order)
    copy = os.path.join(folder, "fcs_" + os.path.basename(path))
    with open(copy, "wb") as stream:
        stream.write(data)
    return copy, unit, "fcs"


def _queue_capture(control, port, path):
    answer = control.command(f"rx {port} {os.path.abspath(path)}")
    if not answer.startswith("ok"):
        raise CheckFailed(f"rx {port} {path}: {answer}")


def replay(session, control, config, config_path, pcap_paths, done_deadline=5_000_000,
           pcap_fcs=None, folder=".", progress=None):
    """Simulation side of a comparison, with the rx command in place of the source."""
    progress = progress or (lambda text: None)
    stated = [stated_pcap(path, pcap_fcs, folder) for path in pcap_paths]
    queued = [path for path, _, _ in stated]
    collector = StreamCollector(session)

    def start():
        session.on_trace = collector
        for port, path in enumerate(queued):
            answer = control.command(f"rx {port} {os.path.abspath(path)}")
            if not answer.startswith("ok"):
                raise CheckFailed(f"rx {port} {path}: {answer}")

    # a simulated board starts from power-on, so the configuration is written before the check
    config.write(session, progress=progress)
    progress("verifying, core reset and arm")
    record = arm(session, config, config_path, reset=True, start_traffic=start, state_path=None)
    progress("armed, start core_reset, reading the capture")
    capture = read(session, done_deadline, armed_here=True, collector=collector)
    _finish_capture(capture, record, "sim", _transport_text(session))
    capture.pcaps = [(port, os.path.basename(path), _file_digest(path), unit, fcs)
                     for port, (path, (_, unit, fcs)) in enumerate(zip(pcap_paths, stated))]
    return capture


# ============================================================================
# Commands
# ============================================================================

USAGE = """usage:
  trace arm FILE [--reset P0 P1]
  trace read OUT [--deadline CYCLES]
  trace replay FILE PCAP0 PCAP1 [--out OUT] [--pcap-fcs yes|no] [--deadline CYCLES]
  trace compare LAB SIM [--pcap-device one|two] [--pcap-from-start yes|no]"""


def _options(words, flags, valued):
    positional, options = [], {}
    at = 0
    while at < len(words):
        word = words[at]
        if word in flags:
            options[word] = True
        elif word in valued:
            if at + 1 >= len(words):
                raise ValueError(f"{word} needs a value")
            options[word] = words[at + 1]
            at += 1
        elif word.startswith("--"):
            raise ValueError(f"unknown option {word}")
        else:
            positional.append(word)
        at += 1
    return positional, options


def jittered_rules(config):
    """(flow index, pool) pairs whose rule times out for some LFSR states only."""
    table = config.rule_table()
    pairs = set()
    for flow in config.flows:
        if not flow.valid:
            continue
        _, _, port = (flow.dst or "").partition(":")
        entry = flow.profile * 16 + (int(port) & 15 if port else 0)
        for pool in flow.passes:
            if pool is None:
                continue
            rule, limit = table[(pool, entry)], config.limit(pool)
            if limit and rule["service"] + 3 <= limit < rule["service"] + rule["jitter"] + 3:
                pairs.add((flow.index, pool))
    return pairs


def _header_jittered(traces):
    """Jittered pairs from the configuration named in the headers, None when it cannot be read."""
    for trace in traces:
        name, _, digest = trace.header["config"].partition(" ")
        folder = os.path.dirname(os.path.abspath(trace.path))
        for path in (name, os.path.join(folder, name)):
            if name != "-" and os.path.isfile(path) and _file_digest(path) == digest.strip():
                try:
                    return jittered_rules(_load_config(path))
                except ImportError:
                    return None
    return None


def _load_config(path):
    from . import config as config_module
    return config_module.load(path)


CONTROL_ATTEMPTS = 50


def _simulation_control(session):
    control = getattr(session, "control", None)
    if control is not None:
        return control
    from .transport import SimControl
    transport = session.transport

    # The board serves one control client and closes a newer one until it has seen the
    # last one go, so a connection counts once it answers. The session keeps it for
    # every later step.
    for attempt in range(CONTROL_ATTEMPTS):
        control = None
        try:
            control = SimControl(transport.host, transport.port + 1)
            if control.command("time").startswith("ok"):
                session.control = control
                return control
        except BridgeTimeout:
            pass
        if control is not None:
            control.close()
        time.sleep(0.2)
    raise BridgeTimeout(f"control port {transport.host}:{transport.port + 1} refused "
                        f"{CONTROL_ATTEMPTS} connections")


def run_command(session, args, out=sys.stdout):
    """trace arm, read, replay and compare. args are the words after 'trace'."""
    words = list(args)
    if words and words[0] == "trace":
        words = words[1:]
    if not words:
        print(USAGE, file=sys.stderr)
        return 2
    command, words = words[0], words[1:]
    try:
        if command == "compare":
            positional, options = _options(words, (), ("--pcap-device", "--pcap-from-start"))
            device = options.get("--pcap-device", "two")
            from_start = options.get("--pcap-from-start", "no")
            if len(positional) != 2 or device not in ("one", "two") or from_start not in ("yes", "no"):
                raise ValueError("trace compare LAB SIM [--pcap-device one|two] "
                                 "[--pcap-from-start yes|no]")
            lab, sim = DecodedTrace(positional[0]), DecodedTrace(positional[1])
            jittered = _header_jittered((sim, lab))
            result = compare(lab, sim, device, from_start, jittered or ())
            if jittered is None:
                result.approximate.append("configuration of the headers not found, so keys on "
                                          "jittered rules are not known")
            print("\n".join(result.report(positional[0], positional[1])), file=out)
            return result.status

        if command == "arm":
            reset = "--reset" in words
            positional, _ = _options([word for word in words if word != "--reset"], (), ())
            if len(positional) != (3 if reset else 1):
                raise ValueError("trace arm FILE [--reset P0 P1]")
            config = _load_config(positional[0])
            traffic = None
            if reset:
                # the simulated board is its own source, as in the bring-up
                simulated = "Sim" in type(session.transport).__name__
                control = _simulation_control(session) if simulated else None
                traffic = source_traffic(config, positional[1:], control)
            record = arm(session, config, positional[0], reset=reset, start_traffic=traffic)
            print(f"armed, start {record['start']}", file=out)
            return 0

        if command == "read":
            positional, options = _options(words, (), ("--deadline",))
            if len(positional) != 1:
                raise ValueError("trace read OUT [--deadline CYCLES]")
            record = {}
            if os.path.exists(ARM_STATE):
                with open(ARM_STATE) as stream:
                    record = json.load(stream)
            capture = read(session, int(options.get("--deadline", "5000000"), 0))
            _finish_capture(capture, record, "lab", _transport_text(session))
            write_decoded(positional[0], capture)
            print(f"{positional[0]}: {capture.count} words, status 0x{capture.status:08x}, "
                  f"lost_events {capture.lost_events}", file=out)
            return 0

        if command == "replay":
            positional, options = _options(words, (), ("--out", "--deadline", "--pcap-fcs"))
            if len(positional) != 3:
                raise ValueError("trace replay FILE PCAP0 PCAP1 [--out OUT] [--pcap-fcs yes|no]")
            config_path, pcap0, pcap1 = positional
            target = options.get("--out", "sim.trace")
            capture = replay(session, _simulation_control(session), _load_config(config_path),
                             config_path, (pcap0, pcap1),
                             int(options.get("--deadline", "5000000"), 0),
                             options.get("--pcap-fcs"), os.path.dirname(os.path.abspath(target)),
                             lambda text: print(text, file=out, flush=True))
            write_decoded(target, capture)
            print(f"{target}: {capture.count} words, status 0x{capture.status:08x}", file=out)
            return 0
    except (ValueError, TraceFormatError, TraceRefused, ConfigError, OSError) as error:
        print(f"trace {command}: {error}", file=sys.stderr)
        return 2
    except CheckFailed as error:
        print(f"trace {command}: {error}", file=sys.stderr)
        return 1
    print(USAGE, file=sys.stderr)
    return 2
