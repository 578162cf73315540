# ============================================================================
# support.py
# Shared pieces of the lab kit tests
# ============================================================================

import atexit
import importlib
import os
import pathlib
import socket
import subprocess
import sys
import tempfile
import time
import types

ROOT = pathlib.Path(__file__).resolve().parents[2]
HOST = ROOT / "host"
CASES = ROOT / "tests" / "cases"
BOARD = pathlib.Path(os.environ.get("SFC_BOARD", ROOT / "build" / "tb" / "board" / "sfc_board"))
OUT = pathlib.Path(os.environ.get("SFC_HOST_TEST_OUT", ROOT / "build" / "host-test"))

for path in (HOST, ROOT / "tools"):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

from sfc_host import regmap  # noqa: E402

ADDRESS = regmap.ADDRESS
REGISTER_AT = {register.address: register for register in regmap.REGISTERS}
EXCEPTION_NAMES = ("BridgeTimeout", "FramingError", "ConfigError", "CheckFailed")

ID_VALUE = 0x5FC00001
SCRATCH = ADDRESS["GLOBAL.SCRATCH"]
USB_BAD_OPCODE = ADDRESS["GLOBAL.USB_BAD_OPCODE"]


# ----------------------------------------------------------------------------
# Package and command line
# ----------------------------------------------------------------------------
def module(name):
    """A module of the host package, imported on first use."""
    return importlib.import_module(f"sfc_host.{name}")


def exception(name):
    """One of the four exceptions of the Library section, wherever the package defines it."""
    package = importlib.import_module("sfc_host")
    if hasattr(package, name):
        return getattr(package, name)
    for part in ("errors", "exceptions", "session", "transport", "config", "trace", "pcap", "bringup"):
        try:
            candidate = module(part)
        except ImportError:
            continue
        if hasattr(candidate, name):
            return getattr(candidate, name)
    raise AssertionError(f"sfc_host defines no exception {name}")


def kit_exceptions():
    return tuple(exception(name) for name in EXCEPTION_NAMES)


def run_cli(arguments, timeout=600, cwd=None):
    """python3 -m sfc_host with the package of this tree, its output kept."""
    environment = dict(os.environ, PYTHONPATH=str(HOST))
    return subprocess.run([sys.executable, "-m", "sfc_host", *arguments], cwd=cwd or ROOT, env=environment,
                          capture_output=True, text=True, timeout=timeout)


def scratch_folder(name):
    OUT.mkdir(parents=True, exist_ok=True)
    return pathlib.Path(tempfile.mkdtemp(prefix=name + "_", dir=OUT))


# ----------------------------------------------------------------------------
# Register words
# ----------------------------------------------------------------------------
def field_mask(field):
    return ((1 << (field.high - field.low + 1)) - 1) << field.low


def writable(field):
    return any(kind in field.access for kind in ("RW", "W1C", "W1", "WO"))


def reset_word(register):
    word = 0
    for field in register.fields:
        if isinstance(field.reset, int):
            word |= field.reset << field.low & field_mask(field)
    return word


def bringup_value(field):
    """Value of a field of class bringup, under the key the generator gives it."""
    for key in ("bringup", "expect"):
        value = getattr(field, key, None)
        if value is not None:
            return value
    raise AssertionError(f"field {field.name} of class bringup has no value")


def wait_ready(session, deadline=100000):
    """core_ready, pb_ready and both ports up, within 2 ms of device time by default."""
    first = session.cycles()
    while True:
        words = session.read_many([ADDRESS["GLOBAL.STATUS"], ADDRESS["PBUF.PB_STATUS"],
                                   ADDRESS["MAC0.LINK_STATUS"], ADDRESS["MAC1.LINK_STATUS"]])
        if words[0] & 2 and words[1] & 15 == 15 and words[2] & words[3] & 8:
            return
        if session.cycles() - first > deadline:
            raise AssertionError("not ready within 2 ms: " + " ".join(f"0x{word:08x}" for word in words))


# ----------------------------------------------------------------------------
# Bridge stand-in behind the FTDI library
# ----------------------------------------------------------------------------
WRITE, READ = 0x01, 0x02


class Bridge:
    """The design's USB side: command parser, registers and the two FIFO queues."""

    def __init__(self):
        self.registers = {register.address: reset_word(register) for register in regmap.REGISTERS}
        self.registers[ADDRESS["GLOBAL.STATUS"]] = 0b110
        self.to_device = bytearray()
        self.to_host = bytearray()
        self.command = bytearray()
        self.log = []
        self.writes = []
        self.events = []
        self.cycle = 1 << 20
        self.cycle_high = 0

        # faults armed by a test
        self.read_budget = None
        self.mute_after = None
        self.muted = False
        self.bad_byte_after = None
        self.wrong_address_after = None
        self.stale = bytearray()
        self.offload_every = 0

        # unit state
        self.flow_table = {}
        self.rule_tables = {pool: {} for pool in range(4)}
        self.ft_busy_reads = 2
        self.ft_busy = 0
        self.mdio_busy_reads = 2
        self.mdio_busy = {}
        self.trace_memory = [(0x20 << 64) | (5 << 60) | (index << 23) | index for index in range(4096)]
        self.read_index = 0
        self.fetched = 0
        self.trace_armed = 0
        self.trace_done = 0
        self.trace_count = 0
        self.exception_logs = {pool: [] for pool in range(4)}
        self.resets = []
        self.responses = 0
        self.trace_sent = 0

    # ---- host side of the FIFO chip
    def host_write(self, data):
        data = bytes(data)
        self.writes.append(data)
        self.events.append(("write", data))
        self.to_device += data
        self.run()
        return len(data)

    def host_read(self, size):
        self.run()
        taken = bytes(self.to_host[:size])
        del self.to_host[:size]
        return taken

    def purge(self, to_device=True, to_host=True):
        self.events.append(("purge", to_device, to_host))
        if to_device:
            del self.to_device[:]
            self.read_budget = None
        if to_host:
            del self.to_host[:]
            self.muted = False
            self.mute_after = None
            self.to_host += self.stale
            del self.stale[:]

    # ---- FPGA side
    def run(self):
        while self.to_device:
            if self.read_budget is not None:
                if self.read_budget == 0:
                    return
                self.read_budget -= 1
            byte = self.to_device.pop(0)
            self.parse(byte)

    def parse(self, byte):
        if not self.command:
            if byte not in (WRITE, READ):
                self.registers[USB_BAD_OPCODE] += 1
                self.log.append(("bad", byte))
                return
        self.command.append(byte)
        if self.command[0] == WRITE and len(self.command) == 7:
            address = self.command[1] << 8 | self.command[2]
            value = int.from_bytes(self.command[3:7], "big")
            del self.command[:]
            self.execute_write(address, value)
            self.respond(bytes([0x81, address >> 8, address & 0xFF]))
        elif self.command[0] == READ and len(self.command) == 3:
            address = self.command[1] << 8 | self.command[2]
            del self.command[:]
            value = self.execute_read(address)
            self.respond(bytes([0x82, address >> 8, address & 0xFF]) + value.to_bytes(4, "big"))

    def respond(self, frame):
        self.cycle += 1000
        if self.offload_every and self.responses % self.offload_every == 0:
            word = self.trace_memory[self.trace_sent % 4096]
            self.trace_sent += 1
            self.emit(bytes([0x90]) + word.to_bytes(9, "big"))
        self.responses += 1
        if self.bad_byte_after is not None:
            if self.bad_byte_after == 0:
                self.emit(b"\x55")
                self.bad_byte_after = None
            else:
                self.bad_byte_after -= 1
        if self.wrong_address_after is not None:
            if self.wrong_address_after == 0:
                frame = frame[:2] + bytes([frame[2] ^ 0x40]) + frame[3:]
                self.wrong_address_after = None
            else:
                self.wrong_address_after -= 1
        if self.mute_after is not None:
            if self.mute_after == 0:
                self.muted = True
            else:
                self.mute_after -= 1
        self.emit(frame)

    def emit(self, data):
        if not self.muted:
            self.to_host += data

    # ---- registers
    def execute_write(self, address, value):
        self.log.append(("w", address, value))
        register = REGISTER_AT.get(address)
        name = register.name.split(".")[1] if register else None
        if name == "STATUS":
            self.registers[address] &= ~(value & 1)
            return
        if name == "RESET_REQ":
            self.resets.append(value)
            if value & 1:
                self.registers[ADDRESS["GLOBAL.STATUS"]] |= 1
            return
        if name == "FT_COMMAND":
            command = value & 3
            index = self.registers[ADDRESS["FLOWTABLE.FT_INDEX"]] & 0xFFF
            if command == 2:
                self.flow_table[index] = self.registers[ADDRESS["FLOWTABLE.FT_CONFIG"]]
            elif command == 1:
                self.registers[ADDRESS["FLOWTABLE.FT_CONFIG"]] = self.flow_table.get(index, 0)
            if command:
                self.ft_busy = self.ft_busy_reads
            return
        if name == "MDIO_CTRL":
            self.mdio_busy[address] = self.mdio_busy_reads
            self.registers[address] = value & 0x7FF
            return
        if name == "TRACE_CTRL":
            if value & 4:
                self.trace_armed = self.trace_done = self.trace_count = 0
            if value & 1:
                self.trace_armed = 1
            self.registers[address] = value & 2
            return
        if name == "READ_INDEX":
            self.read_index = value & 0xFFF
            self.registers[address] = self.read_index
            return
        if name == "RULE_DATA":
            index = self.registers[address - 4] & 0xFF
            self.rule_tables[register.instance][index] = value & 0x7FFFFF
            self.registers[address] = value & 0x7FFFFF
            return
        if name == "EXC_LOG_POP":
            records = self.exception_logs[register.instance]
            if records and records[0][0] == value & 3:
                records.pop(0)
            return
        if register is None:
            return
        mask = 0
        for field in register.fields:
            if "RW" in field.access:
                mask |= field_mask(field)
        self.registers[address] = self.registers[address] & ~mask | value & mask

    def execute_read(self, address):
        register = REGISTER_AT.get(address)
        name = register.name.split(".")[1] if register else None
        value = self.registers.get(address, 0)
        if name == "CYCLE_LO":
            value = self.cycle & 0xFFFFFFFF
            self.cycle_high = self.cycle >> 32
        elif name == "CYCLE_HI":
            value = self.cycle_high
        elif name == "FT_COMMAND":
            value = (1 << 31) if self.ft_busy else 0
            self.ft_busy = max(0, self.ft_busy - 1)
        elif name == "MDIO_CTRL":
            busy = self.mdio_busy.get(address, 0)
            value = self.registers[address] | ((1 << 31) if busy else 0)
            self.mdio_busy[address] = max(0, busy - 1)
        elif name == "RULE_DATA":
            index = self.registers[address - 4] & 0xFF
            value = self.rule_tables[register.instance].get(index, 16 << 8)
        elif name == "TRACE_CTRL":
            value = self.registers[address] | self.trace_armed
        elif name == "TRACE_STATUS":
            value = self.trace_count << 16 | self.trace_done << 1
        elif name == "READ_DATA0":
            self.fetched = self.trace_memory[self.read_index]
            value = self.fetched & 0xFFFFFFFF
        elif name == "READ_DATA1":
            value = self.fetched >> 32 & 0xFFFFFFFF
        elif name == "READ_DATA2":
            value = self.fetched >> 64 & 0xFF
            self.read_index = (self.read_index + 1) & 0xFFF
            self.registers[ADDRESS["TRACE.READ_INDEX"]] = self.read_index
        elif name in ("EXC_LOG_STATUS", "EXC_LOG_DATA0", "EXC_LOG_DATA1"):
            records = self.exception_logs[register.instance]
            if name == "EXC_LOG_STATUS":
                value = len(records)
            elif not records:
                value = 0
            elif name == "EXC_LOG_DATA0":
                value = 1 << 31 | records[0][0] << 29 | records[0][1] & 0xFFFF
            else:
                value = records[0][0] << 12 | records[0][2] & 0xFFF
        self.log.append(("r", address, value))
        return value

    # ---- views for the tests
    def session_starts(self):
        """Tokens of every 16-byte session start the host wrote."""
        tokens = []
        for data in self.writes:
            if (len(data) >= 16 and data[:6] == bytes(6) and data[6:9] == b"\x01\x00\x0c"
                    and data[13:16] == b"\x02\x00\x0c"):
                tokens.append(int.from_bytes(data[9:13], "big"))
        return tokens

    def accesses_after_start(self, count=1):
        """Executed accesses after the count-th token read back."""
        seen = 0
        for position, entry in enumerate(self.log):
            if entry[0] == "r" and entry[1] == SCRATCH:
                seen += 1
                if seen == count:
                    return self.log[position + 1:]
        return []

    def cut_command(self, data):
        """Leaves the parser holding the first bytes of a command, as a closed session does."""
        for byte in data:
            self.parse(byte)


class FakeFtdiModule(types.ModuleType):
    """Stand-in for the ftdi1 binding of libftdi1: one device, the bridge behind it."""

    BITMODE_RESET = 0x00
    BITMODE_BITBANG = 0x01
    BITMODE_MPSSE = 0x02
    BITMODE_SYNCBB = 0x04
    BITMODE_MCU = 0x08
    BITMODE_OPTO = 0x10
    BITMODE_CBUS = 0x20
    BITMODE_SYNCFF = 0x40
    BITMODE_FT1284 = 0x80
    INTERFACE_ANY, INTERFACE_A, INTERFACE_B, INTERFACE_C, INTERFACE_D = range(5)
    SIO_DISABLE_FLOW_CTRL = 0x0
    SIO_RTS_CTS_HS = 0x1 << 8

    def __init__(self, bridge):
        super().__init__("ftdi1")
        self.bridge = bridge
        self.calls = []
        self.opened = False

    def _note(self, name, *arguments):
        self.calls.append((name, arguments))
        self.bridge.events.append(("call", name))
        return 0

    # ---- context and device
    def new(self):
        self._note("new")
        return types.SimpleNamespace(name="ftdi_context")

    def free(self, context):
        self._note("free")

    def init(self, context):
        return self._note("init")

    def deinit(self, context):
        self._note("deinit")

    def set_interface(self, context, interface):
        return self._note("set_interface", interface)

    def _open(self, name, *arguments):
        self.opened = True
        return self._note(name, *arguments)

    def usb_open(self, context, vendor, product):
        return self._open("usb_open", vendor, product)

    def usb_open_desc(self, context, vendor, product, description=None, serial=None):
        return self._open("usb_open_desc", vendor, product, description, serial)

    def usb_open_desc_index(self, context, vendor, product, description=None, serial=None, index=0):
        return self._open("usb_open_desc_index", vendor, product, description, serial, index)

    def usb_open_string(self, context, description):
        return self._open("usb_open_string", description)

    def usb_open_bus_addr(self, context, bus, address):
        return self._open("usb_open_bus_addr", bus, address)

    def usb_close(self, context):
        self.opened = False
        return self._note("usb_close")

    def usb_reset(self, context):
        return self._note("usb_reset")

    def get_error_string(self, context):
        return "stand-in"

    # ---- modes
    def set_bitmode(self, context, mask, mode):
        return self._note("set_bitmode", mask, mode)

    def set_latency_timer(self, context, latency):
        return self._note("set_latency_timer", latency)

    def get_latency_timer(self, context):
        return 0, 1

    def setflowctrl(self, context, flow):
        return self._note("setflowctrl", flow)

    def set_baudrate(self, context, rate):
        return self._note("set_baudrate", rate)

    def read_data_set_chunksize(self, context, size):
        return self._note("read_data_set_chunksize", size)

    def write_data_set_chunksize(self, context, size):
        return self._note("write_data_set_chunksize", size)

    def set_usb_read_timeout(self, context, timeout):
        return self._note("set_usb_read_timeout", timeout)

    def set_usb_write_timeout(self, context, timeout):
        return self._note("set_usb_write_timeout", timeout)

    # ---- purges, under the names of both libftdi1 releases
    def usb_purge_buffers(self, context):
        self.bridge.purge(True, True)
        return self._note("usb_purge_buffers")

    def tcioflush(self, context):
        self.bridge.purge(True, True)
        return self._note("tcioflush")

    def usb_purge_rx_buffer(self, context):
        self.bridge.purge(False, True)
        return self._note("usb_purge_rx_buffer")

    def tciflush(self, context):
        self.bridge.purge(False, True)
        return self._note("tciflush")

    def usb_purge_tx_buffer(self, context):
        self.bridge.purge(True, False)
        return self._note("usb_purge_tx_buffer")

    def tcoflush(self, context):
        self.bridge.purge(True, False)
        return self._note("tcoflush")

    # ---- data
    def write_data(self, context, data, size=None):
        if not self.opened:
            return -666
        return self.bridge.host_write(bytes(data))

    def read_data(self, context, size):
        if not self.opened:
            return -666, b""
        data = self.bridge.host_read(size)
        if not data:
            time.sleep(0.001)
        return len(data), data

    def __getattr__(self, name):
        raise AttributeError(f"the ftdi1 stand-in has no {name}: the transport uses a call it does not model")


# ----------------------------------------------------------------------------
# Simulated board process
# ----------------------------------------------------------------------------
def free_port_pair():
    for _ in range(50):
        with socket.socket() as probe:
            probe.bind(("127.0.0.1", 0))
            port = probe.getsockname()[1]
        if port >= 65535:
            continue
        try:
            with socket.socket() as first, socket.socket() as second:
                first.bind(("127.0.0.1", port))
                second.bind(("127.0.0.1", port + 1))
            return port
        except OSError:
            continue
    raise AssertionError("no free pair of adjacent ports")


class Board:
    """build/tb/board/sfc_board on a free port, with its control socket."""

    def __init__(self, name, options=(), timeout=120.0, wall_limit=900, port=None, folder=None):
        if not BOARD.exists():
            raise AssertionError(f"{BOARD} is missing: make -C tests/top board")
        self.timeout = timeout
        self.folder = folder or scratch_folder(name)
        self.port = port or free_port_pair()
        self.log_path = self.folder / "board.log"
        self.log = open(self.log_path, "w")
        command = [str(BOARD), "--port", str(self.port), "--egress", str(self.folder),
                   "--wall-limit", str(wall_limit), *options]
        self.process = subprocess.Popen(command, stdout=self.log, stderr=subprocess.STDOUT)
        deadline = time.monotonic() + timeout
        while "listening" not in self.log_path.read_text():
            self.alive()
            if time.monotonic() > deadline:
                self.stop()
                raise AssertionError(f"board not listening after {timeout} s ({self.log_path})")
            time.sleep(0.05)
        self.control = socket.create_connection(("127.0.0.1", self.port + 1), timeout=timeout)
        self.buffer = b""

    @property
    def address(self):
        return f"127.0.0.1:{self.port}"

    def release_control(self):
        """Close the control socket, so that a command line tool can take it."""
        self.control.close()
        self.buffer = b""

    def take_control(self):
        deadline = time.monotonic() + self.timeout
        while True:
            self.alive()
            self.control = None
            try:
                # The board refuses a client while it still serves the last
                # one, so a connection counts only once it answers.
                self.control = socket.create_connection(("127.0.0.1", self.port + 1), timeout=self.timeout)
                self.buffer = b""
                self.command("time")
                return
            except (OSError, AssertionError):
                if self.control is not None:
                    self.control.close()
                if time.monotonic() > deadline:
                    raise AssertionError(f"control port not free again after {self.timeout} s")
                time.sleep(0.2)

    def alive(self):
        code = self.process.poll()
        if code is not None:
            raise AssertionError(f"board exited with code {code}: {self.log_path.read_text()[-2000:]}")

    def command(self, line):
        self.alive()
        self.control.sendall(line.encode() + b"\n")
        deadline = time.monotonic() + self.timeout
        while b"\n" not in self.buffer:
            self.alive()
            if time.monotonic() > deadline:
                raise AssertionError(f"control command '{line}' got no answer in {self.timeout} s")
            chunk = self.control.recv(4096)
            if not chunk:
                raise AssertionError(f"control port closed during '{line}'")
            self.buffer += chunk
        answer, self.buffer = self.buffer.split(b"\n", 1)
        return answer.decode()

    def command_ok(self, line):
        answer = self.command(line)
        if not answer.startswith("ok"):
            raise AssertionError(f"control command '{line}' answered '{answer}'")
        return answer.split()[1:]

    def time_ps(self):
        pairs, numbers = values(self.command_ok("time"))
        return int(pairs.get("time_ps", numbers[0] if numbers else 0))

    def rx_stats(self, port):
        """Sent and pending frames of the PHY model, in either form of the answer."""
        pairs, numbers = values(self.command_ok(f"rx_stats {port}"))
        if "sent" in pairs:
            return int(pairs["sent"]), int(pairs["pending"])
        return numbers[-4], numbers[-1]

    def stop(self):
        if self.process.poll() is None:
            try:
                self.command("quit")
                self.process.wait(timeout=30)
            except (AssertionError, OSError, subprocess.TimeoutExpired):
                self.process.kill()
                self.process.wait()
        self.log.close()


def values(words):
    """key=value words of a control answer, and the bare numbers in order."""
    pairs = dict(word.split("=", 1) for word in words if "=" in word)
    numbers = [int(word, 0) for word in words if "=" not in word and word.isdigit()]
    return pairs, numbers


_SHARED = {}


def shared_board(name, options=(), wall_limit=1800):
    """One board for every test class of a process that asks for it by name."""
    if name not in _SHARED:
        _SHARED[name] = Board(name, options=options, wall_limit=wall_limit)
        atexit.register(_SHARED[name].stop)
    return _SHARED[name]


# ----------------------------------------------------------------------------
# Configuration of the named entries only
# ----------------------------------------------------------------------------
# A whole configuration is about 32,900 accesses, which the simulated board
# needs about half an hour for. A board fresh from power-on holds every flow
# entry invalid and every rule entry at its power-on value, so writing only the
# entries that the file names leaves the same state. The read-back covers the
# same entries, and the whole tables are read back outside CI.
def named_entries(config):
    rules = sorted({entry for rule in config.rules for entry in rule.entries()})
    flows = sorted({flow.index for flow in config.flows})
    return rules, flows


def write_named(session, config):
    rules, flows = named_entries(config)
    rule_index = {f"pool{pool}.RULE_INDEX": pool for pool in range(4)}
    for name, pairs in config.writes():
        if name == "flow table":
            continue
        if name in ("rule tables, hang cleared", "hang rules"):
            kept = []
            for (index_register, index), data in zip(pairs[0::2], pairs[1::2]):
                if (rule_index[index_register], index) in rules:
                    kept += [(index_register, index), data]
            pairs = kept
        session.write_many(pairs)
    words = config.flow_table()
    for index in flows:
        session.write_many([(ADDRESS["FLOWTABLE.FT_INDEX"], index), (ADDRESS["FLOWTABLE.FT_CONFIG"], words[index])])
        session.write(ADDRESS["FLOWTABLE.FT_COMMAND"], 2)
        session.wait_until(ADDRESS["FLOWTABLE.FT_COMMAND"], (1 << 31, 0), 10_000, f"flow entry 0x{index:03x}")
    verify_named(session, config)


def verify_named(session, config, trace=True):
    """Config.verify over the registers and the named entries, raising CheckFailed."""
    configuration = module("config")
    rules, flows = named_entries(config)
    differences = []
    expected = {}
    for name, pairs in config.writes():
        if name not in ("flow table", "hang rules", "rule tables, hang cleared") and (trace or name != "trace"):
            for register, value in pairs:
                expected[module("session").address_of(register)] = (register, value)
    addresses = sorted(expected)
    for address, read in zip(addresses, session.read_many(addresses)):
        register, value = expected[address]
        mask = configuration.writable_mask(address)
        if (read ^ value) & mask:
            differences.append(f"{register} wrote 0x{value & mask:08X} read 0x{read & mask:08X}")
    table = config.rule_table()
    for pool, index in rules:
        session.write(ADDRESS[f"POOL{pool}.RULE_INDEX"], index)
        read = session.read(ADDRESS[f"POOL{pool}.RULE_DATA"])
        mask = configuration.writable_mask(ADDRESS[f"POOL{pool}.RULE_DATA"])
        value = config.rule_word(table[pool, index])
        if (read ^ value) & mask:
            differences.append(f"pool{pool} rule {index} wrote 0x{value:08X} read 0x{read & mask:08X}")
    words = config.flow_table()
    for index in flows:
        read = configuration.read_flow(session, index)
        if (read ^ words[index]) & configuration.FLOW_MASK:
            differences.append(config.flow_text(index, words[index], read))
    if differences:
        raise exception("CheckFailed")(config.failure(differences))


def load_named(path):
    """A configuration whose verify reads back the named entries only."""
    config = module("config").load(str(path))
    config.verify = lambda session, *arguments, trace=True, **options: verify_named(session, config, trace)
    return config


def configure_named(path, open_session):
    """Writes the named entries of a configuration once the core is ready."""
    config = load_named(path)
    session = open_session()
    try:
        wait_ready(session)
        write_named(session, config)
    finally:
        session.close()
    return config
