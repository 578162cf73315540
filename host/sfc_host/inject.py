# ============================================================================
# inject.py
# Injection campaign with predicted counters and outcomes
# ============================================================================

import os
import struct
import sys
import time
import zlib
from collections import Counter

from . import ConfigError, SfcError, counters, trace
from . import config as config_module
from . import soak
from .session import BUSY, address_of, field_of, field_value

PASS, FAILED, NOT_RUN = 0, 1, 2
CASES = ("F1", "F2", "E1", "E2", "E3", "D1", "D2", "D3", "D4", "D5", "P1", "P2", "P3", "P4", "P5", "P6", "P7", "P8")

# Cases that leave state only a core reset clears. E2 is among them, because a
# flow poisoned at any reorder point stays poisoned until the reset sweep.
CORE_RESET_AFTER = {"F2", "E2", "E3", "D4"}
RESET_CORE, RESET_SYS = 1, 1 << 2
FT_READ, FT_MERGE = 1, 2
FT_DEADLINE = 10_000
SYS_READY_DEADLINE = 10_000_000
PROFILE = 15
PASSES = (0, 1, 2, 3)
VERDICT_PASS, VERDICT_DROP = 0, 1
MASK_SINGLE, MASK_DOUBLE = 0x01, 0x03
LARGEST = 1518

# Registers that move by themselves, and the record words checked as the checker response
MOVING = {"GLOBAL.ID", "GLOBAL.CYCLE_LO", "GLOBAL.CYCLE_HI", "GLOBAL.USB_BAD_OPCODE", "PBUF.REFRESHES0",
          "PBUF.REFRESHES1"}
COUNTED = tuple(register.name for register in counters.DUMPED if register.address in counters.COUNTERS
                and register.name not in MOVING and "_TIME_" not in register.name)

ECC_TARGET = {name: 1 << field_of("REORDER0.ECC_INJECT", name).low for name in ("EXPECTED", "WORD0", "WORD1")}
ECC_FLOW = field_of("REORDER0.ECC_INJECT", "FLOW")
ECC_TARGETS = sum(ECC_TARGET.values())
INJECT = {name: field_of("PBUF.INJECT", name) for name in ("DEVICE", "ARM", "DISARM", "TARGET", "ARMED", "DONE",
                                                           "HANDLE")}
RECORD = {name: field_of("GLOBAL.PAYLOAD_RECORD0", name) for name in ("ID", "PORT", "MARK", "CODE")}
FT_UNORDERED = 1 << field_of("FLOWTABLE.FT_FLAGS", "UNORDERED").low
DOUBLE_SEEN = 1 << field_of("FLOWTABLE.ECC_DOUBLE_FLOW", "SEEN").low
READ_DELAY_FOUND = 1 << 9
CHECK_PAYLOAD = 1 << field_of("GLOBAL.CHECK_STATUS", "PAYLOAD").low
IN_SERVICE = {device: 1 << field_of("PBUF.PB_STATUS", f"IN_SERVICE{device}").low for device in (0, 1)}


class CaseNotRun(SfcError):
    pass


# ----------------------------------------------------------------------------
# Predicted counters
# ----------------------------------------------------------------------------
def ingress(d):
    return Counter({f"MAC{d}.RX_FRAMES": 1, f"INGRESS.FRAMES{d}": 1, f"GLOBAL.FRAMES_TAKEN{d}": 1,
                    f"PBUF.WRITES{d}": 1})


def issued(d):
    # the egress returns the tag of every issued packet, sent or skipped
    counts = ingress(d)
    counts.update({"FLOWTABLE.ISSUED": 1, "FLOWTABLE.TAG_RELEASES": 1, "GLOBAL.DESCRIPTORS_ISSUED": 1,
                   "GLOBAL.RP3_RELEASES": 1})
    return counts


def through_pool(point):
    return Counter({f"POOL{point}.DISPATCHED": 1, f"POOL{point}.RETURNED": 1, f"XBAR.POOL_IN{point}": 1,
                    f"XBAR.FROM_POOLS{point}": 1})


def sent(d, q):
    """Path counts of one frame of F_d that passes every pass and leaves on port q."""
    counts = issued(d)
    for point in PASSES:
        counts += through_pool(point)
        counts.update({f"REORDER{point}.ARRIVALS": 1, f"REORDER{point}.RELEASES": 1})
    counts.update({f"PBUF.READS{d}": 1, f"EGRESS.QUEUED{q}": 1, f"EGRESS.SENT{q}": 1, f"MAC{q}.TX_FRAMES": 1,
                   f"MAC{q}.PAYLOAD_CHECKS": 1, f"GLOBAL.PACKETS_QUEUED{q}": 1, f"GLOBAL.FRAMES_SENT{q}": 1})
    return counts


def skipped_at(d, point):
    """A frame whose descriptor leaves reorder point `point` as a skip."""
    counts = issued(d)
    for later in PASSES:
        if later <= point:
            counts += through_pool(later)
        else:
            counts[f"XBAR.DIRECT{later}"] += 1
        counts.update({f"REORDER{later}.ARRIVALS": 1, f"REORDER{later}.RELEASES": 1})
    counts.update({"EGRESS.SKIPS": 1, "GLOBAL.RELEASED_SKIPS": 1})
    return counts


def no_flow(d):
    counts = ingress(d)
    counts.update({f"FLOWTABLE.NO_FLOW_DROPS{d}": 1, f"GLOBAL.NO_FLOW_DROPS{d}": 1})
    return counts


def times(counts, number):
    return Counter({name: value * number for name, value in counts.items()})


class Run:
    """One run of a case: its target, writes, frames and prediction."""

    def __init__(self, case, d, point=None):
        self.case = case
        self.d = d
        self.q = d
        self.point = point
        self.name = case + (f" r={point}" if point is not None else "") + f" d={d}"
        self.valid = True
        self.drop_pool = None
        self.frames = 1
        self.size = 64
        self.predicted = Counter()
        self.checker = None
        self.store_error = False
        self.inject = None
        self.core_reset = case in CORE_RESET_AFTER
        self.notes = []
        self.deviations = []
        self.readings = None
        self.handle = None



def runs_of(case):
    if case[0] in "FP":
        return [Run(case, d) for d in (0, 1)]
    points = {"E2": range(3), "E3": (3,)}.get(case, PASSES)
    return [Run(case, d, point) for d in (0, 1) for point in points]


def predict(run):
    """Counter changes of the Lab Kit table of injection cases for one run."""
    d, q, r = run.d, run.q, run.point
    case = run.case
    if case == "F1":
        run.predicted = sent(d, q) + Counter({"FLOWTABLE.ECC_CORRECTED": 1})
    elif case == "F2":
        # the first frame finds the entry replaced by zero, the next two leave unordered
        first = no_flow(d) + Counter({"FLOWTABLE.ECC_DOUBLE": 1})
        later = times(sent(d, q), 2) + Counter({f"REORDER{point}.UNORDERED": 2 for point in PASSES})
        later["GLOBAL.UNORDERED_RELEASES"] += 2
        run.predicted = first + later
        run.frames = 3
    elif case == "E1":
        run.predicted = times(sent(d, q), 2) + Counter({f"REORDER{r}.ECC_CORRECTED": 1})
        run.frames = 2
    elif case in ("E2", "E3"):
        run.predicted = times(sent(d, q), 3) + Counter({f"REORDER{r}.ECC_DOUBLE": 1, f"REORDER{r}.SEQ_LOST": 1,
                                                        f"REORDER{r}.UNORDERED": 2})
        if case == "E3":
            run.predicted["GLOBAL.EXEMPT_RELEASES"] += 2
        run.frames = 3
    elif case in ("D1", "D2"):
        run.predicted = sent(d, q) + Counter({f"REORDER{r}.ECC_CORRECTED": 1})
    elif case in ("D3", "D4", "D5"):
        run.predicted = skipped_at(d, r) + Counter({f"REORDER{r}.ECC_DOUBLE": 1, f"REORDER{r}.ECC_DROPS": 1})
        if case == "D4":
            run.predicted[f"REORDER{r}.ECC_UNFREED{d}"] += 1
        if case == "D5":
            run.drop_pool = r
            run.predicted[f"POOL{r}.VERDICT_DROP"] += 1
    elif case in ("P1", "P8"):
        run.predicted = sent(d, q) + Counter({f"MAC{q}.PAYLOAD_MISMATCHES": 1, f"GLOBAL.PAYLOAD_VIOLATIONS{q}": 1})
        run.checker = 0x80 + q
    elif case == "P2":
        run.valid = False
        run.predicted = no_flow(d)
    elif case == "P3":
        run.drop_pool = 0
        run.predicted = skipped_at(d, 0) + Counter({"REORDER0.DROPS": 1, "POOL0.VERDICT_DROP": 1})
    elif case == "P4":
        run.predicted = sent(d, q) + Counter({"PBUF.SDRAM_RESETS": 1})
    elif case == "P5":
        run.frames = 5
        run.size = LARGEST
    elif case == "P6":
        run.frames = 0
        run.core_reset = True
    elif case == "P7":
        run.predicted = sent(d, q) + Counter({f"MAC{q}.PAYLOAD_STORE_ERRORS": 1})
        del run.predicted[f"MAC{q}.PAYLOAD_CHECKS"]
        run.store_error = True
        run.checker = 0x88 + q
    if case[0] == "P":
        run.inject = dict(mask_low=1, mask_high=1 if case == "P8" else 0, target=1 if case in ("P7", "P8") else 0)
    return run


def p5_prediction(run, differences):
    """P5 takes the frames read after the clk_sys reset from the egress counters."""
    d, q = run.d, run.q
    failed = differences.get("EGRESS.READ_ERRORS", 0)
    counts = Counter()
    for _ in range(run.frames):
        counts += sent(d, q)
    for name in (f"MAC{q}.TX_FRAMES", f"MAC{q}.PAYLOAD_CHECKS"):
        counts[name] = 0
    counts[f"GLOBAL.FRAMES_SENT{q}"] = run.frames - failed
    counts[f"EGRESS.SENT{q}"] = run.frames - failed
    counts.update({"EGRESS.READ_ERRORS": failed, f"PBUF.READ_ERRORS{q}": failed,
                   f"GLOBAL.READ_ERROR_FRAMES{q}": failed, f"MAC{q}.TX_ERROR_DROPS": failed,
                   f"MAC{q}.RX_PAUSE_FRAMES": 1, "PBUF.SDRAM_RESETS": 1})
    run.notes.append(f"{failed} frames read after the clk_sys reset, taken from EGRESS.READ_ERRORS")
    if failed < 1:
        run.deviations.append("the hit frame was not read after the clk_sys reset (EGRESS.READ_ERRORS 0)")
    return +counts


def compare(predicted, differences):
    """Every counter must move by exactly its prediction."""
    deviations = []
    for name in sorted(set(predicted) | set(differences)):
        if predicted.get(name, 0) != differences.get(name, 0):
            deviations.append(f"{name} moved {differences.get(name, 0):+d}, predicted {predicted.get(name, 0):+d}")
    return deviations


# ----------------------------------------------------------------------------
# Device access
# ----------------------------------------------------------------------------
def simulated_key(d):
    """Key of the simulated board's test frames of port d (frames d N B)."""
    return {"type": "tcp", "src": f"10.{d}.0.1:1024", "dst": "10.0.1.1:80"}


def flow_of(config, d, simulated=True):
    """Index and rule entry of F_d: the simulated board's test frames, or on the
    board the key of the first flow of port d in the file."""
    if not simulated:
        for flow in config.flows:
            if flow.port == d:
                _, _, port = (flow.dst or "").partition(":")
                return flow.index, PROFILE * 16 + (int(port) & 15 if port else 0)
        raise ConfigError(f"the file names no flow of port {d}, whose key the source's test frames must have")
    key = simulated_key(d)
    line = config_module.Line("inject", 0, "test frames")
    index = config_module.flow_index(config_module.flow_key(key, line))
    return index, PROFILE * 16 + (int(key["dst"].rpartition(":")[2]) & 15)


class Campaign:
    def __init__(self, session, config, traffic, out, log=print):
        self.session = session
        self.config = config
        self.traffic = traffic
        self.out = out
        self.log = log
        self.lines = []
        simulated = not isinstance(traffic, soak.CommandTraffic)
        self.flows = {d: flow_of(config, d, simulated) for d in (0, 1)}
        self.store_start = None

    # ---- registers
    def read(self, name):
        return self.session.read(address_of(name))

    def write(self, name, value):
        self.session.write(address_of(name), value)

    def counters(self):
        return soak.read_named(self.session, COUNTED)

    def flow_word(self, run, valid=True):
        passes = config_module.pass_list_word(PASSES)
        return int(valid) | passes << 1 | run.q << 13 | PROFILE << 14

    def ft_command(self, index, word, command):
        self.session.write_many([(address_of("FLOWTABLE.FT_INDEX"), index),
                                 (address_of("FLOWTABLE.FT_CONFIG"), word)])
        self.write("FLOWTABLE.FT_COMMAND", command)
        self.session.wait_until(address_of("FLOWTABLE.FT_COMMAND"), lambda value: not value & BUSY, FT_DEADLINE)

    def setup(self, run):
        index, entry = self.flows[run.d]
        for pool in PASSES:
            verdict = VERDICT_DROP if pool == run.drop_pool else VERDICT_PASS
            word = config_module.Config.rule_word(dict(hang=0, verdict=verdict, service=16, jitter=0))
            self.session.write_many([(address_of(f"POOL{pool}.RULE_INDEX"), entry),
                                     (address_of(f"POOL{pool}.RULE_DATA"), word)])
        self.ft_command(index, self.flow_word(run, run.valid), FT_MERGE)

    def settle(self, what):
        if not soak.settle(self.session, soak.Feed(self.traffic, 64), soak.SETTLE_LIMIT):
            raise CaseNotRun(f"{what}: the device did not come to rest within {soak.SETTLE_LIMIT:,} cycles")

    def send(self, run, count=None):
        for _ in range(run.frames if count is None else count):
            self.traffic.frames(run.d, 1, run.size)
            self.settle(f"{run.name} frame")

    def core_reset(self, run):
        self.write("GLOBAL.STATUS", soak.STATUS_RESET_SEEN)
        self.write("GLOBAL.RESET_REQ", RESET_CORE)
        ready = soak.STATUS_READY | soak.STATUS_RESET_SEEN
        self.session.wait_until(address_of("GLOBAL.STATUS"), lambda value: value & ready == ready,
                                soak.CORE_READY_DEADLINE)
        self.write("GLOBAL.STATUS", soak.STATUS_RESET_SEEN)
        self.settle(f"{run.name} after the core reset")
        values = soak.read_named(self.session, ("PBUF.FREE_COUNT0", "PBUF.FREE_COUNT1", "FLOWTABLE.TAG_FREE",
                                                "GLOBAL.HANDLES_HELD", "GLOBAL.STATUS"))
        for device in (0, 1):
            free = field_value(values[f"PBUF.FREE_COUNT{device}"], soak.FREE_COUNT[device])
            held = field_value(values["GLOBAL.HANDLES_HELD"], soak.HANDLES[device])
            if free != soak.FREE_BUFFERS or held != 1:
                run.deviations.append(f"after the core reset FREE_COUNT{device} {free}, HANDLES_HELD.DEVICE{device} "
                                      f"{held}, expected {soak.FREE_BUFFERS} and 1")
        if field_value(values["FLOWTABLE.TAG_FREE"], soak.TAG_FREE) != soak.TAGS:
            run.deviations.append(f"after the core reset TAG_FREE {values['FLOWTABLE.TAG_FREE']}")
        run.notes.append("core reset requested after the case, bring-up values checked")

    def audit(self, run, store):
        end = soak.read_named(self.session, soak.AUDITED)
        for term in soak.audit_terms(end, store):
            if not term.ok:
                run.deviations.append(f"audit {term.name} {term.text}: {term.left} against {term.right}")

    def arm_capture(self):
        setup = [("TRACE.TRIG_MODE", soak.MODE_TRIGGER2), ("TRACE.EVENT_ENABLE", 0xFFFF),
                 ("TRACE.PRE_DEPTH", soak.PRE_DEPTH), ("TRACE.POST_DEPTH", soak.POST_DEPTH)]
        self.session.write_many([(address_of(name), value) for name, value in setup])
        trace._write_trigger(self.session, 2, soak.CHECK_TRIGGER)
        trace._arm_capture(self.session, False)

    def save_checker(self, run):
        folder = os.path.join(self.out, run.name.replace(" ", "_").replace("=", ""))
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "records.txt"), "w") as stream:
            stream.write("\n".join(soak.records(self.session, None)) + "\n")
        capture = trace.read(self.session, soak.SETTLE_GAP, armed_here=True)
        trace._finish_capture(capture, {"start": "trigger", "config": trace.config_entry(self.config.path)},
                              "sim" if isinstance(self.traffic, soak.SimTraffic) else "lab",
                              trace._transport_text(self.session))
        trace.write_decoded(os.path.join(folder, "trace.txt"), capture)
        return capture

    # ---- one run
    def run(self, run):
        predict(run)
        d, q, r = run.d, run.q, run.point
        index, _ = self.flows[d]
        self.settle(f"{run.name} start")
        status = self.read("GLOBAL.CHECK_STATUS")
        if status & soak.CHECK_BITS:
            raise CaseNotRun(f"{run.name}: CHECK_STATUS 0x{status:08X} before the case")
        link = self.read(f"MAC{q}.LINK_STATUS")
        if run.frames and not link & soak.PORT_UP:
            raise CaseNotRun(f"{run.name}: port {q} is down, so a packet for it would be freed unread")
        self.setup(run)
        if run.checker is not None:
            self.arm_capture()
        store = {name: self.read(name) for name in soak.STORE_ERRORS}
        before = self.counters()

        # ---- the planted error and the frames
        if run.case in ("F1", "F2"):
            self.write("FLOWTABLE.FT_ECC_INJECT", MASK_SINGLE if run.case == "F1" else MASK_DOUBLE)
            self.ft_command(index, self.flow_word(run), FT_MERGE)
        elif run.case[0] in "ED":
            target = {"E": "EXPECTED", "D1": "WORD0", "D2": "WORD1", "D3": "WORD1", "D4": "WORD0",
                      "D5": "WORD1"}[run.case if run.case[0] == "D" else "E"]
            mask = MASK_SINGLE if run.case in ("E1", "D1", "D2") else MASK_DOUBLE
            self.write(f"REORDER{r}.ECC_INJECT", mask | ECC_TARGET[target] | index << ECC_FLOW.low)
        elif run.inject and run.case != "P5":
            self.arm_injection(run)

        if run.case == "F2":
            self.send(run, 1)
            flow = self.read("FLOWTABLE.ECC_DOUBLE_FLOW")
            if flow != DOUBLE_SEEN | index:
                run.deviations.append(f"ECC_DOUBLE_FLOW 0x{flow:08X}, expected 0x{DOUBLE_SEEN | index:08X}")
            self.ft_command(index, self.flow_word(run), FT_MERGE)
            self.ft_command(index, 0, FT_READ)
            if not self.read("FLOWTABLE.FT_FLAGS") & FT_UNORDERED:
                run.deviations.append("FT_FLAGS[0] clear after the entry was written again")
            self.send(run, 2)
        elif run.case == "P4":
            self.write("GLOBAL.RESET_REQ", RESET_SYS)
            self.session.wait_until(address_of("PBUF.PB_STATUS"), lambda value: value & IN_SERVICE[d],
                                    SYS_READY_DEADLINE)
            value = self.read("PBUF.INJECT")
            if field_value(value, INJECT["ARMED"]) or field_value(value, INJECT["DONE"]) \
                    or field_value(value, INJECT["HANDLE"]):
                run.deviations.append(f"INJECT 0x{value:08X} after the clk_sys reset, expected all clear")
            delay = self.read(f"PBUF.READ_DELAY{d}")
            if not delay & READ_DELAY_FOUND:
                run.deviations.append(f"READ_DELAY{d} 0x{delay:08X} shows no window after the clk_sys reset")
            self.send(run)
        elif run.case == "P5":
            self.p5(run)
        elif run.case == "P6":
            self.audit(run, store)
            self.core_reset(run)
            values = soak.read_named(self.session, ("PBUF.INJECT", "PBUF.INJECT_MASK_LO", "PBUF.INJECT_MASK_HI"))
            if any(values.values()):
                run.deviations.append("INJECT or a mask not clear after the core reset: "
                                      + " ".join(f"{name} 0x{value:08X}" for name, value in values.items()))
            return self.finish(run, None, None, store)
        else:
            self.send(run)

        after = self.counters()
        return self.finish(run, before, after, store)

    def arm_injection(self, run):
        self.session.write_many([(address_of("PBUF.INJECT_MASK_LO"), run.inject["mask_low"]),
                                 (address_of("PBUF.INJECT_MASK_HI"), run.inject["mask_high"])])
        self.write("PBUF.INJECT", run.d << INJECT["DEVICE"].low | 1 << INJECT["ARM"].low
                   | run.inject["target"] << INJECT["TARGET"].low)

    def p5(self, run):
        # the partner holds port q, four frames fill TX FIFO q, and the hit frame waits behind them
        q, d = run.q, run.d
        self.traffic.pcap(q, pause_capture(self.out, q))
        written = self.read(f"PBUF.WRITES{d}")
        queued = self.read(f"EGRESS.QUEUED{q}")
        self.traffic.frames(d, run.frames - 1, LARGEST)
        self.session.wait_until(address_of(f"PBUF.WRITES{d}"), lambda value: value >= written + run.frames - 1,
                                soak.SETTLE_LIMIT)
        self.arm_injection(run)
        self.traffic.frames(d, 1, LARGEST)

        # The frames ahead already hold QUEUE_DEPTHq above 0, so the wait is for
        # the hit frame itself, or the reset would cut it while it arrives.
        self.session.wait_until(address_of(f"EGRESS.QUEUED{q}"), lambda value: value >= queued + run.frames,
                                soak.SETTLE_LIMIT)
        if not self.read(f"EGRESS.QUEUE_DEPTH{q}"):
            raise CaseNotRun(f"{run.name}: the hit frame left the egress queue of port {q} before the reset")
        self.write("GLOBAL.RESET_REQ", RESET_SYS)
        self.session.wait_until(address_of("PBUF.PB_STATUS"), lambda value: value & IN_SERVICE[run.d],
                                SYS_READY_DEADLINE)
        self.settle(f"{run.name} after the clk_sys reset")

    def finish(self, run, before, after, store):
        if before is not None:
            differences = {name: after[name] - before[name] for name in COUNTED if after[name] != before[name]}
            if run.case == "P5":
                run.predicted = p5_prediction(run, differences)
            run.readings = (before, after, differences)

            # a case whose plant was never taken has not run
            if run.frames and differences.get(f"MAC{run.d}.RX_FRAMES", 0) < run.frames:
                raise CaseNotRun(f"{run.name}: {differences.get(f'MAC{run.d}.RX_FRAMES', 0)} of {run.frames} "
                                 "frames arrived")
            run.deviations += compare(run.predicted, differences)
        self.not_run_checks(run)
        self.checker_response(run, store)
        if run.case == "D4":
            self.unfreed_buffer(run)
        if run.case != "P6":
            # P7 takes A9 against its predicted store error
            expected = dict(store)
            if run.store_error:
                expected[f"MAC{run.q}.PAYLOAD_STORE_ERRORS"] += 1
            self.audit(run, expected)
            if run.core_reset:
                self.core_reset(run)
        return run

    def unfreed_buffer(self, run):
        d = run.d
        values = soak.read_named(self.session, (f"PBUF.FREE_COUNT{d}", "GLOBAL.HANDLES_HELD"))
        free = field_value(values[f"PBUF.FREE_COUNT{d}"], soak.FREE_COUNT[d])
        held = field_value(values["GLOBAL.HANDLES_HELD"], soak.HANDLES[d])
        if (free, held) != (soak.FREE_BUFFERS - 1, 2):
            run.deviations.append(f"FREE_COUNT{d} {free} and HANDLES_HELD.DEVICE{d} {held}, expected 2,046 and 2")

    def not_run_checks(self, run):
        if run.inject and run.case not in ("P4", "P6"):
            value = self.read("PBUF.INJECT")
            if field_value(value, INJECT["ARMED"]):
                raise CaseNotRun(f"{run.name}: INJECT 0x{value:08X} still armed after the traffic stopped")
            if not field_value(value, INJECT["DONE"]):
                run.deviations.append(f"INJECT 0x{value:08X} without DONE")
            run.handle = field_value(value, INJECT["HANDLE"])
            run.notes.append(f"INJECT 0x{value:08X}, handle 0x{run.handle:03x}")
        if run.case in ("F1", "F2"):
            value = self.read("FLOWTABLE.FT_ECC_INJECT")
            if value:
                raise CaseNotRun(f"{run.name}: FT_ECC_INJECT still holds 0x{value:02X}")
        if run.case[0] in "ED":
            value = self.read(f"REORDER{run.point}.ECC_INJECT")
            if value & ECC_TARGETS:
                raise CaseNotRun(f"{run.name}: ECC_INJECT of reorder point {run.point} still holds 0x{value:08X}")

    def checker_response(self, run, store):
        status = self.read("GLOBAL.CHECK_STATUS")
        violation = run.checker is not None and run.checker < 0x88
        if violation:
            if status & soak.CHECK_BITS != CHECK_PAYLOAD:
                run.deviations.append(f"CHECK_STATUS 0x{status:08X}, expected the payload bit alone")
            record = self.read("GLOBAL.PAYLOAD_RECORD0")
            fields = {name: field_value(record, field) for name, field in RECORD.items()}
            wanted = {"ID": getattr(run, "handle", None), "PORT": run.q, "MARK": 1, "CODE": run.checker}
            for name, value in wanted.items():
                if fields[name] != value:
                    run.deviations.append(f"PAYLOAD_RECORD0.{name} {fields[name]}, expected {value}")
        elif status & soak.CHECK_BITS:
            run.deviations.append(f"CHECK_STATUS 0x{status:08X}, expected 0")
        if run.checker is not None:
            capture = self.save_checker(run)
            events = [word for word in capture.words if word is not None
                      and trace.field(word, "code") == run.checker]
            if not any(trace.field(word, "seq") == getattr(run, "handle", None) for word in events):
                run.deviations.append(f"no trace event 0x{run.checker:02X} with handle "
                                      f"0x{getattr(run, 'handle', 0):03x} in the window")
        if violation:
            self.write("GLOBAL.CHECK_STATUS", CHECK_PAYLOAD)

    # ---- report
    def report(self, run, error=None):
        lines = [f"case {run.name}: " + ("not run, " + error if error else "match" if not run.deviations
                                          else f"{len(run.deviations)} deviations")]
        lines += [f"  deviation: {text}" for text in run.deviations]
        lines += [f"  note: {text}" for text in run.notes]
        if run.predicted:
            predicted = sorted(run.predicted.items())
            lines.append("  predicted " + " ".join(f"{name}={value:+d}" for name, value in predicted))
        if run.readings:
            before, after, differences = run.readings
            lines.append("  moved " + " ".join(f"{name}={value:+d}" for name, value in sorted(differences.items())))
            lines.append("  before " + " ".join(f"{name}={before[name]}" for name in COUNTED))
            lines.append("  after " + " ".join(f"{name}={after[name]}" for name in COUNTED))
        for line in lines[:1] + [line for line in lines[1:] if line.startswith("  deviation")]:
            self.log(line)
        self.lines += lines

    def start(self):
        self.settle("campaign start")
        self.write("GLOBAL.CHECK_STATUS", soak.CHECK_BITS)
        self.write("GLOBAL.CHECK_CLEAR", soak.CLEAR_COUNTS)

    def clean_up(self, run):
        # a case that did not run can leave a plant armed for the next one
        self.write("PBUF.INJECT", 1 << INJECT["DISARM"].low)
        self.write("FLOWTABLE.FT_ECC_INJECT", 0)
        for point in PASSES:
            self.write(f"REORDER{point}.ECC_INJECT", 0)
        self.write("GLOBAL.CHECK_STATUS", soak.CHECK_BITS)

    def campaign(self, cases):
        deviated = not_run = False
        self.start()
        for case in cases:
            for run in runs_of(case):
                try:
                    self.run(run)
                    self.report(run)
                    deviated = deviated or bool(run.deviations)
                except CaseNotRun as error:
                    self.report(run, str(error))
                    not_run = True
                    self.clean_up(run)
                with open(os.path.join(self.out, "inject.txt"), "w") as stream:
                    stream.write("\n".join(self.lines) + "\n")
        return FAILED if deviated else NOT_RUN if not_run else PASS


def pause_capture(folder, port):
    """A PAUSE frame of 0xFFFF quanta from the link partner of port q."""
    from . import pcap
    frame = bytes.fromhex("0180c2000001") + bytes.fromhex("020000000099") + struct.pack(">HHH", 0x8808, 1, 0xFFFF)
    frame += bytes(60 - len(frame))
    frame += struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)
    path = os.path.join(folder, f"pause{port}.pcap")
    pcap.write(path, [(0, frame)])
    return path


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------
USAGE = "usage: inject FILE [--cases LIST] [--out DIR]"


def parse_cases(text):
    cases = [case.strip().upper() for case in text.split(",") if case.strip()]
    unknown = [case for case in cases if case not in CASES]
    if unknown or not cases:
        raise ConfigError(f"--cases {text}: not cases of the campaign ({', '.join(unknown) or 'none given'})")
    return cases


def run(session, config, cases=CASES, out=".", traffic=None, log=print):
    os.makedirs(out, exist_ok=True)
    campaign = Campaign(session, config, traffic or soak.traffic_for(session, config), out, log)
    try:
        return campaign.campaign(cases), campaign
    except (CaseNotRun, SfcError) as error:
        log(f"inject: {error}")
        return NOT_RUN, campaign


def run_command(session, args, out=sys.stdout):
    words = list(args)[1:]
    try:
        positional, options = trace._options(words, (), ("--cases", "--out"))
        if len(positional) != 1:
            raise ConfigError(USAGE)
        cases = parse_cases(options["--cases"]) if "--cases" in options else CASES
        loaded = config_module.load(positional[0])
        folder = options.get("--out", f"inject_{session.cycles():x}")
    except (ConfigError, ValueError, OSError) as error:
        print(f"inject: {error}", file=sys.stderr)
        return NOT_RUN
    started = time.monotonic()
    status, _ = run(session, loaded, cases, folder, log=lambda text: print(text, file=out, flush=True))
    print(f"inject: exit status {status} after {time.monotonic() - started:.0f} s, {folder}/inject.txt", file=out)
    return status
