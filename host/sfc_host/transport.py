# ============================================================================
# transport.py
# Byte streams to the simulated board and the FTDI bridge
# ============================================================================

import socket
import time

from . import BridgeTimeout, ConfigError

DEFAULT_HOST = "127.0.0.1"
DEFAULT_PORT = 7601


# ----------------------------------------------------------------------------
# Simulated board
# ----------------------------------------------------------------------------
class SimTransport:
    kind = "sim"
    response_timeout = 10.0
    backstop_factor = 500_000
    nominal_rate = 10_000

    def __init__(self, host=DEFAULT_HOST, port=DEFAULT_PORT):
        self.host = host
        self.port = int(port)
        self.socket = None
        self.open()

    def __repr__(self):
        return f"sim {self.host}:{self.port}"

    def open(self):
        try:
            self.socket = socket.create_connection((self.host, self.port), timeout=self.response_timeout)
        except OSError as error:
            raise BridgeTimeout(f"simulated board at {self.host}:{self.port}: {error}") from None
        self.socket.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)

    def send(self, data):
        try:
            self.socket.sendall(data)
        except OSError as error:
            raise BridgeTimeout(f"data port {self.host}:{self.port}: {error}") from None

    def receive(self, timeout):
        self.socket.settimeout(max(timeout, 0.0001))
        try:
            data = self.socket.recv(65536)
        except socket.timeout:
            return b""
        except OSError as error:
            raise BridgeTimeout(f"data port {self.host}:{self.port}: {error}") from None
        if not data:
            raise BridgeTimeout(f"data port {self.host}:{self.port} closed by the board "
                                "(another client may hold it)")
        return data

    # A close acts as a USB bus reset of the FIFO chip, so both queues start empty
    def reset(self):
        self.close()
        self.open()

    def close(self):
        if self.socket is not None:
            self.socket.close()
            self.socket = None


# ----------------------------------------------------------------------------
# FTDI bridge
# ----------------------------------------------------------------------------
class FtdiTransport:
    kind = "ftdi"
    response_timeout = 1.0
    backstop_factor = 10
    nominal_rate = 50_000_000

    BITMODE_RESET = 0x00
    BITMODE_SYNCFF = 0x40
    LATENCY_MS = 1

    def __init__(self, device):
        self.device = device
        self.context = None
        self.open()

    def __repr__(self):
        return f"ftdi {self.device}"

    def _check(self, result, what):
        if result < 0:
            message = self.ftdi.get_error_string(self.context)
            raise BridgeTimeout(f"FTDI {self.device}: {what} failed ({result}, {message})")
        return result

    def open(self):
        try:
            import ftdi1
        except ImportError:
            raise ConfigError("the hardware transport needs the ftdi1 module (libftdi1 Python binding)") from None
        self.ftdi = ftdi1
        self.context = ftdi1.new()
        if self.context is None:
            raise BridgeTimeout("FTDI: no context")
        self._check(ftdi1.usb_open_string(self.context, self.device), "open")
        self._check(ftdi1.set_bitmode(self.context, 0xFF, self.BITMODE_RESET), "bit mode reset")
        self._check(ftdi1.set_bitmode(self.context, 0xFF, self.BITMODE_SYNCFF), "synchronous FIFO mode")
        self._check(ftdi1.set_latency_timer(self.context, self.LATENCY_MS), "latency timer")
        self.purge()

    def purge(self):
        purge = getattr(self.ftdi, "tcioflush", None) or self.ftdi.usb_purge_buffers
        self._check(purge(self.context), "purge")

    def send(self, data):
        offset = 0
        while offset < len(data):
            offset += self._check(self.ftdi.write_data(self.context, bytes(data[offset:])), "write")

    def receive(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            result, data = self.ftdi.read_data(self.context, 65536)
            self._check(result, "read")
            if result > 0:
                return bytes(data[:result])
            if time.monotonic() >= deadline:
                return b""
            time.sleep(0.0002)

    # The purge discards host bytes the FPGA has not read, so a command may be cut
    def reset(self):
        self.purge()

    def close(self):
        if self.context is not None:
            self.ftdi.usb_close(self.context)
            self.ftdi.free(self.context)
            self.context = None


# ----------------------------------------------------------------------------
# Control port of the simulated board
# ----------------------------------------------------------------------------
class SimControl:
    def __init__(self, host=DEFAULT_HOST, port=DEFAULT_PORT + 1, timeout=60.0):
        self.host = host
        self.port = int(port)
        self.timeout = timeout
        self.buffer = b""
        try:
            self.socket = socket.create_connection((host, self.port), timeout=timeout)
        except OSError as error:
            raise BridgeTimeout(f"control port {host}:{self.port}: {error}") from None

    def command(self, line):
        try:
            self.socket.sendall(line.encode() + b"\n")
            deadline = time.monotonic() + self.timeout
            while b"\n" not in self.buffer:
                remaining = deadline - time.monotonic()
                if remaining <= 0:
                    raise BridgeTimeout(f"control command '{line}': no answer in {self.timeout:.0f} s")
                self.socket.settimeout(remaining)
                try:
                    chunk = self.socket.recv(4096)
                except socket.timeout:
                    continue
                if not chunk:
                    raise BridgeTimeout(f"control port closed during '{line}'")
                self.buffer += chunk
        except OSError as error:
            raise BridgeTimeout(f"control port {self.host}:{self.port}: {error}") from None
        answer, self.buffer = self.buffer.split(b"\n", 1)
        return answer.decode().strip()

    def close(self):
        self.socket.close()


def values(answer):
    """key=value words of a control answer as a dictionary."""
    return dict(word.split("=", 1) for word in answer.split() if "=" in word)


def parse_target(text, default_port=DEFAULT_PORT):
    host, _, port = text.rpartition(":")
    if not host:
        host, port = text, default_port
    try:
        return host, int(port)
    except ValueError:
        raise ConfigError(f"'{text}' is not HOST:PORT") from None
