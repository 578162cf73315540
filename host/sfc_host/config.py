# ============================================================================
# config.py
# Configuration file loader, writer and read-back
# ============================================================================

import os
import re

from . import CheckFailed, ConfigError
from .session import BUSY, address_of, field_of, register_at

POOLS = 4
PORTS = 2
FLOWS = 4096
RULES = 256
RULE_POWER_ON = dict(hang=0, verdict=0, service=16, jitter=0)
VERDICTS = {"pass": 0, "drop": 1, "exception": 2, "reserved": 3}
TRIGGER_MODES = {"1": 0, "2": 1, "either": 2, "both": 3, "1then2": 4}
DEFAULT_TIMEOUT = field_of("POOL0.TIMEOUT_LIMIT", "TIMEOUT_LIMIT").reset
DEFAULT_SEED = field_of("POOL0.POOL_CTRL", "SEED").reset
DEFAULT_RX_DELAY = field_of("MAC0.RX_DELAY", "DELAY").reset
DEFAULT_MAC = {port: (field_of(f"MAC{port}.MAC_ADDR_HI", "MAC_ADDR_HI").reset << 32
                      | field_of(f"MAC{port}.MAC_ADDR_LO", "MAC_ADDR_LO").reset).to_bytes(6, "big")
               for port in (0, 1)}
DEFAULT_BMCR = 0x1140
LATE_MARGIN = 3
FT_READ = 1
FT_MERGE = 2
FT_DEADLINE = 10_000

# "Frames received" taps of the simulated board by corner and step,
# Specification, section 10.2
RX_WINDOWS = {
    ("late", 25): (0, 72),
    ("late", 46): (0, 57),
    ("nominal", 25): (0, 108),
    ("nominal", 46): (2, 76),
    ("early", 25): (6, 127),
    ("early", 46): (21, 96),
}
RX_TAPS = (max(low for low, _ in RX_WINDOWS.values()), min(high for _, high in RX_WINDOWS.values()))

# Fields of the 72-bit trace word, as (high, low)
WORD_FIELDS = {
    "code": (71, 64),
    "unit": (63, 60),
    "flow": (59, 48),
    "tag": (47, 39),
    "seq": (38, 23),
    "timestamp": (22, 0),
}
WORD_MASK = (1 << 72) - 1

ARGUMENTS = {
    "include": set(),
    "flow": {"index", "port", "type", "src", "dst", "dmac", "smac", "ethertype",
             "pass", "egress", "profile", "valid"},
    "rule": {"pool", "profile", "dport", "service", "jitter", "verdict", "hang", "late"},
    "lfsr": {"pool", "seed"},
    "timeout_limit": {"pool", "value"},
    "trace": {"enable", "pre", "post", "mode", "offload"},
    "trigger": set(WORD_FIELDS) | {"value", "mask"},
    "mac": {"port", "address"},
    "rx_delay": {"port", "taps"},
    "phy": {"port", "address", "id", "bmcr", "settle_us"},
    "sweep": {"frames", "bytes"},
    "source": {"command"},
}


# ----------------------------------------------------------------------------
# Value parsing
# ----------------------------------------------------------------------------
class Line:
    def __init__(self, path, number, text):
        self.path, self.number, self.text = path, number, text

    def __str__(self):
        return f"{self.path}:{self.number}"

    def error(self, message):
        return ConfigError(f"{self}: {message} ({self.text.strip()})")


def number(text, line, key, low=0, high=None):
    try:
        value = int(text, 0) if text.lower().startswith("0x") else int(text, 10)
    except ValueError:
        raise line.error(f"{key}={text} is not a decimal or 0x number") from None
    if value < low or high is not None and value > high:
        raise line.error(f"{key}={text} is out of range {low} to {high}")
    return value


def targets(text, line, key, count):
    if text == "*":
        return list(range(count))
    return [number(text, line, key, 0, count - 1)]


def mac_address(text, line, key):
    parts = text.split(":")
    if len(parts) != 6 or not all(re.fullmatch(r"[0-9A-Fa-f]{1,2}", part) for part in parts):
        raise line.error(f"{key}={text} is not a MAC address")
    return bytes(int(part, 16) for part in parts)


def ip_address(text, line, key, with_port):
    address, colon, port = text.partition(":")
    parts = address.split(".")
    if len(parts) != 4 or not all(part.isdigit() and int(part) < 256 for part in parts):
        raise line.error(f"{key}={text} is not an IPv4 address")
    if with_port and not colon:
        raise line.error(f"{key}={text} needs a port (A.B.C.D:PORT)")
    if not with_port and colon:
        raise line.error(f"{key}={text} takes no port for this type")
    value = bytes(int(part) for part in parts)
    return value, number(port, line, key, 0, 0xFFFF) if with_port else 0


# ----------------------------------------------------------------------------
# Flow key and index (Specification, section 3.4)
# ----------------------------------------------------------------------------
def flow_key(arguments, line):
    kind = arguments.get("type")
    if kind in ("tcp", "udp"):
        source, source_port = ip_address(arguments.get("src", ""), line, "src", True)
        target, target_port = ip_address(arguments.get("dst", ""), line, "dst", True)
        protocol = 6 if kind == "tcp" else 17
        return source + target + bytes((protocol,)) + source_port.to_bytes(2, "big") + target_port.to_bytes(2, "big")
    if kind in ("icmp", "ipopt", "ipfrag"):
        source, _ = ip_address(arguments.get("src", ""), line, "src", False)
        target, _ = ip_address(arguments.get("dst", ""), line, "dst", False)
        # The top-level cases build option and fragment frames as TCP
        protocol = 1 if kind == "icmp" else 6
        return source + target + bytes((protocol, 0, 0, 0, 0))
    if kind == "nonip":
        for key in ("dmac", "smac"):
            if key not in arguments:
                raise line.error(f"type=nonip needs {key}=")
        ethertype = number(arguments.get("ethertype", "0x88B5"), line, "ethertype", 0, 0xFFFF)
        raw = mac_address(arguments["dmac"], line, "dmac") + mac_address(arguments["smac"], line, "smac") \
            + ethertype.to_bytes(2, "big")
        folded = bytearray(raw[1:])
        folded[12] ^= raw[0]
        return bytes(folded)
    raise line.error(f"type={kind} is not tcp, udp, icmp, ipopt, ipfrag or nonip")


def flow_index(key):
    value = int.from_bytes(key, "big")
    index = 0
    for chunk in range(9):
        index ^= value >> 12 * chunk & 0xFFF
    return index


def pass_list(text, line):
    if text == "-":
        return ()
    entries = text.split(",")
    if len(entries) > 4:
        raise line.error(f"pass={text} has more than four passes")
    passes = []
    for entry in entries:
        passes.append(None if entry == "x" else number(entry, line, "pass", 0, POOLS - 1))
    return tuple(passes)


def pass_list_word(passes):
    value = 0
    for index, pool in enumerate(passes):
        if pool is not None:
            value |= (4 | pool) << 3 * index
    return value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
class Flow:
    def __init__(self, name, index, port, passes, egress, profile, valid, line, key=None):
        self.name, self.index, self.port, self.passes = name, index, port, passes
        self.egress, self.profile, self.valid, self.line = egress, profile, valid, line
        key = key or {}
        self.type, self.src, self.dst = key.get("type"), key.get("src"), key.get("dst")
        self.dmac, self.smac = key.get("dmac"), key.get("smac")
        self.ethertype = int(key.get("ethertype", "0x88B5"), 0) if self.type == "nonip" else None

    def word(self):
        return (int(self.valid) | pass_list_word(self.passes) << 1 | self.egress << 13 | self.profile << 14)


class Rule:
    def __init__(self, pools, profiles, dports, settings, late, line):
        self.pools, self.profiles, self.dports = pools, profiles, dports
        self.settings, self.late, self.line = settings, late, line

    def entries(self):
        return [(pool, profile * 16 + dport) for pool in self.pools
                for profile in self.profiles for dport in self.dports]


class Config:
    def __init__(self, path):
        self.path = path
        self.flows = []
        self.rules = []
        self.seeds = {}
        self.limits = {}
        self.value_lines = {}
        self.trace = dict(enable=0xFFFF, pre=0, post=4095, mode=0, offload=1)
        self.trace_given = set()
        self.triggers = {1: (0, 0, {}), 2: (0, 0, {})}
        self.macs = {}
        self.rx_delays = {}
        self.swept = {}
        self.phys = {}
        self.sweep = dict(frames=1000, bytes=64)
        self.source = None
        self.notes = []
        self.late_rules = []
        self._trigger_lines = []

    @property
    def phy(self):
        return self.phys

    # ---- derived tables
    def rule_table(self):
        table = {(pool, index): dict(RULE_POWER_ON) for pool in range(POOLS) for index in range(RULES)}
        for rule in self.rules:
            for entry in rule.entries():
                table[entry].update(rule.settings)
        return table

    @staticmethod
    def rule_word(entry):
        return (entry["jitter"] | entry["service"] << 8 | entry["verdict"] << 20 | entry["hang"] << 22)

    def flow_table(self):
        table = [0] * FLOWS
        for flow in self.flows:
            table[flow.index] = flow.word()
        return table

    def limit(self, pool):
        return self.limits.get(pool, DEFAULT_TIMEOUT)

    def flow_named(self, name):
        for flow in self.flows:
            if flow.name == name:
                return flow
        return None

    # ---- register plan
    def writes(self, rx_delay=None):
        """(register, value) in the order of section 5.4, in groups."""
        table = self.rule_table()
        groups = []

        # rules with hang cleared, so no limit meets a hang entry
        cleared = []
        for pool in range(POOLS):
            for index in range(RULES):
                entry = dict(table[pool, index], hang=0)
                cleared += [(f"pool{pool}.RULE_INDEX", index), (f"pool{pool}.RULE_DATA", self.rule_word(entry))]
        groups.append(("rule tables, hang cleared", cleared))
        groups.append(("timeout limits", [(f"pool{pool}.TIMEOUT_LIMIT", self.limit(pool)) for pool in range(POOLS)]))
        hanging = []
        for (pool, index), entry in sorted(table.items()):
            if entry["hang"]:
                hanging += [(f"pool{pool}.RULE_INDEX", index), (f"pool{pool}.RULE_DATA", self.rule_word(entry))]
        if hanging:
            groups.append(("hang rules", hanging))
        groups.append(("LFSR seeds", [(f"pool{pool}.POOL_CTRL", self.seeds.get(pool, DEFAULT_SEED))
                                      for pool in range(POOLS)]))

        flows = []
        for index, word in enumerate(self.flow_table()):
            flows += [("flowtable.FT_INDEX", index), ("flowtable.FT_CONFIG", word), ("flowtable.FT_COMMAND", FT_MERGE)]
        groups.append(("flow table", flows))

        ports = []
        for port in range(PORTS):
            address = self.macs.get(port, DEFAULT_MAC[port])
            ports += [(f"mac{port}.MAC_ADDR_HI", int.from_bytes(address[:2], "big")),
                      (f"mac{port}.MAC_ADDR_LO", int.from_bytes(address[2:], "big"))]
        ports.append(("pbuf.READ_DELAY_CONTROL", 1))
        for port in range(PORTS):
            ports.append((f"mac{port}.RX_DELAY", self.rx_delay(port, rx_delay)))
        groups.append(("ports", ports))

        trace = [("trace.TRACE_CTRL", 1 << field_of("TRACE.TRACE_CTRL", "CLEAR").low),
                 ("trace.PRE_DEPTH", self.trace["pre"]), ("trace.POST_DEPTH", self.trace["post"])]
        for number_, prefix in ((1, "TRIG_"), (2, "TRIG2_")):
            value, mask, _ = self.triggers[number_]
            for part in range(3):
                trace += [(f"trace.{prefix}VALUE{part}", value >> 32 * part & 0xFFFFFFFF),
                          (f"trace.{prefix}MASK{part}", mask >> 32 * part & 0xFFFFFFFF)]
        trace += [("trace.TRIG_MODE", self.trace["mode"]), ("trace.EVENT_ENABLE", self.trace["enable"]),
                  ("trace.TRACE_CTRL", self.trace["offload"] << field_of("TRACE.TRACE_CTRL", "OFFLOAD").low)]
        groups.append(("trace", trace))
        return groups

    def rx_delay(self, port, override=None):
        if port in self.rx_delays:
            return self.rx_delays[port]
        if override and port in override:
            return override[port]
        return self.swept.get(port, DEFAULT_RX_DELAY)

    # ---- device access
    def write(self, session, rx_delay=None, progress=None):
        for name, pairs in self.writes(rx_delay):
            if progress:
                progress(f"writing {name}, {len(pairs)} writes")
            operations = [("w", address_of(register), value) for register, value in pairs]
            session.transact(operations, pipeline={address_of("flowtable.FT_COMMAND")})

        # A merge written while the last one is still busy is ignored, so
        # the entries the read-back finds wrong are merged again one by one.
        table = self.flow_table()
        wrong = self.flow_differences(session, progress)
        if wrong:
            if progress:
                progress(f"merging {len(wrong)} flow entries again")
            for index in wrong:
                session.write_many([("flowtable.FT_INDEX", index), ("flowtable.FT_CONFIG", table[index]),
                                    ("flowtable.FT_COMMAND", FT_MERGE)])
                session.wait_until("flowtable.FT_COMMAND", (BUSY, 0), FT_DEADLINE, f"flow entry 0x{index:03X} merge")
        self.verify(session, rx_delay, progress, flows=False)
        differences = [self.flow_text(index, table[index], read) for index, read in
                       ((index, read_flow(session, index)) for index in wrong) if (read ^ table[index]) & FLOW_MASK]
        if differences:
            raise CheckFailed(self.failure(differences))

    def flow_differences(self, session, progress=None):
        """Indexes of the flow entries whose read-back differs."""
        if progress:
            progress(f"reading back {FLOWS} flow entries")
        table = self.flow_table()
        operations = []
        for index in range(FLOWS):
            operations += [("w", address_of("flowtable.FT_INDEX"), index), ("w", address_of("flowtable.FT_COMMAND"), FT_READ),
                           ("r", address_of("flowtable.FT_COMMAND")), ("r", address_of("flowtable.FT_CONFIG"))]
        values = [value for value in session.transact(operations, pipeline={address_of("flowtable.FT_COMMAND")})
                  if value is not None]
        wrong = []
        for index in range(FLOWS):
            status, read = values[2 * index], values[2 * index + 1]
            if status & BUSY or (read ^ table[index]) & FLOW_MASK:
                # a read ignored while busy leaves the last entry in FT_CONFIG
                if (read_flow(session, index) ^ table[index]) & FLOW_MASK:
                    wrong.append(index)
        return wrong

    def flow_text(self, index, value, read):
        names = ", ".join(flow.name for flow in self.flows if flow.index == index) or "unnamed"
        return f"flow entry 0x{index:03X} ({names}) wrote 0x{value:08X} read 0x{read & FLOW_MASK:08X}"

    def failure(self, differences):
        shown = "\n  ".join(differences[:50])
        more = f"\n  and {len(differences) - 50} more" if len(differences) > 50 else ""
        return f"configuration read-back of {self.path}: {len(differences)} differences\n  {shown}{more}"

    def verify(self, session, rx_delay=None, progress=None, flows=True, trace=True):
        """Reads back every written value and raises CheckFailed on any difference.

        Without trace the trace setup is left out, which a capture from a core
        reset replaces with its own."""
        differences = []
        expected = {}
        for name, pairs in self.writes(rx_delay):
            if name in ("flow table", "hang rules", "rule tables, hang cleared") or name == "trace" and not trace:
                continue
            for register, value in pairs:
                expected[address_of(register)] = (register, value)
        addresses = sorted(expected)
        if progress:
            progress(f"reading back {len(addresses)} registers")
        for address, read in zip(addresses, session.read_many(addresses)):
            register, value = expected[address]
            mask = writable_mask(address)
            if (read ^ value) & mask:
                differences.append(f"{register} wrote 0x{value & mask:08X} read 0x{read & mask:08X}")

        if progress:
            progress(f"reading back {POOLS} x {RULES} rule entries")
        table = self.rule_table()
        for pool in range(POOLS):
            operations = []
            for index in range(RULES):
                operations += [("w", address_of(f"pool{pool}.RULE_INDEX"), index),
                               ("r", address_of(f"pool{pool}.RULE_DATA"))]
            values = [value for value in session.transact(operations) if value is not None]
            mask = writable_mask(address_of(f"pool{pool}.RULE_DATA"))
            for index, read in enumerate(values):
                value = self.rule_word(table[pool, index])
                if (read ^ value) & mask:
                    differences.append(f"pool{pool} rule {index} (profile {index >> 4}, dport {index & 15}) "
                                       f"wrote 0x{value:08X} read 0x{read & mask:08X}")

        if flows:
            table = self.flow_table()
            for index in self.flow_differences(session, progress):
                differences.append(self.flow_text(index, table[index], read_flow(session, index)))
        if differences:
            raise CheckFailed(self.failure(differences))


def writable_mask(address):
    mask = 0
    for field in register_at(address).fields:
        if "RW" in field.access:
            mask |= (1 << field.high - field.low + 1) - 1 << field.low
    return mask


FLOW_MASK = writable_mask(address_of("flowtable.FT_CONFIG"))


def read_flow(session, index):
    session.write_many([("flowtable.FT_INDEX", index), ("flowtable.FT_COMMAND", FT_READ)])
    while True:
        status, word = session.read_many(["flowtable.FT_COMMAND", "flowtable.FT_CONFIG"])
        if not status & BUSY:
            return word
        session.wait_until("flowtable.FT_COMMAND", (BUSY, 0), FT_DEADLINE, f"flow entry 0x{index:03X} read")


# ----------------------------------------------------------------------------
# Loader
# ----------------------------------------------------------------------------
def load(path, need_phy=False, need_source=False):
    config = Config(path)
    _read(config, path, [])
    _finish(config, need_phy, need_source)
    _sweep_results(config)
    return config


def sweep_path(config_path, port):
    return os.path.join(os.path.dirname(os.path.abspath(config_path)), f"sweep_{port}.conf")


def _sweep_results(config):
    """RX_DELAY kept by the last sweep of a port, for a port the file leaves open."""
    for port in range(PORTS):
        path = sweep_path(config.path, port)
        if port in config.rx_delays or not os.path.exists(path):
            continue
        # A swept center may lie outside the taps allowed for a delay given by
        # hand, so the kept line is read with the whole range of the delay line.
        kept = Config(path)
        _read(kept, path, [], keywords={"rx_delay"}, taps=(0, 127))
        if list(kept.rx_delays) != [port]:
            raise ConfigError(f"{path}: expected one rx_delay line for port {port}")
        config.swept[port] = kept.rx_delays[port]
        config.notes.append(f"port {port}: RX_DELAY {config.swept[port]} from {path}")


def _read(config, path, stack, keywords=ARGUMENTS, taps=RX_TAPS):
    real = os.path.realpath(path)
    if real in stack:
        raise ConfigError(f"{path}: included from itself")
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        raise ConfigError(f"{path}: {error.strerror}") from None
    for number_, raw in enumerate(text.splitlines(), 1):
        line = Line(path, number_, raw)
        body = raw.split("#", 1)[0].strip()
        if not body:
            continue
        keyword, _, rest = body.partition(" ")
        if keyword not in keywords:
            raise line.error(f"unknown keyword '{keyword}'")
        if keyword == "include":
            included = rest.strip()
            if not included:
                raise line.error("include needs a file")
            _read(config, os.path.join(os.path.dirname(path), included), stack + [real], keywords, taps)
            continue
        if keyword == "source":
            if not rest.strip().startswith("command="):
                raise line.error("source needs command=COMMAND")
            config.source = rest.strip()[len("command="):].strip()
            if not config.source:
                raise line.error("source command is empty")
            continue
        plain, arguments = [], {}
        for word in rest.split():
            key, equals, value = word.partition("=")
            if not equals:
                plain.append(word)
                continue
            if key not in ARGUMENTS[keyword]:
                raise line.error(f"unknown key '{key}' for {keyword}")
            if key in arguments:
                raise line.error(f"{key}= given twice")
            arguments[key] = value
        handler = _rx_delay(taps) if keyword == "rx_delay" else HANDLERS[keyword]
        handler(config, line, plain, arguments)


def _no_plain(line, plain):
    if plain:
        raise line.error(f"unexpected '{plain[0]}'")


def _flow(config, line, plain, arguments):
    if len(plain) != 1:
        raise line.error("flow needs exactly one name")
    name = plain[0]
    if config.flow_named(name):
        raise line.error(f"flow {name} is named twice")
    port = number(arguments["port"], line, "port", 0, PORTS - 1) if "port" in arguments else None
    if "index" in arguments:
        key_words = set(arguments) & {"type", "src", "dst", "dmac", "smac", "ethertype"}
        if key_words:
            raise line.error(f"index= and a key ({', '.join(sorted(key_words))}) given together")
        index = number(arguments["index"], line, "index", 0, FLOWS - 1)
    else:
        if "type" not in arguments:
            raise line.error("flow needs index= or type=")
        if arguments["type"] == "nonip" and set(arguments) & {"src", "dst"}:
            raise line.error("type=nonip takes dmac=, smac= and ethertype=")
        if arguments["type"] != "nonip" and set(arguments) & {"dmac", "smac", "ethertype"}:
            raise line.error(f"type={arguments['type']} takes src= and dst=")
        index = flow_index(flow_key(arguments, line))
    if "egress" not in arguments:
        raise line.error("flow needs egress=")
    flow = Flow(name, index, port, pass_list(arguments.get("pass", "-"), line),
                number(arguments["egress"], line, "egress", 0, PORTS - 1),
                number(arguments.get("profile", "0"), line, "profile", 0, 15),
                number(arguments.get("valid", "1"), line, "valid", 0, 1), line,
                {key: arguments[key] for key in ("type", "src", "dst", "dmac", "smac", "ethertype") if key in arguments})
    for other in config.flows:
        if other.index == flow.index:
            if other.word() != flow.word():
                raise line.error(f"flow {name} shares index 0x{index:03X} with flow {other.name} ({other.line}) "
                                 "with a different configuration")
            config.notes.append(f"flows {other.name} and {name} share index 0x{index:03X} and one sequence space")
    config.flows.append(flow)


def _rule(config, line, plain, arguments):
    _no_plain(line, plain)
    for key in ("pool", "profile", "dport"):
        if key not in arguments:
            raise line.error(f"rule needs {key}=")
    settings = {}
    if "service" in arguments:
        settings["service"] = number(arguments["service"], line, "service", 0, 4095)
    if "jitter" in arguments:
        settings["jitter"] = number(arguments["jitter"], line, "jitter", 0, 255)
    if "verdict" in arguments:
        if arguments["verdict"] not in VERDICTS:
            raise line.error(f"verdict={arguments['verdict']} is not pass, drop, exception or reserved")
        settings["verdict"] = VERDICTS[arguments["verdict"]]
    if "hang" in arguments:
        settings["hang"] = number(arguments["hang"], line, "hang", 0, 1)
    late = number(arguments["late"], line, "late", 0, 1) if "late" in arguments else None
    config.rules.append(Rule(targets(arguments["pool"], line, "pool", POOLS),
                             targets(arguments["profile"], line, "profile", 16),
                             targets(arguments["dport"], line, "dport", 16), settings, late, line))


def _pool_value(store, key, high):
    def handler(config, line, plain, arguments):
        _no_plain(line, plain)
        if "pool" not in arguments or key not in arguments:
            raise line.error(f"needs pool= and {key}=")
        value = number(arguments[key], line, key, 0, high)
        for pool in targets(arguments["pool"], line, "pool", POOLS):
            getattr(config, store)[pool] = value
            config.value_lines[store, pool] = line
    return handler


def _trace(config, line, plain, arguments):
    _no_plain(line, plain)
    for key, high in (("enable", 0xFFFF), ("pre", 4095), ("post", 4095), ("offload", 1)):
        if key in arguments:
            config.trace[key] = number(arguments[key], line, key, 0, high)
            config.trace_given.add(key)
    if "mode" in arguments:
        if arguments["mode"] not in TRIGGER_MODES:
            raise line.error(f"mode={arguments['mode']} is not 1, 2, either, both or 1then2")
        config.trace["mode"] = TRIGGER_MODES[arguments["mode"]]


def _trigger(config, line, plain, arguments):
    if plain not in (["1"], ["2"]):
        raise line.error("trigger needs 1 or 2")
    config._trigger_lines.append((int(plain[0]), arguments, line))


def _port_line(store, key, convert):
    def handler(config, line, plain, arguments):
        _no_plain(line, plain)
        if "port" not in arguments or key not in arguments:
            raise line.error(f"needs port= and {key}=")
        getattr(config, store)[number(arguments["port"], line, "port", 0, PORTS - 1)] = \
            convert(arguments[key], line, key)
    return handler


def _rx_delay(taps):
    return _port_line("rx_delays", "taps", lambda text, line, key: number(text, line, key, *taps))


def _phy(config, line, plain, arguments):
    _no_plain(line, plain)
    for key in ("port", "address", "id"):
        if key not in arguments:
            raise line.error(f"phy needs {key}=")
    first, colon, second = arguments["id"].partition(":")
    if not colon:
        raise line.error("id= needs the form 0xID1:0xID2")
    config.phys[number(arguments["port"], line, "port", 0, PORTS - 1)] = dict(
        address=number(arguments["address"], line, "address", 0, 31),
        id=(number(first, line, "id", 0, 0xFFFF), number(second, line, "id", 0, 0xFFFF)),
        bmcr=number(arguments.get("bmcr", hex(DEFAULT_BMCR)), line, "bmcr", 0, 0xFFFF),
        settle_us=(number(arguments["settle_us"], line, "settle_us", 1, 1_000_000)
                   if "settle_us" in arguments else None))


def _sweep(config, line, plain, arguments):
    _no_plain(line, plain)
    if "frames" in arguments:
        config.sweep["frames"] = number(arguments["frames"], line, "frames", 1)
    if "bytes" in arguments:
        config.sweep["bytes"] = number(arguments["bytes"], line, "bytes", 64, 1518)


HANDLERS = {
    "flow": _flow,
    "rule": _rule,
    "lfsr": _pool_value("seeds", "seed", 0xFFFF),
    "timeout_limit": _pool_value("limits", "value", 0xFFFF),
    "trace": _trace,
    "trigger": _trigger,
    "mac": _port_line("macs", "address", mac_address),
    "phy": _phy,
    "sweep": _sweep,
}


# ----------------------------------------------------------------------------
# Whole-file checks
# ----------------------------------------------------------------------------
def _finish(config, need_phy, need_source):
    # triggers, after every flow name is known
    for number_, arguments, line in config._trigger_lines:
        value, mask, shown = 0, 0, {}
        if set(arguments) & {"value", "mask"}:
            if set(arguments) - {"value", "mask"}:
                raise line.error("value= and mask= are used alone")
            value = number(arguments.get("value", "0"), line, "value", 0, WORD_MASK)
            mask = number(arguments.get("mask", "0"), line, "mask", 0, WORD_MASK)
        for key, text in arguments.items():
            if key in ("value", "mask") or text == "any":
                continue
            high, low = WORD_FIELDS[key]
            if key == "flow" and not text[:1].isdigit():
                flow = config.flow_named(text)
                if flow is None:
                    raise line.error(f"flow={text} names no flow")
                field = flow.index
            else:
                field = number(text, line, key, 0, (1 << high - low + 1) - 1)
            value |= field << low
            mask |= (1 << high - low + 1) - 1 << low
            shown[key] = field
        config.triggers[number_] = (value, mask, shown)

    # late answers of the profiles in use
    in_use = {flow.profile for flow in config.flows if flow.valid}
    table = config.rule_table()
    # hang entries with the timeout disabled, named by the rule that set hang
    for rule in config.rules:
        if rule.settings.get("hang") != 1:
            continue
        for pool, index in rule.entries():
            if table[pool, index]["hang"] and config.limit(pool) == 0:
                raise rule.line.error(f"pool {pool} entry profile {index >> 4} dport {index & 15} hangs "
                                      f"with its timeout disabled (limit 0 set at {config.value_lines['limits', pool]})")
    # each entry is judged against the last rule that set its service time
    responsible = {}
    for rule in config.rules:
        if set(rule.settings) & {"service", "jitter"}:
            for entry in rule.entries():
                responsible[entry] = rule
    for rule in config.rules:
        can = []
        jittered = []
        for pool, index in rule.entries():
            limit = config.limit(pool)
            entry = table[pool, index]
            if responsible.get((pool, index)) is not rule or limit == 0 or entry["hang"] or index >> 4 not in in_use:
                continue
            if entry["service"] + entry["jitter"] + LATE_MARGIN > limit:
                can.append((pool, index))
                if entry["service"] + LATE_MARGIN <= limit:
                    jittered.append((pool, index))
        if rule.late == 1 and not can:
            raise rule.line.error("late=1, but no entry of the rule in a profile in use can answer late")
        if can:
            where = ", ".join(f"pool {pool} profile {index >> 4} dport {index & 15}" for pool, index in can[:8])
            more = f" and {len(can) - 8} more" if len(can) > 8 else ""
            config.late_rules.append((rule, can, jittered))
            config.notes.append(f"{rule.line}: can answer late at {where}{more}"
                                + (f", {len(jittered)} of them only for some LFSR states" if jittered else ""))
            if rule.late != 1:
                config.notes.append(f"warning: {rule.line}: can answer late and is not marked late=1")

    if need_phy:
        for port in range(PORTS):
            if port not in config.phys:
                raise ConfigError(f"{config.path}: no phy line for port {port}, which the bring-up needs")
    if need_source and config.source is None:
        raise ConfigError(f"{config.path}: no source line, which the bring-up on the board needs")
