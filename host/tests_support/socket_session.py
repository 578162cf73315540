# ============================================================================
# socket_session.py
# Socket session on the simulated board for module runs
# ============================================================================

import random
import socket
import struct
import time

SCRATCH = 0x000C
BATCH = 512


class SimLink:
    def __init__(self, host, port):
        self.host = host
        self.port = port


class SocketSession:
    """Session calls over the data port, with device time from the control port."""

    def __init__(self, host, port, control, timeout=60.0):
        self.transport = SimLink(host, port)
        self.control = control
        self.timeout = timeout
        self.on_trace = None
        self.restarts = 0
        self.socket = socket.create_connection((host, port), timeout=timeout)
        self.buffer = b""
        self.start()

    # ---- bytes and frames
    def _fill(self, wait=True):
        self.socket.settimeout(self.timeout if wait else 0.0)
        try:
            chunk = self.socket.recv(65536)
        except (BlockingIOError, socket.timeout):
            if wait:
                raise TimeoutError(f"no bytes from the board in {self.timeout} s")
            return False
        if not chunk:
            raise ConnectionError("data port closed by the board")
        self.buffer += chunk
        return True

    def _take(self, count):
        while len(self.buffer) < count:
            self._fill()
        taken, self.buffer = self.buffer[:count], self.buffer[count:]
        return taken

    def _frame(self):
        header = self._take(1)[0]
        if header == 0x81:
            return header, struct.unpack(">H", self._take(2))[0], None
        if header == 0x82:
            address, value = struct.unpack(">HI", self._take(6))
            return header, address, value
        if header == 0x90:
            word = int.from_bytes(self._take(9), "big")
            if self.on_trace:
                self.on_trace(word)
            return header, None, None
        raise ConnectionError(f"framing error: byte 0x{header:02x}")

    def _response(self, header, address):
        while True:
            got, answered, value = self._frame()
            if got == 0x90:
                continue
            if got != header or answered != address:
                raise ConnectionError(f"response 0x{got:02x} for 0x{answered:04x}, expected "
                                      f"0x{header:02x} for 0x{address:04x}")
            return value

    def _pump(self):
        while self._fill(wait=False):
            pass
        while self.buffer and self.buffer[0] == 0x90 and len(self.buffer) >= 10:
            self._frame()

    # ---- Session API
    def start(self):
        token = random.choice([value for value in range(0x10000000, 0x7FFFFFFF, 0x01010101)
                               if not {1, 2} & set(value.to_bytes(4, "big"))])
        self.socket.sendall(bytes(6) + struct.pack(">BHI", 1, SCRATCH, token)
                            + struct.pack(">BH", 2, SCRATCH))
        answer = struct.pack(">BHI", 0x82, SCRATCH, token)
        while answer not in self.buffer:
            self._fill()
        self.buffer = self.buffer[self.buffer.index(answer) + len(answer):]

    def read_many(self, addresses):
        values = []
        for first in range(0, len(addresses), BATCH):
            batch = addresses[first:first + BATCH]
            self.socket.sendall(b"".join(struct.pack(">BH", 2, address) for address in batch))
            values += [self._response(0x82, address) for address in batch]
        return values

    def read(self, address):
        return self.read_many([address])[0]

    def write_many(self, pairs):
        pairs = list(pairs)
        for first in range(0, len(pairs), BATCH):
            batch = pairs[first:first + BATCH]
            self.socket.sendall(b"".join(struct.pack(">BHI", 1, address, value & 0xFFFFFFFF)
                                         for address, value in batch))
            for address, _ in batch:
                self._response(0x81, address)

    def write(self, address, value):
        self.write_many([(address, value)])

    def cycles(self):
        answer = self.control.command("time")
        return int(dict(word.split("=", 1) for word in answer.split() if "=" in word)["core_cycles"])

    def dwell(self, cycles):
        start = self.cycles()
        while self.cycles() - start < cycles:
            self._pump()
            time.sleep(0.01)
        self._pump()

    def wait_until(self, address, condition, cycles):
        start = self.cycles()
        while True:
            value = self.read(address)
            if condition(value):
                return value
            if self.cycles() - start > cycles:
                raise TimeoutError(f"0x{address:04x} reads 0x{value:08x} after {cycles} cycles")
            self.dwell(max(1, cycles // 20))

    def close(self):
        self.socket.close()
