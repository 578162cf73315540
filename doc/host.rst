===================================================
Service-Chaining Sequencer Prototype Lab Kit
===================================================

The lab kit lets an engineer bring a board up, configure a run, push traffic through the
sequencer and explain what it did. It consists of a Python host package that speaks the
USB framing of the Interface Specification, section 2, two transports below it, one
register-map source from which the host constants and the testbench header are
generated, and tools that replay pcap captures through the simulated board and compare
event traces. The sequencer's cycle behavior outside the packet-buffer boundary does not
change. The shell gains a device-time counter in the global window and a run-time RGMII
receive delay in each MAC window.

The parts of the kit are listed below.

=====================  ============================  ===============================================
Part                   Location                      Runs on
=====================  ============================  ===============================================
Host package           ``host/sfc_host``             either transport, ``python3 -m sfc_host``
Register-map source    ``regmap/registers.toml``     ``tools/regmap.py`` writes ``tb/regmap_gen.h``
                                                     and ``host/sfc_host/regmap.py``
Simulated board        Verilator top level           TCP on 127.0.0.1, data port 7601 by default
Hardware transport     ``host/sfc_host``             an FTDI bridge in synchronous 245 FIFO mode
pcap replay            top-level testbench           RX traffic and egress of both ports
=====================  ============================  ===============================================

The hardware transport imports the FTDI library (``ftdi1``, the Python binding of
libftdi1) only when it is selected. It cannot be run on the build machine, and no figure
in this document comes from a board.

-----------------
1 Transports
-----------------

1.1 Byte stream
~~~~~~~~~~~~~~~

Both transports carry exactly the byte stream of the USB FIFO. Bytes from the host enter
the bridge's host-to-device queue, and every byte that the design sends reaches the host
in order. The host sees no difference between the two except speed. The simulated board
runs about 17,000 times slower than the board (about 2,900 clk_core cycles a wall second,
section 3.2), so the host takes every duration from the device-time counter (section 3).

1.2 Simulated board
~~~~~~~~~~~~~~~~~~~

The Verilator top level runs continuously, also while no client is connected, with the
testbench's PHY, SDRAM and USB models. The data port carries the FIFO stream for one
client at a time. A second client is refused until the first has closed.

A client close acts as a USB bus reset of the FIFO chip. Bytes that the design has not
yet read and bytes that the client has not yet received are discarded, and the next
connection starts with both queues empty. The design is not reset. Its command parser
keeps whatever part of a command it had already read, and a trace frame or response it
had started continues into the next connection. While no client is connected the board
holds ``usb_rxf_n`` and ``usb_txe_n`` high, as a FIFO chip whose host neither writes nor
reads, so the bridge waits and loses nothing.

The control port (data port + 1) takes one text command a line and answers one line that
starts with ``ok`` or ``error``. The commands are listed below. P is a port, 0 or 1.

=========================  ======================================================================
Command                    Answer and action
=========================  ======================================================================
``time``                   ``ok PS CYCLES``: simulated time in ps and clk_core cycles since
                           power-on
``rx P FILE``              Queues a pcap file for replay on port P, behind any file already
                           queued there (section 6.2)
``frames P N BYTES``       Queues N good test frames of BYTES bytes with FCS on port P, each
                           with a new sequence number in its payload, at the minimum gap
``link P up|down``         Sets the link of the PHY model, which stops and restarts its in-band
                           status and receive frames
``clock P stop|start``     Stops or restarts the receive clock of port P
``rx_stats P``             ``ok SENT GOOD BAD PENDING``: frames the PHY model has sent on port
                           P since power-on, good and deliberately bad, and frames still queued
``quit``                   Ends the simulation after the answer
=========================  ======================================================================

Egress frames of each port go to ``egress0.pcap`` and ``egress1.pcap`` in the folder given
by ``--egress``. The board also takes ``--rx-tap-step PS`` (25 or 46) and ``--rx-corner
NAME``, a corner of the receive-delay window table of the Specification, section 10.2,
which set the receive eye model of section 9.2.

1.3 Hardware transport
~~~~~~~~~~~~~~~~~~~~~~

The transport opens the FTDI device, sets synchronous 245 FIFO mode and a latency timer of
1 ms, and purges both of the chip's buffers before the session start. The purge discards
host bytes that the FPGA had not read, which may cut a command, and the session start then
completes it. Step times on the board depend on the USB round trip, which is not known
here, and the figures of section 8 give the bridge's own time only.

-----------------
2 Sessions
-----------------

2.1 Session start
~~~~~~~~~~~~~~~~~

Every session, on either transport, begins by sending the 16 bytes below as one write.
T is a 32-bit token drawn at random for the session, with none of its four bytes equal to
0x01 or 0x02.

=====  ========================================  ===============================================
Byte   Value                                     Purpose
=====  ========================================  ===============================================
0-5    ``00 00 00 00 00 00``                     complete a command cut by the last session
6-12   ``01 00 0C T3 T2 T1 T0``                  write T to SCRATCH (0x000C)
13-15  ``02 00 0C``                              read SCRATCH
=====  ========================================  ===============================================

The host discards every received byte up to and including the read response ``82 00 0C
T3 T2 T1 T0``. From the next byte on, the stream is parsed strictly. A byte that is not
``0x81``, ``0x82`` or ``0x90`` where a frame starts, or a response that does not match the
oldest outstanding command, is a framing error, and the host starts the session again with
a new token. If the token has not arrived within the response time-out of section 2.4,
the start is tried twice more, and the session then fails with the bytes received.

The longest command, a register write, has seven bytes, so a command cut after its first
byte lacks at most six. Six zero bytes therefore bring the parser to a command boundary
whatever was cut, and the zero bytes that the cut command does not take are discarded as
bad opcodes. The write of the token then lands on a boundary, and the token's return marks
the first byte of the session, because responses keep command order and trace frames are
never interleaved with them.

A session start that a USB reset cuts at any byte is harmless as well. The parser
restarts on the rest of the 16 bytes, in which the only opcode that can follow a cut is
the read of SCRATCH, because the token holds no opcode byte. That read does not return the
token, and the start is tried again.

USB_BAD_OPCODE grows by 6 - m in a session start, where m is the number of bytes that a
cut command took. The count is cleared only at power-on, so the host cannot tell m from one
reading, and the register-map test reads the counter as live.

2.2 Commands cut by a session end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command cut after n bytes is completed by zero bytes, as listed below.

=========  =====  ==============================================  ===========  ============
Command    n      Access carried out                              Zeros taken  Bad opcodes
=========  =====  ==============================================  ===========  ============
write      1      write of 0 to 0x0000 (ID, read-only)            6            0
write      2      write of 0 to addr[15:8] x 0x100                5            1
write      3      write of 0 to the intended address              4            2
write      4      intended address, data[23:0] = 0                3            3
write      5      intended address, data[15:0] = 0                2            4
write      6      intended address, data[7:0] = 0                 1            5
read       1      read of 0x0000 (ID)                             2            4
read       2      read of addr[15:8] x 0x100                      1            5
=========  =====  ==============================================  ===========  ============

A cut write therefore always has its low byte zero, and a cut read always reads an
address whose low byte is zero. The addresses with a zero low byte are offset 0x000 of a
window, of a pool (0x6000 + k x 0x400) or of a reorder point (0x7000 + r x 0x400), and
undefined offsets. Among them, a write of zero changes FT_INDEX, RULE_INDEX and
TRACE_CTRL.offload only, and a read has no side effect beyond the snapshot request of
RX_FRAMES (0x1000, 0x2000).

The outcome of a completed write for every writable field of the register map is given
below. Fields not named are read-only, so the write has no effect.

==========================  ===============================  ============================================
Register                    Completed write                  Outcome and how the session handles it
==========================  ===============================  ============================================
RESET_REQ                   bits [5:0] zero                  no reset
STATUS[0] (W1C)             bit 0 zero                       nothing cleared
SCRATCH                     low byte zero                    overwritten by the token
TRACE_CTRL                  arm, clear zero                  no arm or clear, offload cleared, set again
                                                             by the next capture
FT_COMMAND                  command 0                        ignored, no flow-table access
FT_ECC_INJECT               mask 0                           an armed mask is cleared, nothing planted
ECC_INJECT (reorder)        mask 0, [10:8] may be set        targets armed with mask 0 flip nothing and
                                                             clear themselves
EXC_LOG_POP                 number 0                         removes the oldest record only if its number
                                                             is 0, which is the record the cut pop named,
                                                             else nothing (a core reset in between can
                                                             bring a new record 0). The close may have
                                                             discarded its data responses, and the host
                                                             then counts it as lost (section 8)
MDIO_CTRL                   register 0, PHY address with     starts an MDIO access to register 0 (basic
                            [2:0] zero                       control), see below
PHY_CTRL                    bit 0 zero                       PHY reset released, as in normal operation
MAC_ADDR_LO                 low byte zero                    commits an address with byte 5 zero,
                                                             rewritten by the configuration
RX_DELAY                    taps 0 when n is 3 to 6          delay line stepped to tap 0, written and
                                                             read back by every configuration
TIMEOUT_LIMIT               low byte zero, 0 for n 3 to 5    timeout changed or disabled, rewritten by
                                                             the configuration. No hang entry exists
                                                             while a limit is written (section 5.4)
POOL_CTRL                   low byte zero                    LFSR reseeded, rewritten by the configuration
RULE_DATA                   low byte zero                    one rule entry changed (jitter 0, and
                                                             more for smaller n), rewritten
READ_DELAY_CONTROL          bit 0 zero                       no SDRAM sweep at the next clk_sys reset,
                                                             written 1 by the configuration
Other RW fields             low byte zero                    configuration changed, rewritten
(indexes, depths,                                            and read back by the configuration
triggers, masks, modes,
EVENT_ENABLE, MDIO_DATA,
MAC_ADDR_HI, FT_CONFIG)
==========================  ===============================  ============================================

No completed write resets a domain, arms or clears the capture, starts a flow-table
command or plants an ECC error. Apart from the core-reset case above, a record removed by
a completed pop is one that the host counts, as read or as lost. Configuration may have
changed, so the host never relies on configuration written in an earlier session. Before a
capture is armed the host reads back the whole configuration (section 5.4), and a capture
is armed only on a configuration that was written or verified in the same session.

MDIO_CTRL is the one register whose completed write starts an action, an MDIO access to
register 0 of PHY address 0, 8, 16 or 24, which is a write of MDIO_DATA unless n is 6 and
the read bit was set. The host keeps this harmless as follows. It writes MDIO_DATA
immediately before every write of MDIO_CTRL, reads included, with the basic-control value
of the configuration (``phy ... bmcr=``, 0x1140 by default) or with the value to be
written, and the bring-up writes no PHY register other than register 0. MDIO_DATA can hold
another value when a session ends, because a register-bus reset clears it to 0x0000 and a
completed read (n = 6) leaves the value read, 0xFFFF where no PHY answers. Those values
would turn auto-negotiation off or reset and power the PHY down. Since the guard write
comes before the MDIO_CTRL write in the same stream, any MDIO_CTRL write that a session
end cuts still finds the guard value, and a completed write puts a basic-control value
into register 0 of that address. Note that a PHY that answers address 0 as a broadcast
takes it, and a value with the restart bit set restarts auto-negotiation. The bring-up
reads register 0 of each PHY and the link in every run, so a changed PHY is found there. A
PHY write that the engineer gives by hand (``mdio``) is guarded only by its own value,
which a cut would write into register 0, and the tool says so.

Reads have side effects in the registers below. Of them, a cut read can reach only
RX_FRAMES, whose snapshot changes nothing, and a repeated read is handled as section 2.4
gives.

===========================  ===========================================================
Register                     Read side effect
===========================  ===========================================================
READ_DATA0 (0x902C)          fetches the word at READ_INDEX and delays the offload stream
                             by one cycle
READ_DATA2 (0x9034)          steps READ_INDEX by one
MAC counters (0x000-0x018,   request a snapshot of their group from the counting domain,
0x028, 0x02C)                which changes no count
RULE_DATA                    waits for a cycle without a rule lookup
===========================  ===========================================================

2.3 Socket close and USB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A socket close is handled as a session end with a possible cut command, as above. A reset
of the USB domain (RESET_REQ bit 5, or a stopped usb_clk) clears the parser, so a command
that it cuts loses its first bytes, and its tail is read after the release as new
commands. The host therefore writes RESET_REQ with bit 5 alone, waits for the write
response and sends only the session start after it, which section 2.1 shows to be
harmless wherever the reset cuts it. A USB reset that the host did not ask for shows as a
response time-out. On the board the host then purges the FTDI buffers before the session
start, but a tail that the FPGA had already read after the release has been executed as
commands, and nothing in the framing prevents that. The simulated board never stops
usb_clk.

2.4 Response time-out and repeated commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the design a response leaves within about 1.6 us of its command reaching the bridge,
the 0.61 us read of Specification, section 9.6, the 16-bus-cycle fabric time-out of
0.64 us and one trace frame of 10 bytes ahead of it (0.33 us). A missing response cannot
be timed by the device, so the response time-out is wall-clock time. It is 1 s on the
hardware transport and 10 s on the simulated board, measured from the last response or
from the send when none is outstanding, and it is a backstop rather than a bound.

The host keeps up to 512 commands outstanding. Plain reads and writes of configuration
are pipelined, and every write of a field marked ``action`` is sent with no other command
outstanding and waited for, with two exceptions. FT_COMMAND reads and merges are
pipelined, because both are idempotent and the read-back finds a merge that was ignored
while busy was set. The exception-log drain pipelines its pops as section 8 gives. After a time-out the host starts the session again and then
treats each command whose response it lacks as given below.

==============================  ====================================================================
Command                         After a time-out
==============================  ====================================================================
read without read effect        repeated
CYCLE_LO or CYCLE_HI            the pair repeated as one, because CYCLE_HI alone returns the high
                                half latched by a later CYCLE_LO
READ_DATA0 to READ_DATA2        READ_INDEX written with the index of the first word whose READ_DATA2
                                response is missing, and the readout continues from there
write of a configuration field  repeated with the same value
EXC_LOG_POP and the reads of     not repeated. EXC_LOG_STATUS and EXC_LOG_DATA0 are read, and the
its record                      number of the oldest record shows which pops ran (section 8). A
                                record popped without both data responses is counted as lost
                                and reported
FT_COMMAND                      FT_COMMAND read until busy is clear, then FT_INDEX, FT_CONFIG and
                                FT_COMMAND repeated (a merge of the same FT_CONFIG and a read are
                                both idempotent)
RULE_DATA                       RULE_INDEX and RULE_DATA repeated
MDIO_CTRL                       MDIO_CTRL read until busy is clear, then MDIO_DATA and MDIO_CTRL
                                repeated
TRACE_CTRL arm or clear         TRACE_CTRL and TRACE_STATUS read. The host clears the capture
                                before every arm, so an arm is repeated only if arm reads 0, done
                                is clear and count is 0. A clear is repeated if count is not 0
RX_DELAY, PHY_CTRL,             repeated, the end state being that of one write
MAC_ADDR_LO, POOL_CTRL
RESET_REQ                       never repeated. STATUS is read and reported (core_reset_seen tells
                                whether a core reset happened, since the host clears it first)
FT_ECC_INJECT, ECC_INJECT       never repeated, read back and reported
==============================  ====================================================================

A command that uses an index or data register is repeated together with the writes of
that register, as the table gives, because the session start may have changed it
(section 2.2). Three failed session starts in a row end the session with an error that
names the last command sent.

-----------------
3 Device time
-----------------

3.1 Cycle counter
~~~~~~~~~~~~~~~~~

The global window holds a free-running 64-bit count of clk_core cycles, given below. A
power-on reset alone clears it, and it counts every clk_core cycle through every domain
reset.

======  ========  =======  ======  =====  ==========================================================
Offset  Name      Bits     Access  Reset  Description
======  ========  =======  ======  =====  ==========================================================
0x018   CYCLE_LO  [31:0]   RO      0      Count bits [31:0]. A read latches bits [63:32] of the same
                                          count into CYCLE_HI
0x01C   CYCLE_HI  [31:0]   RO      0      Bits [63:32] latched by the last read of CYCLE_LO, 0 before
                                          the first one
======  ========  =======  ======  =====  ==========================================================

The host reads CYCLE_LO and then CYCLE_HI as one pipelined pair. It is the only reader, so
the pair is one count. At the nominal 50 MHz a cycle is 20 ns and the count never wraps in
practice. The time of a reading is the cycle at which CYCLE_LO was read, within one access
(0.61 us) of when the host sent the pair.

3.2 Waits, dwells, deadlines and rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every duration in the kit is a number of clk_core cycles. A wait polls a register until a
condition holds or a deadline in cycles has passed since the first poll. A dwell polls the
cycle count until a number of cycles has passed. A rate is a counter difference divided
by the cycle difference of the two readings, times 50 MHz.

Between polls the host sleeps for a quarter of the remaining device time, converted to
wall time with the ratio of cycles to wall seconds it has measured over the session.
Each wait also has a wall-clock backstop of 5 s plus K times its device duration, with K
10 on the hardware transport and 500,000 on the simulated board. A backstop that expires
fails the step and reports the cycle count, which shows whether the device stopped or the
deadline was simply too short. It is meant to catch a device that no longer counts, and it
must never be the limit on a working board.

The host prints the measured ratio in the identification step. On the board it must be 50
million cycles a wall second within 0.1 percent, which also checks the PLL. The
simulated board ran 2,940 cycles a wall second idle and 2,630 with 64-byte frames queued
on both ports, read from its ``time`` command over 30 s on a 15-core machine at a load
average of 10. That is below the 10,000 of Verification, section 7, and the rate falls
further when the machine is more loaded. Two changes of the simulation models took it from
the 700 to 935 cycles a wall second of the first boards with the RX delay line. The
DELAYF model passes a line with a zero step straight through, where every change of the
SDRAM data lines, which the SDRAM model redraws at every time step while they float,
had woken a process. The second evaluation of each time step runs only when a pin has
moved. At 2,900 cycles a wall second the 576,800 cycles of bring-up steps 3 and 5
(section 9.1) take about 3.3 minutes.

K of the simulated board is derived from the slowest rate seen, as follows.

=================================  ====================================================  =============
Item                               Arithmetic                                            Value
=================================  ====================================================  =============
Slowest rate seen, loaded machine  74,068 cycles in a 97 s backstop of ``trace read``    about 760 /s
                                   (Verification, section 8.3)
Slowdown against the board         50,000,000 / 760                                      65,800
K                                  chosen                                                500,000
Slowest rate K allows              50,000,000 / 500,000                                  100 /s
Margin under the slowest rate      760 / 100                                             7.6
=================================  ====================================================  =============

A dwell of 25,000 cycles (the steps of the PHY settle time) then has a backstop of
5 s + 500,000 x 0.5 ms = 255 s, against 33 s at the slowest rate seen. A long dwell is
split into such steps, so that a stopped device is reported by its backstop well inside
the 600 s that the kit's tests allow one command.

-------------------------
4 Register-map source
-------------------------

4.1 Source file
~~~~~~~~~~~~~~~

``regmap/registers.toml`` holds every register of the Interface Specification, section 4,
and the registers of sections 3.1 and 9.2. It is read with ``tomllib``.
``tools/regmap.py`` writes ``tb/regmap_gen.h``, which ``tb/regmap.h`` includes under its
present names, and ``host/sfc_host/regmap.py``, and it fails when a register table of
``doc/registers/*.rst`` differs from the source in an offset, name, bit range, access type
or reset value. A window that repeats (MAC, pool, reorder point) is given once with its
base addresses.

Each register has ``name`` and ``offset``, may have ``read_effect`` (true when a read
changes state) and ``note``, and each field has the keys below.

================  ==========================================================================
Key               Meaning
================  ==========================================================================
``name``          field name, the register name for a whole-word field
``bits``          ``"msb:lsb"`` or ``"bit"``
``access``        RO, RW, W1C, W1, WO or RC (Interface Specification, section 3.2)
``reset``         reset value of the field
``reset_step``    added to the reset value once per instance of a repeated window
``check``         ``reset``, ``bringup``, ``live`` or ``undefined``
``expect``        present exactly when ``check`` is ``bringup``, an integer or an expression
                  over ``value`` and the fields of the same window instance
``action``        true when a write starts something
``safe``          true when the write test may write the field and restore it
================  ==========================================================================

4.2 Check classes
~~~~~~~~~~~~~~~~~

The classes and flags are those of the Interface Specification, section 4, and the source
is the one list of them. The register-map test compares each field by its class as
below.

===========  ==============================================================================
Class        Compared with
===========  ==============================================================================
reset        the reset value
bringup      the ``expect`` value or expression
live         nothing within the field, but the bits outside it must read 0 and a read
             answered by the bus time-out (0xDEAD_000u) fails
undefined    nothing
===========  ==============================================================================

The choices that are not plain from the register pages are the following.

- The fields that the design's own initialization sets are of class ``bringup``:
  STATUS[8:1], LINK_STATUS[3:0] (link, clock and port up, XOFF clear), PB_STATUS,
  FREE_COUNT0 and 1 (2,047, because each idle parser holds one buffer), READ_DELAY0 and 1
  and READ_WINDOW0 and 1 (the centered tap and a consistent window), TAG_FREE (512) and
  POOL_STATUS[8].
- USB_BAD_OPCODE is ``live``, because every session start adds to it. SCRATCH is ``live``,
  because every session start writes its token there. TX_PAUSE_FRAMES is ``live``, because
  the port sends PAUSE frames at its own bring-up (XOFF while the init sweeps empty the free
  lists, XON at their end and one more at link-up while XOFF is high), and their number
  depends on when the link comes up. The simulated board reads 3 on both ports. CYCLE_LO,
  CYCLE_HI, REFRESHES0 and 1, the busy bit of RX_DELAY and the PHY interrupt bit are
  ``live`` as well.
- CYCLE_LO has a read effect (it latches CYCLE_HI), as do READ_DATA0 and READ_DATA2. The
  READ_DATA registers are of class ``reset``, since an index at or beyond the count of an
  empty window reads 0.
- POOL_CTRL is neither safe nor an action. A write reloads the LFSR, so it changes the
  hold times of later packets. RX_DELAY is not safe, because a write moves the delay line,
  which may disturb the in-band link status while it steps. STATUS[0] is not safe either,
  because a write of 1 clears a flag that the test cannot set again. The test leaves these
  fields alone.

4.3 Register-map test
~~~~~~~~~~~~~~~~~~~~~

The test runs in CI on a simulated board that it starts itself, so no earlier session has
written a register. It starts a session, waits for ``core_ready``, ``pb_ready`` and
LINK_STATUS[3] of both ports with a deadline of 2 ms of device time, and reads every
register once in address order, comparing by class. It then writes each ``safe`` field,
one at a time, with the complement of its value within the field, reads it back, checks
the result by the access type, writes the original value and reads that back. It writes
no field that is not marked ``safe``. At the end it reads every error counter again, and
each must read as it did before the writes. These are the read-only fields whose register
or field name marks an error, loss, drop, abort, ECC event, exception, timeout or bad
opcode, 130 fields in 101 registers, among them those of the MACs, the ECC counters and
the exception logs. RB_TIMEOUTS must still be 0, and USB_BAD_OPCODE must have grown by
exactly 6 for each session start and by nothing else.

-----------------------------
5 Configuration file
-----------------------------

5.1 Lines
~~~~~~~~~

A configuration is a text file that an engineer writes by hand. Each line holds a keyword
and ``key=value`` arguments separated by spaces. Text after ``#`` is a comment, and blank
lines are ignored. Numbers are decimal or ``0x`` hexadecimal. P is a port (0 or 1), K a
pool (0 to 3, or ``*`` for all four). The lines are listed below, with defaults in
parentheses.

=================  ===========================================================================
Keyword            Arguments
=================  ===========================================================================
``include``        FILE, relative to the including file
``flow``           NAME, then either ``index=I`` or a key (below), and ``pass=`` (``-``),
                   ``egress=Q``, ``profile=N`` (0), ``valid=0|1`` (1)
``rule``           ``pool=K``, ``profile=N|*``, ``dport=D|*``, then any of ``service=S``,
                   ``jitter=M``, ``verdict=pass|drop|exception|reserved``, ``hang=0|1``,
                   ``late=0|1``
``lfsr``           ``pool=K seed=X``
``timeout_limit``  ``pool=K value=L`` (4,353, 0 disables)
``trace``          ``enable=E`` (0xFFFF), ``pre=N`` (0), ``post=N`` (4,095), ``mode=M``,
                   ``offload=0|1`` (1)
``trigger``        ``1`` or ``2``, then field matches (below)
``mac``            ``port=P address=02:00:00:00:00:01``
``rx_delay``       ``port=P taps=T``
``phy``            ``port=P address=A id=0xID1:0xID2 bmcr=0x1140 settle_us=10000``
``sweep``          ``frames=N`` (1,000), ``bytes=B`` (64)
``source``         ``command=COMMAND``, run as ``COMMAND frames P N B`` or ``COMMAND pcap P
                   FILE`` on the board (the simulated board's control port)
=================  ===========================================================================

A flow key follows the Specification, section 3.4, in the form of the top-level test
cases: ``type=tcp|udp`` with ``src=A.B.C.D:PORT dst=A.B.C.D:PORT``, ``type=icmp|ipopt|ipfrag``
with ``src=`` and ``dst=`` addresses, or ``type=nonip`` with ``dmac=``, ``smac=`` and
``ethertype=`` (0x88B5). The host computes the flow index from the key, and ``port=P``
names the port the flow arrives on, which the comparison uses. A pass-list is up to four
comma-separated pools, ``x`` for a disabled pass and ``-`` for an empty list, so
``pass=0,x,2`` enables passes 0 and 2 on pools 0 and 2. The mode of ``trace`` is ``1``,
``2``, ``either``, ``both`` or ``1then2`` (TRIG_MODE 0 to 4).

A trigger names fields of the trace word, each ``any`` (the default) or a value, which
sets the mask over the whole field: ``code=``, ``unit=``, ``flow=`` (an index or a flow
name), ``tag=``, ``seq=`` and ``timestamp=``. ``value=`` and ``mask=`` give the 72-bit
words directly and are used alone.

5.2 Meaning and checks
~~~~~~~~~~~~~~~~~~~~~~

Every rule entry starts from its power-on value {hang 0, verdict pass, service 16, jitter
0}, and each ``rule`` line sets the named fields of every entry it matches, in file order.
The entry index is profile x 16 + D, where D is the low nibble of the destination port.
Every flow entry not named in the file is written invalid with a zero pass-list.

The loader refuses the file, with the line, for any of the following.

- An unknown keyword or key.
- A value outside its range, as listed below.
- A pass-list of more than four passes.
- Two flows on one index with different configuration.
- A trigger field that does not exist, or a value wider than its field.
- A missing ``phy`` line, or ``source`` line on the board, when the bring-up needs it.

The ranges are the following.

==========================================  ==================================================
Argument                                    Range
==========================================  ==================================================
``pool``                                    0 to 3, or ``*``
``port``, ``egress``                        0 or 1
``profile``                                 0 to 15, or ``*`` in a rule
``dport``                                   0 to 15 (the destination nibble), or ``*``
pass-list entry                             0 to 3, or ``x``
``service``, ``jitter``                     0 to 4,095, 0 to 255
``seed``, ``value`` of ``timeout_limit``    0 to 0xFFFF
``taps``                                    the taps that every window passes (section 9.2)
``pre``, ``post``                           0 to 4,095
``enable``                                  0 to 0xFFFF
``address`` of ``phy``                      0 to 31
``settle_us`` of ``phy``                    1 to 1,000,000
``frames``, ``bytes``                       1 or more, 64 to 1,518
==========================================  ==================================================

Two flows on one index with equal configuration are accepted and listed, because they
share one sequence space.

A rule with ``hang=1`` in a pool whose timeout limit is 0 is refused. The refusal names
the line of that rule and the ``timeout_limit`` line that set the limit to 0, never an
earlier rule that set other fields of the same entry. A slot samples the
limit when it takes a packet and arms no timer at 0, so a hung packet would hold its slot
until a core reset, and four of them stop the pool.

A rule answers late when service + jitter + 3 exceeds a nonzero timeout limit of its pool
(Specification, section 4.5.3). A limit of 0 makes no rule late. The loader lists every
rule of a profile in use that can answer late. A rule marked ``late=1`` that cannot is an
error, and one that can and is not marked is a warning, so the intent of each late setting
is written in the file. A rule with service + 3 <= L < service + jitter + 3 is listed as
jittered, because whether a packet times out then depends on the LFSR state that it draws
(the hold time reaches L - 2 only for some states).

5.3 Example
~~~~~~~~~~~

The file below sends flow ``web`` through all four pools and flow ``dns`` through pools 2
and 3. Pool 2 hangs on destination nibble 1, which is ``dns`` at its first pass, pool 1
answers ``web`` late, and the capture fires on the first tag release of ``web``.

.. code-block:: text

   phy port=0 address=1 id=0x0141:0x0DD1
   phy port=1 address=3 id=0x0141:0x0DD1
   flow web port=0 type=tcp src=10.0.0.1:1000 dst=10.0.1.1:80 pass=0,1,2,3 egress=1 profile=1
   flow dns port=1 type=udp src=10.1.0.2:5353 dst=10.1.1.2:4097 pass=2,3 egress=0 profile=1
   rule pool=* profile=1 dport=* service=45 jitter=14
   rule pool=2 profile=1 dport=1 hang=1
   rule pool=1 profile=1 dport=0 service=150 jitter=0 late=1
   timeout_limit pool=* value=100
   lfsr pool=* seed=0xACE1
   trace enable=0x01F0 pre=100 post=1000 mode=1
   trigger 1 code=0x21 flow=web

5.4 Write and read-back order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes the configuration in the order below and then reads every written value
back. Only the RW fields are compared, by access type as in section 4.3, so TRACE_CTRL.arm
of an armed capture and the busy bit of RX_DELAY are not. A difference fails the step and
lists each register.

1. The rule tables, 256 entries a pool (RULE_INDEX, RULE_DATA), every entry with hang
   cleared.
2. TIMEOUT_LIMIT of each pool.
3. The entries with hang set, written again as the file gives them.
4. POOL_CTRL of each pool.
5. The flow table, 4,096 entries (FT_INDEX, FT_CONFIG, FT_COMMAND = 2).
6. MAC_ADDR_HI, then MAC_ADDR_LO, READ_DELAY_CONTROL = 1, and RX_DELAY of both ports.
7. A clear of the capture, then the trace depths, triggers, mode, EVENT_ENABLE and
   offload.

A limit is therefore written only while no entry hangs. The write of a limit that a
session end cuts at n 3 to 5 is completed as 0 (section 2.2), and with this order it can
never meet a hang entry, because the hang entries of that configuration were not yet
written.

A flow entry is read back by writing FT_INDEX and FT_COMMAND = 1, reading FT_COMMAND until
busy is clear and then reading FT_CONFIG. A merge leaves the sequence fields alone, so the
configuration may be written under traffic. ``configure --verify`` does the read-back
alone.

RX_DELAY of a port is taken from the ``rx_delay`` line of the file, else from the result
of the last sweep of that port, else it is 39. The sweep keeps its result as an
``rx_delay`` line in ``sweep_P.conf`` beside the configuration file. Because every
configuration writes and reads back RX_DELAY of both ports, a delay that a cut write left
at tap 0, or that a stopped sweep left at its last tap, fails ``configure --verify`` and
the arm of a capture.

-----------------------------
6 Traffic from captures
-----------------------------

6.1 pcap files
~~~~~~~~~~~~~~

The kit reads and writes classic libpcap files, one per port, as below.

=====================  ===============================================================================
Item                   Rule
=====================  ===============================================================================
Magic                  0xA1B23C4D (nanoseconds) written, 0xA1B2C3D4 (microseconds) also read, in either
                       byte order
Link type              LINKTYPE_ETHERNET (1) in bits [15:0], any other refused
FCS                    bit 26 and the FCS length in 16-bit words (bits [31:28]), as libpcap and the
                       simulated board use them. Bit 26 set with length 2 means every frame ends in
                       its 4-byte FCS, and another length is refused. Files written by the kit and the
                       board carry 0x2400_0001
Record                 a record with captured length below its original length is refused
=====================  ===============================================================================

Capture tools commonly write the link-type word 0x0000_0001 whether or not the frames
carry their FCS. A file with bit 26 clear is therefore read only with the engineer's
statement ``--pcap-fcs yes|no``, and one without it is refused. The host checks the
statement against the CRC-32 of each frame. ``yes`` is refused when fewer than half of
the frames end in their own CRC-32, and ``no`` when any frame does. A wrong ``no`` would
send each frame with a second FCS, four bytes longer, and pad a lab runt to 60 bytes so
that the design accepts it, after which every key of its flow is off by one. Every
command that reads a pcap file takes the statement, and ``trace replay`` writes such a file
again with the stated bits before it queues it, because the board reads only the bits.

6.2 Replay in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame without FCS that is shorter than 60 bytes is padded with zeros to 60 bytes, and
then an FCS is appended. A frame with FCS is sent as it is, runts and bad FCS included.
Every frame is sent with the 8-byte preamble. The preamble of frame i starts at t0 +
(ts_i - ts_0), where t0 is the start of the replay and ts the pcap timestamp, or 12 byte
times (96 ns) after the last byte of frame i - 1 if that is later. Replay starts
when the ``rx`` command is taken, so the offset between the two ports is kept only to
within the time between the two commands.

Egress frames are written with their FCS and a timestamp at their first TX_EN, in
simulated ns since power-on. The replay check runs a capture through the top-level
testbench with the reference model, which takes each frame as sent, after padding. Every
egress frame must equal the prediction in its bytes, port and per-flow order, and none may
be missing. The pcap test inputs are generated by a script in ``tests/cases/`` and cover a
frame without FCS of 54 bytes, one with FCS, a runt, a bad FCS and a burst below the
minimum gap.

6.3 Lab captures for replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture meant for replay is taken by one capture device on both ports, with nanosecond
timestamps and the FCS kept, and it starts before the host starts the traffic of the run
(section 7.1). The replay is then exact in the sense of section 7.3. A capture that breaks
any of these is still replayed, and the comparison marks it approximate. The host reads
the magic and FCS bits from the files themselves, and the engineer states the rest to
``trace compare`` (``--pcap-device one|two``, ``--pcap-from-start yes|no``). Without the
statements the comparison takes two devices and a start after the first frame.

-------------
7 Trace
-------------

7.1 Capture
~~~~~~~~~~~

A capture for comparison starts at a core reset, with both ports idle, and the host
starts the traffic itself. The host verifies the configuration, all but its trace setup,
which this capture replaces, and reads RX_FRAMES and the receive error counters of both
MACs. It clears STATUS.core_reset_seen, writes
RESET_REQ bit 0, waits for the response and waits for ``core_ready`` and for
core_reset_seen. A core reset clears the capture, so the arm must follow it. The host
sets trigger 1 to any word of unit 4 (value 4 and a mask on the unit field only) with
TRIG_MODE 0, PRE_DEPTH 0 and POST_DEPTH 4,095 and EVENT_ENABLE 0x01F0 (units 4 to 8), and
arms. It reads TRACE_CTRL[0] back and arms again if it reads 0. It then reads the MAC
counters again and refuses to go on, with exit status 2, if any of them moved since the
first reading. Only then does it start the traffic with the ``source`` command (``COMMAND
pcap P FILE``). The window is the first ingress word and the 4,095 words after it, so no
time between the reset and the arm matters. On the board that time is several USB round
trips, up to a few milliseconds, far longer than the 82 us flow-table sweep after the
reset. Any other capture uses the triggers of the file and is compared as approximate.

``trace replay`` makes the simulation side. It runs the same procedure on the simulated
board with the same configuration and queues the pcap file of each port with ``rx`` in
place of the ``source`` command. Its decoded header names the files.

The host reads the window from the offload stream (TRACE_CTRL.offload 1). Trace frames
carry no index, and the bytes that a session restart discards can hold whole frames. After
any restart the host therefore sets offload again, which continues the stream at its next
index (only an arm or a clear starts it again from index 0), waits for done and then until
no trace frame has arrived for 2 ms of device time, longer than a whole offload, and
counts the m words received after the last restart. With k words received before the first
restart, the words k to count - m - 1 are read through READ_INDEX and READ_DATA, and the
stream words between the restarts are dropped, because their indexes are not known. It
then reads TRACE_STATUS, TRIGGER_INDEX, LOST_EVENTS and the TRACE_LOST counters of the
ingress and flow-table windows, and RX_OVERFLOW_DROPS of both MACs, which it also reads at
the arm.

7.2 Decoded trace
~~~~~~~~~~~~~~~~~

A decoded trace is a text file. Its header lines start with ``#`` and hold one item each,
as below.

=====================  =================================================================
Header item            Content
=====================  =================================================================
``# sfc-trace 1``      format and version, the first line
``# source``           ``lab`` or ``sim``, transport and ID
``# start``            ``core_reset`` or ``trigger``
``# capture``          ``count=N trigger_index=I status=0x... lost_events=N
                       trace_lost_ingress=N trace_lost_flowtable=N``
``# overflow``         RX_OVERFLOW_DROPS of port 0 and port 1 at the arm and at the read
``# setup``            ``enable=0x... pre=N post=N mode=M``
``# trigger1``         each field as ``name=value``, ``name=value/mask`` or ``name=any``
``# trigger2``         as trigger 1
``# config``           file name and SHA-256
``# pcap``             port, file name, SHA-256, ``ns|us`` and ``fcs|nofcs``, in a
                       simulation trace only
=====================  =================================================================

Each word then gives one line of whitespace-separated tokens: the window index (four
digits), the time, ``u`` and the unit, the code, the event name, the fields as
``key=value``, the marks and the raw word as ``w=`` and 18 hex digits. The time is the
timestamp unwrapped over the window in clk_core cycles, with 2^23 added whenever a
timestamp falls more than 2^22 below the largest seen so far. The marks are ``t1`` and ``t2`` where
the word matches a trigger by the configured value and mask, and ``fire`` at
TRIGGER_INDEX. For example:

.. code-block:: text

   0000 000011718 u4 0x10 in0.accept flow=0x1a3 t1 fire w=1041a3000000002dc6
   0001 000011734 u5 0x20 issue flow=0x1a3 tag=17 seq=0 w=2051a3088000002dd6

The event names and fields are listed below, with p, q, r and k as in the Specification,
section 3.6.

=========  ======================  ====================  =========================================
Code       Name                    Fields                Note
=========  ======================  ====================  =========================================
0x10+p     ``inP.accept``          flow
0x12+p     ``inP.drop``            none
0x14+p     ``inP.no_flow``         flow
0x20       ``issue``               flow, tag, seq
0x21       ``tag_release``         flow, tag
0x22       ``ft_write``            flow
0x30+r     ``rpR.store``           flow, tag, seq
0x34+r     ``rpR.release``         flow, tag, seq        also a skip that arrived as a skip
0x38+r     ``rpR.skip_drop``       flow, tag, seq        drop, port down or lost descriptor
0x3C+r     ``rpR.skip_exception``  flow, tag, seq
0x40+k     ``poolK.dispatch``      flow, tag, seq
0x44+k     ``poolK.return``        flow, tag, seq
0x48+k     ``poolK.timeout``       flow, tag, seq
0x4C+k     ``poolK.late``          flow, tag, seq
0x50+q     ``egQ.queue``           flow, tag, seq
0x52       ``eg.skip``             flow, tag, seq
0x54+q     ``egQ.sent``            handle                sequence field
0x56+q     ``egQ.port_down``       handle                sequence field
0x60+p     ``macP.link_loss``      none
0x62+p     ``macP.link_up``        none
0x64+p     ``macP.xoff``           none
0x66+p     ``macP.xon``            none
0x70       ``sweep_done``          none
0x71       ``ecc_single``          flow, tag, seq        unit says where, fields as emitted
0x72       ``ecc_double``          flow, tag, seq        unit says where, fields as emitted
0x80+q     ``chk.payloadQ``        handle                sequence field
0x82       ``chk.order``           flow, tag, seq        released sequence number
0x84       ``chk.tag_taken``       flow, tag, seq
0x85       ``chk.tag_returned``    flow, tag
0x86       ``chk.handle_taken``    handle                sequence field
0x87       ``chk.handle_freed``    handle                sequence field
0x88+q     ``chk.storeQ``          handle                sequence field, not a violation
other      ``unknown``             flow, tag, seq        counted in the summary
=========  ======================  ====================  =========================================

Flow and handle are hexadecimal, tag and seq decimal. A field that the table does not
name is printed only when it is not zero, and the word then gets the mark ``odd``.

7.3 Comparison
~~~~~~~~~~~~~~

``trace compare`` takes a lab trace and the trace of a simulation of the same pcap files
and configuration, made by the same host procedure on the simulated board. Packets are
keyed by flow index and sequence number, which both count from the core reset. The items
below are compared for every key issued in both traces.

=======================================  ============================================================
Compared                                 Taken from
=======================================  ============================================================
issue                                    ``issue``
outcome at each reorder point            one of ``rpR.release``, ``rpR.skip_drop``,
                                         ``rpR.skip_exception``, or none
timeouts and late answers per pool       ``poolK.timeout``, ``poolK.late``
egress                                   ``egQ.queue`` with its port, or ``eg.skip``
each flow's egress order                 the sequence numbers of ``egQ.queue`` of the flow in order
frames accepted and dropped at ingress   counts of ``inP.accept`` by port and flow, of
                                         ``inP.no_flow`` by port and flow and of ``inP.drop``
                                         by port
=======================================  ============================================================

Timestamps, tags, ``store`` events, pool dispatches and returns, the order between flows
and the sent and port-down events are not compared. They depend on the pools' LFSR hold
times, which one cycle of difference in arrival changes, and the sent events carry a
buffer handle rather than a key. MAC, ECC and checker events are listed but not compared.

A key that passes a pool on a jittered rule (section 5.2), known from its flow's profile
and destination nibble, has its timeout, late answer, later outcomes and egress left out.
Two flows that reach the pool one cycle apart in the lab and in the other order in the
simulation swap LFSR states, and so swap which of them times out. The timeouts and late
answers of such keys are counted per pool and listed for both traces.

A window is full when TRACE_STATUS has both the triggered and the done bit and the count
equals the window of the setup, TRIGGER_INDEX + 1 + POST_DEPTH words with the words after
the trigger cut to 4,095 - TRIGGER_INDEX. A capture from a core reset is full at 4,096
words. The done bit alone does not make a window full, because the status is read after
the count and can show a window that went on growing. A trace whose status has both bits with any
other count is compared as a window that did not fill, and the result is incomplete.

Each flow is compared up to its bound, the smaller of its highest issued sequence numbers
in the two traces. A flow issued in one trace only has no bound, so all its keys lie
above it. The egress of a key is its ``egQ.queue`` or ``eg.skip``. Each key is taken as in
the first row of the table below that fits it.

=====================================================================  ==========================
Key                                                                    Result
=====================================================================  ==========================
issued in one trace only, below the lowest key of its flow in the      listed as before the
other trace, which starts at a trigger                                 window
issued in one trace only, above the bound, the other trace's window    listed as beyond the
full                                                                   window
issued in one trace only, any other case                               mismatch
issued in both, no egress in one trace while a later key of its flow   mismatch
has one there
issued in both, no egress in a trace whose window is full              listed as unfinished
issued in both, any other case                                         each item compared
=====================================================================  ==========================

A flow leaves in sequence order, so a key that a later key of its flow has passed at the
egress lost its skip or its descriptor, in a window of any length. This is what a skip
lost between two reorder points leaves, with the later keys of the flow waiting behind
it. In a window that did not fill every issued key must finish, and a key without egress
there differs from the other trace in its egress and outcomes. Keys listed as before,
beyond or unfinished are not compared and do not change the exit status.

The ingress counts are listed and not compared when either window is full or either trace
starts at a trigger, because such a window cuts the traffic short.

The result carries two qualifiers. It is incomplete when LOST_EVENTS or either TRACE_LOST
counter is not zero in either trace, a word is missing from the window, or the done bit
comes with a count short of the window. In an incomplete comparison an item that is
absent from a trace with losses (a lost event or a missing word) and present in the other
is listed as possibly lost and is not a mismatch, while two different values remain a
mismatch. A lost or missing word removes one event, so the compared events absent from a
trace must not outnumber its LOST_EVENTS, TRACE_LOST counts and missing words together,
and a trace in which they do gets one more mismatch. The count takes for each absent item
the events that it lacks: for a key issued in the other trace only, those of its issue,
reorder outcomes, timeouts, late answers and egress that this trace does not hold, for a
timeout or late-answer count the other trace's count, for an ingress count the
difference, and one for any other item. The result is approximate in any of the cases
below.

- Either trace does not start at a core reset.
- A pcap file has microsecond timestamps, lacks the FCS, was taken by two devices or does
  not start before the traffic.
- A flow arrives on both ports, whose order between the ports the replay keeps only
  approximately.
- A key passes a pool on a jittered rule.
- RX_OVERFLOW_DROPS of either port changed between the arm and the read of the lab
  trace. A lab partner that ignores PAUSE loses frames that the simulated PHY keeps, and
  the keys of the flow shift from the first loss on.

Each mismatch is listed with its key, item, lab value and simulation value, the first 50
in full and the rest counted.

The exit status is 0 for a match that is complete and exact, 1 for any mismatch, 2 when
the comparison could not run (a missing file, a header item missing, an unparsed line, no
key issued in both traces), and 3 for a match that is incomplete or approximate. Two
traces with no common key are not comparable rather than different. A lab capture that
starts at a trigger in the middle of traffic has keys from, say, sequence 4,812 and the
simulation keys from 0.

-------------------------
8 Step times
-------------------------

The times below are those of the bridge from Specification, section 9.6, at 30 MB/s
towards the host and 0.61 us an access (a read, a write takes 0.55 us). A wait is a point
at which the host needs a response before it can go on. On the board each wait adds one
USB round trip of 125 us to 1 ms, which is not known here. The simulated-board column is
the bridge time plus 2.5 us a wait for the socket pass, times 5,000.

=========================  =========================================  =====  ===========  ============
Step                       Arithmetic                                 Waits  Board        Sim board
=========================  =========================================  =====  ===========  ============
Session start              2 accesses and 6 bytes                     1      1.3 us       19 ms
Device time                2 reads                                    1      1.2 us       19 ms
Trace, offload             4,096 x 10 bytes / 30 MB/s                 1      1.37 ms      6.8 s
Trace, registers           1 + 3 x 4,096 = 12,289 accesses            1      7.5 ms       38 s
Counter dump               246 registers + 2 time reads = 248         1      0.15 ms      0.8 s
Exception logs, 4 full     8 + 3 x 64 = 200 accesses                  7      0.12 ms      0.7 s
Exception logs, sustained  12 records a round trip                    \-     12,000 to
                                                                             96,000
                                                                             records/s
Flow table written         3 x 4,096 = 12,288 accesses                1      7.5 ms       38 s
Flow table read back       4 x 4,096 = 16,384 accesses                1      10.0 ms      50 s
Rule tables                4 pools x 256 x (2 + 2) = 4,096            1      2.5 ms       13 s
Whole configuration        about 32,900 accesses                      8      20 ms        100 s
PHY setup                  about 8 MDIO accesses of 26 us             8      0.21 ms      1.1 s
Receive sweep, one port    128 x (N x 672 ns + 20 accesses + 10 us)   512    N = 1,000:   N = 32:
                                                                             89 ms        34 s
=========================  =========================================  =====  ===========  ============

The trace readout through registers writes READ_INDEX once and reads three data
registers a word, since READ_DATA2 steps the index. The counter dump reads every register
except RESET_REQ, the four EXC_LOG_POP and the three READ_DATA registers, with the cycle
count before and after. The flow-table steps pipeline FT_COMMAND (section 2.4), and the
sweep waits four times a tap.

The exception-log drain reads EXC_LOG_STATUS and EXC_LOG_DATA0 of every pool. It then
sends DATA0, DATA1 and the pop for at most three records of each pool, with the pop
number taken from the first DATA0 and counted up, and waits for their responses before it
sends more. Because a pop numbers its record modulo 4, the three numbers in flight
differ. After a restart the number of the oldest record therefore tells exactly which of
them ran, and a record that was popped without both data responses is counted as lost and
reported. At the 93,000 timeouts a pool of Specification, section 9.8 the drain cannot keep
up, the logs fill and EXC_LOG_LOST counts the rest.

-------------------------
9 Bring-up
-------------------------

9.1 Steps and readings
~~~~~~~~~~~~~~~~~~~~~~

``bringup`` runs the steps below in order and stops at the first that fails, naming the
reading. The simulated board must pass every step.

====  ==================  ==========================================  ========================================
Step  Name                Expected reading                            A failure means
====  ==================  ==========================================  ========================================
1     identify            ID 0x5FC0_0001, the cycle count advancing   no answer from USB or an unconfigured
                                                                      FPGA, a wrong ID from another bitstream
2     status              STATUS[2] and [1] set, [8:3] zero apart     a domain held in reset, its clock
                          from rx0 and rx1 before the PHYs run        missing
3     clocks              cycles a wall second 50 M within 0.1 %      PLL or oscillator wrong
                          (board only). REFRESHES0 difference over
                          the cycle difference 125 / (50 x 960) =
                          0.0026 within 1 %, no traffic, over at
                          least 76,800 cycles
4     SDRAM               PB_STATUS[3:0] 0xF, FREE_COUNT0 and 1       READ_DELAY bit 9 clear when the read
                          2,047, READ_DELAYd bits 8 and 9 set,        timing of Specification, section 10.4
                          READ_WINDOWd width as Specification,        does not hold
                          section 10.4 gives
5     PHY                 PHY_CTRL 0, after ``settle_us`` (10 ms      0xFFFF from a wrong PHY address,
                          unless the ``phy`` line says less) MDIO     MDC/MDIO or a PHY held in reset
                          registers 2 and 3 equal the ``phy id``,
                          register 0 equals ``bmcr`` (0x1140)
6     link                LINK_STATUS [0], [1] and [3] set within     cable, link partner or
                          5 s, STATUS rx bits clear                   auto-negotiation
7     receive sweep       a window as section 9.2, RX_DELAY set to    see section 9.2
                          its center
8     configure           every value read back equal                 a register named with both values
9     first traffic       N frames of each flow, from a pcap file     the first counter that falls short
                          the host writes. RX_FRAMES, FRAMES and      shows the unit
                          ISSUED grow by the frames sent, SENT by
                          those whose rules pass at every pass,
                          TIMEOUTS, DROPS and EXCEPTIONS by the
                          others as their rules give, no error
                          counter changes
10    trace               a capture from a core reset (section 7.1)   lost events call for fewer units
                          with LOST_EVENTS 0 and a word for each of
                          the first traffic's events
====  ==================  ==========================================  ========================================

The interval of step 3 follows from one refresh in 384 clk_core cycles and a count that
can be off by one at each reading, so 1 percent needs 200 refreshes, 1.5 ms of device
time and about 26 s on the simulated board. In step 9 a frame whose rule gives an
exception or the reserved verdict counts only in EXCEPTIONS of its reorder point. A frame
that times out counts in TIMEOUTS of its pool and in EXCEPTIONS of the point, and the
host takes a timeout from the hold-time bounds of section 5.2. A frame on a jittered rule
may or may not time out, so its counts are checked as a range from none to all of the
flow's frames. The host writes the first traffic one frame every 4 us on each port.
It judges the counters once every issued packet is sent or skipped, or once no arrival
or egress counter has moved for the settle time. That time takes every pass of every
frame one after another at the longest service, jitter and timeout limit of the rules
that the flows use, adds the wire time of a 1,518-byte frame for each frame and 100,000
cycles, and is capped at 5,000,000 cycles (0.1 s of device time). For the configuration
of the Bring-Up Guide it is 379,520 cycles.
Minimum frames at line rate give about 19 events a packet against one stored word a cycle
(Specification, section 9.6), and the capture of step 10 would lose some of them.

9.2 RGMII receive-delay sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each MAC window holds the receive delay below, which replaces the fixed 39-tap DELAYG on
every RX data and RX_CTL input of the port with a DELAYF.

======  ========  =======  ======  =====  ==========================================================
Offset  Name      Bits     Access  Reset  Description
======  ========  =======  ======  =====  ==========================================================
0x044   RX_DELAY  [6:0]    RW      39     Delay of the port's RX data and RX_CTL in taps. A write
                                          sets the target, and the delay line is stepped to it
\       \         [31]     RO      0      busy: the delay line is still moving to the target
======  ========  =======  ======  =====  ==========================================================

A power-on reset alone sets RX_DELAY to 39, and a register-bus reset keeps it. The sweep
runs with every flow entry invalid, as after power-on, so the sweep frames are dropped at
the flow table and never leave.

The host sweeps one port at a time, from tap 0 up to 127. At each tap it writes RX_DELAY,
reads it until busy is clear, reads the receive counters of the port (RX_FRAMES,
RX_FCS_ERRORS, RX_LENGTH_ERRORS, RX_ABORTS, RX_OVERFLOW_DROPS, RX_CLOCK_LOSSES,
LINK_STATUS) and the cycle count, has the source send N frames of B bytes, waits until
the source reports them sent and then 10 us of device time, and reads the counters again.
On the simulated board the source is ``frames P N B`` and ``rx_stats P`` of the control
port. On the board it is the command of the ``source`` line, which the host runs with the
arguments ``frames P N B`` and which must return when the frames have left.

A tap passes only when RX_FRAMES grew by exactly N and the four error counters did not
grow. A tap where no frame starts (good and bad both 0), as at large delays where the
capture shifts by a nibble, therefore fails. When every tap has been measured, each
failing tap with a passing tap on both sides is measured again, up to twice, and takes its
last result, because a real eye has no hole. The widest run of passing taps is kept, the
lower when two are equally wide, and RX_DELAY is set to first + (last - first) / 2.

The widest run is judged in ps against the budget window of the Specification, section
10.2. A run of n passing taps at a step s can come from a window no wider than (n + 1) s,
because each edge of the window lies less than one tap outside the run. The sweep refuses
the run when (n + 1) s is below the 1,160 ps of the budget window, that is, when the
window is narrower than the budget window by more than one tap. A budget-wide window
therefore passes at either step (25 taps at 46 ps, 46 taps at 25 ps), and a run one tap
shorter is refused.

The step is taken from ``--tap-step`` when the command gives it, else from the edges of
the sweep, else as 25 ps, the smaller step reading. The nibble-shifted taps begin half a
period of RXC (4 ns) above the first passing tap, and the sweep takes the first of the
taps above the run that count nothing up to tap 127 as the start of that range. A tap
between the run and the range can also count nothing by chance (Specification, section
10.2), so the first tap of the range is measured again, up to twice. A tap that then
counts a frame or an error moves the start up by one, until a tap stays quiet. Either
edge can lie up to a tap inside the true one, so the step is 4,000 ps divided by the taps
from the first passing tap to one tap past the start of the range, which never
overestimates it. At 46 ps the range starts 86 or 87 taps above the run, which gives 46.0
or 45.5 ps, so a run of 25 taps passes and a run of 24 is refused at either. The step is
found only when the run starts above tap 0 and the range reaches tap 127. At 25 ps the
128 taps span less than a half period and the step is never found. Judged at 25 ps, a
window that is budget-wide only at 46 ps is refused, and the message names the step
taken, so that the command can be repeated with ``--tap-step``. The result line gives the
run, its width in ps, the step and where it came from, and the step found from the edges
when another was used. A delay given by a configuration file must lie in the taps that
every entry of the window table of that section passes (21 to 57), which the reset value
39 does as well. The sweep refuses and exits with status 1 in any of the cases below.

- The source sent fewer than N frames at a tap, or ``rx_stats`` shows fewer sent, so the
  tap cannot be judged.
- No tap passes.
- The widest run is narrower than the budget window by more than one tap at the step
  taken.

The in-band link status is static between frames, so it is read correctly at every tap,
and a link that drops during the sweep is a real loss. A tap is void when its counters
show a link loss (LINK_STATUS[3] clear at either reading, or RX_CLOCK_LOSSES grown) or
when RX_FRAMES grew by more than N, which a stray frame from the link partner causes. The
host then waits up to 5 s of device time for LINK_STATUS[3], dwells 1 ms and measures the
same tap again. A tap void three times, or eight void taps in one sweep, make the sweep
refuse. A link loss that falls between the two readings of a tap without showing in them
cuts a frame, which counts in an error counter of the tap, and the tap fails. The measurement again of
failing taps inside the run covers that case.

The sweep restores RX_DELAY to its value before the sweep on every exit other than
success, a stop by the user included, and on success it keeps its result for the
configuration (section 5.4).

The simulated board models the eye of the Specification, section 10.2. The PHY model
moves RXC after each change of RX data and RX_CTL by the lag of the corner of
``--rx-corner`` (``late``, ``nominal`` or ``early``) at the step of ``--rx-tap-step``, and
the DELAYF model delays the data by the tap count times that step. The IDDRX1F model
takes a random bit at an edge where the data changed inside its setup and hold time
(Specification, section 10.1). A bit that does not change, such as the in-band status
between frames, is therefore always captured correctly. The kit's sweep test first sends
frames to both ports at the reset value, which must all arrive. It then sweeps each port
with ``--tap-step`` at both step readings and every corner, and the run must be the
"frames received" taps of the table of that section for the step and corner. It also
sweeps without a step while it brings the link down and up again with ``link P down`` and
``link P up`` once ``rx_stats`` shows half the frames of the center tap sent, and while
the link partner sends a stray frame. Those results must equal the plain sweep, and the
step found from the edges must be within one tap of the table's where the table gives
both edges (46 ps, nominal and early corners) and absent elsewhere. A source that sends
fewer frames than asked must make the sweep refuse. On a stand-in eye a budget-wide run
must pass and a run one tap shorter must be refused, with the step given at both readings
and with the step found from the edges at 46 ps, by the ``sweep`` command and by bring-up
step 7 on both ports. A tap beside the range that counts nothing once must be measured
again, and one that stays quiet may move the step found by one tap at most.

-------------------------
10 Host package
-------------------------

10.1 Command line
~~~~~~~~~~~~~~~~~

``python3 -m sfc_host [--sim HOST:PORT | --ftdi DEVICE] COMMAND`` runs one command in one
session. The simulated board at 127.0.0.1:7601 is the default. The commands are listed
below. Exit status 0 is a pass, 1 a failed check, 2 a command that could not run, and 3 a
comparison that is incomplete or approximate.

=====================================  ==================================================================
Command                                Action
=====================================  ==================================================================
``id``                                 session start, ID, cycle count and cycles a wall second
``read REG``                           one read, by name (``pool2.TIMEOUTS``) or address
``write REG VALUE``                    one write, refused for an action field without ``--action``
``dump [--every C] [--count N]``       counter dumps C cycles apart with rates
``configure FILE [--verify]``          writes and reads back a configuration, or reads it back only
``exclog [--follow C]``                drains the exception logs, once or every C cycles
``mdio P PHY REG [VALUE]``             one MDIO read or write
``trace arm FILE [--reset P0 P1]``     verifies the configuration and arms, with ``--reset`` from a
                                       core reset and followed by the pcap files P0 and P1 from the
                                       source (section 7.1)
``trace read OUT``                     waits for done and writes the decoded trace
``trace replay FILE PCAP0 PCAP1``      the simulation side of a comparison (section 7.1)
``trace compare LAB SIM``              compares two decoded traces (section 7.3)
``bringup FILE [--steps A-B]``         the steps of section 9.1, step 7 at the tap step of
``[--tap-step PS]``                    ``--tap-step`` when given (section 9.2)
``sweep P FILE [--tap-step PS]``       the receive sweep of one port, at the tap step of
                                       ``--tap-step`` when given (section 9.2)
``soak FILE [options]``                a run with interval reads of the checkers and an audit at its
                                       end (section 12.1)
``inject FILE [--cases LIST]``         the injection campaign (section 12.2)
=====================================  ==================================================================

Register names are the block and its index, a dot and the register name: ``global``,
``mac0``, ``mac1``, ``pbuf``, ``ingress``, ``flowtable``, ``pool0`` to ``pool3``, ``rp0`` to
``rp3``, ``egress``, ``trace`` and ``xbar``. A dump prints one line a register with address,
name, value, difference and rate a second. A counter that fell is shown as cleared, and
one at 0xFFFF_FFFF as saturated.

10.2 Library
~~~~~~~~~~~~

Scripts import the modules below. Each failure is an exception: ``BridgeTimeout``,
``FramingError``, ``ConfigError`` or ``CheckFailed``.

==================  =====================================================================
Module              Contents
==================  =====================================================================
``transport``       ``SimTransport(host, port)``, ``FtdiTransport(device)`` with ``send``,
                    ``receive`` and ``close``, ``SimControl(host, port)`` with ``command``
``session``         ``Session(transport)``: ``start``, ``read``, ``write``, ``read_many``,
                    ``write_many``, ``cycles``, ``wait_until``, ``dwell``, ``close``, and a
                    callback for trace frames
``regmap``          generated, every register and field with its keys
``config``          ``load(path)``, ``Config.write(session)``, ``Config.verify(session)``
``counters``        ``dump(session)``, ``rates(first, second)``
``exclog``          ``drain(session)``, records with pool, number, flow, seq, tag, pass,
                    slot and ingress timestamp
``trace``           ``arm``, ``read``, ``decode``, ``compare``
``pcap``            ``read(path)``, ``write(path, frames)``
``bringup``         ``run(session, config, steps)``, ``sweep(session, port, source)``
==================  =====================================================================

-------------------------
11 Verification
-------------------------

The kit's own tests run in CI against the simulated board and are listed below. Each must
be seen to fail once on a bad input, as its entry says.

=====================  ==========================================================  ================================
Test                   Checks                                                      Fails on
=====================  ==========================================================  ================================
session after a cut    for a write cut at each n of 1 to 6 into every writable     no zero bytes sent before the
                       register of every window instance (both MACs, every pool    token
                       and reorder point) and a read cut at n 1 and 2, with
                       offload streaming: close, reconnect, session start, the
                       outcome of section 2.2, USB_BAD_OPCODE grown by 6 - m. A
                       cut TIMEOUT_LIMIT at n 3 to 5 with a hang rule and traffic
                       keeps every pool moving. A cut RX_DELAY fails a later
                       ``configure --verify`` of a file without ``rx_delay``.
                       MDIO_CTRL cut after a register-bus reset and after a cut
                       read writes only the guard value
register map           section 4.3 on a newly started board                        a changed reset value in the
                                                                                   source
generator              ``tools/regmap.py`` against ``doc/registers/*.rst``         a table row changed
device time            two cycle readings 2 s of wall time apart advance by the    a board that advances only
                       measured ratio, within a factor of two on the simulated     while bytes are pending
                       board, whose rate falls while the bridge is busy, and keep
                       a constant offset to the board's own count. A dwell of
                       76,800 cycles takes its device time with the board
                       stopped for 3 s inside it. The rates of ``dump`` equal the
                       offered line rate of both ports
configuration          a file written and read back, each refusal and range of     a rule out of range, an index
                       section 5.2, hang=1 with a limit of 0 refused, a verify     collision
                       while armed, and the time of writing and reading back
                       4,096 flow entries within the table of section 8
replay                 section 6.2, a file with FCS and link type 0x0000_0001      a frame without padding
                       read with ``--pcap-fcs``, and a file written by
                       ``pcap.write`` replayed through the board
time-out and repeat    a USB reset during pipelined reads and a trace readout,     a READ_DATA2 read repeated as a
                       each class of section 2.4, responses cut between CYCLE_LO   plain read
                       and CYCLE_HI, after the first record of a drain of four
                       records (the lost ones reported) and after an FT_COMMAND
                       cut at n = 2, and two restarts during one offload
receive sweep          section 9.2: frames at the reset value, both step readings  a pass rule of "no bad frames",
                       and every corner against the table, each edge of the run    a run judged without the added
                       within one tap of the table's, a link loss inside the       tap
                       burst of the center tap, a stray frame, the step found
                       from the edges, a short source, and budget-wide runs and
                       runs one tap shorter. CI runs one board (25 ps, early
                       corner) with the link loss and the short source, and a
                       stand-in eye for the rest. ``make host-sweep`` runs the
                       whole matrix
capture from a reset   section 7.1 through bring-up step 10 with the arm delayed   an arm before ``core_ready``
                       by 1 ms of device time after the core reset, the window
                       starting at the first frame with every sequence number
                       from 0, and a refusal when a frame arrives between the
                       reset and the arm
bring-up               every step of section 9.1 with a hang, an exception, a      step 9 without EXCEPTIONS
                       drop and the reserved verdict, and step 9 again with the
                       exception moved to another reorder point. Steps 1 to 7
                       and 9 run in CI, step 10 in the capture test, and in
                       place of step 8 only the entries that the file names are
                       written and read back. All ten steps with the whole
                       configuration take about 11 minutes and run outside CI
comparison             a simulation against itself (match), with one verdict       a lost event not marking the
                       changed (mismatch), with words removed and LOST_EVENTS      result incomplete. A window
                       set (exit 3, and exit 1 with an outcome also changed), a    taken as full on the done bit
                       capture with frames before the reset (no match), and two    alone: the lost skip and the
                       simulations with ``rx`` one frame time apart on a           absent key give a match
                       jittered rule (no mismatch). A skip lost after reorder
                       point 1 with the rest of its flow waiting, a key absent
                       from a short window with the done bit and from a full
                       one, and a key without egress behind finished keys of
                       its flow (exit 1), an absent key within and beyond the
                       losses (exit 3 and 1), the done bit on a short window
                       (exit 3)
soak audit             on a scripted checker block: balanced counts pass, each     a count read without COUNT_HIGH:
                       term A1 to A9 fails alone on its own planted imbalance      a balanced step of 2^32 in four
                       (exit 1), a tag never returned leaves the run unsettled,    counts must pass
                       a violation saves its record and window even when the
                       session is lost later, a core reset not requested leaves
                       its part incomplete (exit 3), one requested by
                       ``--core-reset`` gives two audited parts, a link flap is
                       listed, also one that ends between two reads, and the run
                       audited whole
injection campaign     on a scripted device: the 70 runs of the cases other than   an extra, a missing counter move
                       P4 to P6 match their predictions, an extra or missing       or a cleared record mark passing
                       counter move and a wrong record are deviations (exit 1),
                       an injection never taken has not run (exit 2)
soak on the board      ``test_board_soak``: a soak of looped captures with drops   an injection that the soak was
                       on both ports, a flow back out of its own port and a link   not told of, which must exit 1
                       flap (exit 0), one run each of F1, E1, D1 and P1, and a
                       soak with an unexpected injection
release soak           ``make host-soak``, outside CI: the soak of section 12.3    a wrong prediction of one case
                       of 1,000,000 clk_core cycles and the whole campaign, 76
                       runs, each on a simulated board of its own
=====================  ==========================================================  ================================

--------------------------
12 Soak and injection runs
--------------------------

A soak run pushes traffic through the device for as long as the engineer chooses and
leaves the counting to the checkers of the Specification, section 12, which watch every
frame at line rate. The host reads them at a fixed interval of device time, prints rates,
and audits the device once the traffic has stopped. An injection campaign plants one
error at a time in each checked store and predicts, for each, the counters, the outcome of
the frame and the response of the checkers. The host package holds both commands
(``soak`` and ``inject``) and decodes the checker events of section 7.2. Both run in CI
against scripted stand-ins of the checker block and, in short runs, on the simulated
board, which holds the whole checker block. The release run of section 12.3 takes a soak
of one million clk_core cycles and the whole campaign on the simulated board.

12.1 Soak
~~~~~~~~~

``soak FILE [options]`` writes the configuration FILE, checks that the device is at rest,
clears the checkers, starts the traffic and runs for a length of device time. Its options
are listed below, with defaults in parentheses.

====================  ==========================================================================
Option                Meaning
====================  ==========================================================================
``--length C``        device cycles of traffic (3,000,000,000, one minute, on the board and
                      2,000,000 on the simulated board)
``--interval C``      device cycles between interval reads (50,000,000 on the board and 100,000
                      on the simulated board), at least 100,000
``--bytes B``         frame size of the test frames, 64 to 1,518 (64)
``--pcap P0 P1``      replays the two pcap files in a loop in place of test frames
``--core-reset C``    requests a core reset itself C cycles into the run and audits each side of
                      it
``--flap P C``        on the simulated board, takes the link of port P down C cycles into the
                      run and up 1 ms later
``--out DIR``         folder for the saved files (``soak`` and the start cycle in hex)
====================  ==========================================================================

The run goes through the steps below. A step that cannot be carried out ends the command
with exit status 2 and names the step.

1. Session start and identification (section 9.1, step 1).
2. The configuration is written and read back as ``configure`` does (section 5.4).
3. The device must be at rest, as the Specification, section 12.8, defines the end of
   traffic, and PB_STATUS must show both devices in service. The host writes 0xF to
   CHECK_STATUS, 1 to CHECK_CLEAR.counts and 1 to STATUS.core_reset_seen, and then reads
   the start values: the conservation counts (all 0), CHECK_STATUS.counts_reset (0), the
   payload counters of both MACs and the ECC_UNFREED counters of the four reorder points.
4. The capture is set to fire on the first checker event. Trigger 2 matches code bits
   [71:68] against 0x8, which covers every violation and store error, TRIG_MODE is
   ``either`` when the file sets trigger 1 and ``2`` otherwise, EVENT_ENABLE gets bit 0
   in addition to the file's setting, and PRE_DEPTH and POST_DEPTH are 3,072 and 1,023
   unless the file sets them. The host arms the capture and reads TRACE_CTRL[0] back.
5. The traffic starts with the ``source`` command of the file on both ports, ``COMMAND
   frames P N B`` with N = C / (0.4 x (B + 20)) frames, which is line rate over the
   length, or ``COMMAND pcap P FILE`` in a loop for the length. The simulated board takes
   ``frames P N B`` and ``rx P FILE`` on its control port in the same way.
6. Interval reads follow every ``--interval`` cycles until the length has passed, and
   the source is then stopped.
7. The end-of-run wait and the audit follow, as below.

An interval read is one pipelined batch: CYCLE_LO and CYCLE_HI, STATUS, CHECK_STATUS,
the five violation counts, CHECK_TRACE_LOST, ORDER_UNCHECKED, OWNER_UNCHECKED,
TAGS_HELD, HANDLES_HELD, every conservation count followed by COUNT_HIGH, PAYLOAD_CHECKS,
PAYLOAD_MISMATCHES and PAYLOAD_STORE_ERRORS of both MACs, LINK_STATUS of both MACs,
TRACE_STATUS and RX_CLOCK_LOSSES of both MACs, which the list of flushes below needs. The
23 counts and their high halves take 46 of the 71 reads, about 43 us of bus time on the
board, so the interval of 100,000 cycles (2 ms) is the shortest allowed. After a session
restart a count whose COUNT_HIGH response was lost is read again with its COUNT_HIGH, as
CYCLE_LO is with CYCLE_HI (section 2.4).
A count is the low half with COUNT_HIGH above it, and the pair is one value because the
host is the only reader (Interface Specification, section 5). Each interval prints one
line with the device time in seconds and the rates below, each a difference over the
interval's cycle difference times 50 MHz (section 3.2).

==========================  ====================================================================
Column                      Rate or value
==========================  ====================================================================
``taken0``, ``taken1``      FRAMES_TAKEN0 and FRAMES_TAKEN1, frames a second
``issued``                  DESCRIPTORS_ISSUED
``released``                RP3_RELEASES, with RELEASED_SKIPS as ``skips``
``sent0``, ``sent1``        FRAMES_SENT0 and FRAMES_SENT1
``dropped``                 sum of NO_FLOW_DROPSp, ERROR_DROPSp and ABORT_DROPSp
``lost``                    FLUSH_LOSSES0 + FLUSH_LOSSES1 since the start, a number
``checked0``, ``checked1``  PAYLOAD_CHECKS of each MAC, shown as saturated once it reads
                            0xFFFF_FFFF
``unordered``               UNORDERED_RELEASES + EXEMPT_RELEASES
``tags``, ``handles``       TAGS_HELD and HANDLES_HELD, values
``violations``              sum of the five violation counts since the start, a number, with
                            ``!`` when CHECK_STATUS is not 0
==========================  ====================================================================

The end of the run follows the Specification, section 12.8. The host waits until the
traffic has stopped as defined there, with two readings of every count at least 10,000
cycles apart, and gives up after 5,000,000 cycles, which fails the audit as not settled. It
then reads the terms of A1 to A9 and prints each equation with both sides and ``ok`` or
``FAIL``, followed by ORDER_UNCHECKED, OWNER_UNCHECKED, CHECK_TRACE_LOST, FLUSH_LOSSES0,
FLUSH_LOSSES1, UNORDERED_RELEASES and EXEMPT_RELEASES, which enter no equation. A9 takes
PAYLOAD_STORE_ERRORS against the start values of step 3.

A core reset splits the run, because it clears the counts and discards the packets in
flight. The host sees one at an interval read as STATUS.core_reset_seen or
CHECK_STATUS.counts_reset set, or as a count lower than at the read before. The part of
the run before it cannot be audited and is reported incomplete. The part after it is
audited at the end from the counts as the reset left them, and the host writes 1 to
STATUS.core_reset_seen so that a second reset is seen too. CHECK_STATUS.counts_reset
stays set, because only CHECK_CLEAR clears it and a clear with the traffic running would
break the equations (Interface Specification, section 5). With ``--core-reset C`` the host
itself stops the source at C, waits for the traffic to stop, audits the first part, writes
RESET_REQ bit 0, waits for ``core_ready``, takes the start values of step 3 again without
the clears, and restarts the source for the rest of the length, so that both parts are
audited. A flush of an RX FIFO, by a link loss, a stopped receive clock or an RX reset,
does not split the run, because every count starts where the ingress takes a frame. The
host lists each interval in which FLUSH_LOSSESp or RX_CLOCK_LOSSES of the MAC moved or the
link of a port went down, and the run is audited whole. A link that the host took down
with ``--flap`` is listed for the interval in which it went down, also when it is up again
at the next read, while a link loss of the partner's making is seen only if it lasts
over a read.

The exit status is given below. A status of 1 wins over 3.

======  ========================================================================================
Status  Meaning
======  ========================================================================================
0       every audited part passes, no checker event was seen and the run is complete
1       a violation (CHECK_STATUS not 0 at any read), a failed or unsettled audit term, or a
        store error
2       the run could not start or go on: a refused configuration, a device not at rest or not
        in service at step 3, no ``source`` line on the board, a lost session
3       a core reset that the host did not request left a part of the run unaudited, and nothing
        failed
======  ========================================================================================

The host saves the files below in the ``--out`` folder. A violation or store error saves
them when the interval read first sees it, and again at the end of the run, so the first
records are kept even if the session is lost later.

==================  ============================================================================
File                Content
==================  ============================================================================
``intervals.txt``   the interval lines as printed, with the raw counts of each read
``records.txt``     CHECK_STATUS, the five violation counts, and for each checker whose bit is
                    set its RECORD registers decoded (code and event name, port, tag or handle,
                    flow, sequence number, expected sequence number, mark) with the device time
                    in cycles and seconds from the start of the run, followed by INJECT of the
                    packet-buffer window
``trace.txt``       the capture window decoded as in section 7.2, read once TRACE_STATUS shows
                    done, as in section 7.1, with TRIGGER_INDEX at the first checker event. The
                    capture is not armed again, so the window is the one around the first event.
                    Its ``# config`` line gives the SHA-256 of the configuration file alone, as
                    ``trace arm`` does
``audit.txt``       each audited part with its equations, the values read and the reported
                    counts, and ``incomplete`` for a part that could not be audited
==================  ============================================================================

12.2 Injection campaign
~~~~~~~~~~~~~~~~~~~~~~~

``inject FILE [--cases LIST] [--out DIR]`` runs the cases of the table below in order, or
those that LIST names (``F1,E2`` for example), and exits with 0 when every case matches
its prediction, 1 when any reading differs, 2 when a case could not run and 3 is not used. A
reading that differs wins over a case that did not run.
FILE gives the ``phy``, ``mac`` and ``source`` lines. The campaign writes its own flow
entries and rules: the test frames of port d (``frames d N 64`` on the simulated board,
the lab source on a board) belong to one flow F_d, with its entry and pool rules set as
each case needs, and egress port q = d unless the case says otherwise. Every case begins
and ends with the device at rest (Specification, section 12.8). It reads every counter of
the register map and the conservation counts before the case, makes its writes, sends its
frames one at a time, each after the one before has left, and reads them all again. Each
named counter must change by exactly the amount given and every other counter must not
move, apart from those that move by themselves (CYCLE_LO, REFRESHES, USB_BAD_OPCODE) and
the path counts below. At the end of each case the audit of the Specification, section
12.8, must pass with the ECC_UNFREED terms as they stand, and CHECK_STATUS must read 0
unless the case predicts a violation, which the case then clears.

The path counts of one frame of F_d that is sent are those that a frame passing every
pass moves by one: RX_FRAMES of MAC d, FRAMES, ISSUED, DISPATCHED and RETURNED of pools 0
to 3, ARRIVALS and RELEASES of reorder points 0 to 3, the crossbar counts of its passes,
WRITES and READS of device d, QUEUEDq and SENTq of the egress, TX_FRAMES and
PAYLOAD_CHECKS of MAC q, TAG_RELEASES of the flow table, and FRAMES_TAKENd,
DESCRIPTORS_ISSUED, RP3_RELEASES, PACKETS_QUEUEDq and FRAMES_SENTq of ``sfc_check``.
TAG_RELEASES counts the tag that the egress returns for every issued packet, skips
included, and WRITES of device d counts every frame that the ingress writes, so both
belong to a frame that is dropped as well (the no-flow frame of F2 moves WRITES). The table below names what a case
adds to or takes from them. A reorder point r that the case names is each of 0 to 3 in
turn (0 to 2 in E2), and a device d each of 0 and 1. A row of the E and D cases stands
for a run at every reorder point with each device, eight runs (six for E2 and two for
E3), and every other row for two, 76 runs in all.

The ECC cases plant errors through FT_ECC_INJECT and ECC_INJECT (Interface
Specification, sections 4.5 and 4.7), which flip data bits [7:0] after the check bits
are formed. One mask bit gives a single-bit error and two (0x03) a double-bit error. The
payload cases use INJECT with bit 0 of INJECT_MASK_LO, DQ line 0 of column 0, or for
TARGET 1 a bit of the kept FCS (Specification, section 12.7). The F2, E2, E3 and D4
cases leave state that only a core reset clears (an ``unordered`` entry, a flow poisoned
at reorder point r, an exempt flow, an unfreed buffer), so the campaign requests a core
reset after each of them, audits before it and checks STATUS.core_ready and the bring-up
values of FREE_COUNTd, TAG_FREE and HANDLES_HELD after it. A poison at any reorder point
lasts until the reset sweep (Specification, section 4.9), so without the reset after E2
every later frame of F_d would count in UNORDERED of that point.

+------+------------------------+------------------------------------+--------------------+------------------------+
| Case | Target and kind        | Frames and predicted counters      | Outcome            | Checker response       |
+======+========================+====================================+====================+========================+
| F1   | flow table, single.    | one frame: path counts, FT         | sent intact        | none                   |
|      | FT_ECC_INJECT 0x01,    | ECC_CORRECTED +1                   |                    |                        |
|      | then a write command   |                                    |                    |                        |
|      | of F_d's entry         |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| F2   | flow table, double.    | one frame: RX_FRAMES, FRAMES and   | first frame        | no violation. The tag  |
|      | FT_ECC_INJECT 0x03,    | FRAMES_TAKENd +1, FT ECC_DOUBLE    | dropped as no      | taken and returned by  |
|      | then a write command   | +1, ECC_DOUBLE_FLOW = F_d with bit | flow, the next two | the no-flow drop       |
|      | of F_d's entry         | 31 set, NO_FLOW_DROPSd of the flow | sent unordered     | leaves the tag map as  |
|      |                        | table and of sfc_check +1. Then    |                    | it was                 |
|      |                        | the entry is written again, a read |                    |                        |
|      |                        | command shows FT_FLAGS[0] set, and |                    |                        |
|      |                        | two frames: path counts x 2,       |                    |                        |
|      |                        | UNORDERED of reorder points 0 to 3 |                    |                        |
|      |                        | +2 each, UNORDERED_RELEASES +2     |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| E1   | expected table of      | two frames: path counts x 2,       | both sent in order | none                   |
|      | reorder point r,       | ECC_CORRECTED of r +1              |                    |                        |
|      | single. ECC_INJECT of  |                                    |                    |                        |
|      | r: mask 0x01,          |                                    |                    |                        |
|      | expected, flow F_d     |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| E2   | expected table of      | three frames: path counts x 3,     | the second frame   | none. The egress sees  |
|      | reorder point r < 3,   | ECC_DOUBLE and SEQ_LOST of r +1,   | poisons F_d at r,  | the flow ordered       |
|      | double. Mask 0x03,     | UNORDERED of r +2                  | all three sent in  |                        |
|      | expected, flow F_d     |                                    | order, because the |                        |
|      |                        |                                    | next point orders  |                        |
|      |                        |                                    | them again         |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| E3   | expected table of      | three frames: path counts x 3,     | F_d poisoned at    | no violation.          |
|      | reorder point 3,       | ECC_DOUBLE and SEQ_LOST of reorder | reorder point 3    | ``obs_poison_valid``   |
|      | double, as E2          | point 3 +1, UNORDERED of reorder   | and exempt until   | sets the exempt bits   |
|      |                        | point 3 +2, EXEMPT_RELEASES +2     | the core reset,    | of F_d                 |
|      |                        |                                    | frames sent        |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| D1   | descriptor store of r, | one frame: path counts,            | sent intact        | none                   |
|      | word 0, single. Mask   | ECC_CORRECTED of r +1              |                    |                        |
|      | 0x01, word0, flow F_d  |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| D2   | descriptor store of r, | as D1                              | sent intact        | none                   |
|      | word 1, single. Mask   |                                    |                    |                        |
|      | 0x01, word1            |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| D3   | descriptor store of r, | one frame: counts up to reorder    | released as a skip | none. The handle is    |
|      | word 1, double. Mask   | point r, ECC_DOUBLE and ECC_DROPS  | at r, its buffer   | freed once, and the    |
|      | 0x03, word1            | of r +1, ARRIVALS and RELEASES of  | freed there        | skip is in order at    |
|      |                        | the later points, the crossbar     |                    | the egress             |
|      |                        | counts of the direct path, SKIPS   |                    |                        |
|      |                        | of the egress, RP3_RELEASES and    |                    |                        |
|      |                        | RELEASED_SKIPS +1. No later pool   |                    |                        |
|      |                        | counts, QUEUEDq, SENTq, TX_FRAMES  |                    |                        |
|      |                        | or READS of device d               |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| D4   | descriptor store of r, | as D3, and ECC_UNFREEDd of r +1.   | released as a      | none. A5 and A6 hold   |
|      | word 0, double. Mask   | FREE_COUNTd reads 2,046 and        | skip, its buffer   | with the ECC_UNFREED   |
|      | 0x03, word0            | HANDLES_HELD.DEVICEd 2             | kept until the     | term                   |
|      |                        |                                    | core reset         |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| D5   | descriptor store of r, | as D3. DROPS of r does not move,   | dropped once, its  | none                   |
|      | word 1, double, on a   | because a release counts in one of | buffer freed once  |                        |
|      | frame that pool r      | DROPS and ECC_DROPS                |                    |                        |
|      | drops (rule verdict    |                                    |                    |                        |
|      | drop)                  |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P1   | packet buffer, device  | one frame: path counts,            | sent with bit 0    | PAYLOAD_VIOLATIONSq    |
|      | d, TARGET 0, sent      | PAYLOAD_MISMATCHES of MAC q +1.    | flipped and its    | +1,                    |
|      |                        | INJECT reads ARMED 0, DONE 1 and   | FCS inverted. The  | CHECK_STATUS.payload,  |
|      |                        | HANDLE h in device d               | simulated board's  | PAYLOAD_RECORD0 with   |
|      |                        |                                    | egress capture     | ID h, port q, mark 1   |
|      |                        |                                    | holds it so        | and code 0x80+q, event |
|      |                        |                                    |                    | 0x80+q                 |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P2   | as P1, F_d not valid   | one frame: RX_FRAMES, FRAMES,      | dropped at the     | none                   |
|      |                        | FRAMES_TAKENd and NO_FLOW_DROPSd   | flow table, no     |                        |
|      |                        | of the flow table and sfc_check    | egress frame       |                        |
|      |                        | +1, WRITES of device d +1. INJECT  |                    |                        |
|      |                        | as P1                              |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P3   | as P1, pool 0 drops    | one frame: counts up to reorder    | dropped, no egress | none                   |
|      | F_d                    | point 0, DROPS of reorder point 0  | frame              |                        |
|      |                        | +1, later ARRIVALS and RELEASES,   |                    |                        |
|      |                        | SKIPS, RP3_RELEASES and            |                    |                        |
|      |                        | RELEASED_SKIPS +1. INJECT as P1    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P4   | as P1, armed with no   | INJECT reads ARMED 0, DONE 0 and   | disarmed by the    | none                   |
|      | traffic, then a reset  | HANDLE 0 after the reset,          | reset, frame sent  |                        |
|      | of clk_sys through     | SDRAM_RESETS +1, READ_DELAYd shows | intact             |                        |
|      | RESET_REQ, then one    | a found window. The frame: path    |                    |                        |
|      | frame                  | counts                             |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P5   | as P1 across a reset   | the hit frame, and every frame     | dropped at TX FIFO | none                   |
|      | of clk_sys. The        | read after the reset, counts in    | q as a read error, |                        |
|      | partner of port q      | egress READ_ERRORS,                | never compared     |                        |
|      | sends a PAUSE of       | READ_ERROR_FRAMESq and             |                    |                        |
|      | 0xFFFF quanta, four    | TX_ERROR_DROPS of MAC q.           |                    |                        |
|      | frames of 1,518 bytes  | PAYLOAD_CHECKS and                 |                    |                        |
|      | fill TX FIFO q, and    | PAYLOAD_MISMATCHES of MAC q do not |                    |                        |
|      | the hit frame follows. | move for it. INJECT reads DONE 1   |                    |                        |
|      | Once QUEUEDq of the    | and HANDLE h                       |                    |                        |
|      | egress has grown by    |                                    |                    |                        |
|      | five, the hit frame    |                                    |                    |                        |
|      | waits in the egress    |                                    |                    |                        |
|      | queue (QUEUE_DEPTHq    |                                    |                    |                        |
|      | above 0), and          |                                    |                    |                        |
|      | RESET_REQ then resets  |                                    |                    |                        |
|      | clk_sys                |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P6   | as P1, armed with no   | INJECT and both masks read 0 after | nothing hit        | none. The audit is     |
|      | traffic, then a core   | the reset                          |                    | taken before and after |
|      | reset                  |                                    |                    | the reset              |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P7   | as P1 with TARGET 1    | path counts, PAYLOAD_STORE_ERRORS  | sent intact with   | event 0x88+q with h,   |
|      | and a kept-FCS bit     | of MAC q +1 and PAYLOAD_CHECKS of  | its computed FCS,  | no violation. The case |
|      | (INJECT_MASK_LO bit 0) | MAC q not moved                    | not compared       | takes A9 against its   |
|      |                        |                                    |                    | predicted +1           |
+------+------------------------+------------------------------------+--------------------+------------------------+
| P8   | as P7 with the FCS bit | as P1                              | sent intact with   | as P1                  |
|      | and the parity bit of  |                                    | its FCS inverted   |                        |
|      | its byte               |                                    |                    |                        |
|      | (INJECT_MASK_HI bit 0  |                                    |                    |                        |
|      | as well)               |                                    |                    |                        |
+------+------------------------+------------------------------------+--------------------+------------------------+

A case whose frames do not arrive, whose INJECT still reads ARMED 1 after the traffic has
stopped, or whose ECC_INJECT or FT_ECC_INJECT still holds its mask has not run and gives
exit status 2. The cases with a sent frame need the link of port q up, because a packet
for a down port is freed unread and would look like P3. In P5 the frames that had
reached TX FIFO q before the reset count as sent in FRAMES_SENTq and leave no TX_FRAMES,
so the case predicts TX_FRAMES and FRAMES_SENTq of port q from the egress counters
rather than as fixed numbers. Its reset waits for QUEUEDq to grow by all five frames,
because the four frames ahead already hold QUEUE_DEPTHq above 0, and a reset taken then
cuts the hit frame as it arrives, which is never written and leaves WRITES of device d one
short.

The campaign writes ``inject.txt`` in the ``--out`` folder with every case, the readings
before and after, the differences and the prediction, and saves the checker records and
the capture window of each case that predicts a checker event, as ``soak`` does. A
campaign has no run start, so the time of a record is given in device cycles only.

12.3 Release run
~~~~~~~~~~~~~~~~

``make host-soak`` builds the simulated board and runs ``tests/host/host_soak.py``, which
starts a board for the soak and, once that board has stopped, a new one for the campaign,
and writes every file under ``build/host-soak``. Both commands are run through the command
line with ``tests/cases/host_soak.cfg``, whose flows carry a drop on each port (drop0 by
pool 1, drop1 by pool 2) and a flow that leaves on its own ingress port (own1). The
captures are generated into the output folder from the flows of that file. Each holds 180
frames of its port, its two flows and a frame of no flow in turn, at sizes of 64, 128,
256, 512, 1,024 and 1,518 bytes, spaced for 80 percent of line rate, so one file lasts
about 1 ms and is queued again whenever its port runs dry. The soak options are given
below.

=================  ==============================================================
Option             Value
=================  ==============================================================
``--length``       1,000,000 cycles
``--interval``     100,000 cycles
``--pcap``         the two generated captures
``--flap``         port 1 at 400,000 cycles, up again 1 ms later
=================  ==============================================================

The target fails unless the soak exits with status 0 and its audit shows no-flow drops of
both ports, released skips, frames sent on port 1 and an interval that lists port 1 down,
the egress capture of port 1 holds frames of own1, the campaign exits with status 0, and
all 76 runs of section 12.2 are reported, each matching its prediction. Either part runs
whatever the other gave. ``HOST_SOAK_PORT=N`` sets the data port of both boards, which
otherwise take a free pair of ports. The results of the run on commit f804650 are
listed below.

==============================  ===============================================================
Item                            Result
==============================  ===============================================================
Soak traffic                    1,000,400 clk_core cycles, 10 interval reads, exit status 0
Frames taken                    2,520 on port 0 and 2,340 on port 1
Drops                           840 and 780 no-flow, 1,652 released skips, 1 error drop on
                                port 1 at the link flap
Frames sent                     1,587 on port 1, of which 779 of own1
Audit                           15 of 15 terms ok, every reported count 0
Campaign                        76 runs, 76 match, exit status 0
Wall time                       28.5 minutes: board build 1.0, soak 6.9, campaign 20.5
==============================  ===============================================================

Three runs of the soak on the same inputs gave the same counts at the end of the run.
The deviations that the first runs found, and their fixes, are kept in the run record
Release Soak and Injection Campaign on the Simulated Board.
