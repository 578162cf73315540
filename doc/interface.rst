=============================================================
Service-Chaining Sequencer Prototype Interface Specification
=============================================================

The prototype is seen from outside through the pins of ``sfc_top``, the command stream of
the USB FIFO and the register map behind it. This document gives what can be observed
there, to the level a testbench needs. Formats of the frame word, descriptor, flow entry
and trace word, the per-domain reset behavior and the external timing budgets are given in
the Specification.

-------------------
1 Top-level ports
-------------------

1.1 Port list
~~~~~~~~~~~~~~

The ports of ``sfc_top`` are listed below, 169 pins in all. P stands for port 0 or 1 and
D for SDRAM device a or b. The ball and bank of every pin are given in the Specification,
section 11.1, and the timing of each interface in its section 10.

===================  =====  =====  ========  ========  ===============================================
Port                 Width  Dir    Standard  Clock     Function
===================  =====  =====  ========  ========  ===============================================
``osc_clk``          1      in     LVCMOS33  own       25 MHz reference of the system PLL
``rst_btn_n``        1      in     LVCMOS33  none      low: power-on reset of the whole design
``led``              4      out    LVCMOS33  none      high: [0] PLL locked, [1] core ready, [2] port 0 up, [3] port 1 up
``tp``               2      out    LVCMOS33  none      [0] ``rb_phase``, [1] usb_clk alive
``ethP_rxc``         1      in     LVCMOS25  own       125 MHz receive clock, delayed inside the PHY
``ethP_rxd``         4      in     LVCMOS25  rxc       receive data, bits 3:0 at the rising edge, 7:4 at the falling edge
``ethP_rx_ctl``      1      in     LVCMOS25  rxc       RX_DV at the rising edge, RX_DV xor RX_ER at the falling edge
``ethP_txc``         1      out    LVCMOS25  own       125 MHz transmit clock, 2 ns after the data
``ethP_txd``         4      out    LVCMOS25  clk_sys   transmit data, bits 3:0 at the rising edge, 7:4 at the falling edge
``ethP_tx_ctl``      1      out    LVCMOS25  clk_sys   TX_EN at the rising edge, TX_EN xor TX_ER at the falling edge
``ethP_mdc``         1      out    LVCMOS25  rb_clk    2.5 MHz management clock
``ethP_mdio``        1      inout  LVCMOS25  mdc       management data, IEEE 802.3 clause 22
``ethP_rst_n``       1      out    LVCMOS25  none      PHY reset, active low
``ethP_int_n``       1      in     LVCMOS25  none      PHY interrupt, active low
``sdD_clk``          1      out    LVCMOS33  own       125 MHz SDRAM clock, clk_sys inverted
``sdD_cke``          1      out    LVCMOS33  clk_sys   clock enable
``sdD_cs_n``         1      out    LVCMOS33  clk_sys   chip select
``sdD_ras_n``        1      out    LVCMOS33  clk_sys   row address strobe
``sdD_cas_n``        1      out    LVCMOS33  clk_sys   column address strobe
``sdD_we_n``         1      out    LVCMOS33  clk_sys   write enable
``sdD_ba``           2      out    LVCMOS33  clk_sys   bank address, ``handle[1:0]``
``sdD_a``            13     out    LVCMOS33  clk_sys   row ``handle[10:2]`` or column, A12 unused
``sdD_dqm``          4      out    LVCMOS33  clk_sys   byte masks
``sdD_dq``           32     inout  LVCMOS33  clk_sys   data, first byte of a beat in bits 7:0
``usb_clk``          1      in     LVCMOS33  own       60 MHz clock from the FIFO bridge
``usb_d``            8      inout  LVCMOS33  usb_clk   FIFO data
``usb_rxf_n``        1      in     LVCMOS33  usb_clk   low: the bridge holds host bytes to read
``usb_txe_n``        1      in     LVCMOS33  usb_clk   low: the bridge can take a byte
``usb_rd_n``         1      out    LVCMOS33  usb_clk   read strobe
``usb_wr_n``         1      out    LVCMOS33  usb_clk   write strobe
``usb_oe_n``         1      out    LVCMOS33  usb_clk   bridge drives ``usb_d`` while low
``usb_siwu_n``       1      out    LVCMOS33  none      held high
===================  =====  =====  ========  ========  ===============================================

SDRAM device a holds the frames received on port 0 and device b those received on port 1.
Each buffer of 2 KB is one row, and a frame is stored from column 0 in the order of its
bytes. The RGMII pins follow RGMII 2.0 with the receive clock delayed inside the PHY and
the transmit clock delayed by the FPGA, and the PHY is strapped for that mode.

1.2 Pins in reset
~~~~~~~~~~~~~~~~~

While ``rst_btn_n`` is low or the PLL is not locked, the whole design is in power-on
reset. It stays in reset until the PLL has locked, and the sequencer then runs its init
sweeps (Specification, section 2.2) before it admits frames. While the USB domain is in
reset, ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are high and ``usb_d`` is released, and
they are so from configuration on, before the first edge of ``usb_clk``. A stopped
``usb_clk`` is the exception. Its reset asserts 1.28 to 1.40 us after the last edge, but
the pin registers keep the levels of that edge until the first edge after the clock
returns, and are high from that edge on. The bridge takes no byte at that first edge, so a
byte that the FIFO chip moves there is lost. The chip is assumed to stop ``usb_clk`` only
when it is itself reset, so that it moves no byte at that edge, and the host then starts a
new session with the chip's buffers purged. A frame that the stop cut is never completed,
and the answer of a command in flight is lost. While clk_sys is
in reset, the SDRAM controllers hold their devices idle and then run the initialization
and read-delay sweep of the Specification, sections 5.3 and 5.4.

The pins resume at fixed edges after the reset of one domain ends, counting the first edge
after the release as 1. A frame whose preamble starts at the first ``ethP_rxc`` edge after
an RX reset is received whole. A byte that the FIFO bridge holds (``usb_rxf_n`` low) when a
USB reset ends is read at the 4th ``usb_clk`` edge, with ``usb_oe_n`` low from the 2nd and
``usb_rd_n`` low from the 3rd, because the bridge samples its flags through a register.

-----------------------
2 USB FIFO protocol
-----------------------

2.1 Signaling
~~~~~~~~~~~~~

The bridge is a 245 synchronous FIFO, and every pin moves at the rising edge of
``usb_clk``. The FPGA reads while ``usb_rxf_n`` is low. It asserts ``usb_oe_n`` one cycle
before ``usb_rd_n``, so the bus turns around without contention, and a byte is taken at
each rising edge at which ``usb_rd_n`` was low and ``usb_rxf_n`` is low. The FPGA writes by
driving ``usb_d`` and asserting ``usb_wr_n``, and a byte is taken at each rising edge at
which ``usb_wr_n`` and ``usb_txe_n`` are both low. The FPGA offers at most one byte every
second cycle and repeats it until it is taken, so the stream to the host is exact whatever
``usb_txe_n`` does.

2.2 Commands
~~~~~~~~~~~~

The host sends the commands below. Multi-byte fields are sent most significant byte
first.

=======  ====================================================================  ================
Opcode   Bytes                                                                 Meaning
=======  ====================================================================  ================
0x01     0x01, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8],    register write
         data[7:0]
0x02     0x02, addr[15:8], addr[7:0]                                           register read
=======  ====================================================================  ================

Any other first byte is discarded and counted in the global USB_BAD_OPCODE counter,
and parsing restarts at the next byte. Commands are executed strictly in the order
received, with one register access outstanding at a time.

2.3 Responses and trace frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FPGA sends the frames below. A pending response always goes before trace data, and
frames are never interleaved, so a response waits at most for the end of one trace frame.

=======  ======================================================================  ===========================
Header   Bytes                                                                   Meaning
=======  ======================================================================  ===========================
0x81     0x81, addr[15:8], addr[7:0]                                             write done
0x82     0x82, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8],      read data
         data[7:0]
0x90     0x90, then the 72-bit trace word as nine bytes, most significant first  trace word
=======  ======================================================================  ===========================

Every command gets exactly one response, also when its target is in reset (section 3.3).
A reset of the USB domain or a stopped ``usb_clk`` can cut a response, and the host then
repeats the command.

Trace words are fetched for the stream only while TRACE_CTRL.offload is 1, and those
already fetched still leave after it is cleared (section 4.9). A TRACE_CTRL write that
arms or clears the capture drops the words of the old window that were fetched, and no
trace frame sent after its response carries a word of the old window. Before that
response, the frame being sent ends whole, and at most one more frame of the old window
can start, in the few usb_clk cycles (up to 3 edges) that the flush takes to reach the
read side of the trace-stream FIFO. The response always crosses back later than the
flush, because the write is answered at least one clk_core cycle after the FIFO's write
reset asserts, and the answer then passes a two-flop synchronizer into usb_clk, as the
flush does, and one more register.

----------------
3 Register bus
----------------

3.1 Windows and unit numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bus carries byte addresses ``[15:0]`` and 32-bit data. ``addr[15:12]``
selects one of the windows below, and the same number is the ``unit`` field of the trace
words that the block emits. Windows 0x0 to 0x3 belong to the shell and the others to the
sequencer.

=========  ======  ==============================================================
Window     Unit    Block
=========  ======  ==============================================================
0x0000     0       global registers
0x1000     1       MAC port 0
0x2000     2       MAC port 1
0x3000     3       packet buffer and SDRAM controllers
0x4000     4       ingress parsers, both ports
0x5000     5       flow table
0x6000     6       pools, pool k at 0x6000 + k x 0x400
0x7000     7       reorder points, reorder point r at 0x7000 + r x 0x400
0x8000     8       egress
0x9000     9       trace capture
0xA000     10      crossbar
=========  ======  ==============================================================

3.2 Access rules
~~~~~~~~~~~~~~~~

Every access is one aligned 32-bit word. A read of an offset that a window does not
define returns 0, and a write to it or to a read-only register has no effect. The access
types are the following.

======  ==========================================================================
Type    Behavior
======  ==========================================================================
RO      read only
RW      read and write, a read returns the last value written
W1C     read, and a write of 1 to a bit clears it
W1      a write of 1 starts the action of the bit, and a write of 0 has no effect
WO      write only, a read returns 0 unless the table says otherwise
RC      read, and the read clears it
======  ==========================================================================

Counters are 32 bits and saturate at 0xFFFF_FFFF unless their table says otherwise. The
text with each table gives the resets that clear its registers, and the other effects of
each reset are given in the Specification, section 2.3. A counter read returns the value
before or after an increment that happens at the same time, never a mix of the two.

3.3 Accesses around resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A target whose domain is in reset does not answer. The fabric then answers the access
after 16 bus cycles with read data ``0xDEAD_0000 | addr[15:12]`` (0xDEAD_0005 for the
flow table, for example), completes a write without effect, and counts the event in the
global RB_TIMEOUTS counter. The USB response of such an access is sent as usual.

The fabric holds the valid of an access for up to 16 bus cycles, so an access presented
shortly before a reset ends is still waiting when it does. The targets of windows 0x3000
to 0xA000, and the checker block at offsets 0x100 and above of window 0x0000, which sees
the core reset, therefore take an access only if its valid rose at or after the clk_core edge
that ends their reset. An access whose valid was already high in the last clk_core cycle
of the reset is left alone until its valid falls, and the fabric answers it as a
time-out. It is never carried out, a write to it has no effect and a read has no side
effect (READ_DATA2 does not step READ_INDEX, for example). The time-out answer and the
RB_TIMEOUTS count are therefore exact for every access presented while its target is in
reset, whenever the reset ends.

An access presented in the first bus cycle after the reset of its target ends is answered
normally, with the reset values of the target's registers. A reset of the register bus
also resets the bus side of the USB bridge. A command that reaches the bridge during that
reset waits there, and its access reaches the target in the third bus cycle after the
release, where it is answered normally. The fabric itself takes no access while the
register bus is in reset. An access presented at its master port in the first bus cycle
after the release, or held there from within the reset, reaches the target in the second
bus cycle and is answered normally, but only a testbench master can present one that
early. An access that a target has
taken and not yet answered when its reset is asserted is also answered as a time-out. A write among
them may have taken effect before the reset, and keeps that effect on a register that the
reset does not clear (a rule-table entry, for example). A write of RESET_REQ that resets
the register bus itself is acknowledged before the reset is asserted. An access that was
in flight when the register bus was reset is answered as a time-out.

An access that a target out of reset has not answered after 16 bus cycles gets the same
time-out answer. Once the fabric has given the time-out, the target never acknowledges
that access, so a late answer is never taken for the next access of its window. The access
itself may still be carried out when the unit finishes it, and the target takes the next
access only after that.

-----------------
4 Register map
-----------------

The registers of each window are listed in the subsections below, each with its offset,
bits, access type and reset value. The offsets of the fixed set, on which the testbench
relies, never move. The registers that were added beyond that set are listed below, and
each of them is described in the table of its window.

==============  ==============  =======================================================================
Window          Unit            Registers added beyond the fixed set
==============  ==============  =======================================================================
0x0000          global          USB_BAD_OPCODE (0x010), RB_TIMEOUTS (0x014), the checker block from
                                CHECK_STATUS (0x100) to EXEMPT_RELEASES (0x258)
0x1000, 0x2000  MAC ports       LINK_STATUS bits [5:3], RX_ABORTS (0x028), TX_ABORTS (0x02C),
                                TX_ERROR_DROPS (0x030), RX_CLOCK_LOSSES (0x034), MAC_ADDR_HI (0x038),
                                MAC_ADDR_LO (0x03C), PHY_CTRL (0x040), PAYLOAD_CHECKS (0x048) to
                                PAYLOAD_STORE_ERRORS (0x050)
0x3000          packet buffer   every register, PB_STATUS (0x000) to INJECT (0x04C)
0x4000          ingress         TRACE_LOST (0x018)
0x5000          flow table      FT_ECC_INJECT (0x02C), TRACE_LOST (0x030), FT_FLAGS (0x034),
                                ECC_DOUBLE_FLOW (0x038)
0x6000          pools           RULE_DATA bit [22], POOL_STATUS (0x020) with bits [17:14],
                                TIMEOUT_LIMIT (0x024) to EXC_LOG_POP (0x040)
0x7000          reorder points  RELEASE_WAITING (0x020), ECC_DROPS (0x024), ECC_UNFREED0 (0x028),
                                UNORDERED (0x02C), SEQ_LOST (0x030), ECC_INJECT (0x034),
                                ECC_UNFREED1 (0x038)
0x8000          egress          QUEUE_DEPTH0 (0x020), QUEUE_DEPTH1 (0x024), TAG_RELEASE_PENDING (0x028)
0x9000          trace capture   TRACE_STATUS bits [4:2], TRIGGER_INDEX (0x040), TRIG2_VALUE0 (0x044)
                                to TRIG_MODE (0x05C)
0xA000          crossbar        every register, POOL_IN0 (0x000) to FROM_POOLS3 (0x02C)
==============  ==============  =======================================================================

Every table below is checked against the register map source ``regmap/registers.toml``,
from which the testbench header and the host tables are generated (``make regmap``, run in
CI). The check fails on any offset, name, bits, access type or reset value that differs,
and on a generated file that differs from what the source gives. The access types are
those of section 3.2. The source also gives each field one of the check classes below,
used when a test reads every register once in address order after bring-up, and the flags
that limit a write test.

===========  ===================================================================================
Class, flag  Meaning
===========  ===================================================================================
reset        reads its reset value at any time before software writes it
bringup      reads a value fixed by bring-up, given as a number or a rule over other fields
             (PB_STATUS ready bits, FREE_COUNT 2,047, TAG_FREE 512, the centered read delay)
live         moves on its own, so only its width is checked and the bits outside it read 0
undefined    not compared
action       a write starts something (a reset, trace arm or clear, a flow-table command, PHY
             control, an MDIO access, an ECC or packet-buffer injection, a log pop, an address
             commit or a clear of the checker counts)
safe         a write test may write the field and restore it, never set on an action field
read effect  a read changes state (CYCLE_LO latches CYCLE_HI, a checker count latches
             COUNT_HIGH, READ_DATA0 fetches a trace word, READ_DATA2 steps READ_INDEX), so the
             register is read once only
===========  ===================================================================================

4.1 Global registers
~~~~~~~~~~~~~~~~~~~~

.. include:: registers/global.rst

4.2 MAC ports
~~~~~~~~~~~~~~

.. include:: registers/mac.rst

4.3 Packet buffer and SDRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: registers/pbuf.rst

4.4 Ingress parsers
~~~~~~~~~~~~~~~~~~~

.. include:: registers/ingress.rst

4.5 Flow table
~~~~~~~~~~~~~~

.. include:: registers/flowtable.rst

4.6 Pools
~~~~~~~~~

.. include:: registers/pool.rst

4.7 Reorder points
~~~~~~~~~~~~~~~~~~

.. include:: registers/reorder.rst

4.8 Egress
~~~~~~~~~~

.. include:: registers/egress.rst

4.9 Trace capture
~~~~~~~~~~~~~~~~~

The stored words have the format of the Specification, section 3.6, and EVENT_ENABLE bit n
selects the events of unit n of section 3.1.

.. include:: registers/trace.rst

4.10 Crossbar
~~~~~~~~~~~~~~

.. include:: registers/xbar.rst

---------------------
5 Requests that meet
---------------------

Wherever two requests can meet on one address or resource, the outcome is given below, or
the table says that their order is free. A test must accept every outcome that the table
allows.

+--------------------------------+----------------------------------------------------------------------------+
| Requests that meet             | Outcome                                                                    |
+================================+============================================================================+
| Software flow-table write and  | Both are requests of the one read-modify-write pipeline, whose bypass      |
| a descriptor builder on one    | passes every write in flight to a later read of the same entry. They act   |
| entry                          | in the order of their grants, and that order is free. The software write   |
|                                | merges only the configuration fields, so the sequence fields always come   |
|                                | from the builder and no sequence number is repeated or lost. The           |
|                                | descriptor carries the configuration from before or after the write,       |
|                                | according to that order.                                                   |
+--------------------------------+----------------------------------------------------------------------------+
| Two descriptor builders on one | Serialized by the pipeline, with arbitration in a fixed round robin over   |
| flow                           | ingress 0, ingress 1, the egress tag release and software. The frame       |
|                                | granted first gets the lower sequence number, and the second is linked     |
|                                | behind it.                                                                 |
+--------------------------------+----------------------------------------------------------------------------+
| Egress tag release and ingress | Pipeline order. If the append comes first, the tail names the new tag and  |
| append on one flow             | the release leaves it. If the release comes first, the tail is cleared     |
|                                | because it still names the released tag, and the append then broadcasts no |
|                                | link. The tail is cleared only if it still names the released tag, and the |
|                                | tag returns to the free list only after the entry has been written.        |
+--------------------------------+----------------------------------------------------------------------------+
| Software read of an entry      | The read returns the corrected word with every write granted before it     |
| while a builder or a release   | applied.                                                                   |
| changes it                     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| FT_COMMAND written while       | The command is ignored. Software waits for busy to clear before the next   |
| FT_COMMAND[31] (busy) is set   | command.                                                                   |
+--------------------------------+----------------------------------------------------------------------------+
| FT_COMMAND written during the  | The command is held with busy set until the sweep has ended and then acts  |
| flow-table init sweep          | on the swept entry. A write is never overwritten by the sweep, a read      |
|                                | returns the swept sequence fields, and the sweep never takes the           |
|                                | FT_ECC_INJECT mask, which only a write command takes.                      |
+--------------------------------+----------------------------------------------------------------------------+
| Core reset while a flow-table  | The command is dropped, busy reads 0 after the reset, and software         |
| command is pending             | writes the command again.                                                  |
+--------------------------------+----------------------------------------------------------------------------+
| Requests of one flow entry in  | The first request that takes the word from the memory counts the error in  |
| a row, the entry holding a     | ECC_DOUBLE or ECC_CORRECTED and traces it once. A later request that takes |
| planted or real ECC error      | the word from the bypass counts nothing and uses the word written before   |
|                                | it.                                                                        |
+--------------------------------+----------------------------------------------------------------------------+
| Rule-table write while a slot  | The slot gets the old or the new entry whole, never a mix. Which one it    |
| reads the same entry           | gets is free.                                                              |
+--------------------------------+----------------------------------------------------------------------------+
| Counter read while the counter | The read returns the value before or after the increment, never a torn     |
| increments                     | value.                                                                     |
+--------------------------------+----------------------------------------------------------------------------+
| Station address write and a    | The frame carries the address committed before the write of MAC_ADDR_LO or |
| PAUSE frame of the same port   | the one committed by it, whole and never mixed. A write of MAC_ADDR_HI     |
|                                | alone changes no frame. A frame started more than 25 us after the write of |
|                                | MAC_ADDR_LO carries the new address (section 4.2).                         |
+--------------------------------+----------------------------------------------------------------------------+
| Trace readout while the        | Reads return the stored word whole, because the first READ_DATA read       |
| capture runs                   | latches all 72 bits. The write pointer may move between reads, so a later  |
|                                | index can hold a newer word.                                               |
+--------------------------------+----------------------------------------------------------------------------+
| Register access in the first   | The target answers normally with the reset values of its registers.        |
| bus cycle after a domain reset |                                                                            |
| ends                           |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Register access to a target    | The fabric answers after 16 bus cycles with read data 0xDEAD_0000 |        |
| whose domain is still in reset | addr[15:12], a write has no effect, and RB_TIMEOUTS counts it.             |
+--------------------------------+----------------------------------------------------------------------------+
| Register access presented      | Answered as a time-out as above, also when the reset ends within the 16    |
| while the target is in reset,  | bus cycles. The target ignores it after the release, so it is never        |
| its reset ending before the    | carried out and a read of it has no side effect (section 3.3).             |
| time-out                       |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| ECC_INJECT of a reorder point  | The mask is taken by the first write of the armed memory for that flow     |
| armed while an operation of    | that an operation makes after the register write. A write in the cycle of  |
| the flow writes                | the register write itself does not take it, and the init sweep never takes |
|                                | it.                                                                        |
+--------------------------------+----------------------------------------------------------------------------+
| Operations of one flow at a    | The operation that reads the error from the table poisons the flow, and    |
| reorder point in consecutive   | every later one, whether it takes the poisoned word from the bypass or     |
| cycles, its expected entry     | from the table, is released without the compare. A stored packet of the    |
| holding a double-bit error     | flow is released by the pseudo-arrival of its predecessor's release.       |
|                                | SEQ_LOST and ECC_DOUBLE count the error once.                              |
+--------------------------------+----------------------------------------------------------------------------+
| Write of RESET_REQ that resets | The write is acknowledged, and its USB response sent, before the reset is  |
| the register bus               | asserted.                                                                  |
+--------------------------------+----------------------------------------------------------------------------+
| Two USB commands               | Executed strictly in order with one access outstanding, and answered in    |
|                                | the same order. A pending response goes before the next trace frame.       |
+--------------------------------+----------------------------------------------------------------------------+
| Buffer frees from several      | Serialized by the merge in front of the free port, one per cycle in        |
| sources in one cycle           | rotating priority (Specification, section 4.8). Their order is free, and   |
|                                | every buffer is freed exactly once.                                        |
+--------------------------------+----------------------------------------------------------------------------+
| Reads of one SDRAM device from | Served in the order of their requests. The order of two requests in one    |
| both egress ports              | cycle is free. Read data returns to each port in the order of that port's  |
|                                | requests.                                                                  |
+--------------------------------+----------------------------------------------------------------------------+
| Read of a buffer and the write | The read never overtakes the write, because the descriptor is issued only  |
| of the same buffer             | after the write command has been accepted and each device serves commands  |
|                                | in acceptance order.                                                       |
+--------------------------------+----------------------------------------------------------------------------+
| Descriptors for one pool from  | Round robin, starting after the source granted last. One descriptor enters |
| the ingress and from reorder   | the pool's input queue per cycle while the queue has room (Specification,  |
| points in one cycle            | section 4.5.1).                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Pool returns and the direct    | Round robin. Order among packets of different flows is free, and order     |
| path at one reorder-point      | within a flow is restored by the reorder point.                            |
| input                          |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Two or more slots of one pool  | The queue has one read port. The idle slot of lowest number takes the      |
| idle while its input queue     | head, and the next idle slot takes the next descriptor one cycle later if  |
| holds descriptors              | the queue still holds one. Each descriptor uses the next LFSR state in the |
|                                | order in which it leaves the queue, whichever slot takes it                |
|                                | (Specification, section 4.5).                                              |
+--------------------------------+----------------------------------------------------------------------------+
| Write and read of one entry of | The read is not used. An input-queue entry is written and read in one      |
| a pool input queue or return   | cycle only while the queue is empty, and the take then waits for the next  |
| buffer in one cycle            | cycle. A return-buffer entry that the stage register writes is never       |
|                                | loaded into a head in that cycle, because the read port counts only words  |
|                                | already in the file.                                                       |
+--------------------------------+----------------------------------------------------------------------------+
| Several slots of one pool      | One return write per cycle, granted in round-robin order over the finished |
| finished in one cycle          | slots whose pass FIFO has room, starting after the slot returned last. The |
|                                | other slots stay busy until their turn. RETURNED and event 0x44+k follow   |
|                                | the order of the return writes.                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Several empty pass heads of    | The one read port loads one head per cycle, in round-robin order over the  |
| one pool, their FIFOs holding  | passes starting after the pass loaded last. A head taken by the crossbar   |
| descriptors                    | in cycle c is read again in cycle c + 1 at the earliest and offered from   |
|                                | cycle c + 2, so each pass returns at most one descriptor every two cycles. |
+--------------------------------+----------------------------------------------------------------------------+
| A dispatch and a return write  | The return write of a slot that finishes in the lookup cycle of a new      |
| of one pool in one cycle       | dispatch, the cycle in which event 0x40+k is made, is held off to the next |
|                                | cycle without a lookup, which comes within four cycles. Events 0x40+k and  |
|                                | 0x44+k therefore never fall in one cycle, and neither is lost. A take and  |
|                                | a return write can fall in one cycle, and DISPATCHED and RETURNED then     |
|                                | both count in it.                                                          |
+--------------------------------+----------------------------------------------------------------------------+
| Answer of a pool slot ready in | The answer wins and is returned as usual. There is no timeout              |
| cycle t + L, where t is the    | (Specification, section 4.5.3).                                            |
| take and L the TIMEOUT_LIMIT   |                                                                            |
| sampled at it                  |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Answer of a pool slot first    | The slot times out. Its forced skip is returned first, and the answer is   |
| ready in cycle t + L + 1 or    | discarded later as a late answer, counted in LATE_ANSWERS, whatever its    |
| later                          | verdict.                                                                   |
+--------------------------------+----------------------------------------------------------------------------+
| Timeout of a slot whose answer | Cannot happen. The timer stops at the answer.                              |
| is ready and waits for room in |                                                                            |
| the return FIFO                |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Late answer with a drop        | Discarded. The buffer is freed once, by the reorder point that takes the   |
| verdict                        | forced skip.                                                               |
+--------------------------------+----------------------------------------------------------------------------+
| Rule entry written while a     | The slot takes the old or the new entry whole, ``hang`` included.          |
| slot looks it up               |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| TIMEOUT_LIMIT written while    | Busy slots keep the limit sampled at their take. A take in the cycle of    |
| slots are busy, or in the      | the write samples the old value, and later takes the new one.              |
| cycle of a take                |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Core reset while slots are     | Slots, timers, aborted flags, the exception log, its record number and the |
| busy or timed out              | pool counters are cleared with the other packets in flight.                |
+--------------------------------+----------------------------------------------------------------------------+
| Register-bus, clk_sys, RX or   | No effect on the timeout or the log. A log read or pop cut by the reset is |
| USB reset while slots are busy | lost as a bus access. A pop that was carried out and is written again      |
|                                | removes nothing, because the record number no longer matches.              |
+--------------------------------+----------------------------------------------------------------------------+
| Timeout of a packet whose      | The forced skip is returned. The reorder point handles it as an exception  |
| egress port has lost its link  | verdict, which it decides before the port-down rule.                       |
+--------------------------------+----------------------------------------------------------------------------+
| Timeout with the exception log | The forced skip is returned, no record is written, and EXC_LOG_LOST counts |
| full                           | it. If a pop removes a record in the same cycle, the pop acts first and    |
|                                | the record is written.                                                     |
+--------------------------------+----------------------------------------------------------------------------+
| EXC_LOG_POP written with the   | Nothing is removed.                                                        |
| number of a record that is not |                                                                            |
| the oldest, or with the log    |                                                                            |
| empty                          |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Exception-log record written   | Both act, the pop first. A record written into an empty log is not removed |
| in the cycle of a pop          | by a pop in the same cycle.                                                |
+--------------------------------+----------------------------------------------------------------------------+
| Trace word that matches both   | Trigger modes either and both fire on it. The sequence mode takes it as    |
| triggers                       | its first step while the first step is clear, and fires on it once the     |
|                                | first step is set (section 4.9).                                           |
+--------------------------------+----------------------------------------------------------------------------+
| Arm or clear in the cycle of a | Arm and clear win, and the first step is clear afterwards.                 |
| first-step match of the        |                                                                            |
| sequence mode                  |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Write of 1 to a CHECK_STATUS   | The clear acts first. The violation then sets the bit again, the count     |
| bit in the cycle of a          | reads 1 and the record is that of this violation.                          |
| violation of that checker      |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Write of 1 to                  | The count after the clear holds the event of that cycle, so no event is    |
| CHECK_CLEAR.counts in the      | lost across the clear.                                                     |
| cycle of a counted event       |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Read of a count in the cycle   | The read returns the value before or after the step, and COUNT_HIGH        |
| in which it steps              | receives bits [47:32] of the same value.                                   |
+--------------------------------+----------------------------------------------------------------------------+
| Reads of a record while a      | A record is written only while its status bit is clear. Software reads     |
| violation of its checker       | CHECK_STATUS first, and a record read while the bit is set never changes.  |
| occurs                         |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Violations of several checkers | Each counts and records its own. Their trace events enter the checker      |
| in one cycle                   | queue in the order payload mismatch of port 0 and 1, store error of port 0 |
|                                | and 1, order, tag, handle, and one that finds the queue full counts in     |
|                                | CHECK_TRACE_LOST.                                                          |
+--------------------------------+----------------------------------------------------------------------------+
| Two violations of one checker  | A free and an allocation of the handle map decided together step           |
| in one cycle                   | HANDLE_VIOLATIONS by two (saturating), and mismatches of both ports step   |
|                                | PAYLOAD_VIOLATIONS0 and 1. The record takes the free, or port 0, and both  |
|                                | events enter the queue in that order.                                      |
+--------------------------------+----------------------------------------------------------------------------+
| Free and allocations of        | Taken in the order free, allocation of device 0, allocation of device 1,   |
| handles in one boundary cycle  | each seeing the map as the ones before left it. An allocation and a free   |
|                                | of one handle in one cycle give no violation when the handle was held.     |
+--------------------------------+----------------------------------------------------------------------------+
| Poison observed at reorder     | The poison acts first and the release is exempt. A release is exempt       |
| point 3 in the cycle of a      | exactly when its handshake falls in or after the S3 cycle of the poisoning |
| release of the same flow at    | operation.                                                                 |
| the egress                     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Software write of a flow entry | The order check does not change, because the write never changes next_seq  |
| while packets of the flow are  | (Specification, section 12.3).                                             |
| in flight                      |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Core reset while a violation   | The violation may be lost. A record already written, its status bit and    |
| is between its observation and | its count are kept.                                                        |
| its record                     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Register access to offsets     | Answered as a time-out with 0xDEAD_0000, as for windows 0x3000 to 0xA000   |
| 0x100 and up of the global     | (section 3.3).                                                             |
| window during a core reset     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Payload mismatch of the handle | Recorded like any mismatch. PAYLOAD_RECORD0.mark is set when it is the     |
| that the injection hit         | first record and INJECT.done is set with INJECT.handle equal to the        |
|                                | handle.                                                                    |
+--------------------------------+----------------------------------------------------------------------------+
| Kept-FCS store writes of both  | Each goes to the half of its own device, so both are written in that cycle |
| ingress ports in one cycle     | (Specification, section 12.2.3).                                           |
+--------------------------------+----------------------------------------------------------------------------+
| Kept-FCS reads of both egress  | Port 0 reads first and port 1 in the next cycle. Both kept values are      |
| ports for one device in one    | ready before the eof word of their frame enters the TX FIFO.               |
| cycle                          |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Kept-FCS store write and read  | Cannot happen while every handle has one owner, because a handle is        |
| of one handle in one cycle     | written only while its buffer belongs to the ingress and read only after   |
|                                | its descriptor has been issued. Should a double allocation make them meet, |
|                                | the read returns the old word.                                             |
+--------------------------------+----------------------------------------------------------------------------+
| Payload mismatch events of     | Each has its own signal into ``sfc_check``, so every one is taken in that  |
| both ports, or a mismatch and  | cycle.                                                                     |
| a store error of one port, in  |                                                                            |
| one clk_core cycle             |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with ARM in the | That word is not hit. The next such word taken in a later cycle is hit.    |
| cycle in which the device      |                                                                            |
| takes a first word (TARGET 0)  |                                                                            |
| or a last word (TARGET 1)      |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with DISARM in  | The word is hit, DONE and HANDLE are set, and ARMED is clear afterwards.   |
| the cycle of a hit             |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with ARM and    | DONE and HANDLE are cleared and ARMED stays clear.                         |
| DISARM both set                |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with ARM while  | DONE and HANDLE are cleared and ARMED stays clear, so the arm has no       |
| the device is out of service   | effect and software sees that at once.                                     |
| or ``sys_closing`` is high     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT_MASK_LO or              | The hit uses the masks as they are in its cycle. A write in an earlier     |
| INJECT_MASK_HI written while   | cycle is used, and one in the cycle of the hit is not.                     |
| ARMED is set                   |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| Armed injection and a reset of | ARMED is cleared from the rise of ``sys_closing`` until the device is in   |
| clk_sys                        | service again, so no word of a frame that the reset cuts is hit, and DONE  |
|                                | and HANDLE keep their values.                                              |
+--------------------------------+----------------------------------------------------------------------------+
| Write of 1 to                  | Clears PAYLOAD_VIOLATIONS0, PAYLOAD_VIOLATIONS1 and the one payload record |
| CHECK_STATUS.payload           | together.                                                                  |
+--------------------------------+----------------------------------------------------------------------------+
| Write of 1 to                  | Every count is cleared in one cycle. The packets in flight then count at   |
| CHECK_CLEAR.counts while       | their later stages and not at their earlier ones, so the equations of the  |
| packets are in flight          | Specification, section 12.8, hold only after a clear made with the traffic |
|                                | stopped.                                                                   |
+--------------------------------+----------------------------------------------------------------------------+
| Payload mismatch or store      | Not counted, recorded or traced by ``sfc_check``. PAYLOAD_MISMATCHES or    |
| error that reaches clk_core    | PAYLOAD_STORE_ERRORS of the MAC holds it.                                  |
| while the core is in reset     |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with ARM in the | The hit wins. The word is hit, DONE and HANDLE are set, ARMED is clear     |
| cycle of a hit of an armed     | afterwards, and the write has no effect.                                   |
| injection                      |                                                                            |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT armed while a frame of  | With TARGET 0 that frame is not hit, because its first word has passed,    |
| the device is being written    | and the next frame is. With TARGET 1 the last word of that frame is the    |
|                                | next last word, so its store word is hit and HANDLE takes its handle.      |
+--------------------------------+----------------------------------------------------------------------------+
| Read of INJECT in the cycle of | Returns the value from before the hit or after it. ARMED, DONE and HANDLE  |
| a hit                          | change at one edge, so a read never shows a mix.                           |
+--------------------------------+----------------------------------------------------------------------------+
| INJECT written with ARM        | DONE is cleared, so the frame's mismatch is recorded with                  |
| between a hit and the compare  | PAYLOAD_RECORD0.mark clear. A reset of clk_sys keeps DONE and HANDLE and   |
| of the frame that was hit      | the mark is set as usual. A core reset discards the frame.                 |
+--------------------------------+----------------------------------------------------------------------------+
