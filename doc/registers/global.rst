.. ============================================================================
.. global.rst
.. Global registers, window 0x0000
.. ============================================================================

The global window identifies the design, shows which clock domains are in reset and lets
software reset one domain alone. It sits on the register bus itself, so it answers while
the core, the SDRAM, RX and USB domains are in reset. The registers are listed below.
Offsets not listed read 0, and writes to them complete without effect.

======  ===================  =======  ======  ===========  ==========================================================
Offset  Name                 Bits     Access  Reset        Description
======  ===================  =======  ======  ===========  ==========================================================
0x000   ID                   [31:0]   RO      0x5FC0_0001  Design identity
0x004   STATUS               [0]      W1C     0            core_reset_seen: a core reset was requested
0x004   STATUS               [1]      RO      0            core_ready: the core init sweeps are done
0x004   STATUS               [2]      RO      0            pll_lock, synchronized
0x004   STATUS               [8:3]    RO      0x3F         Domain in reset: {usb, rx1, rx0, sys, rb, core}
0x008   RESET_REQ            [5:0]    WO      0            Reset one domain alone: {usb, rx1, rx0, sys, rb, core}
0x00C   SCRATCH              [31:0]   RW      0            Free for software
0x010   USB_BAD_OPCODE       [31:0]   RO      0            Bytes the USB parser discarded as a first byte
0x014   RB_TIMEOUTS          [31:0]   RO      0            Accesses answered by the bus time-out
0x018   CYCLE_LO             [31:0]   RO      0            Bits [31:0] of the clk_core cycle count
0x01C   CYCLE_HI             [31:0]   RO      0            Bits [63:32] of the count, taken by the last read of
                                                           CYCLE_LO
0x100   CHECK_STATUS         [0]      W1C     0            payload: a payload mismatch was seen
0x100   CHECK_STATUS         [1]      W1C     0            order: an order violation was seen
0x100   CHECK_STATUS         [2]      W1C     0            tag: a tag was taken or returned twice
0x100   CHECK_STATUS         [3]      W1C     0            handle: a handle was allocated or freed twice
0x100   CHECK_STATUS         [8]      RO      0            counts_reset: a requested core reset cleared the counts
0x104   CHECK_CLEAR          [0]      W1      0            counts: clear every count, counts_reset and 0x108 to 0x110
0x108   CHECK_TRACE_LOST     [31:0]   RO      0            Violation events not traced, checker queue full
0x10C   ORDER_UNCHECKED      [31:0]   RO      0            Releases that the order check could not check
0x110   OWNER_UNCHECKED      [31:0]   RO      0            Tag and handle events not applied to their map
0x114   TAGS_HELD            [9:0]    RO      0            Tags set in the tag map
0x118   HANDLES_HELD         [11:0]   RO      0            Handles of device 0 set in the handle map
0x118   HANDLES_HELD         [27:16]  RO      0            Handles of device 1 set in the handle map
0x11C   COUNT_HIGH           [15:0]   RO      0            Bits [47:32] of the count read last
0x140   PAYLOAD_VIOLATIONS0  [31:0]   RO      0            Payload mismatches of frames sent on port 0
0x144   PAYLOAD_RECORD0      [11:0]   RO      0            Handle of the frame
0x144   PAYLOAD_RECORD0      [16]     RO      0            TX port of the frame
0x144   PAYLOAD_RECORD0      [17]     RO      0            Handle equals the held injection handle
0x144   PAYLOAD_RECORD0      [31:24]  RO      0            Event code of the first violation, 0 if none
0x148   PAYLOAD_TIME_LO      [31:0]   RO      0            Cycle count of the first violation, bits [31:0]
0x14C   PAYLOAD_TIME_HI      [31:0]   RO      0            Bits [63:32] of the same count
0x150   PAYLOAD_VIOLATIONS1  [31:0]   RO      0            Payload mismatches of frames sent on port 1
0x160   ORDER_VIOLATIONS     [31:0]   RO      0            Releases out of order at the egress
0x164   ORDER_RECORD0        [11:0]   RO      0            Tag of the release in [8:0]
0x164   ORDER_RECORD0        [16]     RO      0            Egress port of the release
0x164   ORDER_RECORD0        [31:24]  RO      0            Event code of the first violation, 0 if none
0x168   ORDER_RECORD1        [15:0]   RO      0            Sequence number released
0x168   ORDER_RECORD1        [27:16]  RO      0            Flow of the release
0x16C   ORDER_RECORD2        [15:0]   RO      0            Sequence number the flow expected
0x170   ORDER_TIME_LO        [31:0]   RO      0            Cycle count of the first violation, bits [31:0]
0x174   ORDER_TIME_HI        [31:0]   RO      0            Bits [63:32] of the same count
0x180   TAG_VIOLATIONS       [31:0]   RO      0            Tags taken or returned twice
0x184   TAG_RECORD0          [11:0]   RO      0            Tag in [8:0]
0x184   TAG_RECORD0          [16]     RO      0            Ingress port of a frame record
0x184   TAG_RECORD0          [31:24]  RO      0            Event code of the first violation, 0 if none
0x188   TAG_RECORD1          [15:0]   RO      0            Sequence number of an issue, else 0
0x188   TAG_RECORD1          [27:16]  RO      0            Flow of the request
0x18C   TAG_TIME_LO          [31:0]   RO      0            Cycle count of the first violation, bits [31:0]
0x190   TAG_TIME_HI          [31:0]   RO      0            Bits [63:32] of the same count
0x1A0   HANDLE_VIOLATIONS    [31:0]   RO      0            Handles allocated or freed twice
0x1A4   HANDLE_RECORD0       [11:0]   RO      0            Handle
0x1A4   HANDLE_RECORD0       [16]     RO      0            Device of the handle
0x1A4   HANDLE_RECORD0       [31:24]  RO      0            Event code of the first violation, 0 if none
0x1A8   HANDLE_TIME_LO       [31:0]   RO      0            Cycle count of the first violation, bits [31:0]
0x1AC   HANDLE_TIME_HI       [31:0]   RO      0            Bits [63:32] of the same count
0x200   FRAMES_TAKEN0        [31:0]   RO      0            Frames whose first word ingress 0 took
0x204   FRAMES_TAKEN1        [31:0]   RO      0            Frames whose first word ingress 1 took
0x208   ERROR_DROPS0         [31:0]   RO      0            Frames of port 0 dropped as errored or cut
0x20C   ERROR_DROPS1         [31:0]   RO      0            Frames of port 1 dropped as errored or cut
0x210   ABORT_DROPS0         [31:0]   RO      0            Frames of port 0 aborted at the ingress
0x214   ABORT_DROPS1         [31:0]   RO      0            Frames of port 1 aborted at the ingress
0x218   NO_FLOW_DROPS0       [31:0]   RO      0            Frame records of port 0 without a valid entry
0x21C   NO_FLOW_DROPS1       [31:0]   RO      0            Frame records of port 1 without a valid entry
0x220   FLUSH_LOSSES0        [31:0]   RO      0            Frames lost from RX FIFO 0 by a flush
0x224   FLUSH_LOSSES1        [31:0]   RO      0            Frames lost from RX FIFO 1 by a flush
0x228   DESCRIPTORS_ISSUED   [31:0]   RO      0            Descriptors issued by the flow table
0x22C   RP3_RELEASES         [31:0]   RO      0            Descriptors passed from reorder point 3 to the egress
0x230   RELEASED_SKIPS       [31:0]   RO      0            Skips among them
0x234   PACKETS_QUEUED0      [31:0]   RO      0            Real packets among them for port 0
0x238   PACKETS_QUEUED1      [31:0]   RO      0            Real packets among them for port 1
0x23C   FRAMES_SENT0         [31:0]   RO      0            Frames written into TX FIFO 0 without err
0x240   FRAMES_SENT1         [31:0]   RO      0            Frames written into TX FIFO 1 without err
0x244   DOWN_FREED0          [31:0]   RO      0            Packets of port 0 freed unsent, port down
0x248   DOWN_FREED1          [31:0]   RO      0            Packets of port 1 freed unsent, port down
0x24C   READ_ERROR_FRAMES0   [31:0]   RO      0            Frames written into TX FIFO 0 with err
0x250   READ_ERROR_FRAMES1   [31:0]   RO      0            Frames written into TX FIFO 1 with err
0x254   UNORDERED_RELEASES   [31:0]   RO      0            Releases of unordered descriptors, not checked
0x258   EXEMPT_RELEASES      [31:0]   RO      0            Releases of flows poisoned at reorder point 3
======  ===================  =======  ======  ===========  ==========================================================

core_reset_seen is set by a write of RESET_REQ with bit 0 set, in the same bus cycle, and
only power-on clears it otherwise. SCRATCH and RB_TIMEOUTS are cleared by any reset of the
register-bus domain. USB_BAD_OPCODE is cleared only at power-on, because the count crosses
from usb_clk in gray code and must never jump. Both counters saturate at 0xFFFF_FFFF.

The cycle count is a free-running 64-bit count of clk_core cycles. Only power-on clears
it, and it counts through every domain reset. A read of CYCLE_LO returns the low half and
copies the high half of the same count into CYCLE_HI, so reading CYCLE_LO and then CYCLE_HI
gives one 64-bit value. CYCLE_HI reads 0 until the first read of CYCLE_LO. rb_clk is
divided from clk_core and in phase with it, so the count is read without a synchronizer,
and two reads differ by exactly the clk_core cycles between the bus cycles that take them.

STATUS[4], the bus domain itself, always reads 0, since the window cannot answer while that
domain is in reset. A domain bit follows its reset through a two-flop synchronizer, so a
reset shorter than two bus cycles may not be seen at all. The reset value of the field
applies only until the synchronizers have run after power-on.

1. Domain resets
================

A bit written as 1 in RESET_REQ resets that domain alone, and several bits may be set in one
write. Each reset is asserted at an edge of the domain's own clock and held as given below,
counting from the bus cycle in which the write is acknowledged.

=============  ==============================  ========================================================
Domain         Reset held                      Asserted after the acknowledge
=============  ==============================  ========================================================
core           HOLD_CYCLES clk_core cycles     4 bus cycles
rb             HOLD_CYCLES bus cycles          10 bus cycles
sys            HOLD_CYCLES clk_sys cycles      2 bus cycles, a two-flop synchronizer, 4 clk_sys cycles
rx0, rx1       1,024 RX clock edges            2 bus cycles and a two-flop synchronizer
usb            1,024 usb_clk edges             2 bus cycles, a two-flop synchronizer, 64 usb_clk cycles
=============  ==============================  ========================================================

HOLD_CYCLES is a parameter of the reset controller, 16 by default and at least 16.
``sfc_top`` sets HOLD_CYCLES to 64. The bus and USB requests wait so that the write answer
has left the bridge before the domain that carries it stops. The core, clk_sys and USB requests also close the ports into their
domain before the reset asserts (Specification, section 2.2). The USB bridge stops its
strobes four usb_clk cycles before its reset, so no byte moves at the edge where the
reset is taken. A command the host sends while the USB domain is in reset waits in the
FTDI device and is read after the release.

An RX or USB domain whose clock stops is held in reset asynchronously and released 1,024
edges after the clock returns. The USB clock counts as stopped when no usb_clk / 4 transition
has been seen for 64 clk_core cycles.

2. Checker block
================

The registers from 0x100 belong to the checker block, which runs on clk_core
(Specification, section 12). While the core reset is asserted they get the time-out answer
(section 3.3), and an access presented in the first bus cycle after it ends is answered
normally.

Each count from FRAMES_TAKEN0 (0x200) to EXEMPT_RELEASES (0x258) is 48 bits wide, and its
register holds bits [31:0]. A read copies bits [47:32] of the same count, from the same
cycle, into COUNT_HIGH, which the host reads next. The counts wrap at 2^48 and never
saturate. Their events are defined in Specification, section 12.5. A core reset and a write
of 1 to CHECK_CLEAR.counts clear them. The core reset also sets CHECK_STATUS.counts_reset
when RESET_REQ requested it, and only CHECK_CLEAR and power-on clear that bit again.
CHECK_CLEAR also clears CHECK_TRACE_LOST, ORDER_UNCHECKED and OWNER_UNCHECKED, which are
otherwise cleared only at power-on and saturate at 0xFFFF_FFFF.

Each checker has a status bit in CHECK_STATUS, a count of its violations that saturates
at 0xFFFF_FFFF (two for the payload check, one a port), and the record of its first
violation. A write of 1 to a status bit clears the bit, the checker's counts and its
record. Only power-on clears them otherwise, so they are kept through every domain reset.
A record is written only while its status bit is clear, so it stays fixed while the bit is
set. RECORD0.code is the trace code of the violation (Specification, section 3.6) and 0
while the checker has no record. The TIME registers hold the cycle count of CYCLE_LO and
CYCLE_HI in the cycle of the observed event. PAYLOAD_RECORD0.mark is set when the
handle of the first payload violation equals INJECT.handle of the packet-buffer window
while INJECT.done is set, so a planted mismatch is told apart from a real one. A kept-FCS
store error of the payload check is traced as event 0x88+q but is not a violation, and
PAYLOAD_STORE_ERRORS of the MAC counts it.

TAGS_HELD and HANDLES_HELD give the bits set in the tag map and in each device's half of
the handle map. After bring-up no tag is held and each device has one handle held, the one
that its ingress has prefetched.
