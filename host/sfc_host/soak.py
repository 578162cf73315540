# ============================================================================
# soak.py
# Soak runs with interval reads and the checker audit
# ============================================================================

import os
import shlex
import subprocess
import sys
import time

from . import CheckFailed, ConfigError, SfcError, regmap, trace
from .session import BY_NAME, CHECK_COUNTS, ID_VALUE, NOMINAL_HZ, address_of, field_of, field_value

PASS, FAILED, NOT_RUN, INCOMPLETE = 0, 1, 2, 3

SIM_LENGTH, BOARD_LENGTH = 2_000_000, 3_000_000_000
SIM_INTERVAL, BOARD_INTERVAL = 100_000, 50_000_000
SHORTEST_INTERVAL = 100_000
SETTLE_GAP = 10_000
SETTLE_LIMIT = 5_000_000
REST_LIMIT = 200_000
CORE_READY_DEADLINE = 100_000
FLAP_CYCLES = NOMINAL_HZ // 1000
FREE_BUFFERS = 2047
TAGS = 512
PRE_DEPTH, POST_DEPTH = 3072, 1023
MODE_TRIGGER2, MODE_EITHER = 1, 2
CHECK_ENABLE = 1

# every violation and store error has code bits [71:68] equal to 0x8
CHECK_TRIGGER = (0x8 << 68, 0xF << 68)

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
COUNTS = tuple(register.name for register in regmap.REGISTERS if register.address in CHECK_COUNTS)
VIOLATIONS = tuple(f"GLOBAL.{name}" for name in ("PAYLOAD_VIOLATIONS0", "PAYLOAD_VIOLATIONS1", "ORDER_VIOLATIONS",
                                                 "TAG_VIOLATIONS", "HANDLE_VIOLATIONS"))
UNCHECKED = ("GLOBAL.ORDER_UNCHECKED", "GLOBAL.OWNER_UNCHECKED", "GLOBAL.CHECK_TRACE_LOST")
PAYLOAD = tuple(f"MAC{port}.{name}" for port in (0, 1)
                for name in ("PAYLOAD_CHECKS", "PAYLOAD_MISMATCHES", "PAYLOAD_STORE_ERRORS"))
STORE_ERRORS = ("MAC0.PAYLOAD_STORE_ERRORS", "MAC1.PAYLOAD_STORE_ERRORS")
UNFREED = tuple(f"REORDER{point}.ECC_UNFREED{device}" for device in (0, 1) for point in range(4))
LINKS = ("MAC0.LINK_STATUS", "MAC1.LINK_STATUS")
CLOCK_LOSSES = ("MAC0.RX_CLOCK_LOSSES", "MAC1.RX_CLOCK_LOSSES")

# RX_CLOCK_LOSSES follows the 69 reads of the batch, because an interval with a
# stopped receive clock is listed
BATCH = (("GLOBAL.CYCLE_LO", "GLOBAL.CYCLE_HI", "GLOBAL.STATUS", "GLOBAL.CHECK_STATUS") + VIOLATIONS + UNCHECKED
         + ("GLOBAL.TAGS_HELD", "GLOBAL.HANDLES_HELD") + COUNTS + PAYLOAD + LINKS + ("TRACE.TRACE_STATUS",)
         + CLOCK_LOSSES)
QUIET = ("PBUF.PB_STATUS", "FLOWTABLE.TAG_FREE", "EGRESS.QUEUE_DEPTH0", "EGRESS.QUEUE_DEPTH1",
         "EGRESS.TAG_RELEASE_PENDING") + LINKS + COUNTS
AUDITED = (COUNTS + ("PBUF.FREE_COUNT0", "PBUF.FREE_COUNT1", "GLOBAL.HANDLES_HELD", "FLOWTABLE.TAG_FREE",
                     "GLOBAL.TAGS_HELD", "GLOBAL.CHECK_STATUS") + VIOLATIONS + UNCHECKED + STORE_ERRORS + UNFREED)
START = COUNTS + ("GLOBAL.CHECK_STATUS",) + PAYLOAD + UNFREED + LINKS + CLOCK_LOSSES

STATUS_RESET_SEEN = 1 << field_of("GLOBAL.STATUS", "CORE_RESET_SEEN").low
STATUS_READY = 1 << field_of("GLOBAL.STATUS", "CORE_READY").low
CHECK_BITS = sum(1 << field_of("GLOBAL.CHECK_STATUS", name).low for name in ("PAYLOAD", "ORDER", "TAG", "HANDLE"))
COUNTS_RESET = 1 << field_of("GLOBAL.CHECK_STATUS", "COUNTS_RESET").low
CLEAR_COUNTS = 1 << field_of("GLOBAL.CHECK_CLEAR", "COUNTS").low
RESET_CORE = 1
PB_READY = 1 << field_of("PBUF.PB_STATUS", "READY").low
PB_IN_SERVICE = sum(1 << field_of("PBUF.PB_STATUS", f"IN_SERVICE{device}").low for device in (0, 1))
PAUSE_HELD = 1 << field_of("MAC0.LINK_STATUS", "PAUSE_HELD").low
PORT_UP = 1 << field_of("MAC0.LINK_STATUS", "PORT_UP").low
HANDLES = {device: field_of("GLOBAL.HANDLES_HELD", f"DEVICE{device}") for device in (0, 1)}
TAG_FREE = field_of("FLOWTABLE.TAG_FREE", "TAG_FREE")
FREE_COUNT = {device: field_of(f"PBUF.FREE_COUNT{device}", f"FREE_COUNT{device}") for device in (0, 1)}
TRACE_TRIGGERED = 1 << field_of("TRACE.TRACE_STATUS", "TRIGGERED").low
TRACE_DONE = 1 << field_of("TRACE.TRACE_STATUS", "DONE").low
SATURATED = 0xFFFFFFFF


def short(name):
    return name[len("GLOBAL."):] if name.startswith("GLOBAL.") else name


# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------
class Reading(dict):
    """Register values by name, the conservation counts 48 bits wide."""

    cycle = 0


def read_named(session, names):
    """One pipelined batch. Each count is followed by COUNT_HIGH, so that the
    pair is one 48-bit value."""
    addresses = []
    for name in names:
        addresses.append(address_of(name))
        if name in COUNTS:
            addresses.append(address_of("GLOBAL.COUNT_HIGH"))
    values = iter(session.read_many(addresses))
    reading = Reading()
    for name in names:
        reading[name] = next(values)
        if name in COUNTS:
            reading[name] |= (next(values) & 0xFFFF) << 32
    if "GLOBAL.CYCLE_LO" in reading:
        reading.cycle = reading["GLOBAL.CYCLE_HI"] << 32 | reading["GLOBAL.CYCLE_LO"]
        if hasattr(session, "sample_cycles"):
            session.sample_cycles(reading.cycle)
    return reading


def reading_of(session, names):
    """A batch that starts with the cycle count, which gives its time."""
    return read_named(session, ("GLOBAL.CYCLE_LO", "GLOBAL.CYCLE_HI") + tuple(names))


# ----------------------------------------------------------------------------
# Audit
# ----------------------------------------------------------------------------
class Term:
    def __init__(self, name, text, left, right):
        self.name, self.text, self.left, self.right = name, text, left, right
        self.ok = left == right

    def __str__(self):
        return f"{self.name:<8} {self.text:<58} {self.left:>16} {self.right:>16}  {'ok' if self.ok else 'FAIL'}"


def audit_terms(end, start):
    """Terms A1 to A9 of the Specification, section 12.8, from the readings at
    the end of a part and the store-error counts at its start."""
    count = {short(name): end[name] for name in COUNTS}
    unfreed = {device: sum(end[f"REORDER{point}.ECC_UNFREED{device}"] for point in range(4)) for device in (0, 1)}
    drops = sum(count[f"{kind}{port}"] for kind in ("NO_FLOW_DROPS", "ERROR_DROPS", "ABORT_DROPS") for port in (0, 1))
    terms = [
        Term("A1", "FRAMES_TAKEN0 + FRAMES_TAKEN1 = DESCRIPTORS_ISSUED + drops",
             count["FRAMES_TAKEN0"] + count["FRAMES_TAKEN1"], count["DESCRIPTORS_ISSUED"] + drops),
        Term("A2", "DESCRIPTORS_ISSUED = RP3_RELEASES", count["DESCRIPTORS_ISSUED"], count["RP3_RELEASES"]),
        Term("A3", "RP3_RELEASES = RELEASED_SKIPS + PACKETS_QUEUED0 + PACKETS_QUEUED1", count["RP3_RELEASES"],
             count["RELEASED_SKIPS"] + count["PACKETS_QUEUED0"] + count["PACKETS_QUEUED1"]),
    ]
    for port in (0, 1):
        terms.append(Term(f"A4 q={port}", f"PACKETS_QUEUED{port} = FRAMES_SENT{port} + DOWN_FREED{port} + "
                                          f"READ_ERROR_FRAMES{port}", count[f"PACKETS_QUEUED{port}"],
                          count[f"FRAMES_SENT{port}"] + count[f"DOWN_FREED{port}"]
                          + count[f"READ_ERROR_FRAMES{port}"]))
    for device in (0, 1):
        terms.append(Term(f"A5 d={device}", f"FREE_COUNT{device} = 2,047 - ECC_UNFREED{device}",
                          field_value(end[f"PBUF.FREE_COUNT{device}"], FREE_COUNT[device]),
                          FREE_BUFFERS - unfreed[device]))
    for device in (0, 1):
        terms.append(Term(f"A6 d={device}", f"HANDLES_HELD.DEVICE{device} = 1 + ECC_UNFREED{device}",
                          field_value(end["GLOBAL.HANDLES_HELD"], HANDLES[device]), 1 + unfreed[device]))
    terms.append(Term("A7", "TAG_FREE = 512", field_value(end["FLOWTABLE.TAG_FREE"], TAG_FREE), TAGS))
    terms.append(Term("A7", "TAGS_HELD = 0", end["GLOBAL.TAGS_HELD"], 0))
    terms.append(Term("A8", "CHECK_STATUS[3:0] = 0", end["GLOBAL.CHECK_STATUS"] & CHECK_BITS, 0))
    terms.append(Term("A8", "violation counts = 0", sum(end[name] for name in VIOLATIONS), 0))
    for port, name in enumerate(STORE_ERRORS):
        terms.append(Term(f"A9 q={port}", f"PAYLOAD_STORE_ERRORS of MAC {port} = its start reading", end[name],
                          start[name]))
    return terms


class Part:
    """A stretch of the run between core resets."""

    def __init__(self, number, cycle, start):
        self.number = number
        self.cycle = cycle
        self.start = start
        self.terms = []
        self.settled = None
        self.end = None
        self.incomplete = None

    @property
    def passed(self):
        return self.incomplete is None and self.settled and all(term.ok for term in self.terms)

    def lines(self, origin, values=False):
        title = f"part {self.number} from {(self.cycle - origin) / NOMINAL_HZ:.6f} s"
        if self.incomplete:
            return [f"{title}: incomplete, {self.incomplete}"]
        lines = [f"{title}: {'passed' if self.passed else 'FAILED'}"]
        if not self.settled:
            lines.append(f"  not settled: the traffic did not stop within {SETTLE_LIMIT:,} cycles")
        lines += ["  " + str(term) for term in self.terms]
        if self.end is not None:
            lines.append("  reported " + " ".join(f"{short(name)}={self.end[name]}" for name in UNCHECKED
                                                  + ("GLOBAL.FLUSH_LOSSES0", "GLOBAL.FLUSH_LOSSES1",
                                                     "GLOBAL.UNORDERED_RELEASES", "GLOBAL.EXEMPT_RELEASES")))
        if self.end is not None and values:
            lines.append("  values " + " ".join(f"{short(name)}={self.end[name]}" for name in AUDITED))
        return lines


# ----------------------------------------------------------------------------
# Traffic sources
# ----------------------------------------------------------------------------
class SimTraffic:
    """Test frames and captures from the control port of the simulated board."""

    def __init__(self, control):
        self.control = control

    def _command(self, line):
        answer = self.control.command(line)
        if not answer.startswith("ok"):
            raise CheckFailed(f"control command '{line}' answered '{answer}'")
        return answer

    def frames(self, port, count, size):
        self._command(f"frames {port} {count} {size}")

    def pcap(self, port, path):
        self._command(f"rx {port} {os.path.abspath(path)}")

    def pending(self, port):
        words = self._command(f"rx_stats {port}").split()
        named = dict(word.split("=", 1) for word in words if "=" in word)
        return int(named["pending"]) if "pending" in named else int(words[4])

    def busy(self, port):
        return self.pending(port) > 0

    def link(self, port, up):
        self._command(f"link {port} {'up' if up else 'down'}")

    def stop(self):
        pass


class CommandTraffic:
    """The source command of the configuration, run in the background on the board."""

    def __init__(self, command):
        self.command = shlex.split(command)
        self.running = {}

    def _start(self, port, words):
        self.running[port] = subprocess.Popen(self.command + words)

    def frames(self, port, count, size):
        self._start(port, ["frames", str(port), str(count), str(size)])

    def pcap(self, port, path):
        self._start(port, ["pcap", str(port), path])

    def busy(self, port):
        process = self.running.get(port)
        if process is None or process.poll() is None:
            return process is not None
        if process.returncode:
            raise CheckFailed(f"source {' '.join(process.args)} exited with {process.returncode}")
        del self.running[port]
        return False

    def pending(self, port):
        return int(self.busy(port))

    def link(self, port, up):
        raise ConfigError("--flap takes the link down on the simulated board only")

    def stop(self):
        for process in self.running.values():
            if process.poll() is None:
                process.terminate()
                process.wait()
        self.running.clear()


def cycles_per_frame(size):
    # preamble and gap add 20 bytes, and a byte is 0.4 clk_core cycles at 1 Gb/s
    return 0.4 * (size + 20)


class Feed:
    """Test frames for a length of device time, or the two captures in a loop."""

    def __init__(self, traffic, size, pcaps=None):
        self.traffic = traffic
        self.size = size
        self.pcaps = pcaps
        self.looping = False

    def start(self, cycles):
        if self.pcaps:
            self.looping = True
            self.feed()
            return
        count = int(cycles / cycles_per_frame(self.size))
        if count > 0:
            for port in (0, 1):
                self.traffic.frames(port, count, self.size)

    def feed(self):
        # a capture is queued again whenever its port has run dry
        if not self.looping:
            return
        for port, path in enumerate(self.pcaps):
            if not self.traffic.busy(port):
                self.traffic.pcap(port, path)

    def stop(self):
        self.looping = False
        self.traffic.stop()

    def stopped(self):
        return not self.looping and not any(self.traffic.busy(port) for port in (0, 1))


def settle(session, feed, limit):
    """The end of traffic of the Specification, section 12.8, within a limit in cycles."""
    first = None
    quiet_since = None
    while True:
        feed.feed()
        stopped = feed.stopped()
        reading = reading_of(session, QUIET)
        first = reading.cycle if first is None else first
        quiet = (stopped and reading["PBUF.PB_STATUS"] & PB_READY
                 and not any(reading[name] & PAUSE_HELD for name in LINKS)
                 and field_value(reading["FLOWTABLE.TAG_FREE"], TAG_FREE) == TAGS
                 and not reading["EGRESS.QUEUE_DEPTH0"] and not reading["EGRESS.QUEUE_DEPTH1"]
                 and not reading["EGRESS.TAG_RELEASE_PENDING"])
        if not quiet:
            quiet_since = None
        elif quiet_since is None or any(reading[name] != quiet_since[name] for name in COUNTS):
            quiet_since = reading
        elif reading.cycle - quiet_since.cycle >= SETTLE_GAP:
            return True
        if reading.cycle - first >= limit:
            return False
        session.dwell(SETTLE_GAP)


# ----------------------------------------------------------------------------
# Soak run
# ----------------------------------------------------------------------------
class Options:
    def __init__(self, simulated):
        self.length = SIM_LENGTH if simulated else BOARD_LENGTH
        self.interval = SIM_INTERVAL if simulated else BOARD_INTERVAL
        self.size = 64
        self.pcaps = None
        self.core_reset = None
        self.flap = None
        self.out = None

    def check(self):
        if self.length < 1:
            raise ConfigError("--length must be a positive number of cycles")
        if self.interval < SHORTEST_INTERVAL:
            raise ConfigError(f"--interval must be at least {SHORTEST_INTERVAL:,} cycles")
        if not 64 <= self.size <= 1518:
            raise ConfigError("--bytes must be 64 to 1,518")
        if self.core_reset is not None and not 0 < self.core_reset < self.length:
            raise ConfigError("--core-reset must fall inside the length")
        if self.flap is not None and (self.flap[0] not in (0, 1) or not 0 <= self.flap[1] < self.length):
            raise ConfigError("--flap needs port 0 or 1 and a cycle inside the length")
        for path in self.pcaps or ():
            if not os.path.isfile(path):
                raise ConfigError(f"--pcap: {path} does not exist")


class Interval:
    def __init__(self, reading, previous, origin, start_counts):
        self.reading = reading
        self.previous = previous
        self.cycle = reading.cycle
        self.seconds = (reading.cycle - origin) / NOMINAL_HZ
        self.marks = []
        self.start_counts = start_counts

    def rate(self, names):
        if self.previous is None:
            return None
        cycles = self.reading.cycle - self.previous.cycle
        before = sum(self.previous[name] for name in names)
        after = sum(self.reading[name] for name in names)
        if cycles <= 0 or after < before:
            return None
        return (after - before) * NOMINAL_HZ / cycles

    def line(self, violations):
        def shown(value):
            return "-" if value is None else f"{value:.0f}"

        reading = self.reading
        columns = [f"{self.seconds:11.6f} s"]
        for title, names in (("taken0", ("GLOBAL.FRAMES_TAKEN0",)), ("taken1", ("GLOBAL.FRAMES_TAKEN1",)),
                             ("issued", ("GLOBAL.DESCRIPTORS_ISSUED",)), ("released", ("GLOBAL.RP3_RELEASES",)),
                             ("skips", ("GLOBAL.RELEASED_SKIPS",)), ("sent0", ("GLOBAL.FRAMES_SENT0",)),
                             ("sent1", ("GLOBAL.FRAMES_SENT1",)),
                             ("dropped", tuple(f"GLOBAL.{kind}{port}" for kind in ("NO_FLOW_DROPS", "ERROR_DROPS",
                                                                                   "ABORT_DROPS")
                                               for port in (0, 1)))):
            columns.append(f"{title}={shown(self.rate(names))}")
        columns.append("lost=" + str(sum(reading[f"GLOBAL.FLUSH_LOSSES{port}"]
                                         - self.start_counts.get(f"GLOBAL.FLUSH_LOSSES{port}", 0)
                                         for port in (0, 1))))
        for port in (0, 1):
            name = f"MAC{port}.PAYLOAD_CHECKS"
            columns.append(f"checked{port}=" + ("saturated" if reading[name] == SATURATED
                                                else shown(self.rate((name,)))))
        columns.append("unordered=" + shown(self.rate(("GLOBAL.UNORDERED_RELEASES", "GLOBAL.EXEMPT_RELEASES"))))
        columns.append(f"tags={reading['GLOBAL.TAGS_HELD']}")
        handles = reading["GLOBAL.HANDLES_HELD"]
        columns.append(f"handles={field_value(handles, HANDLES[0])},{field_value(handles, HANDLES[1])}")
        columns.append(f"violations={violations}" + ("!" if reading["GLOBAL.CHECK_STATUS"] & CHECK_BITS else ""))
        return " ".join(columns + self.marks)

    def raw(self):
        return "  raw " + " ".join(f"{short(name)}={self.reading[name]}" for name in BATCH
                                   if not name.startswith("GLOBAL.CYCLE"))


class Soak:
    def __init__(self, session, config, options, traffic, log=print):
        self.session = session
        self.config = config
        self.options = options
        self.traffic = traffic
        self.log = log
        self.feed = Feed(traffic, options.size, options.pcaps)
        self.parts = []
        self.intervals = []
        self.flushes = []
        self.violation_seen = False
        self.store_error_seen = False
        self.trace_saved = False
        self.flapped = set()
        self.collector = None
        self.origin = None
        self.previous = None
        self.start_values = None
        self.run_start = None

    # ---- steps
    def fail(self, step, text):
        raise NotRun(f"step {step}: {text}")

    def identify(self):
        identity = self.session.read(address_of("GLOBAL.ID"))
        first = self.session.cycles()
        self.session.dwell(1000)
        second = self.session.cycles()
        if identity != ID_VALUE or second <= first:
            self.fail(1, f"ID 0x{identity:08X}, cycles {first} then {second}")
        self.log(f"step 1 identify: ID 0x{identity:08X}")

    def configure(self):
        try:
            self.config.write(self.session)
        except CheckFailed as error:
            self.fail(2, f"configuration: {error}")
        self.log(f"step 2 configure: {self.config.path} written and read back")

    def settle(self, limit):
        return settle(self.session, self.feed, limit)

    def at_rest(self):
        if not self.settle(REST_LIMIT):
            self.fail(3, f"the device is not at rest after {REST_LIMIT:,} cycles")
        status = self.session.read(address_of("PBUF.PB_STATUS"))
        if status & PB_IN_SERVICE != PB_IN_SERVICE:
            self.fail(3, f"PB_STATUS 0x{status:08X}, a device out of service")
        self.session.write(address_of("GLOBAL.CHECK_STATUS"), CHECK_BITS)
        self.session.write(address_of("GLOBAL.CHECK_CLEAR"), CLEAR_COUNTS)
        self.session.write(address_of("GLOBAL.STATUS"), STATUS_RESET_SEEN)
        start = reading_of(self.session, START)
        left = [f"{short(name)}={start[name]}" for name in COUNTS if start[name]]
        if left or start["GLOBAL.CHECK_STATUS"] & (COUNTS_RESET | CHECK_BITS):
            self.fail(3, f"the clear left CHECK_STATUS 0x{start['GLOBAL.CHECK_STATUS']:08X} {' '.join(left)}")
        self.log("step 3 at rest: checkers cleared")
        return start

    def arm(self):
        file_trigger = self.config.triggers[1][1] != 0
        setup = self.config.trace
        pairs = [("TRACE.TRIG_MODE", MODE_EITHER if file_trigger else MODE_TRIGGER2),
                 ("TRACE.EVENT_ENABLE", setup["enable"] | CHECK_ENABLE),
                 ("TRACE.PRE_DEPTH", setup["pre"] if "pre" in self.config.trace_given else PRE_DEPTH),
                 ("TRACE.POST_DEPTH", setup["post"] if "post" in self.config.trace_given else POST_DEPTH)]
        self.session.write_many([(address_of(name), value) for name, value in pairs])
        trace._write_trigger(self.session, 2, CHECK_TRIGGER)
        self.rearm()
        self.log("step 4 capture armed on the first checker event")

    def rearm(self):
        offload = bool(self.config.trace["offload"])
        trace._arm_capture(self.session, offload)
        self.collector = trace.StreamCollector(self.session)
        self.session.on_trace = self.collector if offload else None
        self.rx_overflow_arm = [self.session.read(address_of(f"MAC{port}.RX_OVERFLOW_DROPS")) for port in (0, 1)]

    # ---- interval reads
    def interval(self, part):
        reading = reading_of(self.session, BATCH[2:])
        previous = self.previous
        entry = Interval(reading, previous, self.origin, self.start_values)
        violations = sum(reading[name] for name in VIOLATIONS)

        # a core reset that the host did not ask for splits the run
        fell = previous is not None and any(reading[name] < previous[name] for name in COUNTS)
        flagged = reading["GLOBAL.STATUS"] & STATUS_RESET_SEEN
        newly = reading["GLOBAL.CHECK_STATUS"] & COUNTS_RESET and not (
            previous is not None and previous["GLOBAL.CHECK_STATUS"] & COUNTS_RESET)
        if fell or flagged or newly:
            entry.marks.append("core_reset")
            part.incomplete = "a core reset that the host did not request cut it"
            self.session.write(address_of("GLOBAL.STATUS"), STATUS_RESET_SEEN)
            store = {name: (previous or self.start_values)[name] for name in STORE_ERRORS}
            part = Part(len(self.parts) + 1, reading.cycle, store)
            self.parts.append(part)

        # a flap of the host's own falls between two reads, so LINK_STATUS alone misses it
        if previous is not None:
            for port in (0, 1):
                moved = [name for name in (f"GLOBAL.FLUSH_LOSSES{port}", CLOCK_LOSSES[port])
                         if reading[name] != previous[name]]
                down = not reading[LINKS[port]] & PORT_UP or port in self.flapped
                if moved or down:
                    text = f"port{port}:" + ",".join(["link_down"] * down + [short(name) for name in moved])
                    entry.marks.append(text)
                    self.flushes.append(f"{entry.seconds:.6f} s {text}")

        self.flapped.clear()
        if reading["GLOBAL.CHECK_STATUS"] & CHECK_BITS:
            self.violation_seen = True
        if any(reading[name] != self.start_values[name] for name in STORE_ERRORS):
            self.store_error_seen = True
        line = entry.line(violations)
        self.log(line)
        self.intervals.append((line, entry.raw()))
        self.previous = reading
        if self.violation_seen or self.store_error_seen:
            self.save(final=False, status=reading["TRACE.TRACE_STATUS"])
        return part

    # ---- saved files
    def folder(self):
        path = self.options.out or f"soak_{self.run_start:x}"
        os.makedirs(path, exist_ok=True)
        return path

    def write(self, name, lines):
        with open(os.path.join(self.folder(), name), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def save(self, final, status=None):
        self.write("intervals.txt", [text for pair in self.intervals for text in pair])
        if final or not os.path.exists(os.path.join(self.folder(), "records.txt")):
            self.write("records.txt", records(self.session, self.run_start))
        if not self.trace_saved and status is not None and status & TRACE_DONE:
            self.save_trace(0)
        if final and not self.trace_saved:
            status = self.session.read(address_of("TRACE.TRACE_STATUS"))
            if status & TRACE_TRIGGERED:
                self.save_trace(SETTLE_LIMIT)

    def save_trace(self, deadline):
        collector = self.collector or trace.StreamCollector(self.session)
        capture = trace.read(self.session, deadline, armed_here=True, collector=collector)
        record = {"start": "trigger", "config": trace.config_entry(self.config.path),
                  "rx_overflow_arm": self.rx_overflow_arm}
        source = "sim" if isinstance(self.traffic, SimTraffic) else "lab"
        trace._finish_capture(capture, record, source, trace._transport_text(self.session))
        trace.write_decoded(os.path.join(self.folder(), "trace.txt"), capture)
        self.trace_saved = True
        self.session.on_trace = None

    # ---- end of a part
    def close_part(self, part):
        part.settled = self.settle(SETTLE_LIMIT)
        part.end = read_named(self.session, AUDITED)
        part.terms = audit_terms(part.end, part.start)
        if part.end["GLOBAL.CHECK_STATUS"] & CHECK_BITS:
            self.violation_seen = True
        if any(part.end[name] != self.start_values[name] for name in STORE_ERRORS):
            self.store_error_seen = True
        for line in part.lines(self.origin):
            self.log(line)

    def core_reset(self, part):
        """The reset that --core-reset asks for, with each side audited."""
        self.feed.stop()
        self.close_part(part)
        self.session.write(address_of("GLOBAL.STATUS"), STATUS_RESET_SEEN)
        self.session.write(address_of("GLOBAL.RESET_REQ"), RESET_CORE)
        ready = STATUS_READY | STATUS_RESET_SEEN
        try:
            self.session.wait_until(address_of("GLOBAL.STATUS"), lambda value: value & ready == ready,
                                    CORE_READY_DEADLINE)
        except CheckFailed as error:
            raise NotRun(f"core reset: {error}") from None
        self.session.write(address_of("GLOBAL.STATUS"), STATUS_RESET_SEEN)
        start = reading_of(self.session, START)
        part = Part(len(self.parts) + 1, start.cycle, {name: start[name] for name in STORE_ERRORS})
        self.parts.append(part)
        self.previous = start

        # the reset left the capture disarmed, and a window not yet fired is armed again
        if not self.session.read(address_of("TRACE.TRACE_STATUS")) & TRACE_TRIGGERED and not self.trace_saved:
            self.rearm()
        self.log(f"core reset requested at {(start.cycle - self.origin) / NOMINAL_HZ:.6f} s, part {part.number} starts")
        return part

    # ---- the whole run
    def run(self):
        options = self.options
        self.identify()
        self.configure()
        self.start_values = self.at_rest()
        self.arm()

        self.origin = self.session.cycles()
        self.run_start = self.origin
        part = Part(1, self.origin, {name: self.start_values[name] for name in STORE_ERRORS})
        self.parts.append(part)
        self.previous = self.start_values
        self.feed.start(options.core_reset if options.core_reset is not None else options.length)
        self.log(f"step 5 traffic started at cycle {self.origin}")

        events = [(offset, "interval") for offset in range(options.interval, options.length, options.interval)]
        if options.flap is not None:
            port, at = options.flap
            events += [(at, "down"), (at + FLAP_CYCLES, "up")]
        if options.core_reset is not None:
            events.append((options.core_reset, "reset"))
        events.append((options.length, "end"))
        events.sort(key=lambda event: (event[0], event[1] != "interval"))

        for offset, kind in events:
            self.wait_for(self.origin + offset)
            if kind == "interval":
                part = self.interval(part)
            elif kind in ("down", "up"):
                self.traffic.link(options.flap[0], kind == "up")
                if kind == "down":
                    self.flapped.add(options.flap[0])
                self.log(f"link of port {options.flap[0]} {kind}")
            elif kind == "reset":
                part = self.core_reset(part)
                self.feed.start(options.length - offset)
            else:
                part = self.interval(part)

        self.feed.stop()
        self.log("step 6 traffic stopped")
        if part.incomplete is None:
            self.close_part(part)
        self.save(final=True)
        status = self.status()
        self.write("audit.txt", self.audit_lines(status))
        return status

    def wait_for(self, target):
        while True:
            now = self.session.cycles()
            if now >= target:
                return now
            self.feed.feed()
            self.session.dwell(min(target - now, max(SETTLE_GAP, self.options.interval // 4)))

    def status(self):
        failed = (self.violation_seen or self.store_error_seen
                  or any(part.incomplete is None and not part.passed for part in self.parts))
        if failed:
            return FAILED
        if any(part.incomplete for part in self.parts):
            return INCOMPLETE
        return PASS

    def audit_lines(self, status):
        lines = [f"soak of {self.config.path}, {len(self.parts)} part(s), exit status {status}"]
        if self.violation_seen:
            lines.append("a checker reported a violation (records.txt)")
        if self.store_error_seen:
            lines.append("a payload store error was counted, so a frame went out unchecked")
        for part in self.parts:
            lines += part.lines(self.origin, values=True)
        lines += [f"flush or link event at {text}" for text in self.flushes]
        return lines


class NotRun(SfcError):
    pass


# ----------------------------------------------------------------------------
# Checker records
# ----------------------------------------------------------------------------
RECORDS = (
    ("payload", "PAYLOAD", ("GLOBAL.PAYLOAD_RECORD0",)),
    ("order", "ORDER", ("GLOBAL.ORDER_RECORD0", "GLOBAL.ORDER_RECORD1", "GLOBAL.ORDER_RECORD2")),
    ("tag", "TAG", ("GLOBAL.TAG_RECORD0", "GLOBAL.TAG_RECORD1")),
    ("handle", "HANDLE", ("GLOBAL.HANDLE_RECORD0",)),
)


def _fields(name, word):
    return {field.name: field_value(word, field) for field in BY_NAME[name].fields}


def records(session, origin):
    """CHECK_STATUS, the violation counts, each recorded first violation and INJECT."""
    names = (("GLOBAL.CHECK_STATUS",) + VIOLATIONS + STORE_ERRORS
             + tuple(name for _, _, group in RECORDS for name in group)
             + tuple(f"GLOBAL.{title}_TIME_{half}" for _, title, _ in RECORDS for half in ("LO", "HI"))
             + ("PBUF.INJECT",))
    values = dict(zip(names, session.read_many([address_of(name) for name in names])))
    status = values["GLOBAL.CHECK_STATUS"]
    lines = [f"CHECK_STATUS 0x{status:08X}"]
    lines += [f"{short(name)} {values[name]}" for name in VIOLATIONS + STORE_ERRORS]
    for checker, title, group in RECORDS:
        if not status & 1 << field_of("GLOBAL.CHECK_STATUS", title).low:
            continue
        fields = {}
        for name in group:
            fields.update(_fields(name, values[name]))
        code = fields.get("CODE", 0)
        event = trace.EVENTS.get(code, trace.UNKNOWN)[0]
        time_value = values[f"GLOBAL.{title}_TIME_HI"] << 32 | values[f"GLOBAL.{title}_TIME_LO"]
        what = {"payload": "handle", "handle": "handle"}.get(checker, "tag")
        words = [f"{checker}: code=0x{code:02x} {event} port={fields.get('PORT', 0)} "
                 f"{what}=0x{fields.get('ID', 0):03x}"]
        if "FLOW" in fields:
            words.append(f"flow=0x{fields['FLOW']:03x} seq={fields.get('SEQ', 0)}")
        if "EXPECTED" in fields:
            words.append(f"expected={fields['EXPECTED']}")
        if "MARK" in fields:
            words.append(f"mark={fields['MARK']}")
        if origin is None:
            words.append(f"time={time_value} cycles")
        else:
            since = time_value - origin
            words.append(f"time={time_value} cycles, {since} cycles ({since / NOMINAL_HZ:.6f} s) into the run")
        lines.append(" ".join(words))
    inject = _fields("PBUF.INJECT", values["PBUF.INJECT"])
    lines.append(f"INJECT 0x{values['PBUF.INJECT']:08X} device={inject['DEVICE']} target={inject['TARGET']} "
                 f"armed={inject['ARMED']} done={inject['DONE']} handle=0x{inject['HANDLE']:03x}")
    return lines


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------
USAGE = ("usage: soak FILE [--length C] [--interval C] [--bytes B] [--pcap P0 P1] [--core-reset C] "
         "[--flap P C] [--out DIR]")
VALUES = {"--length": 1, "--interval": 1, "--bytes": 1, "--pcap": 2, "--core-reset": 1, "--flap": 2, "--out": 1}


def parse(words, simulated):
    options = Options(simulated)
    positional = []
    at = 0
    while at < len(words):
        word = words[at]
        if word in VALUES:
            taken = words[at + 1:at + 1 + VALUES[word]]
            if len(taken) != VALUES[word]:
                raise ConfigError(f"{word} needs {VALUES[word]} value(s)")
            at += VALUES[word]
            try:
                if word == "--pcap":
                    options.pcaps = list(taken)
                elif word == "--out":
                    options.out = taken[0]
                elif word == "--flap":
                    options.flap = (int(taken[0], 0), int(taken[1], 0))
                else:
                    setattr(options, {"--length": "length", "--interval": "interval", "--bytes": "size",
                                      "--core-reset": "core_reset"}[word], int(taken[0], 0))
            except ValueError:
                raise ConfigError(f"{word} {' '.join(taken)}: not a number") from None
        elif word.startswith("--"):
            raise ConfigError(f"unknown option {word}")
        else:
            positional.append(word)
        at += 1
    if len(positional) != 1:
        raise ConfigError(USAGE)
    options.check()
    return positional[0], options


def simulated(session):
    return "Sim" in type(getattr(session, "transport", None)).__name__


def traffic_for(session, config):
    if simulated(session):
        return SimTraffic(trace._simulation_control(session))
    if not getattr(config, "source", None):
        raise ConfigError("the board needs a source line")
    return CommandTraffic(config.source)


def run(session, config, options, traffic=None, log=print):
    """One soak run. Returns the exit status and the Soak with its parts."""
    soak = Soak(session, config, options, traffic or traffic_for(session, config), log)
    try:
        return soak.run(), soak
    except SfcError as error:
        # a lost session after a violation still fails the run
        log(f"soak: {error}")
        return FAILED if soak.violation_seen or soak.store_error_seen else NOT_RUN, soak
    finally:
        soak.feed.stop()


def run_command(session, args, out=sys.stdout):
    words = list(args)[1:]
    log = lambda text: print(text, file=out, flush=True)  # noqa: E731
    try:
        path, options = parse(words, simulated(session))
        from . import config as config_module
        loaded = config_module.load(path)
        traffic = traffic_for(session, loaded)
    except (ConfigError, OSError) as error:
        print(f"soak: {error}", file=sys.stderr)
        return NOT_RUN
    started = time.monotonic()
    status, soak = run(session, loaded, options, traffic, log)
    if soak.run_start is not None:
        log(f"soak: exit status {status} after {time.monotonic() - started:.0f} s, files in {soak.folder()}")
    return status
