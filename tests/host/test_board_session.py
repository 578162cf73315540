# ============================================================================
# test_board_session.py
# Session after a cut into every register instance, simulated board
# ============================================================================

import struct
import unittest

import support
from support import ADDRESS, USB_BAD_OPCODE, field_mask, regmap

# The board passes its sockets every 1,024 loop steps here rather than 4,096,
# because this test is made of round trips.
BOARD_OPTIONS = ["--poll-steps", "1024"]
INTENDED_VALUE = 0xA5C3E1F7
READ_CUTS = ("MAC0.RX_FRAMES", "MAC1.RX_FRAMES", "TRACE.READ_DATA2")

TRACE_CTRL = ADDRESS["TRACE.TRACE_CTRL"]
TRACE_STATUS = ADDRESS["TRACE.TRACE_STATUS"]
OFFLOAD, ARM, CLEAR = 2, 1, 4
MDIO_CTRL_OFFSET = ADDRESS["MAC0.MDIO_CTRL"] & 0xFFF
MDIO_DATA_OFFSET = ADDRESS["MAC0.MDIO_DATA"] & 0xFFF


def rw_mask(address):
    register = support.REGISTER_AT.get(address)
    mask = 0
    for field in register.fields if register else ():
        if "RW" in field.access:
            mask |= field_mask(field)
    return mask


def cut_registers():
    """Every register with a writable field, in every instance of its window."""
    return [register for register in regmap.REGISTERS if any(support.writable(field) for field in register.fields)]


def completed_write(address, cut):
    """Address and value of the write that six zero bytes complete after n bytes."""
    if cut == 1:
        return 0x0000, 0
    if cut == 2:
        return address & 0xFF00, 0
    kept = {3: 0, 4: 0xFF000000, 5: 0xFFFF0000, 6: 0xFFFFFF00}[cut]
    return address, INTENDED_VALUE & kept


class SessionAfterCut(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.board = support.Board("cut", options=BOARD_OPTIONS)

    @classmethod
    def tearDownClass(cls):
        cls.board.stop()

    def open(self):
        transport = support.module("transport").SimTransport("127.0.0.1", self.board.port)
        session = support.module("session").Session(transport)
        session.start()
        return session, transport

    def settle(self):
        # two control round trips let the board pass the data socket at least
        # once after the cut bytes were sent, so the design holds them at the close
        self.board.time_ps()
        self.board.time_ps()

    def keep_streaming(self, session):
        """Offload stays on through the test: a capture of every event, armed again when done."""
        control, status = session.read_many([TRACE_CTRL, TRACE_STATUS])
        if not control & OFFLOAD or status & 2 or not control & ARM:
            session.write_many([(ADDRESS["TRACE.EVENT_ENABLE"], 0xFFFF), (ADDRESS["TRACE.TRIG_MODE"], 0),
                                (ADDRESS["TRACE.PRE_DEPTH"], 0), (ADDRESS["TRACE.POST_DEPTH"], 4095),
                                (TRACE_CTRL, CLEAR | OFFLOAD)])
            session.write(TRACE_CTRL, ARM | OFFLOAD)
        if self.board.rx_stats(0)[1] < 50:
            self.board.command_ok("frames 0 400 64")
        return bool(control & OFFLOAD)

    def wait_ready(self, session):
        first = session.cycles()
        while True:
            status, buffers, link0, link1 = session.read_many([ADDRESS["GLOBAL.STATUS"], ADDRESS["PBUF.PB_STATUS"],
                                                              ADDRESS["MAC0.LINK_STATUS"], ADDRESS["MAC1.LINK_STATUS"]])
            if status & 2 and buffers & 15 == 15 and link0 & link1 & 8:
                return
            self.assertLess(session.cycles() - first, 100000, "board not ready within 2 ms")

    def wait_mdio(self, session, address):
        first = session.cycles()
        while session.read(address) >> 31:
            self.assertLess(session.cycles() - first, 10000, "MDIO access still busy after 200 us")

    def test_control_client_right_after_another(self):
        # A client that connects as soon as the last one closed is served, and
        # never answered for the commands of the last one.
        control = support.module("transport").SimControl
        self.board.release_control()
        try:
            for round_ in range(20):
                first = control("127.0.0.1", self.board.port + 1, timeout=60)
                self.assertTrue(first.command("time").startswith("ok"))
                first.socket.sendall(b"time\ntime\n")
                first.close()
                second = control("127.0.0.1", self.board.port + 1, timeout=60)
                try:
                    stats = second.command("rx_stats 0")
                    clock = second.command("time")
                finally:
                    second.close()
                with self.subTest(round=round_):
                    self.assertIn("queued=", stats)
                    self.assertIn("time_ps=", clock)
        finally:
            self.board.take_control()

    def test_cuts(self):
        session, transport = self.open()
        self.wait_ready(session)

        # bad opcodes of one open without a cut, since a session may start
        # more than once as it opens
        first = session.read(USB_BAD_OPCODE)
        session.close()
        session, transport = self.open()
        per_open = session.read(USB_BAD_OPCODE) - first
        self.assertTrue(per_open > 0 and per_open % 6 == 0, f"an open adds {per_open} bad opcodes")
        faults = []
        streaming = 0
        cases = [(register, "write", cut) for register in cut_registers() for cut in range(1, 7)]
        cases += [(support.REGISTER_AT[ADDRESS[name]], "read", cut) for name in READ_CUTS for cut in (1, 2)]
        originals = {}
        for number, (register, kind, cut) in enumerate(cases):
            address = register.address
            target, value = completed_write(address, cut) if kind == "write" else (None, None)
            watched = [address, target] if target not in (None, address) else [address]

            # a known pattern in the RW bits, so a completed write of zero shows
            setup = []
            for each in watched:
                fields = support.REGISTER_AT[each].fields if each in support.REGISTER_AT else ()
                if rw_mask(each) and not any(field.action for field in fields):
                    if each not in originals:
                        originals[each] = session.read(each)
                    setup.append((each, rw_mask(each)))
            if register.name.endswith(".MDIO_CTRL"):
                setup.append((address - MDIO_CTRL_OFFSET + MDIO_DATA_OFFSET, 0x1140))
                self.wait_mdio(session, address)
            session.write_many(setup)
            if number % 8 == 0:
                streaming += self.keep_streaming(session)
            before = dict(zip(watched + [USB_BAD_OPCODE], session.read_many(watched + [USB_BAD_OPCODE])))

            # the session ends inside the command
            if kind == "write":
                command = struct.pack(">BHI", 1, address, INTENDED_VALUE)
                taken = 7 - cut
            else:
                command = struct.pack(">BH", 2, address)
                taken = 3 - cut
            transport.send(command[:cut])
            self.settle()
            session.close()

            session, transport = self.open()
            after = dict(zip(watched + [USB_BAD_OPCODE, ADDRESS["GLOBAL.ID"]],
                             session.read_many(watched + [USB_BAD_OPCODE, ADDRESS["GLOBAL.ID"]])))
            where = f"{register.name} {kind} cut at n={cut}"
            grown = after[USB_BAD_OPCODE] - before[USB_BAD_OPCODE]
            if grown != per_open - taken:
                faults.append(f"{where}: USB_BAD_OPCODE grew by {grown}, expected {per_open - taken}")
            if after[ADDRESS["GLOBAL.ID"]] != support.ID_VALUE:
                faults.append(f"{where}: ID reads 0x{after[ADDRESS['GLOBAL.ID']]:08x}")
            if kind == "write":
                for each in watched:
                    mask = rw_mask(each)
                    if not mask or each == support.SCRATCH:
                        continue

                    # an entry register reads another entry once its index was written
                    if each != target and target is not None and target == each - 4 and target & 0xFF == 0:
                        continue
                    expected = (value if each == target else before[each]) & mask
                    if after[each] & mask != expected:
                        faults.append(f"{where}: 0x{each:04x} reads 0x{after[each] & mask:08x}, "
                                      f"expected 0x{expected:08x}")
                faults += self.action_outcome(session, register, cut)

        # put back what the cuts changed
        session.write_many(sorted(originals.items()))
        session.close()
        self.assertGreater(streaming, len(cases) // 16, "the offload stream was off for most cuts")
        self.assertEqual(self.board.command("errors").split()[-1], "errors=0")
        self.assertEqual(faults, [], "\n".join(faults[:60]))

    def action_outcome(self, session, register, cut):
        """The outcome of section 2.2 for the action registers."""
        name = register.name.split(".")[1]
        where = f"{register.name} cut at n={cut}"
        faults = []
        if name == "RESET_REQ":
            status = session.read(ADDRESS["GLOBAL.STATUS"])
            if status & 0x1F8 or not status & 2:
                faults.append(f"{where}: STATUS 0x{status:08x}, a domain was reset")
        elif name == "FT_COMMAND":
            if session.read(register.address) >> 31:
                faults.append(f"{where}: a flow-table command started")
        elif name in ("FT_ECC_INJECT", "ECC_INJECT"):
            if session.read(register.address) & 0xFF:
                faults.append(f"{where}: an injection mask is armed")
        elif name in ("MDIO_CTRL", "PHY_CTRL"):
            links = session.read_many([ADDRESS["MAC0.LINK_STATUS"], ADDRESS["MAC1.LINK_STATUS"]])
            if not all(link & 8 for link in links):
                faults.append(f"{where}: LINK_STATUS 0x{links[0]:x} 0x{links[1]:x}, a port went down")
        elif name == "EXC_LOG_POP":
            if session.read(ADDRESS[f"POOL{register.instance}.EXC_LOG_STATUS"]) & 0x1F:
                faults.append(f"{where}: the exception log holds records")
        return faults


if __name__ == "__main__":
    unittest.main()
