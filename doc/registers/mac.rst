.. ============================================================================
.. mac.rst
.. MAC port registers, windows 0x1000 and 0x2000
.. ============================================================================

Each MAC port has its own window, port 0 at 0x1000 and port 1 at 0x2000, with the same
layout. The registers are listed below. The statistics, the station address, PHY_CTRL
and RX_DELAY are cleared by the power-on reset only, so a reset of any one domain keeps
them. MDIO_DATA and the fields of MDIO_CTRL other than busy are cleared by a register-bus
reset. The counters saturate at 0xFFFF_FFFF.

======  ====================  =======  ======  ===========  ===============================================
Offset  Name                  Bits     Access  Reset        Description
======  ====================  =======  ======  ===========  ===============================================
0x000   RX_FRAMES             [31:0]   RO      0            Frames written to the RX FIFO without ``err``
0x004   RX_FCS_ERRORS         [31:0]   RO      0            Frames received with a bad FCS
0x008   RX_LENGTH_ERRORS      [31:0]   RO      0            Frames under 64 or over 1,518 bytes (1,522
                                                            tagged)
0x00C   RX_OVERFLOW_DROPS     [31:0]   RO      0            Frames dropped whole at their first byte
0x010   RX_PAUSE_FRAMES       [31:0]   RO      0            PAUSE frames received without error
0x014   TX_FRAMES             [31:0]   RO      0            Data frames sent
0x018   TX_PAUSE_FRAMES       [31:0]   RO      0            PAUSE frames sent
0x01C   LINK_STATUS           [0]      RO      0            Link up from the in-band status
\       \                     [1]      RO      0            Receive clock alive (``rx_clock_alive``)
\       \                     [2]      RO      0            XOFF
\       \                     [3]      RO      0            ``port_up``
\       \                     [4]      RO      0            Data frames held by a received PAUSE
\       \                     [5]      RO      0            PHY interrupt (``eth_int_n`` low)
0x020   MDIO_CTRL             [4:0]    RW      0            PHY register address
\       \                     [9:5]    RW      0            PHY address
\       \                     [10]     RW      0            1 read, 0 write
\       \                     [31]     RO      0            Busy until the frame ends, also across a
                                                            register-bus reset. Writes to MDIO_CTRL and
                                                            MDIO_DATA are ignored while set
0x024   MDIO_DATA             [15:0]   RW      0            Write data, replaced by the read result when
                                                            the frame ends
0x028   RX_ABORTS             [31:0]   RO      0            Frames with RX_ER, or cut when the RX FIFO
                                                            closes for a core reset. A frame cut by a
                                                            reset of the RX domain, a stopped receive
                                                            clock included, is not counted
0x02C   TX_ABORTS             [31:0]   RO      0            Frames ended with TX_ER, TX FIFO emptied
                                                            in mid-frame
0x030   TX_ERROR_DROPS        [31:0]   RO      0            Frames dropped by the TX FIFO
0x034   RX_CLOCK_LOSSES       [31:0]   RO      0            Stops of the receive clock
0x038   MAC_ADDR_HI           [15:0]   RW      0x0000_0200  Station address bytes 0 (in [15:8]) and 1,
                                                            used from the next write of MAC_ADDR_LO
0x03C   MAC_ADDR_LO           [31:0]   RW      0x0000_0001  Station address bytes 2 (in [31:24]) to 5,
                                               + p          reset value 02-00-00-00-00-01 + p. A write
                                                            commits the whole address
0x040   PHY_CTRL              [0]      RW      0            Hold the PHY in reset (``eth_rst_n`` low)
0x044   RX_DELAY              [6:0]    RW      39           Delay of the RX data and RX_CTL lines, in
                                                            taps of the DELAYF
\       \                     [31]     RO      0            Busy, the delay line is still moving
0x048   PAYLOAD_CHECKS        [31:0]   RO      0            Data frames whose FCS was compared with the
                                                            kept FCS
0x04C   PAYLOAD_MISMATCHES    [31:0]   RO      0            Compared frames sent with the FCS inverted
0x050   PAYLOAD_STORE_ERRORS  [31:0]   RO      0            Reads of the kept FCS for this egress port
                                                            that found a parity error
======  ====================  =======  ======  ===========  ===============================================

The receive counters (0x000 to 0x010 and 0x028) count in the rxc domain and the transmit
counters (0x014, 0x018, 0x02C, 0x048 and 0x04C) in clk_sys. A read of one of them asks its domain for a
snapshot of the whole group, waits for the answer and returns the copy, so the value is
one that the counter held during the access and is never torn. The answer comes within
about five bus cycles. If the counting clock has stopped, the read returns the last
snapshot after 8 bus cycles, well inside the 16-cycle time-out of the fabric. TX_ERROR_DROPS, RX_CLOCK_LOSSES, PAYLOAD_STORE_ERRORS and
the status bits are read directly from clk_core, of which rb_clk is a divided copy. Writes
to read-only offsets and to offsets above 0x050 have no effect, and those offsets read as
0.

A frame with a bad FCS and a bad length counts in both RX_FCS_ERRORS and
RX_LENGTH_ERRORS. A PAUSE frame with an error is not obeyed, is not written to the RX FIFO,
and counts only in RX_FCS_ERRORS, RX_LENGTH_ERRORS or RX_ABORTS, as its errors apply.
RX_PAUSE_FRAMES counts a PAUSE frame when it is received. Its quanta then wait for the
clk_sys handshake, and a later PAUSE frame that arrives while they wait, as during a
clk_sys reset, replaces them, so the two frames are counted but obeyed as one.
RX_OVERFLOW_DROPS counts a frame that finds less room than a maximum frame (191 words
plus four) in the RX FIFO, or the FIFO being flushed, when its first byte is written.
TX_ERROR_DROPS counts a frame with ``err`` on its last word, a frame cut short by the
next ``sof`` and a run of words that arrives without a ``sof``. A ``sof`` that cuts a frame
and is itself an errored one-word frame counts two. TX_ABORTS does not count a frame cut
by a clk_sys reset, because the TX MAC is held in reset from that edge.

RX_ABORTS counts a frame once, whether it carries RX_ER, is cut or both. The count is
taken as the frame's end leaves the 20-byte receive delay line, 20 rxc cycles after its
last byte, so a reset of the RX domain within those cycles loses it.

PAYLOAD_CHECKS and PAYLOAD_MISMATCHES count a data frame in the cycle in which TX_FRAMES
counts it, so TX_FRAMES equals PAYLOAD_CHECKS plus the data frames sent without a compare
after a store parity error. PAYLOAD_STORE_ERRORS counts each read of the kept FCS for a
request of this egress port that fails its parity, whether or not the frame is sent
later. The payload check is described in the Specification, section 12.2.

The station address is the source address of the PAUSE frames that the port sends. A
write of MAC_ADDR_LO commits the whole address, with the high half last written to
MAC_ADDR_HI, so software writes MAC_ADDR_HI first. Both registers read back the value last
written to them, committed or not. The committed address is carried into clk_sys by a
request and answer handshake, and the transmitter takes it only in a cycle in which it
sends no frame. Every PAUSE frame therefore carries one committed address whole. A PAUSE
frame that starts more than 25 us after the write of MAC_ADDR_LO carries the new address,
because a transfer waits at most for the end of one maximum frame (12.3 us) and for one
transfer already in flight. No other write needs the port to be idle or disabled.

Link up requires the in-band status to show link, a 125 MHz receive clock
(``RXD[2:1]`` = 10) and full duplex (``RXD[3]``). The receive clock is taken as alive
after 16 toggles of a divide-by-8 counter on rxc (121 to 128 edges, as the counter
resumes where it stopped) and as lost after 16 clk_core cycles without a toggle (320 ns).

An MDIO access is a clause 22 frame of 32 preamble bits and 32 frame bits, started by a
write to MDIO_CTRL. For a write, MDIO_DATA must be written first. MDC runs at rb_clk / 10
(2.5 MHz), so an access takes 26 us, after which MDIO_CTRL.busy falls and a read result
is in MDIO_DATA.

The MDIO master is reset only at power-on, so a register-bus reset does not cut an MDIO
frame, and a frame in flight ends as it was issued. Until it ends, MDIO_CTRL reads busy
with its other fields 0, and writes to MDIO_CTRL and MDIO_DATA are ignored, as during any
frame. The data of a read in flight is written to MDIO_DATA when the frame ends, unless it
ends while the register bus is still in reset, and MDIO_DATA then stays 0.

Events 0x60+p to 0x66+p carry flow, tag and sequence number zero.

A write of RX_DELAY sets the target tap count of the five receive delay lines of the
port, and the lines are stepped to it one tap in six bus cycles, so a move of n taps
takes 6n bus cycles (at most 31 us). Bit 31 reads 1 from the write until the lines hold
the target. A write while the lines move takes effect at the next tap. The lines move
while the receive clock is stopped too. A frame that arrives during a move can be lost or
counted with an error. The reset value and the receive window at each tap step are given
in the Specification, section 10.2.
