=====================================================
Service-Chaining Sequencer Prototype Verification
=====================================================

The top-level testbench runs ``sfc_top`` in Verilator and reaches it only through its
pins. Models of the two RGMII PHYs, the two SDRAM devices, the USB FIFO and the PHY
management interface surround the design, and a reference model predicts, for every
frame that enters, whether it must leave, on which port, with which bytes and in which
order, and what every counter reads at the end. The same C++ bench is linked with each
cell view of the design, and the cycle trace of ``sfc_core`` from the two builds must
be identical. Unit testbenches under ``tests/unit`` check each RTL unit in both cell
views, and the flow scripts on small blocks.

-----------
1 Testbench
-----------

1.1 Structure
=============

The parts of the bench are listed below. All of them live in ``tb/``.

============================  ==================================================================
Part                          Function
============================  ==================================================================
``sfc_tb.cpp``                event loop, register sequence, timed events, ECC plants,
                              end checks
``harness.cpp``               pin glue and the step of every model, shared with the simulated
                              board
``rgmii_phy.cpp``             RGMII-ID PHY and link partner of one port
``sdram_model.cpp``           8M x 32 SDR SDRAM with its own timing checks
``usb_host.cpp``              host side of the 245 synchronous FIFO and the command framing
``mdio_phy.h``                clause 22 management slave of the PHY, with a log of the frames
                              it takes
``refmodel.cpp``              reference model, frame generator and egress scoreboard
``scenario.cpp``              scenario-file parser
``frame.cpp``                 frame builder, FCS, flow key and index
``regmap.h``                  register addresses and the counters read at the end
``top_reset_monitor.sv``      ports against the raw reset behind them, and the transfers around
                              each domain reset release (section 1.5)
``reset_sync_monitor.sv``     domain resets asserted only at an edge of their own clock
``rate_monitor.sv``           slot services of every pool and stores of every reorder point
``loss_monitor.sv``           instants of ``port_up`` changes, port-down drops and domain
                              reset edges
``trace_ctrl_monitor.sv``     instants at which the trace unit takes TRACE_CTRL writes
``flush_hold_monitor.sv``     ingress output register at each RX flush, and every payload
                              compare of the TX MACs (section 1.5)
``netlist_cells.v``           models of the ECP5 logic cells for the netlist build
``selftest/selftest.cpp``     checks of the models against each other, without the design
``stub/sfc_top.sv``           loopback stand-in used to bring the bench up, not part of the design
============================  ==================================================================

Time is kept in picoseconds, the precision of the ECP5 primitive models. The bench drives
``osc_clk`` at 25 MHz, and the system PLL model of ``sim/ecp5`` derives the core and
system clocks from it in both builds. Each step of the loop advances to the earliest
pending event of any model or of the design's own delayed processes, lets every model act
on the outputs the design held before that instant, drives the new inputs and evaluates.
Models that watch a clock the design drives (TXC, the SDRAM clock, MDC) sample after the
evaluation in which the edge appears. Every input is then driven again, because the
SDRAM data, MDIO and USB data lines depend on the design's own output enables, and the
step evaluates a second time only when an input moved. The build defines ``SFC_ASSERT``, so the
assertions of the RTL stop a run as well. Among them, ``sfc_core`` requires in every
clk_core cycle with ``rst_core_n`` high that the ready copy of each ingress equals
``core_ready`` (Specification, section 11.2), and that check fired at 314.66 us of
``ci_reset_sys`` with the ``sys_closing`` term left out of the copy.

1.2 RGMII PHY and link partner
==============================

The receive side sends preamble, SFD, frame and FCS with a gap of 12 bytes, and the
in-band status (link, 1000 Mb/s, full duplex) between frames. Data changes at the ideal
clock edge and RXC follows 2 ns later, as a PHY in RGMII-ID mode delivers it. The clock
runs at 125 MHz with an offset that moves linearly between two values over the traffic
window, so a case can drift from -100 ppm to +100 ppm. The partner can send a bad FCS,
a runt, a giant, RX_ER inside a frame, PAUSE frames, and can lose link or its receive
clock in the middle of a frame. A partner that loses link forgets the pause it held. It
can also hold its frames back and then start one on the rising RXC edge after a call from
the bench, which the RX reset probe of section 2.8 uses.

The transmit side decodes TXC, TXD and TX_CTL and fails the run on the conditions
below.

======================================  ==============================================================
Check                                   Rule
======================================  ==============================================================
Setup and hold at the PHY (assumed)     TXD and TX_CTL stable 1.0 ns before and after each TXC edge
TXC period inside a frame               7.9 to 8.1 ns
Preamble                                seven bytes of 0x55, then 0xD5
FCS and length                          correct FCS, 64 to 1,518 bytes, TX_EN never held for more
                                        than 3,000 bytes
Gap                                     at least 12 byte times between frames
TX_ER                                   never asserted, no carrier extension
PAUSE frames from the design            zero padding, quanta 0xFFFF or 0, source a committed station
                                        address
Partner's PAUSE                         no data frame starts later than 1,024 bit times after
                                        the end of a PAUSE frame sent by the partner and before
                                        its quanta expire
======================================  ==============================================================

A core or clk_sys reset may cut the frame being sent, so a frame with a bad preamble, a bad
FCS or TX_ER that ends within 30 us of a reset event is kept and judged at the end of the
run. Each such reset excuses at most one of them on each port, and only a frame that was
on the wire when the reset asserted, that is one that started on the pins before the
assertion and ended after it. The loss monitor samples the reset at the falling edge of
clk_core, so a core reset is taken to assert half a core cycle before the sample. A
clk_sys reset is taken at the sample, which can be up to one core cycle late, but no frame
can start after it because the TX MAC is in reset. No start is allowed after the
assertion, because the TX MAC starts no data frame once the core warning has reached it
(Specification, section 2.2). Any other bad frame fails the run, and the run reports how
many were excused on each port.

The partner honours a PAUSE frame from the design for quanta x 512 bit times, unless the
case turns that off.

The bench follows the MAC_ADDR_HI and MAC_ADDR_LO writes of a case. A PAUSE frame that
starts after a MAC_ADDR_LO write has been sent may carry the address that the write
commits, and the address committed before it stays allowed until 25 us after the write
is answered (Interface Specification, section 5). A MAC_ADDR_HI write alone changes
neither. The answer follows the bus write by less than 1 us, so the check is that much
looser than the specification.

1.3 SDRAM devices
=================

Each device is the assumed 8M x 32 SDR SDRAM of the Specification, section 5.3, with four
banks, CAS latency 3 and the burst length and type of its mode register. It checks the
figures below at every command and fails the run on a violation. The figures marked (A)
are assumed for a device of the 166 MHz grade and are not given by the Specification.

===================================  ==============================================================
Rule                                 Figure
===================================  ==============================================================
tRCD, tRP, tRAS, tRC, tWR, tRFC      18, 18, 42, 60, 12 and 60 ns
tMRD                                 2 clocks
tRRD (A)                             12 ns
tRAS maximum (A)                     100 us
Refresh                              at most eight intervals of 7.8125 us postponed
Power-up                             no command other than NOP for 100 us after the first clock
Initialization                       PRECHARGE ALL, two AUTO REFRESH and MODE REGISTER SET
                                     before the first ACTIVE
Command and address setup, hold (A)  1.5 ns and 0.8 ns at the SDRAM clock
Write data                           every unmasked byte driven at its edge, same setup and hold
Bus contention                       the design never drives DQ while the device does
Bank state                           ACTIVE to an idle bank, READ and WRITE to an open row,
                                     REFRESH and MODE REGISTER SET with all banks idle
===================================  ==============================================================

The simulation has no delay in the I/O cells, the DELAYF or the board, so the device adds
them to the read data it returns. Read data is valid at the design's capture registers
only between the latest settle time and the earliest change time of the Specification,
section 10.4, with the 99 taps of the DELAYF load value, which come to 14.98 ns and
16.94 ns after the SDRAM clock edge that follows the edge of the data. The DELAYF model
of ``sim/ecp5`` counts taps but adds no delay, so every tap of the read-delay sweep
passes and each device is set to tap 63 (``ci_read_delay``). Outside that window, and on bytes masked by
DQM, the device returns a value that changes at every step, so data captured at the wrong
edge corrupts the frame and the scoreboard reports it. A clk_sys reset may stop refresh.
During such a reset the device accepts the lapse, forgets its contents and expects a new
initialization.

1.4 USB FIFO and register access
================================

The host side of the FT232H-style FIFO drives ``usb_clk`` at 60 MHz and changes RXF#,
TXE# and data 7.15 ns after each rising edge, the worst case of the assumed figures. It
fails the run when RD# is low without OE# low on the edge before, when WR# and OE# are
low together, when WR# is low with the data bus not driven, and on bus contention.
Commands and responses follow the Interface Specification, section 2. Every response
must match the oldest command outstanding in kind and address, and trace frames are
decoded and checked for a known unit, a known event group and a timestamp that goes back
by no more than 64 cycles. A case can hold TXE# high for a while to throttle the
design's sends.

A case can also stop ``usb_clk`` (``usb_stop``). The model takes the stop as a reset of the
FIFO chip. The clock stops low at the falling edge after the edge at which the aim is met,
both buffers are emptied, and RXF# and TXE# stay high until the first rising edge after
the clock starts again has passed, so no byte moves at that edge. The host drops its
outstanding commands and any frame half received at the stop. From the second edge after
the restart, for 1,000 edges, RD#, WR# and OE# must be high, because the bridge is then in
its domain reset.

Register accesses run as a sequence: writes, reads with a check, polls with a time-out,
waits, and steps that start traffic or record a table change. Up to eight commands are
in flight, and polls wait for the ones before. While a case asks for background reads,
the idle sequence reads a fixed list of counters and fails the run if one goes back
within one reset epoch of its window (section 2.1). MDIO accesses go through MDIO_CTRL and MDIO_DATA of a MAC
window to the clause 22 slave of the PHY model, which answers at any PHY address, returns
BMSR with the link state, and keeps what is written.

The slave counts bits at the rising edges of MDC, however long MDC pauses between them. It
stays idle until it has seen at least 32 ones and a 0, and then takes the second ST bit,
OP, PHYAD, REGAD, the turnaround and 16 data bits. A second ST bit of 0 returns it to idle,
and once it has taken a start it counts on to the end of the frame, whatever OP holds. It
logs every frame it completes with its OP, PHY address, register and the value written or
driven. At the end of every case the log of each PHY must equal the accesses that the case
issued to it, in order, a read with the value that the case expects.

The host notes the usb_clk edge at which the header byte of each trace frame is taken, so
the start of every trace frame is known against the instants of register writes.

1.5 Monitors
============

``tests/top/gen_core_monitor.py`` copies the port list of ``sfc_core`` into a monitor
that is bound into every instance of ``sfc_core``. At each falling edge of clk_core it
hashes every port except the packet-buffer group (``pb_*``), the clocks and
``rb_enable``, which differs between the views by definition, and writes one line per
cycle. The runner compares the files of the two builds line for line, and any difference
fails the case. ``+core_trace_hex`` adds the sampled vector to each line, with a layout
line per port at the top, and ``tests/top/trace_diff.py`` then names the ports that
differ in the first differing cycles.

``tb/top_reset_monitor.sv`` holds the monitors of the resets, listed below. Each reports
through DPI, and a fault it reports fails the run.

============================  ==================  =================================================
Monitor                       Bound into          What it checks or reports
============================  ==================  =================================================
``top_reset_monitor``         ``sfc_top``         bus cycles from each domain reset release to the
                                                  first request on the bus master port
``flowtable_access_monitor``  ``sfc_flowtable``   every access that the unit's register port sees,
                                                  with the bus cycle in which its valid rose, and
                                                  each release of the unit's reset (section 2.7)
``tx_ready_monitor``          ``sfc_top``         ``tx_ready`` and TX FIFO writes against
                                                  ``pb_ready``, the edges of Specification, section
                                                  5.3, after every release of ``rst_sys_n``, and a
                                                  word taken in the first cycle of ``tx_ready``
                                                  after a clk_sys reset alone
``port_reset_monitor``        ``sfc_top``         every port against the raw reset of the domain
                                                  behind it, and the lengths of the warning phases
``rx_release_monitor``        ``mac_port``        each release of ``rst_rx_n`` at once, then the
                                                  rxc edge of the first ``gmii_rx_dv`` and the
                                                  receive counters of the first frame
``usb_release_monitor``       ``usb_bridge``      the usb_clk edge and value of the first byte that
                                                  the bridge queues after each release of
                                                  ``rst_usb_n``
``global_access_monitor``     ``sfc_global``      the bus cycle of the first access that the global
                                                  registers see after each release of ``rst_rb_n``
``pb_first_cycle_monitor``    ``sfc_top``         transfers presented and taken in the first cycle
                                                  of ``pb_ready`` after a clk_sys reset alone,
                                                  reported through DPI with the clk_core edge of
                                                  that cycle, and the answers of those taken
============================  ==================  =================================================

``tb/rb_master_probe.sv`` is bound into ``sfc_top`` as well. When a case arms it, it
takes the register-bus master port from the USB bridge for one access around a
register-bus reset, with ``force`` on the port signals, and presents the access in the
first bus cycle after the release or from the assertion of the reset on. It reports the
bus cycle of the answer, the read data and any answer given while the bus was in reset.
The forces are applied 1 ns after a falling edge of clk_core, clear of every clock edge of
the bus and of the trace sample, so that both cell views see them in the same cycle.
Neither the probe nor the monitors are built into the netlist view.

A reset case reads a register of the unit behind the reset back to back across the
release, and fails unless a read met the first bus cycle after a core, clk_sys or RX
reset at the bus master, or the second after a register-bus reset. A USB reset restarts
the bridge itself, and that case only reports the delay. Note that these reads are held
across the release in most cases, and ``rb_target`` ignores such a read by design, so
they show only that the fabric serves the bus again. The transfers aimed at the first
cycle of each port, checked at the port itself, are those of section 2.8.

``port_reset_monitor`` samples each port at the rising edges of its own clock, as the
port's flops see it, against the raw domain reset rather than against a synchronized copy
such as ``pb_ready``. The ports and the resets they are held against are ``pb_ready``,
``tx_ready``, ``pb_wr``, ``pb_rd_req`` and the pushes into the TX and packet-buffer FIFOs
against ``rst_sys_n``, the write port of each RX FIFO (at rxc) and of each of the four
packet-buffer read-data FIFOs (at clk_sys) against ``rst_core_n``, and the trace stream
against ``rst_usb_n``. The received PAUSE of each MAC is held against ``rst_sys_n`` at
clk_sys. Its handshake has no ready, so a cycle is sampled only while a request waits or
the TX MAC takes the hold, and the take is the transfer. A ready or a transfer in a
sampled cycle of the reset is a fault.
It also requires ``rst_core_n`` to assert exactly 3 clk_core edges after ``core_closing``
rises and ``rst_sys_n`` at the 7th clk_sys edge after ``sys_closing`` (Specification,
section 2.2). At the end of a run the bench fails a case whose requested core, clk_sys or
USB reset, or whose usb_clk stop, was never sampled by the monitor on every port behind it, and a case that aims a
PAUSE into a clk_sys reset (``pause_port``) if no request waited at that port during the
reset.

``tb/rate_monitor.sv`` holds two monitors. The first is bound into every pool and
reports each slot service through DPI with its length in core cycles, from the cycle in
which the slot takes the queue head to the cycle of its return pick, both counted,
because a slot freed by a pick can take again in the next cycle. It also reports the
instant of every forced skip, the cycle in which TIMEOUTS counts. The second is bound into
every reorder point and reports each stored arrival with the number of descriptors then
stored. Section 2.5 uses both.

``tb/trace_ctrl_monitor.sv`` is bound into ``sfc_trace`` and reports every TRACE_CTRL
write in the clk_core cycle in which the unit's register port presents it, with the
written value. The write acts at the rising edge that ends that cycle. The monitor samples
at the falling edge half a cycle earlier, so the bench adds 10 ns to the instant.

``tb/reset_sync_monitor.sv`` is bound into every domain reset generator
(``sfc_reset_domain``) and stops the run when a domain reset falls away from an edge of
its own clock while neither power-on nor a stopped clock is the cause. The simulation has
no delays, so it cannot show a flop or an SRAM input caught in mid-cycle, but it does show
a reset that leaves the clock edge.

``tb/loss_monitor.sv`` is bound into ``sfc_top`` and reports, at each falling edge of
clk_core, every change of ``port_up``, every port-down drop of a reorder point (with the
egress port of the descriptor), every port-down free of the egress and every edge of a
domain reset. The bench takes the instants of core and clk_sys resets from it, and
section 2.3 gives the checks on the port state. A case with a reset, a link loss or a
clock loss fails when the monitor reported nothing during traffic, which is the case in
the netlist build that leaves the monitors out.

``tb/payload_monitor.sv`` is bound into ``sfc_top`` on the wires that ``sfc_check``
takes, and reports each payload mismatch and each kept-FCS store error with its egress
port and handle. Any store error fails the run, and so does any mismatch in a case that
arms no injection. In a case that arms one, exactly one mismatch must be reported, on the
port that received the inverted frame and with the handle that INJECT latched.

``tb/flush_hold_monitor.sv`` is bound into ``sfc_top``. In the first clk_core cycle of
each ``rx_flush`` of a port, as the ingress and the FCS store see it, it reports whether
the ingress holds the last word of a good frame in its output register without writing it
in that cycle, with the handle of the word. It then reports the cycle of that word's
write, counted from the first flush cycle, and it reports every compare of each TX MAC
with its handle and outcome. A reset event with ``eof_held=1`` fails the run unless the
first flush after its request met such a word, the word was written, and the first
compare of its handle after the flush matched. Such a word has loaded the hold register
of the payload check before the flush and is written to the FCS store after it
(Specification, section 12.2.2).

The design is built with ``--x-initial-edge``. ``por_n`` is low from time zero, and
without an initial edge the flops that reset on it, and whose clock is stopped during
reset, would keep Verilator's zero instead of their reset value.

------------------------------------
2 Reference model and scoreboard
------------------------------------

The reference model holds the flow table, the four rule tables and the TIMEOUT_LIMIT of
each pool as the case programmed them, with the time each change was issued and the time
it was certainly in effect. For a
frame that finished arriving at time t, every version of an entry that may be in effect
between t and t + 100 us is a possible input, and each combination gives one legal
outcome. Only frames that race a table change or a planted ECC error have more than one.

A frame's outcome follows from its key (Specification, section 3.4) and the tables:

- an errored frame (bad FCS, runt, giant, RX_ER) or a frame cut by link or clock loss is
  dropped by the MAC and the ingress;
- a frame whose entry is not valid is dropped at ingress (``ft.no_flow``);
- each enabled pass p runs in pool ``pass_list[p].pool``, whose rule at
  {profile, ``l4_dport[3:0]``} gives the verdict. A drop ends the frame at pass p, and an
  exception or reserved verdict does the same and counts as an exception;
- with the pool's limit L not zero, a pass whose rule hangs or whose hold time H reaches
  L - 2 times out (Specification, section 4.5.3). The forced skip ends the frame at pass p
  as an exception of reorder point p, and a rule that does not hang also gives a late
  answer. A rule with service_cycles below L - 2 and service_cycles + jitter_mask at or
  above it gives both outcomes, because the model does not follow the LFSR. A hung rule
  with the timeout disabled fails the run;
- a frame that passes every enabled pass leaves on the entry's egress port;
- a planted double-bit error changes these outcomes as section 2.6 gives.

Every frame carries a unique identifier in its last four bytes. The scoreboard matches
each frame the design sends against the record of the frame that came in and fails the
run when the bytes differ, when a frame leaves twice, on a port it may not use, or when
the frame was meant to be dropped. Per flow index, ingress port and egress port, frames
must leave in the order they arrived, except those that reorder point 3 released without
the order check. At the end every frame whose outcomes all say transmit must have left,
unless a reset, a link loss or a clock loss excuses it (section 2.3). The drain after the
traffic must end within the case's drain time, so that no frame leaves while the counters
are read.

2.1 Counters
============

The counters of ``tb/regmap.h`` are predicted as ranges and read back at the end of
every case, those with resets included. They are the frame, error, drop, ECC and transfer
counters of the MACs, the ingress, the flow table, the pools, the crossbar, the reorder
points, the egress and the packet buffer, and RB_TIMEOUTS. A range is wider than one
value only for frames that race a table change or a planted error and for the frames
that a reset, a link loss or a clock loss may take (section 2.3).

A core reset clears every register of windows 0x3000 to 0xA000, so those counters count
only the frames admitted after it. A frame that started arriving before the reset was
asserted counts in none of them, and one that was on the wire while the RX FIFOs were
flushed may count or not. The MAC statistics are kept by every reset of one domain and
are predicted over the whole run. No other reset of one domain clears a counter of the
list except RB_TIMEOUTS, which a register-bus reset clears.

Every counter is also read 40 us before each reset event and again once its domain is
back, that is once STATUS shows no domain in reset and core_ready, and after a clk_sys
reset PB_STATUS.ready as well. A counter that the reset keeps must not have gone back
between the two reads. After a core reset the counters of windows 0x3000 to 0xA000 are
read once more between the release and core_ready, when no frame can reach them, and
must read zero, except REFRESHES, which may count the refresh commands since the release
and two more. A background read is compared only with a value read and answered in the
same reset epoch of its window. A core reset starts a new epoch of windows 0x3000 to
0xA000 at its request and at its release, and a register-bus reset one of RB_TIMEOUTS
and SCRATCH. The predictions are listed below, and every counter of ``tb/regmap.h`` not
listed is predicted as zero. The trace-lost counters, USB_BAD_OPCODE and ECC_DOUBLE_FLOW
are not predicted.

===============================  ==================================================================
Counter                          Prediction
===============================  ==================================================================
ISSUED, TAG_RELEASES             frames admitted with a valid entry
NO_FLOW_DROPS0/1                 frames of invalid entries, per port
DISPATCHED, RETURNED             passes run in each pool, the timed-out ones in DISPATCHED only
VERDICT_DROP, VERDICT_EXCEPTION  verdicts of each pool, reserved ones as exceptions, including
                                 those of a packet whose descriptor is lost later at that pass,
                                 and none of a timed-out pass
TIMEOUTS, LATE_ANSWERS           timed-out passes of each pool, and those whose rule does not
                                 hang
EXC_LOG_STATUS, EXC_LOG_LOST     without the log reader, TIMEOUTS up to 16 and the rest. With it,
                                 zero and TIMEOUTS less the records read
ARRIVALS, RELEASES               frames admitted, at every reorder point
DROPS, EXCEPTIONS                drop and exception verdicts of pass r, unless the descriptor
                                 was lost at point r, and the timeouts of pass r
POOL_IN, DIRECT, FROM_POOLS      passes run in each pool, and the passes of each reorder point
                                 that came direct or from a pool
QUEUED, SENT                     frames transmitted, per egress port
SKIPS                            frames admitted and turned into skips by a drop or exception
                                 verdict, a timeout, a lost descriptor or a port-down drop at a
                                 point
FRAMES, ERR_DROPS, ABORTS        good frames, errored frames and none, per port
RX_FRAMES, RX_FCS_ERRORS         good frames and bad-FCS frames, per port
RX_LENGTH_ERRORS, RX_ABORTS      runts and giants, frames with RX_ER
RX_PAUSE_FRAMES                  PAUSE frames the partner sent
TX_FRAMES, TX_PAUSE_FRAMES       data frames and PAUSE frames the partner received or lost on a
                                 dead link
RX_CLOCK_LOSSES                  receive-clock losses of the port
PAYLOAD_CHECKS                   as TX_FRAMES, and equal to the TX_FRAMES read of its port,
                                 because no kept FCS fails its parity
PAYLOAD_MISMATCHES               the frames that the partner took with the FCS inverted after
                                 an injection, zero elsewhere
PAYLOAD_STORE_ERRORS             zero
RX_ABORTS                        frames with RX_ER, and up to the frames on the wire while a core
                                 reset flushed the RX FIFO
TX_ABORTS                        up to one for each core reset
WRITES, READS                    frames started per device, frames sent per device, less up to one
                                 for each clk_sys reset since the last core reset in WRITES
READ_ERRORS, TX_ERROR_DROPS      up to the frames that a clk_sys reset took (section 2.3)
SDRAM_RESETS                     clk_sys resets since the last core reset
REFRESHES                        the device model's count when the answer arrived, less up to two,
                                 counted from the last core reset request (less up to three)
PORT_DOWN_DROPS                  zero without link or clock loss, otherwise section 2.3
PORT_DOWN_FREED0/1               the same
RX_OVERFLOW_DROPS                zero, unless the case allows overflow. After a flush of the port's
                                 RX FIFO by a core reset, an RX reset or a stopped receive clock,
                                 at most the frames on the wire while it was flushed, and
                                 unchanged from the read taken once the domain or the clock was
                                 back
FT ECC_CORRECTED, ECC_DOUBLE     one for each flow entry written with one or two flipped bits
RP ECC_CORRECTED                 one for each single-bit plant at the point
RP ECC_DOUBLE                    one for each expected-entry plant and each lost descriptor
RP ECC_DROPS                     one for each lost descriptor
RP ECC_UNFREED0/1                one for each lost word 0 of a packet that still owned its
                                 buffer, by ingress device
RP SEQ_LOST                      one for each expected-entry plant
RP UNORDERED                     packets the point released without the order check
RB_TIMEOUTS                      the reads the host saw answered with 0xDEAD_0000 | window, exactly
                                 outside resets (from power-on or the read once a domain is back
                                 to the next read ahead of a reset or the end). Across a reset at
                                 least those reads, after a register-bus reset at most those since
                                 its request
===============================  ==================================================================

The partner fails any frame with a bad FCS. After a ``pbuf_inject`` event it takes one
frame whose FCS is the inverse of the one computed over its bytes, flips its first data
word back with the mask, and passes it to the scoreboard, which then compares every byte
of it with the frame that was sent, so the injection may change only that word.

An RX overflow drop outside a flush fails the run in every case, because a partner that
honours PAUSE must never lose a frame for lack of room.

2.2 End state
=============

Every case, including those with resets, ends with the checks below once the traffic has
drained. The free counts check that every buffer was freed exactly once.

===============================  ==================================================================
Register                         End state
===============================  ==================================================================
TAG_FREE                         512
STORED_NOW, RELEASE_WAITING      zero at every reorder point
QUEUE_DEPTH0/1                   zero
TAG_RELEASE_PENDING              zero
POOL_STATUS                      no slot busy, no return head waiting, no rule sweep running, no
                                 slot timed out or aborted
PB_STATUS                        ready, both free lists rebuilt, both devices in service
FREE_COUNT0/1                    2,047 (the idle ingress of the port holds one buffer), less
                                 the buffers of device d kept by lost word-0 descriptors, which a
                                 core reset returns
FT_STATE                         ``tail_valid`` clear for every flow, and without resets
                                 ``next_seq`` equal to the descriptors issued for the flow,
                                 counted from zero after a double-bit error zeroed the entry
FT_FLAGS                         ``unordered`` set exactly for the flows whose entry a
                                 double-bit error zeroed since the last core reset
Last PAUSE from the design       quanta 0 (XON) on every port that sent a PAUSE frame
===============================  ==================================================================

2.3 Resets, link loss and clock loss
====================================

A frame that a reset, a link loss or a clock loss may take is excused, and every other
frame must leave. The windows follow the reset table of the Specification, section 2.3,
and its section 7. The loss monitor (section 1.5) gives the instants at which each core
and clk_sys reset was asserted and released, and the PHY model the instant at which it
drops and restores the link or the receive clock, for ``midframe=1`` the instant it cuts
the frame. The frames excused by each event are listed below. T(f) is the in-flight bound
of frame f (section 2.4), and a frame is bound for port p when one of its outcomes leaves
on p.

=======================  =====================================================================
Event                    Frames excused
=======================  =====================================================================
Core reset               frames with T(f) after the reset was asserted that started arriving
                         before the RX FIFO flush ended (1 us after the release)
clk_sys reset            frames with T(f) after the reset was asserted that started arriving
                         before it, whose data was written before the reset or cut by it
Register-bus reset       none
USB reset                none
RX reset of port p       as for a clock loss of port p from the request until STATUS shows
                         the domain released, with the link return in place of the clock
                         return
Link loss                frames from p that started between the loss and the link return
                         (link-up plus 13.3 us), and frames bound for p with T(f) after the
                         loss that ended arriving before the link return
Clock loss               as for link loss with the clock return (clock start plus 22.5 us),
                         and frames from p among the last 1,024 words received before the
                         loss, which the flush of the RX FIFO may take
=======================  =====================================================================

A frame that started arriving once the RX FIFO flush of a core reset had ended waits in
the RX FIFO during the sweep and must leave. A frame whose first word reaches the packet
buffer after a clk_sys reset is written after it and must leave too, because the first
word takes more than 100 ns from the wire to the buffer. A frame that a clk_sys reset
takes counts as sent by the egress (flushed from the TX FIFO or cut on the wire) or as a
read error, in READ_ERRORS of the egress, READ_ERRORS of the packet buffer for its egress
port and TX_ERROR_DROPS of its egress MAC.

The separate ranges of those counters would accept a frame counted in none of them, so
the sums below are predicted as well. Each frame adds the least and the greatest value
of each sum over its own outcomes, so a frame that a clk_sys reset takes adds exactly
one to the first sum and nothing to the others. The run prints every sum with its range.

=========================================  ===================================================
Sum                                        Prediction
=========================================  ===================================================
SENTq + READ_ERRORSq of the packet buffer  frames that reached egress q and were not freed
                                           by the port-down path
READ_ERRORSq of the packet buffer -        zero
TX_ERROR_DROPS of MAC q
READ_ERRORS of the egress - READ_ERRORS0   zero
- READ_ERRORS1 of the packet buffer
=========================================  ===================================================

The link return is one maximum frame (1,538 byte times, 12.3 us) and 1 us more, because
the in-band status that raises ``port_up`` is sent only between frames and the partner may
start a frame at the instant the link returns. The clock return adds the 16 toggles of 8
rxc cycles that show the clock alive and the 1,024 rxc edges of the RX reset (9.2 us).

Each excused frame is accounted for. A frame that only the egress side excuses was
admitted, so it leaves through exactly one port-down drop, PORT_DOWN_DROPS of one reorder
point or PORT_DOWN_FREED of its port. A frame that the ingress side excuses may have been
lost before admission and then counts in none. The sum of the port-down counters must
lie between the two totals, and not below ``expect_port_down``. An excused frame counts
as any one of its five port-down outcomes or, if the ingress side excuses it, as not
admitted. A frame cut by the loss may count as any one receive error or as none, and a
good frame lost before admission may be missing from FRAMES, RX_FRAMES and WRITES.

The port state is checked against the losses. Every fall of ``port_up`` during traffic
must come within 2 us after a link or clock loss of its port, or between the request of
an RX reset of it and the STATUS read that shows the domain released. Every port-down drop of a reorder point and every
port-down free of the egress must come while ``port_up`` of its port is low, or within
2 us after it rose again, because the egress takes the port state when it starts a job
and frees the buffer later. A port-down drop therefore falls after its loss, whatever
the in-flight bound of the frame, and a glitch of ``port_up`` of one cycle is seen
whether or not a release meets it.

The partner decodes the frames that the design sends while its link is down. Each of them
must have ended arriving before the loss, and their words on one port must not exceed 892:
the TX FIFO (512), the frame being read into it when the loss is seen (190) and one frame
taken while the loss crosses into clk_core (190). The traffic must go on for at least
100 us after the last link or clock return, and all of it must arrive.

2.4 In-flight bound
===================

The in-flight bound T(f) is the latest time at which frame f, bound for port q, can still
be inside the design. With e(f) the end of the frame on the receive wire it is

   T(f) = V_q(e(f) + S) + S + X + H_q

where V_q(t) is the time at which a port sending at line rate without a break has sent
every frame bound for q that ended arriving by t, S the sequencer bound, X the transmit
bound and H_q the PAUSE quanta that the partner of q sent in the case. Every frame that
reaches the queue of q reaches it within S of its arrival, and the egress never idles while
its queue holds a frame, so all of them have left by V_q(e(f) + S) + S, plus X for the
memory read and the TX FIFO. The terms are derived below.

===========================  ============================================  ====================
Term                         Derivation                                    Shared flow set
===========================  ============================================  ====================
RX FIFO wait                 1,024 words ahead of the frame at one word    20.5 us
                             per core cycle (Specification, sections 4.2
                             and 6)
Pass                         2 x (service + jitter mask + 4) + 32 core     4.1 us
                             cycles for the slowest rule of the case: one
                             slot occupancy (Interface Specification,
                             section 4.6) waiting for a slot, one in it,
                             and 32 cycles for the crossbar, the return
                             buffer and the reorder pipeline. A hung
                             rule counts as L + 6 cycles, the largest
                             limit of the case
Sequencer bound S            RX FIFO wait and four passes                  37.0 us
Transmit bound X             a read behind one write and one read of       16.3 us
                             maximum frames on its device, 2 x 779
                             clk_sys cycles (Specification, section 9.3),
                             and 190 core cycles to fill the TX FIFO
                             before the MAC starts the frame
===========================  ============================================  ====================

The last column is the value for the rules of ``top_flows.inc`` (slowest 20 + 63 + 4
cycles), which most CI cases share. The waits at a reorder point for a late predecessor
of the same flow need no term of their own, because the predecessor arrived earlier and
is held to the same bound. A pool that is overloaded, or a sequencer that is short of tags,
can keep a frame longer than S, so the bound is itself checked. Every frame that leaves,
except those that arrived or left within the span of a reset, must leave by its T(f), and
the run fails otherwise. The least margin of any frame is reported.

2.5 Rate criterion
==================

A case with ``rate_criterion`` measures each egress port from ``from`` after the start of
traffic to its end. The wire bytes (frame, preamble and gap) that the port sent in that
window must reach the given share of the wire bytes of the frames bound for it that
ended arriving in the window. The case also fails on any XOFF PAUSE frame during
traffic, on any frame lost or excused, and on a drain that does not finish within the
drain time.

A design a few tenths of a percent short of line rate still carries more than 99 percent
of the bytes in a 2 ms window, so the frames in flight for each egress are checked as
well. They are the frames bound for it that have ended arriving and not yet left. A frame
delayed past its turn costs its egress wire time that a port loaded at exactly line rate
never makes up, so the count steps up to cover the largest delay seen and then stays. The
first half of the window is left for that. The count is averaged over samples 10 us apart
in the tenth of the window that follows its middle and in the last tenth, and the second
average may exceed the first by at most ``backlog`` frames (3 unless the case gives
another). The two averages are 0.4 of the window apart, so a deficit of d percent adds
0.004 x d x W / T frames, where W is the window and T the wire time of one frame. At 64
bytes (T = 0.672 us) and W = 1,900 us, 3 frames are reached at a deficit of 0.27
percent, and in the 20 ms case at 0.025 percent.

``slot_occupancy min=`` requires the mean slot occupancy of every pool that served, or of
the pool named by ``pool=``, to be at least the given number of core cycles, from the
monitor of section 1.5. A case that requires it fails when no pool, or a pool named by
``pool=``, reports a service.

After the tables are programmed, every rule entry that a rule statement wrote, and entry
0 of each pool, is read back once through RULE_INDEX and RULE_DATA, so a rule write that
was lost or went to another entry fails the case. A rule rewritten as an event is read
back the same way after its write. Each run also prints the share of arrivals that each
reorder point stored and the most descriptors it held at once. ``stored_share min=``
requires that share, in percent, at every reorder point, and a point without arrivals
fails it.

2.6 Planted ECC errors
======================

A case plants ECC errors through the injection registers of the design, and the bench
tells the reference model what each plant must do. The plants and their predicted
outcomes are listed below. A single-bit plant predicts one count in ECC_CORRECTED of its
unit and changes no outcome.

=============================  ================================================================
Plant with two flipped bits    Predicted outcome
=============================  ================================================================
Flow entry (FT_ECC_INJECT,     The entry is taken as invalid from its write on, so the flow's
taken by the entry's write)    frames are no-flow drops. Once software writes the entry
                               again, its frames are issued unordered until a core reset:
                               every reorder point counts each of them in UNORDERED,
                               ``next_seq`` counts from zero and FT_FLAGS shows the bit.
Expected entry of a flow at    The flow is poisoned at point r from the answer to the write
point r (ECC_INJECT)           until a core reset. SEQ_LOST and ECC_DOUBLE count one, and
                               each packet of the flow released at r counts in UNORDERED.
                               At point 3 the egress order check is dropped for the flow.
Descriptor word 0 or word 1    The first frame of the flow, with the same destination port,
at point r (ECC_INJECT)        that ends arriving after the answer to the write loses its
                               descriptor at r and leaves r as a skip. ECC_DROPS and
                               ECC_DOUBLE count one. A lost word 0 of a packet that was not a
                               skip already keeps its buffer and counts in ECC_UNFREED of its
                               ingress device.
=============================  ================================================================

A frame of the flow that ended arriving up to one sequencer bound S before a poisoning
plant may or may not be poisoned, and its counters are predicted as a range. Because a
frame still on its way to the point could take a double-bit error in place of the one the
case means, the run fails when a frame of the planted flow ended arriving less than S
before a double-bit plant. A descriptor plant that no frame of its flow reaches fails the
run as well. ``expect_overtakes`` then requires that at least the given number of frames
of a flow left the egress ahead of a frame of the same flow that arrived before them,
which shows that the order check was really given up. Nothing in the bench keeps frames
away from a flow-entry plant, so the cases keep the flow quiet for more than 100 us around
the entry write, because a request that takes the entry from the bypass erases the error
unseen.

2.7 Accesses across the end of a core reset
===========================================

``reset_straddle`` aims flow-table accesses at the end of core resets in mid-traffic.
Each attempt writes FT_INDEX with a value of its own and reads it back, reads
RB_TIMEOUTS, requests a core reset at a point of a 200 ns grid (a common multiple of the
usb_clk, clk_core and bus periods) and hands one probe access of FT_INDEX to the USB FIFO
a chosen number of usb_clk cycles later. The probe is a write in the first attempts and a
read in the later ones. Once STATUS shows the core ready again, the bench reads FT_INDEX
and RB_TIMEOUTS and judges the probe by where the flow-table monitor (section 1.5) saw
its valid rise, as listed below.

==============================  ===============================================================
Probe valid                     Required result
==============================  ===============================================================
high in a clk_core cycle of     a read answered 0xDEAD_0005, FT_INDEX at its reset value 0
the reset (inside it, or held   afterwards, RB_TIMEOUTS one higher
across the release)
risen after the release         a read answered with the reset value 0, a write taking effect,
                                RB_TIMEOUTS unchanged
served before the reset         a read answered with the written value, FT_INDEX 0 afterwards,
                                RB_TIMEOUTS unchanged
==============================  ===============================================================

The bench moves the probe by whole usb_clk cycles, by bisection once it has seen both an
early and a late probe, until a write and a read have each been held across the release
and each risen in the first bus cycle after it. A kind that has not met both within the
given number of tries fails the run, and so does a search that finds no delay between an
early and a late probe.

2.8 Transfers in the first cycle after a release
================================================

Each reset case aims one transfer at the first cycle in which the port behind the reset
may take it, and checks it with the monitors of section 1.5 at the port itself. The
probes and their rules are listed below. A probe that is never reported fails the run.
A case may reset one RX domain more than once, and each of those resets makes its own
probe.

=============  ===============================================  ======================================
Reset          Probe                                            Required result
=============  ===============================================  ======================================
RX of port p   The partner holds its frames from the reset      ``gmii_rx_dv`` at the 3rd rxc edge
               request on and queues one 64-byte frame of a     after the release, and the receive
               programmed flow. The release callback starts     counters moved for a good frame only
               its preamble on the pins for the first rxc       (event 0x01)
               edge after the release.
USB            The ID read is handed to the FIFO 5 us after     first byte queued at the 5th usb_clk
               the request, while the domain is in reset, so    edge after the release (``usb_rd_n``
               RXF# is low at the release.                      low at the 4th) and equal to the read
                                                                opcode 0x02, ID answered 0x5FC0_0001
Register bus   A SCRATCH read is handed to the FIFO 1 us after  the read reaches ``sfc_global`` in
               the request and crosses to the bridge's bus      bus cycle 2 after the release and is
               side, which is in reset.                         answered 0
Register bus,  With ``master=``, the bench master of section    the access reaches ``sfc_global`` in
bench master   1.5 presents a SCRATCH read or write at the      bus cycle 1, no answer while the bus
               fabric's master port in the first bus cycle      is in reset, a read answered 0 and a
               after the release, or with ``held=1`` from the   write found in SCRATCH afterwards
               assertion on. The host sends nothing from the
               request until it is answered.
clk_sys        ``pb_first_cycle_monitor`` watches the first     every transfer presented there taken,
               cycle of ``pb_ready``. At the top level the      a read answered with ``pb_rd_error``
               ingress presents there a word it held across     on every word, a frame written from
               the reset in ``ci_reset_sys``, and egress 0 a    there read back without it. With
               read request in ``ci_timeout_reset_sys``. The    ``pb_first_cycle min=``, at least that
               unit bench of the packet buffer (section 4.3)    many transfers presented, and with
               holds a write word and a read request waiting    ``reads=`` that many read requests
               there.                                           taken. In the unit bench one of each
                                                                must be taken.
core           ``reset_straddle`` (section 2.7)                 as section 2.7
usb_clk stop   ``usb_stop`` stops the clock at its aim. The     ``rst_usb_n`` asserted while the clock
               host hands an ID read to the FIFO 2 us after     is stopped and released after it
               the restart, while the bridge is in reset, then  returns, strobes high from the 2nd
               reads STATUS, USB_BAD_OPCODE, RB_TIMEOUTS and    edge after the restart, the trace
               SCRATCH. With the offload running it waits for   stream closed in every clk_core cycle
               a trace word, clears the capture, waits until    of the reset, first byte at the 5th
               the stream has been quiet for 10 us, and arms    edge after the release and ID
               a window of 256 words with offload.              answered, USB_BAD_OPCODE and
                                                                RB_TIMEOUTS unchanged, SCRATCH equal
                                                                to the write received whole, no
                                                                answer of it and no stray frame, the
                                                                offload resumed, and the new window
                                                                streamed whole (256 words, as
                                                                TRACE_STATUS counts)
=============  ===============================================  ======================================

2.9 Exception logs and the capture check
=========================================

The exception-log reader takes one record of each pool in turn, every ``every`` from
``from`` on while traffic runs, and again at once while a pass finds records. It reads
EXC_LOG_DATA0 and EXC_LOG_DATA1 and then writes the record number to EXC_LOG_POP. Before
the counters are read at the end it empties every log. The run fails on the outcomes
below.

======================================  ==============================================================
Read                                    Required
======================================  ==============================================================
Valid record                            equal record numbers in both words, the number one above the
                                        last record of the pool (0 after a core reset), and a packet
                                        that the model times out in that pool at that pass with that
                                        flow and sequence number, not named by an earlier record
Every second record of four             a pop with the next number first, after which both words read
                                        the same
Every third record                      the pop written twice, after which the next record still
                                        follows in number
Empty log                               EXC_LOG_DATA0 0, and on one visit in four a pop with a number
                                        that no record written next can carry. After the final
                                        drain EXC_LOG_DATA1 and EXC_LOG_STATUS read 0
Record whose timeout is in the trace    the tag of event 0x48+k with the same flow and sequence number
======================================  ==============================================================

The sequence number of a frame is its place among the good frames of its flow index, so
it is matched exactly only in a case without resets, link or clock losses. In other cases
any timed-out frame of the flow at that pass is taken. The slot and the ingress timestamp
of a record are not checked.

The capture check of ``trace_capture`` fires each stored word by the rule of TRIG_MODE
(Interface Specification, section 4.9). No word before TRIGGER_INDEX may fire, and in
the sequence mode a word that matches trigger 1 sets the first step for the words after
it. The word at TRIGGER_INDEX must fire. In the sequence mode the first step must lie in
the window unless the window holds PRE_DEPTH words before the trigger, because older
words have left the ring. TRACE_STATUS[3] and [4] must equal the matches of the trigger
word, and TRACE_STATUS[2] must be set after a sequence capture. Trigger 2 left at its reset
value has a zero mask and matches every word.

2.10 Captures replayed
======================

A ``replay`` statement reads a pcap capture at the start of traffic and sends its frames
on one port by the rules of the Lab Kit Specification, section 6.2. A frame without FCS
shorter than 60 bytes is padded with zeros to 60 bytes, a frame with FCS is sent as
captured, and the PHY model keeps the preamble and the 12-byte gap. Each frame is due at
the start of traffic plus the statement's ``start`` and the offset of its timestamp from
the first record. The reference model takes every frame as sent, after padding. A frame
under 64 bytes with its FCS is a runt, one over 1,518 bytes (1,522 with a VLAN tag) a
giant, and one with a wrong FCS an FCS error, so each is predicted as a drop by the MAC
and counted there. A frame that is both a runt and a bad FCS counts twice in the MAC,
which the model does not give, and is refused with an error.

Captured frames carry no record number, so an egress frame is matched to its record by
its bytes, and of equal frames the earliest still unsent is taken. The frame must then be
predicted for that port, and it must follow the earlier frames of its flow and ingress
port, as in section 2. Frames predicted to leave and still missing after the drain fail
the run, and so does a capture frame still queued at the end of the traffic window. Every
egress frame is also written with its FCS to ``<case>.<view>.egress0.pcap`` and
``egress1.pcap`` in the run folder, with the link-type word 0x2400_0001, and the files are
read back at the end. They must hold exactly the frames that the PHY models took from
each port, in order.

With ``--trace-log FILE`` the run writes a line for each word of the trace stream, and the
case must set ``trace_offload``. The stream carries fewer than 3 words a microsecond, so
after the end-of-run reads the run waits until it has delivered every word that
TRACE_STATUS counts, and it fails when no word arrives for 50 us while some are missing.
The offload window is 4,096 words. CI cases run without a log and do not wait.

``tools/pcapgen.py`` writes the two captures of ``ci_replay``, listed below. The flows are
those of ``top_flows.inc``, and the case adds rules of 4 to 131 cycles for a0 and b0, so
that the 64-byte frames of a burst, 34 core cycles apart, finish out of order in every
pool.

=================  ======  =============================================================
Capture            Frames  Content
=================  ======  =============================================================
``replay_p0``      48      no FCS and nanosecond stamps. The first frame is 54 bytes long,
                           22 are padded, and frames 30 to 37 (a0) share one stamp
``replay_p1``      48      FCS kept and microsecond stamps, 5 runts of 48 to 59 bytes with
                           a good FCS, 5 frames with a bad FCS and eight 64-byte frames of
                           b0 stamped within 1 us
=================  ======  =============================================================

In both views the case passed with the cycle traces identical (27,378 cycles), in 17.3
and 18.5 seconds of a CI run at two jobs (``make -C tests/top ci JOBS=2``, 120 passed and
0 failed in 25.0 minutes). Of the 96 frames, 10 were dropped by the MAC as predicted and 86 of 86 left
on their ports, in flow order, and equal to the egress files. Each reorder point stored
3.5 to 7.0 percent of its arrivals, above the case minimum of 2 percent. With the padding
removed from every padded frame on its way to the PHY model and left in the prediction,
the case failed as listed below.

=====================================  ===================  ==========================================
Check                                  Without the plant    With the plant
=====================================  ===================  ==========================================
Frames out of those expected           86 of 86             64 of 86, ``22 frames missing in all``
Drain                                  empty                ``22 frames still expected after the
                                                            drain time of 200 us``
Counters (IN FRAMES0, EG SENT0/1)      exact                ``in.frames0 = 26, expected 48..48``,
                                                            ``eg.sent1 = 23, expected 41..41``
Result                                 ``PASS ci_replay``   ``FAIL ci_replay (58 errors)``
=====================================  ===================  ==========================================

The 22 frames sent short are the padded frames of port 0, which the MAC took as runts.

2.11 At-speed checkers
======================

At the end of every case, after the drain, the bench reads the registers of ``sfc_check``
(Specification, section 12) from CHECK_STATUS to HANDLE_RECORD0 and the low halves of the
counts from FRAMES_TAKEN0 to EXEMPT_RELEASES. None of them is cleared by the bench, so the
counts run from the last core reset and the violation status from power-on. The case fails
on any of the conditions below. Every count of these cases stays far below 2^32, so the
low half is the count.

=====================================  ==============================================================
Register or term                       Required at the end of every case
=====================================  ==============================================================
CHECK_STATUS bits [3:0]                0
Each violation count                   0, and the records are printed when a status bit is set
ORDER_UNCHECKED, OWNER_UNCHECKED,      0
CHECK_TRACE_LOST
UNORDERED_RELEASES + EXEMPT_RELEASES   UNORDERED of reorder point 3 exactly when SEQ_LOST of that
                                       point is 0, and EXEMPT_RELEASES 0 then. With a poison there,
                                       from UNORDERED to UNORDERED plus RELEASES of the point, since
                                       the releases already in its release FIFO are not predicted
A1 to A4 of Specification, 12.8        exact, from the counts of ``sfc_check``
A6                                     HANDLES_HELD of device d equal to 1 plus ECC_UNFREEDd summed
                                       over the four reorder points
A7                                     TAGS_HELD 0 (TAG_FREE 512 is checked by section 2.2)
=====================================  ==============================================================

The order counts, the audit counts and FLUSH_LOSSES0/1 are printed on the ``checker``
lines of the run log, and each audit term as ``met`` or ``failed`` on the ``checker audit``
line, which a run shows even when the error limit hides the term's message. FLUSH_LOSSES is printed and not judged, because the
bench does not predict which frames a flush takes. On 19663b6 it read 0 on both ports in
every CI case, the RX reset and link-loss cases included. The payload violations of each
port must equal the payload mismatches that its MAC reported. A9 of the payload check, A5
and the 48-bit halves through COUNT_HIGH are not read.

2.12 Receive statistics around a core reset
===========================================

``rx_trial`` checks the receive statistics of the MACs for single frames that a core reset
meets at a chosen point. A trial sends one frame on each of its flows, at most one on each
port, with RX_ER on a chosen byte, and can request a core reset a chosen time after the
first byte of each frame. No other frame may be on either wire during a trial. Trials run
one at a time in the order of their times, and a trial whose time comes while another runs
waits for it.

The MAC statistics of both ports are read first, with the reads ahead of a reset of
section 2.1 when the trial has one, and the host is then idle. The frame that starts
furthest ahead of the reset is queued first, and each other frame is queued so that the
RESET_REQ write is handed to the host the trial's time after its first preamble byte
reaches the pins. The reset then runs as a ``reset domain=core`` event with all its
checks. Once every frame of the trial has been off the wire for 2 us, and after a reset
once STATUS shows the core ready and the counters of section 2.1 have been read again, the
statistics are read a second time. Each counter named in ``grow=`` must have grown by
exactly the given count on the port of each frame.

The instant at which the loss monitor saw the reset assert (section 1.5) places it in each
frame, and the run prints one line for each frame with that place and the growth of every
named counter. The trial fails on the conditions below, because its count would then have
no single meaning.

==================================  ==================================================================
Condition                           Failure
==================================  ==================================================================
Request against the frame           the RESET_REQ write handed to the host more than 20 ns away from
                                    the asked time after the frame's first byte, for example because
                                    a PAUSE held the partner
RX_ER byte                          the reset asserted within 250 ns of the RX_ER byte on the pins
End of the frame                    the reset asserted from 250 ns before to 1 us after the last
                                    byte on the pins
Reset                               not seen asserted and released
Unfinished                          a trial still running or waiting when the traffic stops, or not
                                    judged by the end of the case
==================================  ==================================================================

The 250 ns cover the three clk_core edges from ``core_closing`` to the reset, the two-flop
synchronizer into rxc and the few rxc cycles from the pins to the RX FIFO write port. The
reset asserts about 0.52 us after the request, so a reset asked 0.2 us into a frame
clears the 250 ns only for RX_ER on byte 57 or earlier.

``ci_rx_abort_cut`` runs 15 frames in 8 trials, 7 of them with a core reset. On commit
85579d1, before RX_ABORTS was mended, it failed in both cell views with 9 errors, one for
each frame cut after its RX_ER byte, the first of them ``trial 1 port 0: rx_aborts grew
by 2, 1 expected``. With the mended count (commit 5f51d81) it passed in both views with
the cycle traces identical (130,273 cycles), in 22.6 and 26.1 s alone and in 45.6 and
37.7 s of a CI run at twelve jobs, which passed 144 and failed none. It passed again on
commit 89b3c2b, which adds a later fix of the statistics counters, where the CI run at
twelve jobs also passed 144 and failed none. The growth of RX_ABORTS in each kind of
trial is listed below.

======================================  ===========  ===============  ===============
Frames                                  Count        85579d1          5f51d81
======================================  ===========  ===============  ===============
RX_ER, then cut (both ports, port 1     9            +2 each          +1 each
alone once)
Cut without RX_ER                       2            +1 each          +1 each
RX_ER, ended before the reset           2            +1 each          +1 each
RX_ER, no reset                         2            +1 each          +1 each
======================================  ===========  ===============  ===============

The other receive statistics named in the trials did not move for any frame in either
run, and every standing check of the case passed in both, so the 9 errors were the
trials' own.

----------------
3 Scenario files
----------------

A case is a plain text file in ``tests/cases``, one statement a line, with ``#``
starting a comment. Times take the units ``ns``, ``us`` or ``ms``, and event times count
from the start of traffic, which follows power-up, the wait for STATUS.core_ready and
link, and the programming of the tables. The statements are listed below.

========================================  ===========================================================
Statement                                 Meaning
========================================  ===========================================================
``name``, ``seed``                        case name and random seed
``traffic_time``                          length of the traffic window
``drain_time``                            longest wait for the last frames after it
``time_limit``                            simulated time after which the run fails
``include FILE``                          statements of another file, relative to this one
``flow NAME port= type= ...``             a flow: ingress port, frame type (tcp, udp, icmp, ipopt,
                                          ipfrag, nonip, vlan), addresses and ports, ``vid=``,
                                          ``pass=``, ``egress=``, ``profile=``, ``valid=``,
                                          ``program=0`` to leave the entry alone, ``ecc_inject=`` for
                                          the FT_ECC_INJECT mask of its write
``rule pool= profile= dport=``            a rule entry, ``*`` for all, with ``verdict=``,
                                          ``service=``, ``jitter=`` and ``hang=1``
``lfsr pool= seed=``                      POOL_CTRL seed
``timeout_limit pool= value=``            TIMEOUT_LIMIT of one pool, or ``*`` for all
``exc_log_read from= every=``             the exception-log reader of section 2.9, started
                                          ``from`` after traffic starts
``traffic port= load= sizes=``            traffic of one port: load in percent of line rate, sizes as a
                                          list or a range, ``flows=``, ``errors=fcs:p,runt:p,...``,
                                          ``start=`` and ``stop=``
``replay port= file= start=``             a pcap capture replayed as the traffic of one port from
                                          ``start`` after traffic starts (section 2.10)
``ppm port= start= end=``                 receive clock offset drifting over the traffic window
``honor_pause port= value=``              whether the partner obeys the design's PAUSE
``background_reads``, ``trace_offload``   counter reads and the trace stream during traffic
``trace_capture units= code= flow=``      one triggered capture (``pre=``, ``post=``) read back
                                          through READ_INDEX and READ_DATA at the end, with
                                          ``code2=`` (a code or ``any``), ``flow2=`` and ``mode=``
                                          for trigger 2 and TRIG_MODE
``reg_write``, ``reg_expect``             a register write or checked read (``addr=``, ``value=``,
                                          ``mask=``) before traffic, or as an event
``mdio_write``, ``mdio_expect``           a clause 22 access (``port=``, ``phy=``, ``reg=``,
                                          ``value=``) before traffic
``end_expect``                            a checked read after the drain
``usb_raw bytes=``                        bytes sent to the bridge that are not commands
``phy_int``, ``pin_expect``               drive ``eth_int_n``, check ``eth_rst_n``
``exact_counters off``                    read the counters at the end without comparing them
``flow_state_check off``                  leave out the FT_STATE and FT_FLAGS checks
``allow_overflow on``                     accept RX FIFO overflow drops
``no_pause on``                           fail if the design sends XOFF during traffic
``expect_cut port= min=``                 fewest frames the partner must have cut mid-frame
``expect_xoff port= min=``                fewest PAUSE 0xFFFF frames the design must send after
                                          traffic starts (the power-on ones do not count)
``expect_port_down min=``                 fewest frames that must leave through the port-down
                                          drop path
``expect_overtakes flow= min=``           fewest frames of the flow that must leave ahead of an
                                          earlier frame of the same flow (section 2.6)
``rate_criterion percent= from=``         share of the offered load each egress must carry from
                                          ``from`` after traffic starts, and ``backlog=`` frames
                                          in flight it may add (section 2.5)
``slot_occupancy min=``                   least mean slot occupancy of each pool that served, or
                                          of ``pool=`` (section 2.5)
``stored_share min=``                     least share of arrivals, in percent, stored at every
                                          reorder point (section 2.5)
``pb_first_cycle min= reads=``            fewest transfers presented in the first cycle of
                                          ``pb_ready`` after each clk_sys reset, and fewest read
                                          requests taken there (section 2.8)
``reset_timeouts min=``                   fewest forced skips while each reset other than a core
                                          reset is asserted, from the assertion to the release
                                          that the loss monitor saw
``min_rate port= percent=``               lowest egress wire utilization
``at T ACTION ...``                       a timed event, listed below
========================================  ===========================================================

The actions of ``at`` are listed below.

==============================================  =====================================================
Action                                          Effect
==============================================  =====================================================
``reset domain=``                               RESET_REQ of one domain (core, rb, sys, rx0, rx1, usb)
``reset ... pause_port= pause_quanta=``         with ``pause_after=``, a PAUSE from the partner of
                                                the port that starts that long after the RESET_REQ
                                                write, which is issued once the host is idle. The
                                                partner must have no frame of its own queued then.
``reset domain=rxP eof_held=1``                 the flush of the RX reset must meet the last word
                                                of a good frame held in the ingress output
                                                register, and that frame must be compared at a
                                                TX MAC without a mismatch (section 1.5)
``usb_stop aim= for=``                          ``usb_clk`` stopped for the given time (section 2.8),
                                                with ``aim=command`` after a SCRATCH write has
                                                been received whole and 6 bytes into a second
                                                one, with ``aim=trace`` 5 bytes into a trace
                                                frame with the 6th on the bus, followed by a
                                                new host session
``reset domain=rb master=``                     the first access after the release made by the
                                                bench master (section 2.8), a ``read`` or a
                                                ``write`` of ``value=`` to SCRATCH, with ``held=1``
                                                presented from the assertion of the reset on
``link_down port= for=``, ``clock_stop ...``    link or receive clock lost for the given time, and
                                                with ``midframe=1`` only once a frame is half sent
``pause port= quanta=``                         a PAUSE frame from the partner
``usb_throttle for=``                           TXE# held high
``set_flow NAME ...``                           an entry rewritten with ``pass=``, ``egress=``,
                                                ``profile=``, ``valid=`` and ``ecc_inject=``
``rule ...``                                    a rule rewritten
``timeout_limit pool= value=``                  TIMEOUT_LIMIT rewritten
``check_xoff port= within=``                    a PAUSE 0xFFFF from the design must follow in time
``reg_write``, ``reg_expect``                   as before traffic
``ecc_inject point= target= flow= mask=``       ECC_INJECT of a reorder point, target ``expected``,
                                                ``word0`` or ``word1``, one or two bits
``send flow= count= size=``                     frames of one flow sent as soon as the wire is free,
                                                ahead of the traffic statements
``reset_straddle tries=``                       core resets with a flow-table access aimed at their
                                                end (section 2.7), one per case
``mdio_write``, ``mdio_expect``                 as before traffic
``mdio_cut port= op= phy= reg= value=``         a write or a read cut by a register-bus reset
                                                requested at frame bit ``bit=``, which must land in
                                                ``phase=`` (``preamble``, ``header``,
                                                ``turnaround`` or ``data``)
``trace_restart ctrl= window= frames=``         an old window filled and offloaded, a clear
                                                (``ctrl=0x6``) or an arm (``0x3``) after
                                                ``after=`` to ``after_max=`` trace frames, and a
                                                new window of ``window2=`` words filled by
                                                ``frames2=`` frames of ``flows=``
``trace_pause window= frames= after=``          a window armed with offload, offload cleared
                                                alone after ``after=`` trace frames and set again
                                                once the window is done
``rx_trial flows= rx_er= reset_after= grow=``   one frame of ``size=`` bytes (1,518 by default) on
                                                each of one or two flows, RX_ER on the listed byte
                                                counted from the first preamble byte (``-`` for
                                                none), a core reset the listed time after each
                                                frame starts (none if left out), and the growth of
                                                each named MAC counter as ``name:count``
                                                (section 2.12)
==============================================  =====================================================

A reset event writes RESET_REQ and then reads a register of the reset unit back to back
until well after the reset ends (section 1.5). The run reports how many reads were
answered normally and how many by the time-out. It then waits for STATUS to show no
domain in reset and core_ready, checks that SCRATCH returned to zero after a register-bus
reset and that core_reset_seen is set after a core reset. An RX, USB or register-bus
reset also makes the probe of section 2.8. A USB reset makes the host drop answers it can
no longer match and repeat its ID read until the bridge answers. The exception-log reader
stands still from before the request until STATUS shows the domain out of reset, and in a
case with a limit the timeouts of all pools are read on both sides of the reset and
reported, with the forced skips that fell while the domain was in reset. Note that
the parser also accepts the event names ``link_up`` and ``clock_start``, on which the
bench takes no action. A loss always ends after its ``for=`` time.

The trace steps send 64-byte frames of the named flows in turn, one every ``every=`` (1 us
by default), with every trigger mask 0, TRIG_MODE 0 and PRE_DEPTH 0, so that a window
holds the first words stored after the arm. ``trace_restart`` arms the old window without
offload, waits until TRACE_STATUS shows it done with ``window`` words and sets offload. The
restart write is sent from the host's callback of the trace frame that makes ``after``, and
``trace_ctrl_monitor`` must show it taken after ``after`` to ``after_max`` frames have
reached the host. A clear must leave count 0 in TRACE_STATUS and is followed by POST_DEPTH
and an arm with offload. Once the new window is done and the stream has been quiet for 10
us, the window is read back through READ_INDEX and READ_DATA0 to READ_DATA2. From the
instant the write was taken, the trace frames must be the words read back from index 0,
each once and in order, all of them. Any other frame counts as old. At most one old frame
may start before the answer to the write, and none after it (Interface Specification,
section 2.3). ``trace_pause`` arms a window with offload, clears offload alone from the
callback of frame ``after``, waits until the window is done and the stream quiet, and sets
offload again. At most 519 frames may leave after the clear was taken (Interface
Specification, section 4.9), the stream must stop short of the window, and the whole
stream must equal the window read back.

``mdio_cut`` writes MDIO_DATA for a write and then MDIO_CTRL. The PHY model calls the bench
after each frame bit it takes, and the RESET_REQ write for the register bus is sent 200 ns
after bit ``bit``. The reset asserts about 0.77 us after the write is sent, so it lands near
the middle of a bit. The run fails unless it asserts inside the frame and in the named
phase, taken from the next bit the PHY will take: 0 to 31 preamble, 32 to 45 ST to REGAD
(``header``), 46 and 47 turnaround, 48 to 63 data. Once the loss monitor has seen the reset
end, MDIO_CTRL must read 0x8000_0000. MDIO_DATA and MDIO_CTRL are then written with another
access, after which MDIO_CTRL must still read 0x8000_0000 and MDIO_DATA 0, and each of these
reads must be answered before the frame ends. When busy has fallen, MDIO_CTRL must read 0
and MDIO_DATA 0 after a write or ``value`` after a read (Interface Specification, section
4.2). The log check of section 1.4 shows that the cut frame reached the PHY as issued and
that the ignored access never did.

-----------
4 Test plan
-----------

4.1 CI cases
============

The 49 short cases below (``tests/cases/top_ci_*.txt``) run in CI in both cell views,
with the cycle traces compared. The last column names the finding of the design review
that the case covers.

===========================  =============================================================  ==============
Case                         What it checks                                                 Finding
===========================  =============================================================  ==============
``ci_short_stalls``          frames of 64 to 128 bytes at line rate on both ports, USB      DR-4
                             throttled, each TX port paused by its partner, register
                             reads and the trace stream throughout
``ci_errors``                bad FCS, runts, giants and RX_ER among good frames, none
                             leaves, counters exact
``ci_passlists``             four-pass, two-pass, one-pass, sparse and empty pass-lists,    DR-2
                             jittered pools, a drop in every pass, an exception, skips
                             interleaved with packets of one sequence space
``ci_tag_reuse``             sixteen flows reusing tags under jitter of up to 255 cycles    DR-1
``ci_passlist_writes``       fourteen pass-list writes to flows under traffic, no frame     DR-3
                             lost, order kept, ``next_seq`` equal to frames admitted
``ci_long_pause``            port 1 paused by its partner, port 0 keeps 97 percent of       DR-5
                             line rate, held frames drain in order after XON
``ci_xoff_bounce``           tags exhausted by slow pools, XOFF on both ports, link bounce  DR-6, DR-46
                             on port 0 during XOFF, PAUSE again within 20 us of link-up,
                             no overflow drop on either port
``ci_xoff_paused``           the partner pauses the design and keeps sending, the design's  DR-6
                             own PAUSE still leaves
``ci_empty_passlists``       maximum frames read while minimum frames with empty            DR-15
                             pass-lists of the same device reach the egress at once
``ci_invalid_exception``     entries written invalid and never written, exception and       DR-16
                             reserved verdicts, all dropped and counted
``ci_reset_core``            core reset alone in mid-traffic, access in the first bus       DR-7, DR-14
                             cycle after it, traffic resumes on the kept configuration
``ci_reset_rb``              register-bus reset alone, SCRATCH cleared, traffic untouched,  DR-14
                             a read waiting at the release served in bus cycle 2
``ci_reset_rb_master``       two register-bus resets in mid-traffic with the bench master   DR-68,
                             on the master port: a SCRATCH read presented in the first      DR-140
                             bus cycle after the release reaches the global registers in
                             bus cycle 1 and reads 0, and a SCRATCH write held from within
                             the reset is not answered in it, reaches them in bus cycle 1
                             and takes effect
``ci_reset_sys``             clk_sys reset alone in mid-traffic with port 1 paused by its   DR-9, DR-14
                             partner, SDRAM initialized again, lost frames dropped,
                             pb_ready and tx_ready rising at their stated edges, a word
                             taken by each TX FIFO in the first cycle of tx_ready and a
                             held word presented and taken in the first cycle of
                             pb_ready, read errors counted alike by the packet buffer,
                             the egress and the TX MAC, traffic resumes
``ci_reset_sys_pause``       a PAUSE from partner 0 that reaches clk_sys 256 ns into a      DR-14
                             512 ns clk_sys reset waits at the handshake, is obeyed from
                             the release, and no data frame leaves port 0 before its 400
                             quanta expire
``ci_reset_rx0``,            receive-domain reset of one port alone, a preamble on the      DR-14
``ci_reset_rx1``             first rxc edge after the release received as a good frame
``ci_reset_usb``             USB-domain reset alone, host resynchronizes, the first byte    DR-14
                             taken at the 4th usb_clk edge after the release
``ci_usb_stop``              usb_clk stopped for 5 us twice in mid-traffic with the trace   DR-66,
                             window offloaded, once after a SCRATCH write received whole    DR-141
                             and 6 bytes into a second one (RD# held low) and once 5 bytes
                             into a trace frame (WR# held low): trace stream closed
                             throughout the reset, strobes high from the 2nd edge after
                             the restart, the whole write carried out without an answer
                             and the cut one dropped, offload resumed, and a new session
                             with an ID read waiting at the release and a 256-word
                             offload streamed whole
``ci_reset_straddle``        flow-table accesses aimed at the end of core resets in         DR-53
                             mid-traffic: a read and a write held across the release get
                             the time-out and have no effect, a read and a write whose
                             valid rises in the first bus cycle after it are served with
                             the reset value and take effect, RB_TIMEOUTS counts exactly
``ci_link_loss``             link lost mid-frame on each port, drop path at the reorder     DR-47
                             points and at a backed-up egress queue, every lost frame
                             accounted for, 120 us of traffic after the last link-up
``ci_clock_loss``            receive clock stopped mid-frame on each port, every lost       DR-47
                             frame accounted for, clock losses counted, 125 us of
                             traffic after the last clock return
``ci_pool_reuse``            pass-lists naming pools 0 and 1 twice in crossing orders at    DR-22
                             line rate with minimum frames at the 57-cycle slot bound,
                             pools overloaded, both partners paused, nothing lost, all
                             traffic drained
``ci_drift``                 receive clocks drifting over +-100 ppm in opposite directions
                             with minimum frames
``ci_registers``             reset values, read-write and read-only behavior and
                             undefined offsets of every window, station address, MDIO
                             reads and writes to both PHYs, PHY reset and interrupt pins,
                             discarded USB bytes
``ci_station_delay``         station address of port 0 committed around its XOFF and XON
                             frames under load, a MAC_ADDR_HI write alone changing no
                             frame and a commit reaching the port during the source bytes
                             of a PAUSE frame, every PAUSE frame carrying one committed
                             address whole, and RX_DELAY of port 1 moved between bursts
                             to 70 taps, then towards 100 and back to 27 in mid-move,
                             busy read during each move and clear after it, every frame
                             received good
``ci_read_delay``            READ_DELAY_CONTROL, READ_DELAY0/1 and READ_WINDOW0/1 after
                             the power-on sweep of both devices: sweep run, window found,
                             all 128 taps passing and tap 63 set
``ci_ecc``                   flow entries written with a single-bit and a double-bit        DR-16
                             error: one corrected and counted, the other failing closed,
                             and VLAN-tagged frames of up to 1,522 bytes
``ci_ecc_poison``            double-bit errors planted in the expected entries of two       DR-27, DR-58
                             flows at points 1 and 3 while a packet of each is held
                             there: the flow released at once without the order check,
                             UNORDERED and SEQ_LOST exact, nothing left stored, the flow
                             of point 1 still in order at the egress, the flow of point 3
                             overtaking its slow frame, and a single-bit error corrected
                             and counted once
``ci_ecc_descriptor``        double-bit errors planted in stored descriptors: word 0 at     DR-28, DR-29,
                             point 1 (skip, ECC_UNFREED0, its buffer kept, FREE_COUNT0      DR-58
                             one lower), word 1 at point 2 (skip, buffer freed there),
                             word 1 of a skip at point 3 (nothing freed twice), every tag
                             returned and a single-bit error corrected
``ci_ecc_flow_entry``        a flow entry rewritten in mid-traffic with a double-bit        DR-16, DR-58
                             error: no-flow drops until software writes it valid again,
                             then unordered descriptors from sequence 0, UNORDERED at all
                             four points, FT_FLAGS set, a slow frame overtaken at the
                             egress, and a single-bit error in another entry corrected
``ci_trace_capture``         a triggered capture read through registers under traffic:      DR-4
                             window size, trigger position, enabled units only,
                             consecutive sequence numbers per flow
``ci_timeout``               engines that never answer at each pass and at the last pass    DR-8
                             of a short list, late answers with a pass and a drop verdict,
                             an answer ready in cycle t + L kept and one in t + L + 1
                             timed out, later packets of a hung flow stored at reorder
                             point 2 until its forced skip, logs full, counters exact
``ci_timeout_log``           logs filled for 50 us and then read and popped under           DR-8
                             traffic: records matched to timed-out packets and to the
                             tags of the trace stream, numbers consecutive, wrong,
                             repeated and empty pops removing nothing
``ci_timeout_reset_core``    core reset with slots hung and aborted, logs and record         DR-8
                             numbers restarting from 0, limits and rules kept
``ci_timeout_reset_rb``,     a register-bus, USB, RX or clk_sys reset alone while engines   DR-8
``ci_timeout_reset_usb``,    time out, at least one forced skip while the domain is in
``ci_timeout_reset_rx1``,    reset, TIMEOUTS and LATE_ANSWERS exact up to the frames the
``ci_timeout_reset_sys``     reset may take, log numbering unbroken, and for the clk_sys
                             reset a read request presented and taken in the first cycle
                             of pb_ready
``ci_timeout_link_loss``     timeouts at pass 0 while the egress port has lost its link,    DR-8
                             counted as exceptions before the port-down rule, and at
                             pass 1, where the port-down skip may come first
``ci_trace_trigger2``        TRIG_MODE 1: a capture fired by trigger 2 alone while
                             trigger 1 matches every issue event
``ci_trace_both``            TRIG_MODE 3: only a word that matches both triggers fires
``ci_trace_sequence``        TRIG_MODE 4: trigger 2 words before the first step do not
                             fire, the first after it does, first step in TRACE_STATUS
``ci_payload_inject``        INJECT armed with one bit of INJECT_MASK_LO for device 0 in    DR-152
                             traffic of valid flows: the frame hit leaves port 1 with its
                             FCS inverted and every other byte intact, PAYLOAD_MISMATCHES
                             of MAC 1 is 1, one mismatch event carries the handle of
                             INJECT, which reads DONE, and PAYLOAD_CHECKS equals
                             TX_FRAMES on both ports
``ci_rx_reset_eof_hold``     slow pools stall the flow table, so each ingress holds the     DR-154
                             last word of a frame in its output register, and six RX
                             resets, three on each port, begin their flush with it held:
                             each held word written after the flush began, its frame
                             compared at the other port without a mismatch, the release
                             probe of every reset met
``ci_replay``                a capture without FCS on port 0 and one with FCS on port 1,
                             padding, runts, bad FCS and bursts below the minimum gap,
                             every egress frame predicted in bytes, port and flow order
                             (section 2.10)
``ci_trace_restart``         one flow through pools 0 to 3 from both ports fills a          DR-169
                             400-word window that is offloaded, and after 40 to 140
                             trace frames a clear with offload kept (count 0, then a
                             150-word window armed with offload) or an arm of the
                             150-word window: no frame after the answer to the write
                             carries an old word, at most one old frame starts before
                             it, and the new window arrives from index 0 whole as read
                             back. Offload cleared alone and set again streams a
                             400-word window once and in order
``ci_mdio_reset``            register-bus resets landing in the preamble, ST to REGAD,      DR-170
                             the turnaround and the data bits of a write and of a read
                             on each port: the frame ends as issued, MDIO_CTRL reads
                             busy alone and ignores writes, as MDIO_DATA does, until it
                             ends, then 0, and MDIO_DATA 0 or the read data. A read of
                             the register follows each cut write, and each PHY's log
                             equals the accesses issued
``ci_rx_abort_cut``          maximum frames with RX_ER on byte 16 to 79 and a core reset    DR-171
                             requested 0.2 to 6.7 us after their first byte, at four
                             points on each port and once on port 1 alone: RX_ABORTS of
                             the port grows by exactly 1 for each, as it does for a frame
                             cut without RX_ER, for one with RX_ER and no reset and for
                             one with RX_ER that ended before the reset. RX_FRAMES,
                             RX_FCS_ERRORS, RX_LENGTH_ERRORS, RX_OVERFLOW_DROPS,
                             RX_PAUSE_FRAMES and RX_CLOCK_LOSSES do not move (section
                             2.12)
===========================  =============================================================  ==============

The top-level bench does not cover DR-11 and DR-12 (timing and resources), and covers DR-2
and DR-13 only through jittered pools, not at every cycle spacing. DR-10, DR-22 and DR-42
are covered by the full-length runs, and DR-8 by the ``ci_timeout`` cases and
``full_rate_64_hang``.

4.2 Full-length runs
====================

The full-length cases run both ports at line rate. Ten of the twelve ``top_full_rate_*``
cases run for 2 ms with four-pass lists that give each pool one pass of all traffic and the 57-cycle
mean slot bound (service 46, jitter mask 0x0E, 4 cycles of pool overhead). Each has one
frame size of 64, 65, 69, 73, 128, 256, 512, 1,024 and 1,518 bytes, and one more draws
every size from 64 to 1,518 bytes uniformly. The sizes near the minimum follow the frame
word and the SDRAM beat. A frame of N bytes is stored as N - 4 bytes in 64-bit words, and
each word is two 32-bit SDRAM beats with one column command per beat (Specification,
sections 3.1 and 9.3). At 65 bytes the last word holds five bytes, one byte past a beat
boundary. At 69 bytes it holds a single byte, one past a word boundary, which costs two
more beats and gives the highest SDRAM load of any size (55 of 89 cycles). At 73 bytes it
holds five bytes again, one past the 17th beat. ``full_rate_64_long`` runs 64-byte frames
for 20 ms, long enough for a deficit of 1 percent at the pools to reach XOFF.

With jitter mask 0x0E the packets of one flow reach a pool at least 33 cycles apart and
overtake each other rarely, so only about 0.2 percent of arrivals are stored at a reorder
point. The ``top_full_jitter_*`` cases keep the 57-cycle mean with wide masks at 64 bytes
for 2 ms. ``full_jitter_wide`` uses service 22 with mask 0x3E (26 to 88 cycles),
``full_jitter_sparse`` service 2 with mask 0x66 (6 to 108 cycles in four groups), and
``full_jitter_drop`` the wide setting with a fifth of the frames in flows that pool 2
drops, on the first pass of one flow and the third of another. Each requires a stored
share at every reorder point of 1.5, 5 and 1 percent in that order, against at most 0.32
percent with mask 0x0E.

The ``top_full_reuse_*`` cases run pass-lists that name a pool on more than one pass
(Specification, section 9.2) for 2 ms. ``full_reuse_alternate`` (0,1,0,1 and 1,0,1,0 at
28.5 cycles a pass), ``full_reuse_single`` (0,0,0,0 at 14 cycles) and
``full_reuse_mixed`` (port 0 on pool 0 alone at 28.5 cycles, port 1 on pools 1 to 3 at 57)
keep each pool within the bound at 64 bytes. ``full_reuse_alternate_148`` and
``full_reuse_single_316`` use the 57-cycle setting on every pass at the smallest frames
that the bound allows for those lists.

Every full-length case runs with the reorder timeout on, each pool at the smallest limit
that no answer of its rules reaches, the longest hold time plus 3 (63 cycles for the
57-cycle setting, 87 and 107 for the wide masks, 34 and 20 for the reuse settings of 28.5
and 14 cycles). Every answer then wins in its last possible cycle or earlier, and TIMEOUTS,
LATE_ANSWERS and EXC_LOG_LOST are predicted as zero. ``full_rate_64_hang`` runs the example
of Specification, section 9.8, at 64 bytes for 2 ms: L = 80, one frame in 32 of each port
in a flow that hangs in pool k at pass k, and the other answers at service 45 with mask
0x0E. The hung frames must be lost and counted exactly, the logs hold 16 records each and
count the rest, and every other frame is held to the rate criterion.

Every full-length case carries the rate criterion of section 2.5 with 99 percent and a
backlog of 3 frames from 100 us to the end of traffic, so no XOFF may leave during
traffic, no frame may be lost and the drain must finish within 500 us. Each case also
requires a mean slot occupancy of at least 56 cycles on every pool that runs the 57-cycle
setting, 28 on a pool at 28.5 cycles and 13.5 on a pool at 14. Each run also reports the
ingress and egress wire utilization of both ports, the frames in flight, the occupancy of
every pool, the stored share of every reorder point, the PAUSE frames and the SDRAM bus
use. ``make -C tests/top full`` runs the 20 cases in the model view. They are not part of
CI.

4.3 Unit testbenches
====================

``python3 tools/run_units.py tests/unit`` runs the ``test`` target of every unit folder
and sums the closing ``N passed, N failed`` lines. A unit whose target fails or prints no
closing line fails the run. Each RTL unit is built and run in both cell views, and the
units that write a trace signature must give the same signature in both. The benches are
listed below.

==============  ================================================================================
Unit            What its bench checks
==============  ================================================================================
check           ``sfc_check`` against a reference of its rules: every order rule, both maps,
                the 23 counts near 2^32 and 2^48, records, trace queue, clears in the cycle of
                an event, core reset under traffic and the audit after a traffic mix
                (section 4.3.3)
common          SRAM and dual-clock FIFOs under random stalls, every single and double error
                of both SECDED shapes
egress          the egress scheduler against a reference: skips, read errors, port-down frees,
                one port paused for long, random stalls and a core reset in traffic
flowtable       issue, release, no-flow drops, tag exhaustion with 512 tags in flight,
                run-time ECC and the core-reset sweep, with software commands applied at the
                design's grant from the bench's own arguments; an Icarus four-state run of
                flow table and ingress
ingress         both parsers against a reference: directed frames, flush under stall, line
                rate, random frames, core reset
mac             one MAC port over RGMII in its own clock domains: frames, errors, cut frames,
                PAUSE in both directions, statistics, TX_ERROR_DROPS up by two when the
                start of an errored one-word frame cuts a TX frame, the station address
                taken only at a write of MAC_ADDR_LO and kept across a TX reset, no frame
                started on the pins during a core reset when a PAUSE hold ends inside it;
                the payload check:
                the kept FCS of every good frame, the RX first-word gray count, the compare
                of every frame sent back (PAYLOAD_CHECKS equal to TX_FRAMES less the two
                store-error frames over the run, no PAUSE frame compared), a byte changed
                between the MACs and a wrong kept FCS sent with the FCS inverted and
                reported on clk_core with their handles, store-error frames sent with the
                computed FCS, PAYLOAD_STORE_ERRORS; the I/O cells of the packed port
pbuf            both SDRAM controllers against their own device models, with a DELAYF model
                of 25 or 46 ps a tap and the read-budget corners of the board: the sweep
                must find the passing taps of each corner to within one tap and set their
                middle in four runs, and a fifth run with the sweep off and 99 taps at the
                late corner must fail (Specification, section 10.4); free lists, resets of
                every domain in mid-traffic, no transfer and no ``pb_ready`` from the rise
                of ``sys_closing`` on, a write word and a read request taken in the first
                cycle of ``pb_ready``, first access after a register-bus and a core reset;
                the read-data room check in every cycle against a count that takes every
                pop at once, which must have refused a read and granted one with a pop on
                each of the four read-data FIFOs (Specification, section 5.2); the
                kept-FCS store against a model of the hold and store rule under a random
                RX port with flushes and stray words, the side field of every TX word under
                reads made as the egress makes them, and the injection: both targets, a
                store parity error reported with its handle, ARM with DISARM, DISARM,
                ``sys_closing``, a clk_sys reset and a core reset; I/O packing, the
                derived 99-tap load value and DELAYF controls driven by logic; an Icarus
                four-state run
pool            the input queue against a queue model in every cycle (ready, take, 16 entries
                behind busy slots, reopening after the first return), hold times from the
                dispatch event against the LFSR reference, a return reaching its open head
                three cycles after the return write, a core reset emptying the queue and a
                full return buffer, a bus reset keeping the queue, and the reorder timeout
                (section 4.3.1)
regbus          ``rb_target`` across a reset of its domain: a valid high during the reset
                gets the time-out and never reaches the unit, one that rises in the first bus
                cycle after the release is served, on both phases of the release against the
                bus clock and with resets shorter and longer than the time-out
reorder         two chained reorder points replaying the ``model_*.txt`` counterexamples,
                stalled releases, the release rate, random traffic, a core reset in traffic,
                ECC errors written into the arrays (model view only), and single and
                double errors planted through ECC_INJECT in an expected entry and in the
                descriptor of the arrival that writes it, the entry read by a second
                arrival 1 to 16 cycles later: ECC_CORRECTED and ECC_DOUBLE count the error
                of each memory also when both report in one cycle, and ECC_DOUBLE equals
                SEQ_LOST plus ECC_DROPS
trace           window, trigger, readout and offload of the trace capture, accesses
                presented during a core reset or in its last bus cycle getting no answer and
                having no effect, and the second trigger (section 4.3.2)
usb             USB bridge, register fabric and reset controller: time-outs, the trace window
                and offload, every domain reset, a trace-window read meeting a core reset
                answered 0xDEAD_0009, no late answer taken; the PLL frequencies and the
                transmit clock phase; I/O packing
xbar            the crossbar against a model in every cycle (round robin at every pool input,
                two-entry reorder-point queues, every transfer counter), and the crossbar
                with four pools through four passes (reused pass-lists filling every pool
                queue, a return reaching its point four cycles after the return write)
flowtools       ``hold_check.py``, ``crossings.py``, ``report.py`` and ``floorplan.py`` on
                small placed and routed blocks, each with inputs that must fail, and
                ``flow/synth.sh`` on a block of three unit instances with a counter tied
                off under SYNTHESIS, a counter made smaller, a queue turned into flops, an
                instance removed and netlists whose cells cannot be attributed
setuptools      ``setup_paths.py`` on a block of known path depth
checktools      ``lpf_check.py``, ``flow_check.py``, the floors of ``pack_check.py`` and the
                idle-clock rule of ``report.py`` on altered copies of the LPF, pin table,
                flow scripts and logs, each of which must fail
==============  ================================================================================

4.3.1 Reorder timeout in the pool bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool bench keeps a reference of the timeout rules of the Specification, section
4.5.3. For every take in cycle t it takes the limit L in force in that cycle and the hold
time H from the LFSR reference, and expects a timeout exactly when L is not 0 and the rule
hangs or H + 3 > L. A forced skip must be written in cycle max(t + L + 1, t + 3) or later,
a late answer no earlier than its answer in t + 3 + H and the cycle after its forced skip,
and a normal answer only for a descriptor that does not time out. The directed cases run
one descriptor at a time with a zero LFSR seed, and there these cycles must hold exactly.
The reference also assigns each take to the idle slot of lowest number, frees a slot in
the cycle after its answer, its late answer or the forced skip of a hung engine, and from
this the queue model of the bench checks every take against the slots it frees.

The forced skip must equal the taken descriptor in the kept fields, with verdict 2 and bit
125 set and every other bit zero. The exception log is modelled as a FIFO of 16 records,
written at each forced skip and popped at the cycle of each EXC_LOG_POP strobe of
``rb_target``, which the bench reads from the instance. Every counter (DISPATCHED,
RETURNED, VERDICT_DROP, VERDICT_EXCEPTION, TIMEOUTS, LATE_ANSWERS, EXC_LOG_LOST and
EXC_LOG_STATUS) is compared exactly with the reference at every idle point, zeros
included. Events 0x40+k to 0x4C+k come out of one register, so two in one cycle would lose
one. That loss shows as a take without its event in the queue model or as a counter above
the count of its events.

The directed cases are listed below.

=================================  ==============================================================
Case                               Expected outcome
=================================  ==============================================================
Answer ready in t + L, L = 40      returned in t + L, no timeout
Answer first ready in t + L + 1    forced skip in t + L + 1, late answer discarded in t + L + 2
Late drop verdict                  discarded, VERDICT_DROP unchanged
Hung engine                        forced skip in t + L + 1, slot idle from t + L + 2
Two late answers, hold 300         POOL_STATUS 0x0000_C003, a third descriptor taken by slot 2
Limits 1, 2 and 3                  holds 0 and 1 and a hang in exact cycles, limit 3 with hold 0
                                   answered in t + 3
Limit written while busy           busy slots keep the limit of their take
Take in the cycle of a limit       old limit, swept over 12 offsets until one take falls in the
write                              write's cycle
Limit 0                            hold 600 answered, a hang keeps its slot past 4,353 cycles
Four hung slots, six queued        POOL_STATUS 0x0000_0C0F before the limit, all returned after
Answer waiting for a full FIFO     no timeout 300 cycles past the limit, POOL_STATUS[17:14] clear
Forced skip waiting for room       POOL_STATUS[17:14] set until the FIFO drains
20 timeouts, log not read          16 records, EXC_LOG_LOST 4, reads without side effect, pops
                                   of other numbers and of an empty log remove nothing
Pop in the cycle of a record into  record kept, swept over 16 offsets that include that cycle
an empty log
Pop from a full log in the cycle   record logged, swept over 16 offsets that include that cycle
of a timeout
Register-bus reset                 log, counters, aborted slot and late answer kept, a repeated
                                   pop removes nothing more
Core reset                         slots, timers, log, record number and counters cleared,
                                   TIMEOUT_LIMIT and the hang bit kept, no late answer after it
Random traffic                     15 random rules (one in five hanging), limits 6 to 70 changed
                                   under traffic, return stalls, the log read and emptied while
                                   timeouts go on, every record read in timeout order
=================================  ==============================================================

Four further cases replay the counterexamples of the timeout variants of the message model
(Reorder point design, section 4.6.11), each under the name of its variant. Tags A and B
carry sequence numbers 0 and 1 of flow 0 on pass 0 and are taken in cycle t. Each case
checks the take and return-write events of A and B in order, every descriptor that leaves
a head with its kind, the rise of the seven counters, POOL_STATUS and the log record, with
the zero LFSR seed. The plusarg ``+counterexample=NAME`` (or ``all``) runs one of them
alone after the power-on sweep. The answer in t + L and the answer first ready in
t + L + 1 above already covered ``timeout_wins_tie`` and ``late_accepted``.

=================  ===========================================  ================================
Case               Sequence                                     Expected outcome
=================  ===========================================  ================================
late_accepted      L = 40, A answers pass with hold 38          forced skip in t + 41, late
                                                                answer discarded in t + 42, A
                                                                once on head 0, TIMEOUTS and
                                                                LATE_ANSWERS 1, RETURNED 0
abort_frees_slot   L = 20 for A (hold 250, pass), then          POOL_STATUS 0x0000_420F while B
                   L = 200 for C1 to C3 on passes 1 to 3        waits, B taken by slot 1 in the
                   (hold 100) and B (hold 150, drop)            cycle after C1's answer, A's
                                                                late answer discarded in t + 253
                                                                while B is served, B returns
                                                                its drop in its own cycle
timeout_wins_tie   L = 40, A and B with hold 37                 each answered in t + L,
                                                                TIMEOUTS 0, slot 0 idle and
                                                                taking B
late_first         head 0 held, A (hold 60) and five answers    POOL_STATUS 0x0000_4011 after
                   F1 to F5 on pass 0, L = 40                   t + 90, forced skip written
                                                                after t + 63, late answer
                                                                discarded in the next cycle,
                                                                slot 0 takes B
=================  ===========================================  ================================

4.3.2 Second trigger in the trace bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trigger 1 matches codes 0xA0 to 0xAF and trigger 2 the codes with bits [7:6] equal to 2 and
bit 3 set, so code 0xA0 matches trigger 1 only, 0x88 trigger 2 only and 0xA8 both, and the
random events match neither. Each case injects its codes between random events and checks
the triggered bit, the trigger word through TRIGGER_INDEX, the first step and the match
flags of TRACE_STATUS. Modes 0 to 3 each fire on the first word that they accept. Mode 4
fires on a trigger-2 word after a trigger-1 word, a word matching both with the first step
clear sets the step and does not fire, and a second such word fires. Modes 5 to 7 act as
mode 0. Arm, clear and a core reset each clear the first step and the flags, and the flags
hold after the capture until then. A sweep moves a trigger-1 word against an arm and a
clear until one is stored in the command's own cycle, which the bench reads from the
capture's strobes, and the first step must then be clear. TRIG2_VALUE, TRIG2_MASK and
TRIG_MODE read back their bits and are cleared by power-on only.

4.3.3 Checker block bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The checker bench drives every input of ``sfc_check`` from the bench and reads its
registers through ``rb_target`` on the divided bus clock. A reference follows the rules
of the Specification, sections 12.3 to 12.6, cycle by cycle: the expected and exempt
tables, the tag and handle maps with the device-1 holding register, the 23 counts of 48
bits with the flush losses, the four status bits, the violation counts, the first records
and the trace events. Every register is compared with the reference at the end of each
case, each count with its COUNT_HIGH, and the trace events of each checker must leave in
the order of the reference. The order check takes its outcome in z + 4 in the reference,
and a write acts in the cycle after the ``rb_phase`` cycle that takes it, so a write in
the cycle of a violation is placed exactly. The device time starts at 0x0000_00A6_FFFF_F000,
so the TIME registers are checked across a carry into their high half.

The bench also runs a whole sequencer at the boundary of ``sfc_check``: frames written by
the MAC through the gray first-word count, the ingress with its handle prefetch, one S3
request a cycle, releases of reorder point 3 five to seven cycles apart, skips, frames sent,
freed at a down port or read with an error, unordered flows, a poisoned flow, RX flushes
and handles that stay held as after a lost word 0. The ready of every handshake is
dropped at random. After the traffic has drained, the audit equations A1 to A8 of the
Specification, section 12.8, are evaluated on the reference and on the registers. A5 and
A7 take the free counts from the bench's own free lists, and A9 is not evaluated, because
both come from other blocks. A frame planted in TX FIFO 1 afterwards must fail A4 alone.

There is no preload of the counts. The near-limit cases write the count, violation and
unchecked flops through the simulator's hierarchy at a falling edge and set the reference
to the same value. The names were taken from the elaborated design. The parity error is
written into the expected table in both views, in the behavioral array of the model view
and in tiles 0 and 4 of the DP16KD models of the ECP5 view. The cases are listed below.

=================================  ==============================================================
Case                               Expected outcome
=================================  ==============================================================
Reset values                       every register 0 after power-on and the first sweep
Order rules                        a run in order at the five-cycle rate with a skip, a packet
                                   released one place early (three violations, the first
                                   recorded with its expected number), a lost packet (one),
                                   unordered releases leaving the entry alone, an exempt flow in
                                   any order beside an ordered one, a gap in back-to-back
                                   releases
Poison against a release           poison 2 to 0 cycles before the release or in its cycle:
                                   exempt, 1 or 2 cycles after: a violation, exempt from then on
Parity error                       ORDER_UNCHECKED, no violation, the flow resynchronized to s + 1
Tag map                            every row of the rule table, no-flow drops of a free and a
                                   held tag, one word in consecutive cycles, 512 tags held, a
                                   release recorded with port 0
Handle map                         every row of the rule table on both devices, three events in
                                   one cycle, a free and an allocation of one held handle, the
                                   held device-1 allocation seen by a free in the next cycle,
                                   neighbouring handles in consecutive cycles, one word of four
                                   at spacings of one to three cycles in and across the streams
Two violations in one cycle        a free and an allocation: HANDLE_VIOLATIONS up by two, the free
                                   recorded and traced first. Three at once: up by three
Full holding register              allocations in two consecutive cycles of both devices: the sum
                                   of OWNER_UNCHECKED and HANDLES_HELD, and each allocation not
                                   applied returned twice at its free
Unchecked events in one cycle      a tag event, a free and an allocation of each device during
                                   the map clears, the tag event moved from two cycles before
                                   the others to two after: OWNER_UNCHECKED up by four each time
Payload events                     counts per port, one record, MARK only with INJECT.done and
                                   the same handle, store errors traced and not counted
Trace queue                        four events of one cycle in the order 0x80, 0x81, 0x88, 0x89,
                                   one a cycle. Twelve in three cycles: events traced plus
                                   CHECK_TRACE_LOST equal 12, at least 5 lost, the traced ones in
                                   order, every violation still counted
Count events                       each count on its event, none on a valid without its ready
Flush losses                       the written count less the taken count, across the 11-bit
                                   wrap, and none for frames of a core reset's own flush
Clear in the cycle of an event     CHECK_STATUS.order cleared two cycles before to two after an
                                   order violation, CHECK_CLEAR against UNORDERED_RELEASES and
                                   EXEMPT_RELEASES: the clear acts first in the cycle of the event
Clear against FRAMES_TAKEN         13 offsets: 0 or 1, never lost or counted twice
Counts near their limits           each of the 23 counts from 2^32 - 2 and 2^48 - 2: the carry,
                                   COUNT_HIGH latched at the low read across a step, the wrap
Saturating counts                  HANDLE_VIOLATIONS from 2^32 - 2 by two, ORDER_VIOLATIONS,
                                   ORDER_UNCHECKED, OWNER_UNCHECKED and CHECK_TRACE_LOST at
                                   2^32 - 1
Core reset under traffic           COUNTS_RESET set by a requested reset, a read in the last
                                   cycle of the reset timed out, the first read after it answered,
                                   tag and handle events unchecked at 108 and 1,004 cycles after
                                   the release and applied at 136 and 1,032, both prefetches at
                                   2,048 applied, a release at 3,796 unchecked and not written,
                                   every tag and handle held before the reset taken again with no
                                   violation, no payload event taken during a reset
Audit after a traffic mix          A1 to A8 hold on the reference and the registers, a planted
                                   frame fails A4 alone
Other resets                       records kept by a register-bus reset and an unrequested core
                                   reset (COUNTS_RESET stays clear), a W1C write held over the end
                                   of a core reset not carried out, power-on clears everything
=================================  ==============================================================

4.4 Coverage, four-state check, netlist and self-tests
======================================================

The coverage build adds Verilator line coverage to the model view and runs the CI cases.
Only the runs that pass are merged, and ``tests/top/coverage_report.py`` reports the share
of instrumented lines under ``rtl/`` that they ran, with a target of 90 percent. A failing
run fails the target after the figure is printed.

The four-state check converts the model view of the RTL with ``read_slang`` and ``proc``
into plain Verilog, because Icarus reads no SystemVerilog assignment patterns, and runs it
in Icarus with the receive clocks running and idle, idle USB and floating SDRAM data. From
100 us to 110 us after power-on it samples every output of ``sfc_top`` each nanosecond:
``led``, ``tp``, and for both ports ``txc``, ``txd``, ``tx_ctl``, ``mdc``, ``mdio`` and
``rst_n``, for both SDRAMs ``clk``, ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``,
``ba``, ``a``, ``dqm`` and ``dq``, and ``usb_d``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
and ``usb_siwu_n``. Inouts are resolved against pull-ups, so a released bus reads 1 and a
driven X stays X.

The netlist smoke test synthesizes the ECP5 view with ``synth_ecp5 -nowidelut``, writes
the netlist as Verilog and builds it with the same bench. ``tb/netlist_cells.v`` models
the logic cells the netlist holds (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and
TRELLIS_IO), and ``sim/ecp5`` the block RAM, I/O registers and PLL. It runs
``ci_short_stalls``. The netlist has no ``sfc_core`` to bind the monitors into, so it has
no cycle trace.

The self-tests connect the models to each other without the design and feed each of
their checkers one planted fault, which must be reported.

4.5 Planted bugs and implementation checks in CI
================================================

``tests/mutants.tsv`` lists the bugs that CI plants, drawn by ``tools/mutate.py`` from
its fixed list of operators. Each kind of line has its own files and operators: the
sequencer RTL, the LPF, the pin plan's source in ``tools/pinplan.py`` (the bank, standard
and frequency tables) and the flow settings of ``flow/synth.sh`` and ``flow/pnr.sh``.
``make mutants`` starts once ``top``, ``pins``, ``settings`` and ``pack`` have passed on the tree,
so each of those checks is known to pass on the unplanted tree, and ``tools/mutate.py
run`` runs every other check on an unplanted copy, one copy for the checks of each build
step, side by side with the planted copies. Each row is planted in a copy of the tree, the
copy is built, and the row's check must fail on it. A copy that does not build fails the
step and is reported, and never counts as caught, and so does a row whose check fails on
the unplanted copy. A row shown to
be equivalent stays in the table as a comment with its reason (``tools/mutate.py
equivalent``), and another row of its kind is drawn. The rows are listed below.

====  ====================  ================================================  ========================================
Row   File                  Fault                                             Check
====  ====================  ================================================  ========================================
M1    ``sfc_egress.sv``     ``arrive && arr_desc.skip`` made ``||``           ``make -C tests/top ci``
M2    ``sfc_flowtable.sv``  ``&&`` of the issue-count room test made ``||``   ``make -C tests/top ci``
M3    ``sfc_top.lpf``       ``eth1_txd[1]`` from LVCMOS25 to LVCMOS33         ``python3 tools/pinplan.py --check``
M4    ``pinplan.py``        ``rst_btn_n`` from LVCMOS33 to LVCMOS25           ``python3 tools/pinplan.py &&
                                                                              python3 tools/lpf_check.py``
M5    ``pnr.sh``            ``--speed 8`` made ``--speed 6``                  ``python3 tools/flow_check.py``
M6    ``sfc_core.sv``       ``rx_valid`` of ingress parser 1 tied off under   ``make pack``
                            SYNTHESIS
M7    ``sfc_reorder.sv``    reorder point 3 also releases the sequence        ``make -C tests/top ci``
                            number one above the expected one
M8    ``sfc_egress.sv``     the egress returns tag t ^ 1 for the packet of    ``make -C tests/top ci``
                            sequence number 7 of each flow
M9    ``sfc_reorder.sv``    as M7                                             order check, ``ci_short_stalls``
M10   ``sfc_reorder_``      ``||`` of the drop test that makes a released     handle map, ``ci_passlists``
      ``release.sv``        descriptor a skip made ``&&``, so a dropped
                            packet is freed at its reorder point and
                            travels on as a packet
M11   ``sfc_egress.sv``     as M8                                             tag map, ``ci_short_stalls``
M12   ``pbuf_read_``        bit 9 of every read-data word of the packet       payload check, ``ci_short_stalls``
      ``return.sv``         buffer inverted (``^ 64'h200``)
M13   ``sfc_check.sv``      the step of RELEASED_SKIPS tied low               conservation counts (A3),
                                                                              ``ci_passlists``
====  ====================  ================================================  ========================================

M3 is caught only because the LPF differs from its generator byte for byte. M4 and M5
were drawn later (seed 6) to be caught by checks of meaning. A fault in the plan's source
is carried into the LPF when the files are regenerated, after which the byte comparison
passes, so the check of M4 regenerates them in the copy and judges the result. M6 was
placed by hand, not drawn, because no operator of ``tools/mutate.py`` ties off an input.
Synthesis prunes the parser to 5 LUT4 and 1 flip-flop, and the pack step fails on its
instance floors, and on the MAC and packet buffer of port 1, which lose block RAM with it.
M7 and M8 were placed by hand for the at-speed checkers, but their check stops at an RTL
assertion of a reorder point before the checker registers are read.

Rows M9 to M13 each aim at one checker of ``sfc_check`` (Specification, section 12) and
are judged by it alone. Their check is ``python3 tests/top/checker_fault.py --case NAME
--checker NAME``, which runs one case in the model view built without ``SFC_ASSERT``
(``make -C tests/top noassert``), as the board runs, and past the bench's limit of 200
errors to the end of the case. It exits 1 when the named checker fired and 0 when it did
not, whether or not the case failed for another reason, so only the checker can catch the
fault. The order check, tag map, handle map and payload check have fired when their
violation count on the ``checker status`` line is above zero, their CHECK_STATUS bit
agrees and their first record holds one of their event codes. The conservation counts
have fired when one of A1 to A4 reads ``failed`` on the ``checker audit`` line (section
2.11). A missing view, a run that ends without the checker report and a report that
cannot be parsed exit 2, which fails the check on the unplanted copy and never counts as
caught. M9 and M11 plant the lines of M7 and M8 again. M10 uses ``or_to_and``, and M12
and M13 use ``bit_flipped`` and ``tied_low``, two operators added to ``tools/mutate.py``
for them. A row whose operator is listed must give its mutated line from its original,
and the hand-placed faults of M6 to M9 and M11 are named in a list of their own.

``pinplan.py`` refuses a plan whose bank holds two VCCIO levels, and ``lpf_check.py``
compares every port's IO_TYPE with the port list of the Interface Specification (section
1.1), every bank's ports with one VCCIO, the bank voltages of the pin table with the
standards, and every clock input's FREQUENCY with the clock table of the Specification
(section 2.1). ``make pins`` runs ``pinplan.py --check``, ``lpf_check.py`` and
``tools/release_plan.py --check``, which fails unless every pin, I/O standard and
clock-frequency line of the LPF equals that of release 1.0 in
``constr/release_1.0_plan.txt``, generated from the LPF of the release commit, so the
second release keeps the pinout of the first. A copy with ``usb_clk`` on another ball and
one with a 62 MHz frequency each failed it.
``flow_check.py`` (``make settings``) compares the commands of the Yosys script and the
options of ``read_slang`` and ``synth_ecp5`` in ``flow/synth.sh``, of ``nextpnr-ecp5`` in ``flow/pnr.sh`` and of the
pack step of the Makefile with their expected values, the device, package and speed grade
taken from the part number at the opening of the Specification. An option added, dropped
or changed fails it, so no allow-fail or allow-unconstrained option can enter the flow.

CI no longer places and routes the design. ``make pack`` runs ``nextpnr-ecp5
--pack-only`` with the committed LPF, which fails a port without a site or on a ball that
the package lacks. ``tools/pack_check.py`` then fails any resource of the packed
utilization beyond the device's count, because nextpnr packs more block RAMs than the
device holds without an error, and compares the design with the floors of
``flow/floors.tsv``. The DP16KD count of every unit (an instance below ``sfc_top``, or
below ``u_core`` for the sequencer) must equal its floor exactly, and the TRELLIS_COMB and
TRELLIS_FF totals must lie within 3 percent of theirs. The LUT4, CCU2C, LUT RAM,
flip-flops and block RAM of every unit instance, and of the logic outside them, are
counted in the synthesized netlist itself, in which every unit instance is kept as a
module until it is written (Specification, section 9.7), and must equal their floors
exactly. A unit or one instance of it that shrank, lost its LUT RAM or was pruned because
its parent tied off an input, and an instance that is no longer in the design, fail CI. A
cell that cannot be attributed to an instance or to the top fails as well.
The floors are written by ``tools/floors.py``. A change of the RTL, a package or the
tools moves the floors on purpose and is followed by ``make floors``, which
synthesizes and packs the tree and writes the file again, and the new file is committed
with the change.

``tools/report.py`` of ``make full`` fails a clock that nextpnr reports without timed
paths, except clk_tx90, which clocks only the forwarded transmit clock. The crossing check
of ``make full`` (``tools/crossings.py``) fails a level-synchronizer, reset-generator or
synchronizer-reset input that is reached through more than one register or through a cell
that combines signals, since a glitch sampled there becomes a value the source never
held. The ``flowtools`` unit tests plant a compare and an OR of two flops in front of such
inputs, and both must fail.

-----------
5 Running
-----------

The targets of ``tests/top/Makefile`` are listed below. Each prints ``N passed, N
failed`` and exits non-zero on any failure, and a case that cannot be built or run fails.
``BUILD`` names the build folder and ``JOBS`` the compile and run jobs.

==============  ==================================================================
Target          Work
==============  ==================================================================
``ci``          both views built, every ``top_ci_*`` case in each, traces compared
``build``       both views built, nothing run
``noassert``    the model view without ``SFC_ASSERT``, for the checker rows of
                section 4.5
``full``        the ``top_full_*`` cases in the model view
``coverage``    the CI cases in a coverage build, ``rtl/`` lines run by passing cases
``fourstate``   the Icarus four-state check
``netlist``     synthesis and the smoke test on the netlist, outside CI
``selftest``    the model self-tests, in CI
``stub``        the loopback stand-in, to check the bench itself
==============  ==================================================================

``tests/top/run_top.py`` runs any list of cases and takes ``--views``, ``--compare``,
``--jobs``, ``--seed`` (one seed for every case in place of its own) and ``--timeout``.
The bench itself takes ``--keep-going``, which runs a case to its end past the limit of
200 errors.

``make ci`` at the top of the tree checks that the tools are present and then runs the
steps below side by side. Every step runs to its end, and a failing step fails the
target.

==============  ==================================================================
Step            Work
==============  ==================================================================
``pins``        ``pinplan.py --check``, ``release_plan.py --check`` against
                ``constr/release_1.0_plan.txt`` and ``lpf_check.py`` (section 4.5)
``settings``    ``flow_check.py`` on the synthesis, place-and-route and pack
                commands (section 4.5)
``lint``        Verilator lint of ``sfc_top`` in both cell views
``unit``        every unit folder of section 4.3 through ``tools/run_units.py``
``top``         the ``ci`` target above
``synth``       ``synth_ecp5 -nowidelut`` of the whole design, unit instances kept
``pack``        ``nextpnr-ecp5 --pack-only`` and ``pack_check.py`` (section 4.5)
``mutants``     the planted bugs of section 4.5, once ``top``, ``pins``,
                ``settings`` and ``pack`` have passed
==============  ==================================================================

-----------
6 Results
-----------

Every figure in this section comes from commit b4cca82, run in a checkout of it with an
empty build folder on a 15-core machine that other work shared, with four jobs side by
side, unless its subsection names another run. The release runs of release 2.0 on commit
f41283a (``runs/release_2.0.rst``) repeat the CI, unit, coverage, four-state, netlist,
full-length and model runs on the second release and give its figures of record: 117 of
117 top-level runs of 39 cases, 1,924,872 unit checks, 97.7 percent of 3,564 lines, 33 of
33 outputs defined, 20 of 20 full-length cases and 5 of 5 planted bugs caught.

6.1 CI cases
============

``run_top.py --views model,ecp5 --compare --jobs 4`` on the 27 CI cases gave 81 passed
and 0 failed: 54 runs and 27 comparisons of the cycle traces, which are identical in
every case (from 18,423 cycles in ``ci_errors`` to 123,423 in ``ci_reset_straddle``).
The 54 runs took 18 seconds after the build. The model view also passes all 27 cases with
each of the seeds 1 to 26 (702 runs, 4.1 minutes).

The figures of the cases with losses are given below for the seed of each case. The
margin is the least time by which any frame that left beat its in-flight bound, and over
the 26 further seeds it is never below 63.0 us.

==================  ===========  =============  ===========  =========  ===========
Case                Drop path    Maybe before   Sent into    Port-down  Least
                    only         admission      a dead link  drops      margin (us)
==================  ===========  =============  ===========  =========  ===========
``ci_link_loss``    29           0              28           29         63.3
``ci_clock_loss``   18           6              0            18         73.6
``ci_xoff_bounce``  0            0              0            0          1,011.7
==================  ===========  =============  ===========  =========  ===========

In ``ci_link_loss`` the design sends 5 frames (85 words) into the dead link of port 0 and
23 frames (267 words) into that of port 1, all of them taken by the egress before the
loss, against the bound of 892 words. Of its 29 port-down drops, 27 are made at reorder
points and one at each egress queue. The RX overflow check passes on every port whose
FIFO no reset or clock loss flushed, ``ci_xoff_bounce`` included, and ``ci_pool_reuse``
pauses each partner during traffic (port 0 once, port 1 three times) and delivers all 666
frames.

The reset cases gave the figures below. The probe is the register that the case reads
back to back across the release, and the first access counts bus cycles from the
release, 0 being the first bus cycle after it.

====================  ========  ============  =====================  ===========
Case                  Frames    First access  Probe reads answered,  Least
                      excused   (bus cycles)  timed out              margin (us)
====================  ========  ============  =====================  ===========
``ci_reset_core``     7         0             371, 2                 75.4
``ci_reset_rb``       0         1             102, 0                 78.4
``ci_reset_sys``      10        0             818, 0                 79.4
``ci_reset_rx0``      10        0             87, 0                  76.5
``ci_reset_rx1``      10        0             87, 0                  76.3
``ci_reset_usb``      0         34            not probed             77.0
====================  ========  ============  =====================  ===========

``ci_reset_sys`` ends six frames as read errors, and in ``ci_reset_core`` a flow-table
access was held across the release and the first new one came 16 bus cycles after it.
``ci_reset_straddle`` met its four goals in six attempts, listed below.

=====  ===========  ==========  =============================  ============  ========  =========
Probe  Delay (usb   Valid rose  Where                          Answer        FT_INDEX  Time-outs
       cycles)      (bus cyc.)                                               after
=====  ===========  ==========  =============================  ============  ========  =========
write  0            -27         timed out inside the reset     no data       0x000     +1
write  65           -7          held across the release        no data       0x000     +1
write  82           0           first bus cycle after it       no data       0x103     +0
read   0            -27         timed out inside the reset     0xDEAD0005    0x000     +1
read   65           -9          held across the release        0xDEAD0005    0x000     +1
read   87           0           first bus cycle after it       0x00000000    0x000     +0
=====  ===========  ==========  =============================  ============  ========  =========

The counters of the ECC cases that read other than zero for the planted errors are given
below. Every one equals its prediction.

========================  ==========================================================================
Case                      Counters
========================  ==========================================================================
``ci_ecc``                FT ECC_CORRECTED 1, FT ECC_DOUBLE 1, NO_FLOW_DROPS1 16
``ci_ecc_poison``         RP0 ECC_CORRECTED 1, RP1 and RP3 ECC_DOUBLE 1 and SEQ_LOST 1, UNORDERED 28
                          at RP1 and 27 at RP3, 7 frames of ``Q_fast`` ahead of an earlier one
                          (3 required)
``ci_ecc_descriptor``     RP0 ECC_CORRECTED 1, ECC_DOUBLE 1 and ECC_DROPS 1 at RP1, RP2 and RP3,
                          RP1 ECC_UNFREED0 1, FREE_COUNT0 2,046, FREE_COUNT1 2,047
``ci_ecc_flow_entry``     FT ECC_CORRECTED 1, FT ECC_DOUBLE 1, NO_FLOW_DROPS0 10, UNORDERED 23 at
                          every point, 5 frames of ``E`` ahead of an earlier one (3 required)
========================  ==========================================================================

An earlier state of the design failed every trace comparison at its first MAC statistics
read, shown below for ``ci_reset_core``. Four two-flop synchronizers on rb_clk had no
enable, so in the ECP5 view they settled in two core cycles instead of two bus cycles and
the MAC answered one bus cycle early. They now step with ``rb_enable``.

::

   cycle 8074: rb_ext_ack 0/1, rb_ext_rdata 0/3
   cycle 8076: rbm_ack 0/1, rbm_rdata 0/3, rb_ext_valid 1/0, rb_ext_ack 1/0, rb_ext_rdata 3/0

The reset cases were added by commits fd1297a to 2376a96 and run on 2376a96 with ``make
top`` (four jobs): 132 of 132 passed, 44 cases in both views with identical traces, in 2.8
minutes including the build. Their figures are listed below, from the model-view logs.

========================  ======  =========================================================
Case                      Cycles  Reported
========================  ======  =========================================================
``ci_reset_rb_master``    28,003  read presented in bus cycle 0 reaches ``sfc_global`` in
                                  bus cycle 1 and is answered 0 in bus cycle 3, the held
                                  write likewise and found in SCRATCH
``ci_usb_stop``           39,483  ``rst_usb_n`` asserted 1.312 and 1.325 us after the two
                                  stops and released 17.17 and 17.15 us after the clock
                                  returned, first byte at the 5th edge after each
                                  release, both new offloads 256 of 256 words, trace
                                  stream sampled in reset 3,013 times with no transfer
``ci_timeout_reset_sys``  64,697  read request of egress 0 taken in the first cycle of
                                  ``pb_ready`` (clk_core edge 42,066, the 7,258th after the
                                  release of ``rst_sys_n``), answered with ``pb_rd_error``
========================  ======  =========================================================

6.2 Unit tests
==============

``python3 tools/run_units.py --jobs 4 tests/unit`` took 4.0 minutes, and its lines are
given below. Each unit counts its own checks, so the figures do not compare between
units, and ``flowtools`` and ``setuptools`` test the flow scripts rather than RTL.

=============  =========  ======  ==========
Unit           Passed     Failed  Time (s)
=============  =========  ======  ==========
common         3          0       44
egress         1,146,737  0       22
flowtable      67,780     0       20
flowtools      50         0       24
ingress        129,943    0       39
mac            4,482      0       99
pbuf           24         0       216
pool           143,617    0       28
regbus         102,067    0       19
reorder        120        0       47
setuptools     25         0       8
trace          2,933      0       41
usb            4,024      0       39
xbar           169,210    0       33
Total          1,771,015  0
=============  =========  ======  ==========

The last line of the run reads ``units: 1771015 passed, 0 failed``.

The timeout and second-trigger checks of sections 4.3.1 and 4.3.2 were added after that
run. On commit 21b15c5, the first with the timeout RTL, the two units gave the lines below
(``python3 tools/run_units.py --jobs 2 tests/unit/pool`` and ``.../trace``). Each figure
holds the checks of both views and the comparison of their trace signatures.

=============  =========  ======  ===================================
Unit           Passed     Failed  Checks in each view
=============  =========  ======  ===================================
pool           281,149    0       140,574
trace          5,217      0       2,608
=============  =========  ======  ===================================

The whole run, ``python3 tools/run_units.py --jobs 2 tests/unit`` on commit 7b30462, ended
with ``units: 1910888 passed, 0 failed``. Seeds 2, 3 and 4 of the pool bench and seeds 2
and 3 of the trace bench also pass in the model view.

With the four counterexample cases of section 4.3.1, on commit 4cedc2b,
``python3 tools/run_units.py --jobs 2 tests/unit/pool`` ended with ``pool: 287739 passed,
0 failed`` (143,869 checks in each view, equal trace signatures) in 361 s.

The packet-buffer bench gained the read-delay sweep after both runs. On commit d5aeaa7,
``python3 tools/run_units.py --jobs 1 tests/unit/pbuf`` ended with ``pbuf: 37 passed,
0 failed (286 s)``: 12 checks in each view, 5 in each of the two further sweep runs, one
for the fixed 99-tap run, which failed on its read data as it must, and one each for the
I/O packing and the four-state run. The four sweeps set 94, 36, 80 and 63 taps, the
delays of the table in the Specification, section 10.4.

The checker bench was added with the RTL of ``sfc_check``. On commit cec9a79,
``python3 tools/run_units.py --jobs 4 tests/unit`` gave ``check: 16049 passed, 0 failed
(30 s)``, which is 8,024 checks in each view and equal trace signatures, and seeds 2 to 8
pass in the model view. The same run ended with ``units: 1976410 passed, 1 failed``. The
failure is ``regmaptools``, whose host-table and read-effect tests fail on the checker
registers in the same way on commit 972ebd7, before the checker RTL. Four faults
planted in copies of the bench each make the model view fail, as listed below.

==========================================================  ========================
Fault                                                       Failed checks
==========================================================  ========================
one order violation more expected after the early packet    20
the exempt rule of the order check forced off               36
the device-1 holding register forced empty                  480
the end of a flush forced never to be seen                  25
==========================================================  ========================

6.3 Coverage, four-state check and self-tests
=============================================

``make -C tests/top coverage`` ran the 27 CI cases, all of which passed, and reached 98.1
percent of the 3,223 instrumented lines under ``rtl/`` (3,162 run), against the target of
90 percent. The least covered files are listed below.

============================  =====  ====  =======
File                          Lines  Run   Percent
============================  =====  ====  =======
``mac_tx.sv``                 188    169   89.9
``sfc_trace.sv``              158    144   91.1
``sfc_ingress_csr.sv``        59     55    93.2
``rb_target.sv``              41     39    95.1
``sfc_reset.sv``              33     32    97.0
============================  =====  ====  =======

The four-state check passes, 33 of 33 outputs defined in 10,000 samples from 100 us to
110 us, in 56 seconds. An earlier state of the design left 27 of them unknown. The
RESET_REQ pulse flops of ``sfc_global`` were reset only on ``rst_rb_n`` at an edge of
``rb_clk``, which the model-view divider holds still while ``por_n`` is low, so every
domain reset generator took an unknown request. Once that was fixed on a copy, the
PHY_CTRL flop of ``mac_csr`` still took a write from an unknown bus request at the first
``rb_clk`` edge after power-on. The design has since changed the resets of both.

The model self-tests pass, 40 of 40, and the loopback stand-in passes its case. On
commit 2376a96, with the usb_clk stop model, the self-tests pass 46 of 46.

6.4 Netlist smoke test
======================

``make -C tests/top netlist JOBS=3`` took 31 minutes. Synthesis took 2.5 minutes and gave
a netlist of 27,651 LUT4, 27,278 TRELLIS_FF, 3,332 CCU2C, 672 TRELLIS_DPR16X4 and 134
DP16KD, and its Verilator build took 28 minutes with three jobs. ``ci_short_stalls``
passes on it in 3.2 seconds, and its summary (frames in and out, rates, PAUSE frames,
SDRAM commands and trace words) is identical to that of the model view of the RTL.

6.5 Full-length runs
====================

The 19 full-length cases pass in the model view. The run was ``make -C tests/top full
JOBS=3`` in a clean checkout of commit abe9738 and took 2.2 minutes, 68 seconds of it
for ``full_rate_64_long``. A run on commit e4aa8b8 printed the same figures. The table below gives, for each case, the frames offered and
delivered, the wire time offered for each egress and carried by it from 100 us to the end
of traffic (as the bench prints it, in whole microseconds), and how many frames the
second-half average of frames in flight added on each egress (section 2.5). No run sent
an XOFF PAUSE frame during traffic or lost a frame.

========================  ======  ======  =============  =============  ==========
Case                      Frames  Frames  Egress 0       Egress 1       Backlog
                          in      out     offered,       offered,       added
                                          carried (us)   carried (us)   0 / 1
========================  ======  ======  =============  =============  ==========
full_rate_64              5954    5954    1900, 1899     1900, 1899     0.0 / 0.5
full_rate_65              5884    5884    1900, 1899     1900, 1899     0.0 / 0.1
full_rate_69              5618    5618    1900, 1899     1900, 1899     0.0 / -0.1
full_rate_73              5378    5378    1900, 1899     1900, 1899     0.0 / 0.0
full_rate_128             3380    3380    1900, 1899     1900, 1899     0.3 / 0.1
full_rate_256             1812    1812    1899, 1901     1899, 1901     0.0 / 0.0
full_rate_512             940     940     1898, 1898     1898, 1898     0.0 / 0.0
full_rate_1024            480     480     1904, 1904     1904, 1904     0.0 / 0.0
full_rate_1518            326     326     1895, 1895     1895, 1895     0.0 / 0.0
full_rate_mix             597     597     1895, 1905     1903, 1895     0.3 / 0.0
full_rate_64_long         59524   59524   19901, 19899   19901, 19899   0.1 / 0.0
full_jitter_wide          5954    5954    1900, 1899     1900, 1898     0.1 / 0.1
full_jitter_sparse        5954    5954    1900, 1896     1900, 1896     0.0 / 0.0
full_jitter_drop          5954    4748    1522, 1525     1511, 1511     0.3 / 0.5
full_reuse_alternate      5954    5954    1900, 1900     1900, 1900     0.1 / 0.1
full_reuse_single         5954    5954    1900, 1900     1900, 1900     0.3 / 0.0
full_reuse_mixed          5954    5954    1900, 1899     1900, 1900     0.0 / 0.0
full_reuse_alternate_148  2978    2978    1900, 1899     1900, 1899     0.1 / 0.1
full_reuse_single_316     1490    1490    1900, 1900     1900, 1900     0.0 / 0.0
========================  ======  ======  =============  =============  ==========

In ``full_jitter_drop`` the 1,206 frames of the dropped flows left through skips as
predicted, and the offered time counts only the frames bound for an egress. Carried time
above the offered time means that more frames were in flight at the start of the window
than at its end.

The next table gives the mean slot occupancy of each pool that served, in core cycles,
with the slot cycles per issued packet of the busiest pool, and the share of arrivals
stored at the four reorder points with the most descriptors that one point held at once.

========================  ===============================  ==========  ===========================  ====
Case                      Mean occupancy, pools 0 to 3     Slot        Stored arrivals, points      Most
                          (cycles)                         cycles per  0 to 3 (%)                   held
                                                           packet
========================  ===============================  ==========  ===========================  ====
full_rate_64              57.03, 57.08, 57.19, 56.96       57.2        0.08, 0.13, 0.25, 0.32       2
full_rate_65              57.03, 57.08, 57.20, 56.97       57.2        0.10, 0.14, 0.20, 0.24       1
full_rate_69              57.03, 57.08, 57.19, 56.96       57.2        0.11, 0.11, 0.21, 0.16       1
full_rate_73              57.03, 57.07, 57.17, 56.95       57.2        0.07, 0.06, 0.13, 0.20       1
full_rate_128             57.04, 57.03, 57.10, 56.89       57.1        0, 0, 0, 0                   0
full_rate_256             57.12, 56.94, 57.18, 56.96       57.2        0, 0, 0, 0                   0
full_rate_512             57.10, 56.68, 57.14, 56.98       57.1        0, 0, 0, 0                   0
full_rate_1024            56.81, 56.40, 57.16, 56.83       57.2        0, 0, 0, 0                   0
full_rate_1518            56.79, 56.64, 57.47, 56.93       57.5        0, 0, 0, 0                   0
full_rate_mix             56.84, 56.69, 57.19, 56.80       57.2        0, 0, 0, 0                   0
full_rate_64_long         57.05, 57.05, 57.06, 57.06       57.1        0.10, 0.16, 0.22, 0.24       2
full_jitter_wide          56.96, 57.15, 57.66, 56.67       57.7        1.98, 2.86, 3.46, 3.64       2
full_jitter_sparse        56.88, 57.19, 58.04, 56.42       58.0        7.83, 10.61, 10.09, 10.46    5
full_jitter_drop          56.92, 57.17, 57.65, 56.50       57.7        1.41, 2.38, 2.75, 2.55       2
full_reuse_alternate      28.71, 28.70, idle, idle         57.4        0.02, 0, 0.07, 0.15          1
full_reuse_single         14.38, idle, idle, idle          57.5        0, 0.02, 0.08, 0.44          1
full_reuse_mixed          28.67, 57.08, 57.12, 56.94       57.3        0.02, 0.10, 0, 0.02          1
full_reuse_alternate_148  57.06, 57.10, idle, idle         114.2       0, 0, 0, 0                   0
full_reuse_single_316     57.06, idle, idle, idle          228.2       0, 0, 0, 0                   0
========================  ===============================  ==========  ===========================  ====

The wide and sparse masks store 1.4 to 10.6 percent of arrivals, against 0.06 to 0.32
percent with mask 0x0E, so the store, pseudo-arrival and burst path of the reorder points
runs at line rate. The slot cycles per packet at 148 and 316 bytes are higher because
those packets arrive every 33.6 and 67.2 cycles. Each SDRAM device carried data in 38.2
percent of its clocks at 64 bytes and 44.2 percent at 1,518 bytes, so the buffer is not
the limit. The 64- and 65-byte cases failed before the pool
input queues, with port 1 pausing its partner three times in 2 ms, because a pool took
work only into an idle slot and served the ingress pass last (DR-42).

6.6 Planted faults
==================

The checks of the bench were seen to fail on planted faults, each in a copy of one or two
design files, of the bench or of a case, built in place of the originals and never
committed. The faults below were run at commit b4cca82 in the model view, each on the
case named, and each fails it.

================================================  ==============================================
Fault                                             Failure reported
================================================  ==============================================
Reorder release frees the buffer of a lost        device 0 has 2,047 free buffers at the end,
word 0 as for a lost word 1                       2,046 expected, in ``ci_ecc_descriptor``
Software write clears ``unordered`` of a zeroed   RTL assertion at point 0 (sequence 0 behind
flow entry                                        expected 8) in ``ci_ecc_flow_entry``, and with
                                                  the assertions left out FT_FLAGS.unordered 0,
                                                  no frame of ``E`` ahead of an earlier one,
                                                  8 frames never left, TAG_FREE 504
Reorder point ignores the poison bit              RTL assertion at point 3 in ``ci_ecc_poison``,
                                                  and with the assertions left out 55 frames
                                                  never left, 55 descriptors still stored,
                                                  no frame of ``Q_fast`` ahead of an earlier one
``rb_target`` takes a valid held across the       a write held across the release took effect
release of its reset                              and a read got 0 in place of 0xDEAD_0005,
                                                  RB_TIMEOUTS unchanged, in ``ci_reset_straddle``
================================================  ==============================================

The port monitor and the first-cycle probes of sections 1.5 and 2.8 were run at commit
1aa577f, which adds the port monitor to the release design, in the model view with
``python3 tests/top/run_top.py --build build/top --views model`` on the seven reset
cases. The release design fails four of them, as listed below. With the warning phases of
commit 7fe5714 all seven pass, and at commit 4135d5d the 27 CI cases pass in both views
with identical traces (81 of 81).

================================================  ==============================================
Design or fault                                   Failure reported
================================================  ==============================================
Release design, ``ci_reset_sys``                  ``pb_ready``, ``tx_ready`` of port 0 and
                                                  ``pb_wr`` of both ports ready at 2 clk_core
                                                  edges after ``rst_sys_n`` fell, one word of
                                                  port 1 taken (8 faults)
Release design, ``ci_reset_core`` and             both RX FIFO write ports ready at 4 rxc edges
``ci_reset_straddle``                             after ``rst_core_n`` fell, words taken (8 and
                                                  10 faults)
Release design, ``ci_reset_usb``                  trace stream ready at 2 clk_core edges after
                                                  ``rst_usb_n`` fell
Expected edges of the RX, USB and register-bus    each probe reports its real edge (3, 5 and
probes set to 99 (bench copy)                     bus cycle 2) against 99 in ``ci_reset_rx0``,
                                                  ``ci_reset_rx1``, ``ci_reset_usb`` and
                                                  ``ci_reset_rb``
``pbuf_manager`` ignoring ``sys_closing``         ``pb_ready`` high and both write ports taking
(unit bench of the packet buffer, model view)     words after ``sys_closing`` rose, 15 errors
Design of commit 07be597, ``ci_reset_core`` and   each of the four read-data FIFO write ports
``ci_timeout_reset_core`` (monitor of commit      ready at 2 clk_sys edges after ``rst_core_n``
8b659c4)                                          fell, and in ``ci_reset_core`` one word of
                                                  device 1 for port 0 written (8 faults each)
Core reset without its warning (plant             read-data FIFO 0.0 open while the core is in
``no_core_warning`` of the unit bench of the      reset, at the clk_sys edge after
packet buffer, model view)                        ``rst_core_n`` fell
================================================  ==============================================

The line-rate checks of section 2.5 were seen to fail on the faults below, run at
commits 1328f05 and e4aa8b8 (the same checks) in the model view. The earlier bench judged
the rate by the 99 percent share, XOFF and loss alone and read back rule entry 0 of each
pool. The first fault passed each of those checks in its run, and the second was
also run under the earlier bench and passed it.

================================================  ==============================================
Fault                                             Failure reported
================================================  ==============================================
TX MAC gap of 13 bytes, 0.68 percent short of     99.3 percent carried, above the 99 percent
line rate at 128 bytes                            share, and 4.3 and 4.2 frames added in flight
                                                  in ``full_rate_128``
Pool RULE_DATA writes answered but never written  rule 0x10 of each pool reads 0x001000, 0x002e0e
                                                  programmed, and a mean occupancy of 20.01
                                                  cycles in ``full_rate_64``
Rule of ``full_rate_64`` at service 56 (67        99.58 and 99.53 percent carried, and 3.2 frames
cycles, 99.7 percent of the slot time)            added in flight on egress 1
TX MAC gap of 13 bytes at 64 bytes, 1.19 percent  98.80 percent carried and 13.3 frames added in
short                                             ``full_rate_64``, 98.82 percent and 139.4
                                                  frames in ``full_rate_64_long``
================================================  ==============================================

The faults below were planted in copies of one design file each (``EXCLUDE_RTL`` and
``EXTRA_RTL`` of ``tests/top/Makefile``) and run in the model view on the case named,
against the bench of commit 08959f9 (the last two rows 9f4a94d) and against the release
bench of commit f5a9098, which is the bench of the commit before 06368ad. The release
bench passes every one of them.

======================================================  ==========================================
Fault                                                   Failure reported at 08959f9 (release
                                                        bench: frames excused)
======================================================  ==========================================
TX MAC drops data frames that start 100 to 150 us       56 frames never left, the first of them
after its clk_sys reset, uncounted                      arriving 11 us after the reset, in
                                                        ``ci_reset_sys`` (93 excused, 36 without
                                                        the fault)
Egress frees packets unsent and uncounted 86 to         48 frames never left in ``ci_reset_core``
136 us after a core reset                               (55 excused, 9 without the fault)
Egress counters also cleared by a register-bus reset    QUEUED and SENT of both ports gone back
                                                        across the reset (38 to 19 on QUEUED0)
                                                        and below their prediction at the end
                                                        (46 against 113), in ``ci_reset_rb``
``port_up`` of port 0 low for one clk_core cycle 6 us   ``port_up[0]`` fell with no loss of the
before its loss                                         port, in ``ci_link_loss``
``port_up`` of port 0 low for 4 us, 6 us before its     the same, in ``ci_link_loss``, where the
loss                                                    release bench takes 5 more port-down drops
                                                        as excused (34 against 29)
Reorder points take port 0 as down for 200 cycles       5 port-down drops for port 0 while
6 us before its loss, ``port_up`` unchanged             ``port_up[0]`` was high, in
                                                        ``ci_link_loss``
Egress counters cleared by a register-bus reset in       QUEUED and SENT of both ports read 31 to
place of a core reset                                   33 between the release and core_ready,
                                                        in ``ci_reset_core``
RX MAC also counts as overflow drops the frames that    RX overflow drops of MAC 0 rose from 0 to
start 100 to 102 us after its RX reset, and keeps them  1 after its RX FIFO was back, in
                                                        ``ci_reset_rx0``
RB_TIMEOUTS resets to 1                                 RB_TIMEOUTS 1 after the register-bus reset
                                                        with no time-out answered, in
                                                        ``ci_reset_rb``, and 1 ahead of the reset
                                                        in ``ci_reset_sys``
======================================================  ==========================================

The reset epochs of the background reads were not seen failing on a planted fault. The
egress fault above was first run with the register-bus reset 50 us into the traffic,
where only the end prediction saw it, so ``ci_reset_rb`` now resets at 120 us. Commit
fd68bad counted the read errors of a clk_sys reset by egress port, as the packet-buffer
registers give them, which changes none of the failures above. At commit 9f4a94d,
``run_top.py --views model,ecp5 --compare --jobs 3`` on the 27 CI cases gave 81 passed
and 0 failed, the 27 cases pass in the model view with each of the seeds 1, 2, 3, 4, 9
and 10, and the reset, link-loss, clock-loss and ``ci_xoff_bounce`` cases with each of
the seeds 1 to 8. ``ci_reset_rb`` with its later reset passes in both views with
identical traces and in the model view with each of the seeds 1 to 8. At commit 0c7858a,
``make ci CI_JOBS=3 JOBS=1 MUTANT_JOBS=1`` passed in 15.6 minutes, with the three planted
bugs of CI caught.

The faults below were run on earlier states of the bench and the design and were not run
again at b4cca82. The faults from the RX overflow one on were run in the model view only.

======================================================  ==========================================
Fault                                                   Failure reported
======================================================  ==========================================
Pool return verdict forced to pass                      frame sent that had to be dropped
One data bit flipped in the TX MAC                      frame nobody sent in
tRCD of 1 clock in the buffer manager                   SDRAM tRCD violation
ERR_DROPS stuck at 3                                    counter outside its prediction
Reorder stand-in releasing in arrival order             flow out of order at the egress
TX MAC ignoring a received PAUSE                        data frame started into a PAUSE
TXC driven from clk_sys instead of clk_tx90             TXD change on the TXC edge
An output driven by a flop without reset (stand-in)     output unknown in the four-state check
Wrong reset value expected for RULE_DATA                register read mismatch
LUT4 model wrong for one input pattern (netlist run)    no register answer, run time limit reached
Every domain reset 1 ns after its clock edge            reset monitor stop in the six reset cases,
                                                        both views (12 of 66 failed)
Core reset alone 1 ns after its clock edge              reset monitor stop in ``ci_reset_core``,
                                                        both views (2 of 66 failed)
RX MAC counting every frame as an overflow drop for     RX overflow drops on port 0 in
5 us after link-up                                      ``ci_xoff_bounce``, on both ports in
                                                        ``ci_link_loss``
``port_up`` held low for 50 us after link-up            frames after the link return never left,
                                                        drain time exceeded, in ``ci_link_loss``
                                                        and ``ci_clock_loss``
``port_up`` following the receive clock only            frames that arrived after the loss sent
                                                        into the dead link, in ``ci_link_loss``
READ_ERRORS also counting one in 64 frames of port 1    READ_ERRORS 2 against 0 in
                                                        ``ci_short_stalls``
TX MAC gap stretched to 89 percent of line rate         port 0 carried 88.96 and port 1 89.61
                                                        percent in ``full_rate_1518``
TX MAC gap stretched to 80 percent of line rate         79.87 percent carried and the drain time
                                                        exceeded in ``full_rate_1518``
In-flight bound divided by 20 (bench copy)              167 frames left after their bound in
                                                        ``ci_link_loss``, 123 in ``ci_clock_loss``
Lower port-down bound raised by one (bench copy)        port-down drops 28 outside 29..28
``ci_link_loss`` and ``ci_clock_loss`` as they were     traffic stops 60 and 85 us after the last
before their traffic was lengthened                     return, 100 us needed
======================================================  ==========================================

Each of the first five faults in the second group passed the bench of commit a0dcddb,
which left out the overflow check after any link or clock event, excused every frame
bound for a port that lost link from 2,000 us before the loss to 60 us after the link
returned, compared only the counters that some frame contributed to and judged the
full-length cases by XOFF alone. The 80 percent copy failed that bench too, on one
TX_FRAMES count that was read while its last frame was still leaving. The same bench also
counted the PAUSE frames of power-on towards ``expect_xoff``, so a case passed
``expect_xoff`` on a port that never paused its partner during traffic. A first version
of ``ci_pool_reuse`` showed this on port 0. An earlier free-count check accepted 2,048 or
2,047 free buffers, and a design that freed the buffer of a lost word 0 passed it.

The self-tests plant a fault for each model checker as well (bad FCS, TX_ER, tRCD, tRAS,
tRP, an early command, lapsed refresh, DQ contention, early capture, a mismatched USB
response, a strobe low after a usb_clk restart). The cycle-trace comparison failed on an earlier state of the design itself,
as described in 6.1. With the late core reset, the trace comparison of ``ci_reset_core``
still passed, because both views stopped in the same cycle. A comparison therefore counts
only beside runs that pass.

The timeout and second-trigger checks of the unit benches were seen to fail on the faults
below, each an edit of one or two lines in a copy of ``rtl/`` (or of ``sfc_trace.sv``
alone) in a temporary folder. The copy was passed to the unit Makefile through ``RTL=``
with its own ``BUILD=`` folder and run in the model view. The pool faults were run on the
RTL of commit 21b15c5 and the trace faults on that of commit db284b5, which has the same
trace capture, and none of the copies was committed. The unplanted RTL passes both benches.

+------------------------------------------------+------------------------------------------------+
| Fault                                          | Failure reported                               |
+================================================+================================================+
| Pool timer expires one cycle early, so an      | 590 failed, first ``tag 217 timed out at t +   |
| answer ready in t + L loses                    | 40, limit 40, hold 37``                        |
+------------------------------------------------+------------------------------------------------+
| A take in the cycle of a TIMEOUT_LIMIT write   | 41 failed, first ``tag 239 timed out at t +    |
| samples the new value                          | 21, limit 60, hold 30`` in the sweep           |
+------------------------------------------------+------------------------------------------------+
| EXC_LOG_POP removes the oldest record whatever | 1,219 failed, first ``pop of another number:   |
| number is written                              | EXC_LOG_STATUS 15, expected 16``               |
+------------------------------------------------+------------------------------------------------+
| A pop in the cycle of a record into an empty   | 541 failed, first ``pop around a record:       |
| log removes it                                 | EXC_LOG_STATUS 0, expected 1``                 |
+------------------------------------------------+------------------------------------------------+
| A timeout in the cycle of a pop from a full    | 18 failed, first ``EXC_LOG_LOST 5, expected    |
| log is lost                                    | 4``                                            |
+------------------------------------------------+------------------------------------------------+
| Forced skip keeps ``profile``                  | 499 failed, first a forced skip with bits      |
|                                                | [83:80] set                                    |
+------------------------------------------------+------------------------------------------------+
| RETURNED also counts discarded late answers    | 40 failed, first ``RETURNED 104, expected      |
|                                                | 103``                                          |
+------------------------------------------------+------------------------------------------------+
| A hung slot stays busy after its forced skip   | 2,460,797 failed, first ``POOL_STATUS 00018007 |
|                                                | with two aborted slots``                       |
+------------------------------------------------+------------------------------------------------+
| Timer keeps running while an answer waits for  | 42 failed, among them ``answer waiting for     |
| room                                           | room past its limit: POOL_STATUS 0003c042,     |
|                                                | expected 00000042``                            |
+------------------------------------------------+------------------------------------------------+
| Core reset leaves the log count                | 6 failed, first ``after the core reset:        |
|                                                | EXC_LOG_STATUS 2, expected 0``                 |
+------------------------------------------------+------------------------------------------------+
| Sequence mode fires on the first-step word     | 3 failed, first ``mode 4, word matching both   |
| itself                                         | with the step clear``                          |
+------------------------------------------------+------------------------------------------------+
| First step set in the cycle of an arm or clear | 2 failed, ``arm with a first-step word stored  |
|                                                | 0 cycles later: first step 1`` and the same    |
|                                                | for clear                                      |
+------------------------------------------------+------------------------------------------------+
| Arm and clear leave the first step             | 70 failed, first ``mode 4, word matching both  |
|                                                | with the step clear``                          |
+------------------------------------------------+------------------------------------------------+
| Arm and clear leave the trigger-1 match flag   | 11 failed, first ``mode 3, no word matching    |
|                                                | both: match flags 01, expected 00``            |
+------------------------------------------------+------------------------------------------------+
| Mode 7 acts as trigger 2 alone                 | 4 failed, first ``mode 7 acts as mode 0: match |
|                                                | flags 10, expected 01``                        |
+------------------------------------------------+------------------------------------------------+

Each counterexample case of section 4.3.1 was seen to fail on a copy of ``rtl/`` of
commit 4cedc2b in a temporary folder, with the rule of its variant broken in
``sfc_pool.sv``. The copy was built in the model view through ``RTL=`` and ``BUILD=`` and
run with ``+counterexample=NAME``, one case at a time, and none of the copies was
committed. The faults and the first failure of their own case are listed below.

===========================================  ==================================================
Fault                                        Failure of its own case, run alone
===========================================  ==================================================
A late answer is written into the return     ``late_accepted``, 3 failed, first
buffer (``return_write`` without             ``tag 0 returned but not outstanding``
``!pick_late``)
The slot of a late engine is idle after its  ``abort_frees_slot``, 12 failed, first
forced skip, not aborted                     ``tag 4 taken with every slot busy``
The timeout wins in t + L, and the answer    ``timeout_wins_tie``, 20 failed, first
of that cycle is lost                        ``tag 0 timed out at t + 41, limit 40, hold 37``
A late answer is discarded while its         ``late_first``, 9 failed, first
forced skip waits for room, and the skip is  ``late answer of tag 0 without its forced skip``
lost with the slot
===========================================  ==================================================

Run alone, the tie fault failed its own case only. The other three faults also failed
``late_accepted`` and ``late_first``, and the first two also ``abort_frees_slot``. In the
full bench each fault already failed in the earlier timeout cases.

A copy in which the match flags follow every stored word until the trigger, rather than
only the word that fires, passed the trace bench. It is equivalent, because the word that
fires is the last word to write the flags. Before the sweeps of both benches were aligned
to the bus phase, a bus write started on every second cycle only and they never reached
the record's or the word's own cycle, so their coverage checks failed on the unplanted
RTL.

6.7 Planted bugs of CI
======================

``python3 tools/mutate.py run --jobs 2`` with ``JOBS=1`` took 6.9 minutes. Both checks
passed on the unplanted tree first, and each row was caught, as listed below.

====  ==========================================================================================
Row   Result
====  ==========================================================================================
M1    40 of 81 failed (20 cases in both views), among them SKIPS 2,687 against 0..20
M2    6 of 81 failed (``ci_pool_reuse``, ``ci_xoff_bounce`` and ``ci_xoff_paused`` in both
      views), with 485 frames left after the drain time and TAG_FREE 27
M3    the LPF differs from the derived pin plan
====  ==========================================================================================

Rows M4 and M5 were added later and first run in ``make ci CI_JOBS=3 JOBS=1
MUTANT_JOBS=1`` on commit de04be7, in which the mutants step caught all five rows after
its checks had passed on the unplanted tree. The two new rows failed as listed below.

====  ==========================================================================================
Row   Result
====  ==========================================================================================
M4    ``pinplan.py`` refused the plan: ``led[0]`` to ``tp[1]`` need 3.3 V in bank 4, which
      ``rst_btn_n`` put at 2.5 V
M5    ``flow_check.py``: ``--speed 6`` in ``flow/pnr.sh`` where the part number gives 8
====  ==========================================================================================

M4 was caught by the plan's own bank check before ``lpf_check.py`` ran, so no planted row
yet shows ``lpf_check.py`` itself failing. Its failures on an altered LPF, pin table and
frequency are shown by the ``checktools`` unit tests instead. In that run the ``pbuf``
unit failed because the disk of the build machine was full (``No space left on device``
from the C++ compiler), and ``flowtools`` failed its pack tests until ``pack_check.py``
took ``--device-only``. The same command on commit 3f68462 passed every step in 9.2
minutes on the shared 15-core machine: 81 of 81 top-level runs, 1,771,065 unit checks
with 0 failed, and 5 of 5 rows caught. ``make pack`` there gave 39,704 TRELLIS_COMB and
27,117 TRELLIS_FF against floors of 39,817 and 27,073, with every unit's DP16KD count at
its floor.

6.8 Not covered
===============

The checker bench drives ``sfc_check`` alone, so the observation ports of ``sfc_core``
and the wiring in ``sfc_top`` are not checked by it. It writes flops and memory words of
``sfc_check`` by their hierarchical names, so a renamed instance breaks its build. A
poison during the order sweep, whose outcome depends on the order of the sweep, the
number of allocations dropped at a full holding register, and a core reset between a
violation and its record are not checked exactly. A single upset of one exempt copy is not
planted.

The pool bench reads the register strobe of ``rb_target`` and
the trace bench the store strobe of the capture from inside the units to find the cycle in
which a write acts or a word is stored, so a renamed instance breaks their build. The pool
reference takes a record to enter the log in the cycle of its forced skip. A design that
logged at the expiry while the skip waits for room would differ from it only when a pop
falls between the two. Under contention the random case checks the order of records and
every counter but only bounds the cycle of each return, and a read of EXC_LOG_DATA0 in the
cycle of a record into an empty log is not aimed at. The top-level bench plants ECC errors
in flow entries, expected entries and stored descriptors through the injection registers,
but not in a chain of two stored packets of a poisoned flow, in a word that the bypass
replaces, or in a flow entry read by the core-reset sweep. The reorder unit test writes
bit errors straight into its arrays, in the model view only. The LUT-RAM and flop queues
between the units have no check bits and are not planted. The RGMII and SDRAM interfaces
are checked against the assumed figures only at the pins of the simulation, which has no
I/O or board delay except the read-data delays the SDRAM model adds.

The reset monitor sees only the instant at which a domain reset falls. The simulation has
no delays, so a flop or an SRAM input caught in mid-cycle by a reset cannot be seen. A
register access in the first bus cycle after a register-bus reset cannot be made from the
pins, because the bridge's bus side leaves the reset with the fabric. The top-level bench
makes it with its own master in place of the bridge (``ci_reset_rb_master``), and only for
SCRATCH. At the top level a write word and a read request reach the
first cycle of ``pb_ready``, each in one case. The read is answered with ``pb_rd_error``
as required, but the held word of ``ci_reset_sys`` continues a frame whose write the reset
cut, so no answer of a frame written from that cycle is checked. ``ci_usb_stop`` stops
``usb_clk`` only with the FIFO chip taken as reset, so a chip that moves a byte at the
first edge after the restart is not run, and it stops the clock only between bytes of a
command and inside a trace frame, not during a response frame. ``ci_reset_straddle`` aims its accesses at
the flow table alone, and the other windows are covered by the unit tests of
``rb_target``, the trace capture, the USB bridge and the packet buffer. The pushes of
the SDRAM controllers into the read-data FIFOs, which have no ready, are checked by the
port monitor as transfers of those write ports against ``rst_core_n``
(``tb/top_reset_monitor.sv``). The words that the clk_sys side reads from a FIFO whose
clk_core side has just entered a core reset are not checked by it. The end
check of POOL_STATUS leaves out the input-queue fill, which a frame left behind would
show only as a missing frame. No planted fault on record shows the XON check after the
drain or the window and readout checks of the trace capture failing.

The PAUSE source check and the RX_DELAY reads of ``ci_station_delay`` failed on six faults
planted by hand in copies of ``mac_port`` and ``mac_csr``, which are not in the CI list of
planted bugs: a transfer that keeps the old low bytes, a transfer that never lands, a
MAC_ADDR_HI write that commits at once, a transfer taken while the transmitter sends, a
delay stepped the wrong way and a busy bit that never sets. The fourth is caught only
because the commit at 259.39 us reaches clk_sys during the 48 ns of the source bytes, an
aim that a change of the bridge or bus latency moves. A delay inside the receive window
passes every frame at the nominal corner, so the case shows that a move does not disturb
reception, not that the line holds the tap written. The sweeps of the MAC unit bench show
that.

The further seeds of the CI cases run in the model view only, and the full-length runs are
not compared between the views. The pass-lists that reuse a pool run at full length for
2 ms only, at 64 bytes within the slot bound of each pool and at 148 and 316 bytes with the
57-cycle setting, and at no other size. Each full-length case runs one seed. The backlog
check of section 2.5 allows 3 frames, which at 1,518 bytes is 4.9 percent of a 2 ms
window, so at large frames the 99 percent share is the tighter check. Timing is outside
this plan, and its figures are in the run records of ``runs/``.

The in-flight bound of section 2.4 is conservative. In the CI cases every frame that left
did so at least 63 us before its bound, so a frame that a link loss excuses may have been
lost silently elsewhere up to that long before the loss. The port-down drops are timed
(section 2.3), so such a loss is seen only through the lower bound of the port-down
count, and only in a case where no excused frame may have been lost before admission.
The counters read ahead of a reset are read during the 40 us before it, so a counter that
a reset clears in error is seen going back there only if less has counted after the
reset than before it, as in ``ci_reset_rb``; the prediction at the end sees it in every
case.
``ci_reset_straddle`` reads no counter after each of its core resets, so its RX overflow
count is bounded by the frames on the wire during the flushes but not checked for rising
after them. ``ci_xoff_bounce`` does not bring the RX FIFO of port 0 close to full
at the link bounce. A copy of the TX MAC that sends its link-up PAUSE 19 us late fails
the 20 us PAUSE check of that case before any frame overflows, so the overflow check is
shown there only with the fault of section 6.6 that counts frames as overflow drops.
Frames that meet a core, clk_sys or RX reset, from its request until one RX FIFO drain
(20.5 us) after the domain is back, are not held to the in-flight bound, because the
reset may hold them in an RX FIFO for as long as its sweep or the SDRAM initialization
lasts.

Of the reorder timeout, the slot and the ingress timestamp of a log record are not
checked, and the sequence number only in the cases without resets or losses. A pop and a
timeout in one cycle with the log full is not forced, and the planted fault that writes no
record then passes ``ci_timeout_log`` (section 6.9). No case writes TIMEOUT_LIMIT under
traffic, so a take in the cycle of the write is not aimed at, and no case uses limits 1
and 2, a limit of 0 with traffic or a rule whose jitter reaches across the limit (the
model allows both outcomes there). The timeouts of the reset cases are bracketed by reads
before the request and after the release, and the forced skips inside a reset are seen
only at the instant TIMEOUTS counts, one or more in each case but a single one in
``ci_timeout_reset_rb`` and ``ci_timeout_reset_sys``. A timeout inside a core reset cannot
happen, because the pools are held in reset, and ``ci_timeout_reset_core`` requires none.
The hung share of ``full_rate_64_hang`` is drawn per frame, so
pool 2 saw 209 hangs against the 186 of one in 32, and the run holds for that draw only.
The top-level bench runs the timeout cases in both views but the full-length cases in the
model view only.

6.9 Reorder timeout and second trigger
======================================

The runs below were made on commit 962a11f, the first to hold both the pool timeout and
the bench that tests it, in a checkout of it with an empty build folder.
``make -C tests/top ci JOBS=3`` gave 114 passed and 0 failed: the 38 CI cases in both
views and 38 trace comparisons, identical in every case (from 27,863 cycles in
``ci_registers`` to 65,367 in ``ci_trace_sequence``). ``make -C tests/top full JOBS=3``
gave 20 passed and 0 failed, and the build and both targets took 3.8 minutes. In the 19
full-length cases other than ``full_rate_64_hang`` TIMEOUTS, LATE_ANSWERS and EXC_LOG_LOST
read 0 in every pool, as predicted, with every limit at the longest hold time plus 3. The
same two targets on commit 535c6a3, which adds a later flow-table grant and the SDRAM read
delay, gave 117 passed (39 CI cases) and 20 passed, with the same figures for
``ci_timeout`` and ``full_rate_64_hang``.

The timeout cases gave the counts below, summed over the four pools. Every count equals
its prediction. Logged is the number of records read by the bench or held at the end, and
the rest were counted in EXC_LOG_LOST.

============================  ========  ====  ======  ======  =========================
Case                          Timeouts  Late  Logged  Frames  Also
                                                      out
============================  ========  ====  ======  ======  =========================
``ci_timeout``                93        16    60      56      93 frames lost as predicted
``ci_timeout_log``            86        18    69      82      17 wrong, 24 repeated and
                                                              6 empty pops, 26 tags
                                                              matched to the trace
``ci_timeout_link_loss``      205       49    64      60      18 port-down drops, 5
                                                              frames excused
``ci_timeout_reset_core``     123       46    81      59      49 timeouts after the
                                                              reset, numbers from 0
``ci_timeout_reset_rb``       186       70    71      79      42 around the reset
``ci_timeout_reset_usb``      194       75    82      68      22 around the reset
``ci_timeout_reset_rx1``      225       99    97      87      31 around the reset
``ci_timeout_reset_sys``      191       78    70      180     116 around the reset
============================  ========  ====  ======  ======  =========================

The capture cases fired as below. Status is TRACE_STATUS at the end.

=======================  ====  =========  ============  ===========
Case                     Mode  Words      Trigger       Status
                               read       index
=======================  ====  =========  ============  ===========
``ci_trace_capture``     0     265        64            0x0109001b
``ci_trace_trigger2``    1     401        300           0x01910013
``ci_trace_both``        3     254        153           0x00fe001b
``ci_trace_sequence``    4     423        372           0x01a70017
=======================  ====  =========  ============  ===========

In ``ci_trace_capture`` trigger 2 keeps its reset value, so TRACE_STATUS[4] is set with
TRACE_STATUS[3], as the Interface Specification gives for a zero mask.

``full_rate_64_hang`` lost exactly its 718 hung frames and delivered the other 5,236. The
pools timed out 178, 166, 209 and 165 packets, each log held 16 records and counted the
rest, and the mean slot occupancy was 56.81, 56.82, 57.17 and 56.77 cycles (49 to 86),
against 56.8 in the Specification, section 9.8. Egress 0 carried 1,667 us of the 1,668
us offered and egress 1 1,675 of 1,677 from 100 us to the end of traffic, the frames in
flight rose by 0.5 and 0.4 in the second half of the window, and no XOFF was sent.

The planted faults below were run in the model view on copies of commit 962a11f, built
with ``tb/`` and the RTL of the copy, and never committed. Each check was first seen to
pass on the unplanted tree in the runs above.

======================================================  ==========================================
Fault                                                   Failure reported
======================================================  ==========================================
Pool writes a late answer into the return buffer like   RTL assertion at point 0 (arrival of tag 3
any other answer                                        already held) in ``ci_timeout``, and with
                                                        the assertions left out frames of ``b3``
                                                        sent that had to time out
Pool drops the forced skip and frees the slot           22 frames never left, TAG_FREE 397,
                                                        reorder point 2 still storing 22
                                                        descriptors, in ``ci_timeout``
Timeout one cycle early (the answer ready in cycle      12 frames of ``b2`` never left, LATE_ANSWERS
t + L loses)                                            17 against 5 in pool 0, in ``ci_timeout``.
                                                        2,413 frames never left in
                                                        ``full_rate_64``, whose limit is 63
Timeout one cycle late (the answer ready in cycle       frames of ``b3`` sent that had to time out,
t + L + 1 wins)                                         TIMEOUTS 7 against 12 in pool 0, in
                                                        ``ci_timeout``
EXC_LOG_POP removes the oldest record whatever the      a record number skipped and a wrong-number
number                                                  pop changing the oldest record, in
                                                        ``ci_timeout_log``
A timeout in the cycle of a pop with the log full is    none: ``ci_timeout_log`` passes
not logged
Reference model times out at H >= L - 1 (bench copy)    5 frames of ``b3`` expected and never left,
                                                        in ``ci_timeout``
Trigger mode 3 fires on either trigger                  the word at TRIGGER_INDEX does not match
                                                        both, in ``ci_trace_both``
Sequence mode fires without its first step              the trigger word does not follow a first
                                                        step and TRACE_STATUS[2] is clear, in
                                                        ``ci_trace_sequence``
======================================================  ==========================================

The fault on a pop in the cycle of a timeout is listed in section 6.8 as not covered.

6.10 Read errors, cut frames and reset windows
==============================================

The checks of sections 1.2, 2.3, 2.5 and 2.8 that this subsection names were added in
commit a0a547e, and ``run_top.py --views model,ecp5 --compare --jobs 2`` on the 39 CI
cases then gave 117 passed and 0 failed. The figures below are the same in both views.

In ``ci_reset_sys`` the egress counted 16 read errors, and SENT0 and SENT1 with the read
errors of the packet buffer came to 166 and 174, each predicted as exactly that. In
``ci_timeout_reset_sys`` there were 6 read errors and the sums were 79 and 110, again
exact. The two differences read 0 in every case. The cut frames and reset windows of the
cases that have them are listed below.

============================  ===========  ===============  ==================================
Case                          Cut frames,  Forced skips in  First cycle of ``pb_ready``
                              port 0 / 1   the reset
============================  ===========  ===============  ==================================
``ci_reset_core``             1 / 0
``ci_reset_straddle``         4 / 1
``ci_reset_sys``              1 / 0                         one write word presented and taken
``ci_timeout_reset_core``     1 / 0
``ci_timeout_reset_rb``                    1 in 2.56 us
``ci_timeout_reset_usb``                   18 in 17.06 us
``ci_timeout_reset_rx1``                   3 in 8.20 us
``ci_timeout_reset_sys``      0 / 0        1 in 0.50 us     one read request presented and
                                                            taken
============================  ===========  ===============  ==================================

The frame cut in ``ci_reset_core`` started on the pins 16 ns after the sampled assertion
of the core reset and ended with TX_ER 200 ns later, so it is excused only through the
40 ns of section 1.2. The TX MAC started it from a whole frame in the TX FIFO before the
reset reached the read side. With no allowance the other four cases with core or clk_sys
resets still pass, ``ci_reset_straddle`` with its six core resets included. The
full-length cases ``full_jitter_wide``, ``_sparse`` and ``_drop`` passed with stored
shares of 1.98 to 3.64, 7.83 to 10.61 and 1.41 to 2.75 percent.

The faults below were run in the model view on copies of the tree, never committed.

=========================================  ===================================================
Fault                                      Failure reported
=========================================  ===================================================
Egress frees a read-errored packet         EG READ_ERRORS - PB READ_ERRORS0 - PB READ_ERRORS1
without counting it in READ_ERRORS         = -16 in ``ci_reset_sys`` and -6 in
                                           ``ci_timeout_reset_sys``. The bench before these
                                           sums passed both cases
TX MAC keeps the CRC of an aborted frame   the PAUSE frame of port 0 at 296.28 us with a bad
for the next one                           FCS, not the one frame on the wire when the core
                                           reset asserted, in ``ci_reset_core``, with three
                                           frames missing after it
No start allowance after the assertion     the TX_ER frame of ``ci_reset_core`` above
Traffic of ``ci_reset_sys`` stopped at     0 transfers presented in the first cycle of
70 us, ahead of its reset event at 80 us   ``pb_ready``, at least 1 required
``ci_timeout_reset_rb`` without the hung   0 forced skips while the rb reset was asserted
and late flows                             (685.49 to 688.05 us), at least 1 required
``full_jitter_wide`` with mask 0x0E        stored 0 to 0.08 percent at the four points, at
(service 46), 400 us of traffic            least 1.5 required
=========================================  ===================================================

6.11 Received PAUSE and transmit start at domain resets
=======================================================

The clk_sys side of the received PAUSE handshake sees only ``por_sys_n``, and it answered
a request at once and passed the hold to the TX MAC one cycle later. A PAUSE that reached
clk_sys while the MAC's copy of ``rst_sys_n`` was low was therefore answered into a MAC in
reset and lost. The answer is now given only while that copy is high, in the cycle in
which the TX MAC takes the hold, so the request waits for the release (Specification,
section 2.2). ``ci_reset_sys_pause`` aims a PAUSE of 400 quanta from partner 0 into a
clk_sys reset through the ``pause_port`` option of the reset event.

In a core reset the TX MAC could start a whole stored frame after the reset had asserted,
before the TX FIFO flush crossed into clk_sys, and the flush then cut it with TX_ER. The
bench allowed that start for 40 ns after the sampled assertion. The allowance is removed,
and the TX MAC now takes the core warning through its own ``sync_2ff``, starts no data
frame while it is up and drops the words that reach it between frames. A frame already
started goes on and may still end with TX_ER. The MAC unit bench holds a frame at the TX
MAC with a PAUSE, ends the hold inside a core reset and requires that no frame starts on
the pins during the reset.

The results before and after the two fixes are listed below. The figures of the
top-level cases are those of the model view.

==================================  ================================  ================================
Check                               Before                            After
==================================  ================================  ================================
``ci_reset_sys_pause``, port        hold taken at 315.156 us, 264 ns  33 clk_sys cycles waiting in the
reset monitor                       into the reset, 1 fault           reset, hold taken 16 ns after
                                                                      the release, 0 faults
``ci_reset_sys_pause``, partner 0   30 data frames started inside     none
                                    its PAUSE, the first 148.8 us
                                    into it
``ci_reset_core``, cut-frame rule   frame started 16 ns after the     0 cut frames
                                    sampled assertion (26 ns after
                                    the reset) and cut, fails
``ci_timeout_reset_core``           1 cut frame, passes               1 cut frame, passes
MAC unit bench, held frame          1 frame started on the pins       none, 13,086 checks passed in
                                    during the core reset (model      all views, eyes and pin cells
                                    view, 2,479 passed, 1 failed)
==================================  ================================  ================================

Both views of the 40 CI cases then gave 120 passed and 0 failed with
``run_top.py --views model,ecp5 --compare --jobs 2``, ``ci_reset_sys_pause`` took 68.7 s
in the model view, and ``make lint`` reported no unwaived message. The "before" runs used
the design of the parent commit with the new checks, the unit one through the bench's
``MAC`` variable pointed at a copy of that design. A case that aims the PAUSE where it
misses the reset fails on the ``pause_port`` rule of section 1.5. The 12 ns by which a
frame start leads a core reset (Specification, section 2.2) is derived and was not
measured, and the flow was not run through place and route.

6.12 At-speed checkers
======================

``make top`` on commit e0a59fa, the RTL of 9a6099e with the bench of section 2.11, passed
126 of 126 runs (the 42 CI cases in both cell views and their 42 trace comparisons, every
trace identical) in 3.5 minutes with ``JOBS=3``. Every case ended with CHECK_STATUS bits
[3:0] at 0, no violation, unchecked or lost event, and the audit terms of section 2.11
met. Only ``ci_ecc_flow_entry`` (23 unordered releases) and ``ci_ecc_poison`` (27
exempt releases with one poison at reorder point 3, equal to that point's UNORDERED of 27)
count order releases that the check skips. COUNTS_RESET reads 1 after the requested core
resets of ``ci_reset_core``, ``ci_reset_straddle`` and ``ci_timeout_reset_core``, and 0
elsewhere.

Two faults were planted in copies of the tree and run in the model view on
``ci_short_stalls`` and ``ci_tag_reuse``, built without the RTL assertions
(``SFC_ASSERT``), as the board runs. They are rows M7 and M8 of ``tests/mutants.tsv``.

=======================================  ==================================================================
Fault                                    Result
=======================================  ==================================================================
M7, reorder point 3 releases a packet    both cases fail. ORDER_VIOLATIONS 1 and 7, ORDER_RECORD1
whose sequence number is one above the   0x0845_000C (flow 0x084 released 12) with ORDER_RECORD2 0x000B
expected one                             (11 expected) in ``ci_short_stalls``, which the scoreboard and
                                         the drain also fail
M8, the egress returns tag t ^ 1 for     both cases fail. TAG_VIOLATIONS 6 and 59, TAG_RECORD0 with code
the eighth packet of each flow           0x85 (returned twice). In ``ci_short_stalls`` the three checker
                                         errors are the only failures of the case
=======================================  ==================================================================

Built with the assertions, as ``make -C tests/top ci`` builds, both plants stop the run
earlier at an assertion of a reorder point (``rp3: flow 2117 released seq 12 after 10``
and ``rp2: arrival of tag 214 already held``), so the rows are caught in CI without the
checker. Rows M9 and M11 plant the same lines with checks judged by the checker alone
(section 6.14). ``make mutants`` was not run on this commit. ``make models`` passed 40 of 40, and
``make host-test`` on commit e17f2fa passed 4 of 5 groups. The register-map test over the
simulated board read the checker registers without a fault, and the one failing test,
``SessionAfterCut.test_cuts``, fails only on INJECT_MASK_LO and INJECT_MASK_HI of the
packet-buffer window (six cuts read 0), which the register map holds and this design
does not build yet. No fault was planted in the handle
map or the payload path, and the clears, the holding register and the trace queue under
bursts of events are not exercised by a top-level case, because no correct run produces a
violation there.

6.13 Payload check and injection
================================

The figures below come from the commits of the payload check and the injection, 85cf52a
for the RTL and f5ddf78 for the top-level bench, run in the worktree of the change with
three or four jobs side by side.

==========================================  =================================================
Run                                         Result
==========================================  =================================================
``make top`` (43 CI cases, both views)      129 passed, 0 failed, traces identical in every
                                            case
``make -C tests/unit/mac test``             13,172 passed, 0 failed (both views, four eye
                                            runs, the fixed-delay run and the pin cells)
``make -C tests/unit/pbuf test``            41 passed, 0 failed (14 in each view, the sweep
                                            runs, I/O packing and the four-state run)
``make lint``                               0 unwaived messages
``make pack`` after ``make floors``         15 units, 2 totals and 20 unit instances at their
                                            floors, 148 of 208 DP16KD
==========================================  =================================================

In ``ci_payload_inject`` the frame hit is handle 0x00D of device 0, which leaves port 1
at 261.6 us with its FCS inverted and its other bytes intact. Before the payload counters
were moved to the end of the run, reading them before each reset delayed the clk_sys reset
of ``ci_timeout_reset_sys`` past its forced skips, and the case failed in both views with
0 forced skips during the reset.

Each new check was seen to fail on a copy of the tree with one fault, run in the model
view and never committed. The faults and the failures they gave are listed below.

=============================================  ==============================================
Fault                                          Failure reported
=============================================  ==============================================
``mac_rx`` keeps the FCS one byte late         MAC bench: kept FCS of a 71-byte frame wrong,
                                               frames sent with the FCS inverted
``mac_tx`` never inverts                       MAC bench: planted frames sent with the FCS as
                                               computed; ``ci_payload_inject``: the frame hit
                                               corrupted and 0 mismatch events
``mac_tx`` compares PAUSE frames               MAC bench: PAUSE frames with the FCS inverted
``mac_tx`` compares after a store error        MAC bench: 3 frames inverted, 2 expected
``mac_tx`` never counts a check                ``ci_short_stalls``: MAC 1 PAYLOAD_CHECKS -
                                               TX_FRAMES = -134
Mismatch handle taken from the wrong register  MAC bench: mismatch events with wrong handles
PAYLOAD_STORE_ERRORS never steps               MAC bench: PAYLOAD_STORE_ERRORS +0
RX first-word count in binary                  MAC bench: count stepped 166 for 245 frames
Hold register cleared by ``rx_flush``          pbuf bench: side field of the last word 0,
                                               store holds the kept value
Parity check blind when bit 0 is clear         pbuf bench: side field without its error bit,
                                               0 store errors where 1 was due
Both halves read at the address of port 0      pbuf bench: side fields of port 1 wrong
TARGET 0 flip left out of ``pbuf_manager``     pbuf bench: first word of the hit frame as
                                               written
``sys_closing`` not disarming                  pbuf bench: INJECT armed while ``sys_closing``
                                               is high
=============================================  ==============================================

A change of the read priority of the two egress ports at one store half was also tried and
passed, because either order gives each port its own word. The cases of the Interface
Specification, section 5, in which a register write of INJECT meets a hit in the same
cycle, are not aimed at by either bench, and no top-level case uses TARGET 1 or arms an
injection across a reset.

``ci_rx_reset_eof_hold`` holds the last word of a frame in the ingress output register
across an RX reset (DR-154). Each reset is requested 100 us after both pools of the
traffic were slowed to 2,000 cycles a service, and the pools are set back once the reset
is over. The six resets gave the figures below in both views.

=====  ====  ===========  ======  ==================  =============  ========
Trial  Port  Flush (us)   Handle  Write (flush        Compared (us,  Result
                                  cycle)              port)
=====  ====  ===========  ======  ==================  =============  ========
1      0     334.490      0x020   255                 474.240, 1     match
2      1     634.490      0x89F   295                 771.592, 0     match
3      0     934.490      0x12E   258                 1,072.600, 1   match
4      1     1,234.490    0x9A5   267                 1,371.848, 0   match
5      0     1,534.490    0x23C   276                 1,675.000, 1   match
6      1     1,834.490    0xAA9   254                 1,972.456, 0   match
=====  ====  ===========  ======  ==================  =============  ========

With the hold register cleared at ``rx_flush`` in a copy of ``pbuf_fcs_store``, never
committed, the case failed in the model view with all six held frames compared as
mismatches and received by the partner with a bad FCS, 3 payload violations on each port
and SENT of each egress 3 above the frames that its partner took. ``ci_reset_rx0``, ``ci_reset_rx1`` and
``ci_timeout_reset_rx1`` passed on that copy. With the slow pools left out, every reset
found the ingress idle and the case failed on its aim check six times. Before the bench
gave each RX reset its own release probe, the partner kept its frames held from the
second reset of a port on, because the release callback found the probe of the first
reset already reported.

6.14 Planted faults of the at-speed checkers
============================================

Rows M9 to M13 of section 4.5 were run by ``tools/mutate.py run --jobs 3`` with
``JOBS=4`` on commit 21eef28. The five checks shared one unplanted copy and one build of
the view without ``SFC_ASSERT``, and each passed there with its checker silent and its case
passing with 0 errors. Each planted copy was then caught by its own checker, as listed
below.

====  ===================  ============  ===================================================
Row   Case                 Checker       Planted copy
====  ===================  ============  ===================================================
M9    ``ci_short_stalls``  order         ORDER_VIOLATIONS 1, ORDER_RECORD0 code 0x82, flow
                                         0x084 released 12 with 11 expected. The case
                                         failed with 17 errors, A2, A6 and A7 among them
M10   ``ci_passlists``     handle map    HANDLE_VIOLATIONS 221, HANDLE_RECORD0 code 0x87
                                         (handle 0x800 returned twice). The reused buffers
                                         also gave 38 and 28 payload violations, and the
                                         case failed with 258 errors
M11   ``ci_short_stalls``  tag map       TAG_VIOLATIONS 6, TAG_RECORD0 code 0x85 (tag 0x03F
                                         returned twice), A7 failed, 3 errors in all
M12   ``ci_short_stalls``  payload       PAYLOAD_VIOLATIONS 172 and 134, one for every frame
                                         sent, PAYLOAD_RECORD0 code 0x81. The case ran to its
                                         end with 670 errors
M13   ``ci_passlists``     conservation  A3 failed (204 releases, 0 skips and 96 packets),
                                         the one error of the case
====  ===================  ============  ===================================================

One row was once left unjudged. In the first run of M12 the bench stopped at
its limit of 200 errors (``too many errors, run stopped``) before it read the checker
registers, ``checker_fault.py`` exited 2 and the row was reported as not judged rather
than caught. The checks have run the bench with ``--keep-going`` since then.

The times of the planted-fault step are given below. The step was timed as the
``tools/mutate.py run`` command of ``make mutants``, with the checks of ``top``, ``pins``,
``settings`` and ``pack`` passed on the tree, on the shared 15-core machine.

=========================================  ==========  ========  ==========  ===========
Run                                        Commit      Rows      Wall time   CPU time
=========================================  ==========  ========  ==========  ===========
before the checker rows, load below 5      b4144b1     8 of 8    9.6 min     57.5 min
``make mutants``, load below 5             21eef28     13 of 13  8.3 min     not taken
again, load rising to 25                   21eef28     13 of 13  10.5 min    65.5 min
=========================================  ==========  ========  ==========  ===========

Each checker row builds one view and runs one case of 3 to 6 s, so the five rows add about
8 minutes of CPU time, and with three rows side by side they fill the time in which the
rows of ``make -C tests/top ci`` and ``make pack`` still run. The step is still set by its
longest row. ``make mutants`` as a whole, with ``top``, ``synth`` and ``pack`` from an empty
build folder, took 15.3 minutes. ``make ci`` was not run on this commit.

-------------------
7 Simulated board
-------------------

The simulated board is ``sfc_top`` in the model view, built with the PHY, SDRAM, USB FIFO
and MDIO models of the top-level testbench, and run without a reference model or a
scoreboard. It stands in for the board on a host. It powers up as the testbench does,
with ``rst_btn_n`` held low for 2 us, and both links come up by themselves because the
PHY models start with link and receive clock present. From then on it runs free, also
while no client is connected, so the design's own clocks and counters advance while the
host sleeps. ``make -C tests/top board`` builds ``build/tb/board/sfc_board`` from
``tb/board.cpp``, ``tb/harness.cpp`` and ``tb/pcap.cpp`` in 44 seconds with four jobs.

The loop is that of the testbench (section 1.1). Every 4,096 steps, about 2.5 us of
simulated time or 120 clk_core cycles, it makes one non-blocking pass over its sockets.
On a 15-core machine shared with other work, the board ran 3,033 us of simulated time in
15 seconds (about 5,000 times slower than the board), and the socket passes took 0.013
seconds of them. A pass at every step cut the rate to 2,400 us in the same 15 seconds.
Those figures were taken before the simulation models carried the receive eye. With the
delayed RX lines the board runs about 2,900 clk_core cycles a wall second (58 us of
simulated time), about 17,000 times slower than the board (Lab Kit, section 3.2).

7.1 Options
===========

The options of ``sfc_board`` are listed below. A bad option or value, or a capture that
cannot be read, stops it with exit status 2 before the simulation starts.

==========================  ==================================================================
Option                      Effect
==========================  ==================================================================
``--port N``                data port N and control port N + 1 on 127.0.0.1 (7601)
``--egress DIR``            folder of ``egress0.pcap`` and ``egress1.pcap`` (the working
                            folder)
``--rx0 FILE``              capture replayed on port 0 from simulated time 0
``--rx1 FILE``              capture replayed on port 1 from simulated time 0
``--rx-tap-step PS``        DELAYF step of 25 or 46 ps (``+delay_step_ps``, 25)
``--rx-corner NAME``        receive-eye corner of both PHY models, ``late``, ``nominal`` or
                            ``early`` (Specification, section 10.2), ``nominal`` by default
``--time-limit T``          stop at simulated time T (``us``, ``ms``, ``s``), exit status 3
``--wall-limit S``          stop after S seconds of run time, exit status 3
``--poll-steps N``          loop steps between socket passes (4,096)
==========================  ==================================================================

Frames of ``--rx0`` and ``--rx1`` that arrive before the MAC has left reset are lost, so a
host normally queues its captures with ``rx`` once the design is configured. The board
exits with status 0 after ``quit``, and with status 4 when a signal stops it.
Both egress files are flushed after every frame and closed at the exit.

7.2 Sockets
===========

The data port carries the USB FIFO byte stream and nothing else. Bytes from the client
join the host-to-device queue of the FIFO model, and every byte the design writes goes to
the client. One data client is served at a time, and a second connection is closed at
once. A close acts as a bus reset of the FIFO chip. The bytes the design has not read and
those the client has not received are discarded, and the next connection starts with
empty queues. A byte already presented on the data lines at the close can still be read
by the design. Answers to commands sent before the close can reach the next client, so a
session starts with six zero bytes, a write of a token to SCRATCH and a read of SCRATCH,
and discards every byte up to the read answer carrying the token. TXE# is held high while
more than 256 KiB wait for the client.

The control port takes one command a line and answers one line that starts with ``ok``
or ``error``. The commands are listed below.

========================  =======================================================================
Command                   Answer and effect
========================  =======================================================================
``time``                  ``ok PS CYCLES``, simulated time and rising edges of clk_core
                          counted by the board since time 0, then both again as
                          ``time_ps`` and ``core_cycles``
``rx P FILE``             queues a capture for port P behind the frames already queued, and
                          gives its frames, those with a bad FCS and those padded
``frames P N BYTES``      queues N good frames of BYTES bytes (64 to 1,518, FCS included) on
                          port P, TCP from 10.P.0.1:1024 to 10.0.1.1:80
``link P up|down``        link of the PHY of port P, in-band status and MDIO register 1
``clock P stop|start``    receive clock of the PHY of port P
``rx_stats P``            ``ok SENT GOOD BAD PENDING``, data frames sent towards the design
                          (a runt, giant, bad FCS, RX_ER or cut frame counts as bad) and
                          frames still queued, then by name frames queued, pending and sent,
                          frames cut, PAUSE sent, bad FCS, padded, link and clock state,
                          egress frames written, PAUSE frames received and frames lost to a
                          link that was down
``errors``                errors reported by the models since time 0
``quit``                  stops the board after the answer
========================  =======================================================================

7.3 Captures
============

The board reads classic pcap files with the nanosecond magic 0xA1B2_3C4D or the
microsecond magic, in either byte order, and only the Ethernet link type. The FCS bits of
the link-type word (bits [31:28] give the FCS length in 16-bit words when bit 26 is set,
PCAP Capture File Format, section "LinkType and additional information") tell whether
the frames carry their FCS, and bit 26 with any length other than 2 is refused. A file
with bit 26 clear is read as frames without FCS. A frame without FCS shorter than 60 bytes is padded with
zeros to 60 bytes, and the PHY model appends the FCS. A frame with FCS is sent as
captured, runts and bad FCS included. A record cut by the snapshot length, a truncated
file or another link type is refused with an ``error`` answer. Each frame keeps its
offset from the first record of its capture, counted from the moment the capture is
queued, and the PHY model never starts a frame less than 12 bytes after the last one or
without its 8-byte preamble. Frames wait in the queue while the link is down, the
receive clock is stopped or the partner honors a PAUSE.

Egress frames are written with their FCS, the link-type word 0x2400_0001 and the time of
their first preamble byte. PAUSE frames end in the PHY model, so the board writes each
one rebuilt from its quanta and the station address.

``tools/pcapgen.py`` writes the captures below to ``tests/cases``. Their flows are those
of ``top_flows.inc``, whose entries can be written over the register bus, and
``pcapgen.py --list-flows`` prints the index and FT_CONFIG value of each.

========================  ======  =============================================================
Capture                   Frames  Content
========================  ======  =============================================================
``board_line64_p0/p1``    120     64-byte frames at line rate, flows of port 0 and of port 1
``board_mixed_p0/p1``     60      64 to 1,518 bytes at 80 percent of line rate
``board_errors_p0``       40      every fifth frame a 44-byte runt with a good FCS, every fifth
                                  a frame with its FCS inverted
``board_nofcs_p0``        40      no FCS, every second frame 42 to 58 bytes long
``replay_p0/p1``          48      the captures of ``ci_replay`` (section 2.10)
========================  ======  =============================================================

7.4 Smoke test
==============

``make -C tests/top board-smoke`` starts the board on a free pair of ports and runs
``tests/top/board_smoke.py`` against it. The script opens a session, reads ID and STATUS,
waits for ``core_ready`` and both links, and sends ``time`` twice two seconds apart with
both sockets idle. It then writes the pool seeds, the rules and the flow entries of
``top_flows.inc`` and of the two test-frame flows in the order of the testbench's
configuration, with FT_COMMAND polled after every entry, and checks that ``rx`` of a
missing file answers ``error``. Each replay must take no less than the span of its
capture and at most 20 us more. Each egress file must then hold exactly the good frames
of programmed flows for its port, counted from the captures by the script, and
TX_FRAMES and TX_PAUSE_FRAMES of each MAC must advance by the data and PAUSE frames
written. After the traffic the script drops the link of port 0 and stops the receive
clock of port 1 and waits for each to return in LINK_STATUS. The board runs at the late
corner and 46 ps by default. RX_DELAY of port 0 is then set to a tap in the
nibble-shifted range of the corner and step (80 there), eight test frames must leave no
frame at either egress, and RX_DELAY returns to 39. At the nominal and early corners at
25 ps, which have no such range, the test fails. The answers of ``time`` and ``rx_stats`` must give their fields in the
order of section 7.2, with SENT equal to GOOD plus BAD, and ``--rx-tap-step 30``,
``--rx-corner typical`` and the retired ``--corner`` must each stop the board with exit
status 2. It closes the data socket
with a command cut short, and the next session must read its own token and ID. The
models must report no error. Every wait is bounded by 120 seconds, and a board that
exits, a socket that times out or a count that differs fails the test with a message.

The traffic of one run on commit 346e58d is given below. The ``frames`` commands sent 20
frames of 128 bytes on port 0 and 12 of 1,518 bytes on port 1. The test passed in 21.0
seconds. With the eye model, at the late corner and 46 ps, it passed in 152.4 seconds,
with the same egress counts, replays of 86.0 to 298.2 us, ``rx_stats`` giving 280 frames
sent on port 0 (16 bad) and 192 on port 1, and no frame at tap 80.

=================================  =========  ===============  ================  ============
Traffic                            Ports      Egress 0 and 1   Replay            Capture span
=================================  =========  ===============  ================  ============
``board_mixed_p0``                 0 and 1    30 and 90        301.3, 298.3 us   283.4 us
``board_line64_p0`` and ``_p1``    0 and 1    120 and 120      90.0, 87.3 us     80.0 us
``board_errors_p0``                0          6 and 18         156.8 us          150.7 us
``board_nofcs_p0``                 0          10 and 30        126.7 us          114.9 us
``frames`` commands                0 and 1    12 and 20        not measured
=================================  =========  ===============  ================  ============

The design sent two XOFF frames and one XON frame on each port during its own bring-up,
and none during the traffic. The failure paths were each seen once: the board stopped by a
signal in the middle of the first replay (``board exited with code 4``), one frame more
expected at each egress (``timed out after 20.0 s waiting for ... egress frames [31,
91]``) and one frame fewer (``egress pcap holds [30, 90] data frames, expected [29,
89]``). A board that parsed ``--rx-tap-step`` and ``--rx-corner`` but passed neither to
its models received the frames at tap 80 (``8 frames at tap 80: egress pcap holds [0, 8]
data frames, expected [0, 0]``).

7.5 Limits
==========

The board does not model the following.

* Receive jitter, duty-cycle error and pad delay. The eye is that of the Specification,
  section 10.2, set by ``--rx-corner`` and ``--rx-tap-step``, and wider than the budget.
* The FCS value of a frame captured with a bad FCS. The PHY model sends the correct FCS
  with its last byte inverted in four bits, which the MAC counts as an FCS error like
  the captured value.
* Frames the PHY model rejects on the transmit side (TX_ER, a bad preamble or FCS, a
  size out of range). They are reported as model errors and are not written to the
  egress files.
* The cycle counter of the global window. ``core_cycles`` counts from time 0 and not
  from the power-on reset release, so it differs from CYCLE_LO and CYCLE_HI by a
  constant.
* Timing of the USB FIFO beyond the FT232H-style model of section 1.4, and any latency
  of the host's USB stack. The socket passes add up to 2.5 us of simulated time to each
  exchange.
* The PHY interrupt lines, held high, and MDIO registers other than those of the MDIO
  model.

-----------------
8 Lab kit tests
-----------------

The tests of the lab kit (Lab Kit Specification, section 11) are written from the kit's
specification against the public interface of the host package: the command line and
its exit statuses, the library names of section 10.2 and its four exceptions. They are
Python standard-library ``unittest`` modules under ``tests/host``, and ``make host-test``
runs them after building the simulated board. The hardware transport cannot be run on
the build machine, so its framing, session start, time-out and repeat rules are tested
against a stand-in for the ``ftdi1`` module whose device object holds a model of the
design's USB side: the command parser with USB_BAD_OPCODE, the two FIFO queues that a
purge empties, and the registers with the behavior of their action fields (busy of
FT_COMMAND and MDIO_CTRL, the trace readout through READ_INDEX, the exception logs). A
test arms a fault in it: responses lost until the next purge, the parser stalled after a
given number of bytes, a bad header byte or a response with a wrong address. The other
tests start ``build/tb/board/sfc_board`` on a free port pair, as the smoke test does.

8.1 Tests
=========

The modules are listed below with what each checks and the bad input on which it was seen
to fail.

======================  ===========================================  ==========================================
Module                  Checks                                       Seen failing on
======================  ===========================================  ==========================================
``test_bridge_model``   the stand-in's parser against the cut-       a start without its six zero bytes: token
                        command table of section 2.2 (completed      not returned for every cut
                        access, zeros taken, bad opcodes), and a
                        start cut at every byte
``test_session_ftdi``   synchronous FIFO mode, 1 ms latency and      a start without its zero bytes in the
                        both purges before the start, the 16-byte    package: no start is found among the
                        start as one write, 200 tokens without       writes, and the framing tests see no
                        0x01 or 0x02, stale bytes discarded, every   new start
                        write and read cut before a start, trace
                        frames between responses, a restart on a
                        bad header or a foreign response, three
                        failed starts in 3 to 10 s
``test_repeat_ftdi``    each class of the repeat table of section    READ_DATA2 repeated as a plain read:
                        2.4 after a 1 s time-out: plain reads,       ``word 6`` of the readout differs
                        the CYCLE_LO and CYCLE_HI pair, the trace
                        readout from the first missing word,
                        configuration writes cut at n = 3,
                        RX_DELAY and POOL_CTRL, FT_COMMAND after
                        busy (also cut at n = 2), RULE_DATA with
                        its index, MDIO_CTRL behind MDIO_DATA, an
                        arm that ran and one that was cut,
                        RESET_REQ and ECC injection never repeated,
                        an exception-log drain of four records
                        with two reported lost
``test_config``         the example of section 5.3 and a file with   a rule with service=5000, and a second
                        an include, a shared index and every         flow on the index of ``web``, added to
                        keyword, 14 refusals each naming its line,   the example (ConfigError at line 23)
                        write order of section 5.4, tables written
                        whole, read-back passing while armed and
                        naming TIMEOUT_LIMIT and RX_DELAY when
                        changed
``test_pcap``           nanosecond magic and 0x2400_0001 written,    the link-type check removed from the
                        both magics in both byte orders, refused     reader: a link type of 101 is read
                        link type, FCS length and short record,
                        and the ``--pcap-fcs`` statement checked
                        against the CRC-32
``test_trace``          ``trace compare`` on scripted traces: a      lost events left out of the incomplete
                        match, hold times that differ and two full   reasons: exit 0 in place of 3. The
                        windows that end at different keys (match),  comparison of release 3.0, which takes
                        a changed verdict, a reordered release, a    a window as full on the done bit alone,
                        missing skip, a skip lost after reorder      fails 9 of the 28 tests of commit
                        point 1 with the eight later keys of the     8bd8f51: the lost skip (``unfinished
                        flow waiting, a key absent from a short      9``) and the key absent from a lab
                        window with the done bit and from a full     window of 433 words, 445 in the
                        one, and a key without egress behind         simulation (``beyond the window 1``),
                                                                     both give ``result match`` and exit 0
                        finished keys of its flow, in a full window
                        and in both short windows (exit 1),
                        LOST_EVENTS set and words removed (exit 3),
                        an absent key within its losses (exit 3)
                        and beyond them (exit 1), a lost skip with
                        one lost event and an outcome changed with
                        losses (exit 1), the done bit on a short
                        window, a trigger start, keys before a
                        trigger, microsecond stamps and two devices
                        (exit 3), a missing file, header item or
                        line and no common key (exit 2)
``test_board_session``  a write cut at n 1 to 6 into every writable  a start without its zero bytes: ``an open
                        register of every window instance (both      adds 0 bad opcodes`` before the first cut
                        MACs, every pool and reorder point, 62
                        registers), and a read cut at n 1 and 2 of
                        RX_FRAMES of both MACs and READ_DATA2, with
                        offload streaming: the completed write of
                        section 2.2, the action outcomes and
                        USB_BAD_OPCODE grown by the start's count
                        less m
``test_board_regmap``   section 4.3: ready within 2 ms, every        MAC_ADDR_HI reset changed to 0x201 in
                        register read once in address order by       the source: ``reads 0x200, reset value
                        class (expressions of READ_DELAY and         0x201`` on both ports. A single-bit
                        READ_WINDOW included), bits outside the      error injected into a flow-table write
                        fields zero, every safe field complemented   and read back after the safe writes:
                        and restored, every error counter (130       ``FLOWTABLE.ECC_CORRECTED.ECC_CORRECTED
                        fields) unchanged and RB_TIMEOUTS 0 at the   reads 1 after the safe writes, 0 before``
                        end
``test_board_bringup``  steps 1 to 7 by the command line, with       step 9 without its EXCEPTIONS check:
                        RX_DELAY of both ports at the center of      ``StepFailed not raised`` for the moved
                        taps 2 to 76 and kept in ``sweep_P.conf``,   exception
                        and step 9 by the library after the named
                        entries of a file with a hang, an
                        exception, a drop and the reserved verdict
                        are written: every DROPS, EXCEPTIONS and
                        TIMEOUTS as the rules give, and a failure
                        naming EXCEPTIONS when the exception is
                        moved on the board from pool 1 at pass 1 to
                        pool 3 at pass 3, which leaves every total
                        unchanged
``test_board_time``     the cycle count read 2 s apart with nothing  the bridge stand-in, whose count moves
                        sent advances at 0.5 to 2 times the rate     only with responses, kept as a test:
                        measured while polling, and keeps its        ``idle readings advanced 2000 cycles in
                        offset to the board's own clk_core count     2.00 s (1000 a second), against 4104170 a
                        within 200 cycles. A dwell of 76,800 cycles  second measured while polling``. A dwell
                        with the board stopped by SIGSTOP for 3 s    that sleeps its cycles at the measured
                        inside it lasts at least that long and at    ratio: the board counted 96,756 cycles
                        most 10 percent longer by the board's        (``the dwell overshot its device time``)
                        count. ``dump --every 20000 --count 3``
                        gives RX_FRAMES, FRAMES and NO_FLOW_DROPS
                        of each port within 0.5 percent and two
                        frames of the offered line rate (64-byte
                        frames on port 0, 1,518 on port 1) and no
                        receive error
``test_board_capture``  bring-up step 10 on the file of              the wait for ``core_ready`` moved after
                        ``test_board_bringup`` with the arm 50,000   the arm: ``TRACE_CTRL armed before
                        cycles after ``core_ready``: every arm       core_ready: [False]``. The capture itself
                        written after ``core_ready`` was read, no    still began at the first frame, because
                        lost event, word 0 an accept word of unit 4  the arm reached the design after the reset
                        at TRIGGER_INDEX 0, an accept word for each  had ended, during the flow-table sweep
                        of the 56 frames, the issue words of every
                        valid flow numbered 0 to 7, and a word for
                        every predicted outcome. A frame sent
                        between the reset and the arm makes the
                        step fail on the moved MAC counter, and
                        ``trace arm`` exits 2 on a refusal
``test_board_sweep``    the window table of the Specification,       a pass rule of "no bad frames": taps 51 to
                        section 10.2, read from that document and    126 found at 46 ps and the late corner.
                        equal to the host's. On a stand-in eye, the  Failing taps not measured again: the sweep
                        window of every entry, budget-wide runs and  with the link loss on the board refuses
                        runs one tap shorter through the sweep       its widest run, taps 67 to 127. A stray
                        command at both readings and with the step   frame not void, a short source accepted,
                        found from the edges (exit 1 with RX_DELAY   RX_DELAY not restored, and a row of the
                        restored, exit 0 at the center), the step    table changed in the specification.
                        lost past a tap that counts nothing,         The rule of release 3.0 (39 taps) put
                        bring-up step 7 passing taps 27 to 51 at 46  back: 25 taps at 46 ps refused and 45
                        ps on both ports and refusing 24 taps, the   taps at 25 ps passed. The one-tap
                        budget width equal to the specification's,   allowance dropped: 25 taps at 46 ps
                        a short source, a stray frame void and       refused as 1150 ps
                        measured again, three strays at one tap and
                        eight void taps refused, a link loss seen
                        in LINK_STATUS and a cut frame measured
                        again. On a board at 25 ps and the early
                        corner, a link loss at the center tap of
                        port 1 (run equal to the table, RX_DELAY at
                        its center) and a short source (exit 1,
                        RX_DELAY restored)
``test_board_replay``   the two mixed captures and the capture       the padding removed from the board's
                        without FCS replayed, every egress frame     pcap reader: ``port 1 flow 0x869: 15
                        equal to the prediction in bytes, port and   frames sent, 25 predicted``. The
                        per-flow order, the decoded trace checked    testbench of release 3.0, which ends a
                        word by word against its raw words and       run without the wait of section 2.10:
                        compared with itself. The capture of the     ``lab trace 1575 words, testbench log
                        Bring-Up Guide from a core reset, replayed   1156`` and 72 keys short
                        in the model testbench with the guide's
                        case: the trace log holds every word of
                        the capture, each key with the same units
                        and codes in the same order
======================  ===========================================  ==========================================

Each plant was made in a copy of the file under test and removed after the run.

The stand-in eye of ``test_board_sweep`` is the session and the source at once. Inside
the table's window every frame is counted good, in the nibble-shifted range nothing is
counted, at the taps beside the window half the frames fail their FCS, and elsewhere every
frame fails its FCS and one abort is counted.

8.2 Running
===========

``make host-test`` builds the board with ``make -C tests/top board``, after the model
testbench that the top step builds too, and then runs
``tests/host/run_tests.py``, which starts five ``unittest`` processes side by side: the
stand-in modules, and four board groups that each start one board at a time, so at most
four boards run together. The groups are the cut test with the receive sweep, replay with device time,
register map with step 9 and the capture (the last two on one board), and bring-up steps
1 to 7 alone. Each group writes its log to ``build/host-test-*.log``, and the step
fails when any group fails, times out after 30 minutes or prints no summary.
``make host-test-full``, outside CI, runs ``bringup`` with all ten steps and the whole
configuration on a board of its own. The session
and register-map tests run the board with ``--poll-steps 1024``, because they are made
of round trips. On this machine a waited access then takes about 0.11 s of wall time
against 0.31 s at the default, and a pipelined read about 29 ms.

``make host-sweep`` runs the receive-sweep matrix outside CI. Six boards, one for each step
reading and corner, run side by side (``SWEEP_JOBS``). Each sweeps port 0 and then port 1
with the ``sweep`` command, each port with its own configuration file, and then sweeps one
port again with a link loss at the center tap and the other with a stray frame at the tap a
quarter into the window, alternating the ports from board to board. Before the sweeps
eight frames to each port at the reset value of RX_DELAY must all arrive. A plain run, given
the board's step, must lie within one tap of the table at each edge and leave RX_DELAY at
its own center, and a run with a fault must equal the plain run of its port. The fault
sweeps take no step, and the step they find from the edges must be within one tap of the
table's where the table gives both edges and absent elsewhere. The stray tap must be reported void,
and both fault taps must be measured more than once. The target fails on any miss, and it
prints the table of found windows.

8.3 Results
===========

The last run used the host package of the tree and trace and bring-up modules that were
not yet part of it, on a machine shared with other simulations. ``make host-test`` took
637 s, of which 59 s rebuilt the board and 578 s ran the tests. The results are listed
below. The two tests of a board group share its time.

=====================  ===========  =============================================================
Test                   Wall time    Result
=====================  ===========  =============================================================
stand-in modules       43 s         61 of 62 pass. The refusal of ``hang=1`` with a limit of 0
                                    names line 4, which set the service of the entry, and
                                    neither the hang line nor the limit line
session after a cut    257 s        226 cuts pass
register map                        fails on the source: SCRATCH has class ``reset`` although
                                    every session start writes its token there, and
                                    TX_PAUSE_FRAMES of both ports reads 3 after the design's
                                    own bring-up against class ``reset`` 0
replay                 578 s        the egress of all three captures equals the prediction and
                                    ``trace read`` writes the trace, but the test expected
                                    ``# pcap`` lines, which only ``trace replay`` writes. Run
                                    again alone without that expectation, it passes in 231 s,
                                    the comparison of the trace with itself exiting 3
bring-up and sweep                  steps 1 to 4 pass, and step 5 fails when a dwell of 25,000
                                    cycles reaches its wall-clock backstop after 24,196 cycles
=====================  ===========  =============================================================

The backstop of the Lab Kit Specification, section 3.2 allows 50,000 times the device
duration, and the board ran at about 900 cycles a second, 55,000 times slower than the
board, while other boards shared the machine. The same backstop stopped ``trace read``
in an earlier run after 74,068 of 91,920 cycles. The step is over its 8-minute aim, and
the board's rate decides most of it.

With the receive-sweep group added (commit 66cd573), ``make host-test`` passed 4 of 4
groups in 628 s on the shared machine. The receive-sweep group ran its 11 tests in 291 s
beside the replay and bring-up group, which took 627 s. ``make host-sweep`` on commit
f508d19 found exactly the table's window in all 12 sweeps, and every sweep with a link
loss or a stray frame equal to the plain sweep of its port, in 1,212 s (run record
"Receive-sweep matrix on the simulated board"). With the eye whose clock path follows the
tap step and the RX_DELAY reset value of 39, ``make host-test`` passed its five groups in
142 s and ``make host-sweep`` passed with no miss in 195 s on commit 7806a29, every port
receiving all 8 frames at the reset value at every corner and both readings. The run
before it, on 87eb72d, missed the step found from the edges once, which 7806a29 fixed.

The device-time, capture and bring-up tests and the cuts into every window instance were
run later on the tree of commit 293ce68, group by group and at most two boards at a time,
on a machine with a load average of 15 to 40. The four board groups of CI were therefore
not run side by side here, and the wall time of ``make host-test`` with them is not
measured. The results are listed below.

=====================================  ===========  =====================================================
Group                                  Wall time    Result
=====================================  ===========  =====================================================
stand-in modules                       45 s         62 of 62 pass
cuts                                   364 s        378 cuts pass
replay and device time                 370 s        5 of 5 pass. Idle ratio 1,029 against 1,053 cycles a
                                                    second polled, offset to the board's count 25 to 26
                                                    cycles, dwell of 76,800 cycles seen as 77,019 by the
                                                    board across the 3 s stop, RX_FRAMES rates 1,487,004
                                                    to 1,488,394 against 1,488,095 on port 0 and 80,454
                                                    to 82,611 against 81,274 on port 1
register map, step 9 and capture       568 s        6 of 6 pass. Step 9 counts DROPS 8 at point 2,
                                                    EXCEPTIONS 8 and 16 at points 0 and 1 and TIMEOUTS 8
                                                    in pool 2, and fails on the moved exception
                                                    (``REORDER1.EXCEPTIONS grew by 8, expected 16``).
                                                    The capture holds 592 words with none lost, armed
                                                    50,184 cycles after ``core_ready``, and the frame
                                                    before the arm is refused (``MAC0.RX_FRAMES 96 to
                                                    97``)
bring-up steps 1 to 7                  589 s        pass, RX_DELAY 29 on both ports (746 s in an earlier
                                                    run at a load average near 40)
``make host-test-full``                2,346 s      all ten steps pass, RX_DELAY 29 on both ports after
                                                    step 8 (2,439 s in an earlier run)
=====================================  ===========  =====================================================

The two longest groups take 568 to 746 s, against 647 s for the whole of the last CI run
of ``make host-test``. In the bring-up group step 3 alone dwells 100,000 cycles, and each
sweep runs 128 taps. Four boards beside the other CI steps may run slower than the two
boards of these runs.

After the simulation models were made about four times faster (run record "CI time and
simulated-board speed"), ``make host-test`` passed its five groups in 223 s and 321 s in
two runs of ``.ci/run``, and ``make host-test-full`` passed all ten steps in 668 s on
commit 1b7a162 at a load average of 4 to 8, with the step 9 reading ``32 + 24 frames, 48
issued, 16 sent, 32 skips`` and 592 trace words in step 10.

With the comparison rules of the Lab Kit Specification, section 7.3 for full windows,
``make host-test`` on commit ae4e738 passed 5 of 5 groups in 147 s, 199 s with the board
build, at a load average near 13. The stand-in modules ran 74 tests, 28 of them in
``test_trace``. The committed decoded cases keep the exit statuses that they had with the
comparison of release 3.0: through the library 0 for the plain lab case, 3 for the losses
and the trigger start, 1 for the changed outcome with and without losses, the reordered
release and the jittered timeout, and 2 for the shifted keys and the broken line. The
stand-in checks of ``host/tests_support/check_trace_bringup.py`` pass 26 of 26. They now run in
the first group of ``make host-test`` as ``test_standin_bringup``, and a sweep whose first
tap is moved by one fails 6 of them. The simulations of the Bring-Up Guide, sections 3.3 and 4.1,
were taken on one board with the named entries of ``lab.cfg`` and ``changed.cfg``
written as ``test_board_replay`` writes them, not the whole configuration, and held 1,575
and 1,530 words. Against the guide's capture from that test run, the first is a match on
120 keys with none beyond the window or unfinished (exit 0), and the second gives 30
mismatches, two for each of the 15 keys of flow 0x845 (exit 1), as the guide states.

The tests found the following faults in the host package, which were fixed. The capture
of step 10 lost an event when the first traffic came at line rate on both ports, so the
host now writes one frame every 4 us on each port. Step 9 stopped waiting once the valid
flows had left, while frames of an invalid flow were still arriving. A second capture
from a core reset on one file failed its read-back, because the first had replaced the
trace setup, which that read-back now leaves out. Step 8 wrote RX_DELAY 27 rather than
the centers that step 7 had just found, because the file was loaded before the sweep.
The arm read-back took the bus time-out answer 0xDEAD_0009 for an armed capture, since
its bit 0 is set. Steps 9 and 10 opened a new control connection of the board each time,
which the board refuses while it still serves the last one.

8.4 Not covered
===============

The following entries of the kit's test list are not written or not checked.

* A cut TIMEOUT_LIMIT under a hang rule and traffic, a cut RX_DELAY followed by
  ``configure --verify``, and MDIO_CTRL after a register-bus reset are not tested on the
  board. No register of the packet buffer is per SDRAM device and writable, so the cuts
  reach both devices through READ_DELAY_CONTROL only.
* Step 8 of the bring-up, and the read-back of the whole tables before the arm of step
  10, in CI. A whole configuration is about 32,900 accesses and its read-back about
  20,000, roughly 40 ms each on the board, so CI writes and reads back only the entries
  that the file names, on a board fresh from power-on whose other entries hold their
  reset values. All ten steps run in ``make host-test-full``. The timing of 4,096 flow
  entries against section 8 of the Lab Kit Specification is not checked.
* The ratio of the device-time test is held to a factor of two, because the simulated
  board slows down while the bridge is busy. The exact check is the offset to the
  board's own count, which a hardware board does not have.
* The receive-sweep matrix runs outside CI. In CI the sweep with a link loss is compared
  with the table, which the sweep without the loss matched exactly in the matrix, and not
  with a sweep on the same board. The budget-window judgement, three strays at one tap, eight void
  taps and a link loss seen in LINK_STATUS are run on the stand-in eye only. The link loss
  made on the board is too short to show at a reading, so it is caught as a cut frame.
* A replay of a file written by ``pcap.write``, and the ``--pcap-fcs`` statement through
  the board. The statement is tested on the library only.
* Two restarts during one offload, a comparison with frames before the reset, and two
  simulations on a jittered rule. The scripted traces stand in for simulations in the
  comparison verdicts, and the board trace is compared only with itself.
* A full board window against a simulation. The one full window of ``make host-test``
  (1,024 words with POST_DEPTH 1,023, in ``test_board_replay``) is compared only with
  itself, so keys beyond the window are tested on scripted traces only. A skip lost inside
  a full window, where no later key of the flow reaches the egress, leaves only unfinished
  keys, which are listed and not compared.
* The trace-frame callback of the session, and decode through the library. Decode is
  checked on the lines that ``trace read`` writes.
