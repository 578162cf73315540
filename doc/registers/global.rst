.. ============================================================================
.. global.rst
.. Global registers, window 0x0000
.. ============================================================================

The global window identifies the design, shows which clock domains are in reset and lets
software reset one domain alone. It sits on the register bus itself, so it answers while
the core, the SDRAM, RX and USB domains are in reset. The registers are listed below.
Offsets not listed read 0, and writes to them complete without effect.

======  ===============  =======  ======  ===========  =====================================================
Offset  Name             Bits     Access  Reset        Description
======  ===============  =======  ======  ===========  =====================================================
0x000   ID               [31:0]   RO      0x5FC0_0001  Design identity
0x004   STATUS           [0]      W1C     0            core_reset_seen: a core reset was requested
0x004   STATUS           [1]      RO      0            core_ready: the core init sweeps are done
0x004   STATUS           [2]      RO      0            pll_lock, synchronized
0x004   STATUS           [8:3]    RO      0x3F         Domain in reset: {usb, rx1, rx0, sys, rb, core}
0x008   RESET_REQ        [5:0]    WO      0            Reset one domain alone: {usb, rx1, rx0, sys, rb, core}
0x00C   SCRATCH          [31:0]   RW      0            Free for software
0x010   USB_BAD_OPCODE   [31:0]   RO      0            Bytes the USB parser discarded as a first byte
0x014   RB_TIMEOUTS      [31:0]   RO      0            Accesses answered by the bus time-out
0x018   CYCLE_LO         [31:0]   RO      0            Bits [31:0] of the clk_core cycle count
0x01C   CYCLE_HI         [31:0]   RO      0            Bits [63:32] of the count, taken by the last
                                                       read of CYCLE_LO
======  ===============  =======  ======  ===========  =====================================================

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

HOLD_CYCLES is a parameter of the reset controller, 16 by default and at least 16. The
bus and USB requests wait so that the write answer has left the bridge before the domain
that carries it stops. The core, clk_sys and USB requests also close the ports into their
domain before the reset asserts (Specification, section 2.2). The USB bridge stops its
strobes four usb_clk cycles before its reset, so no byte moves at the edge where the
reset is taken. A command the host sends while the USB domain is in reset waits in the
FTDI device and is read after the release.

An RX or USB domain whose clock stops is held in reset asynchronously and released 1,024
edges after the clock returns. The USB clock counts as stopped when no usb_clk / 4 transition
has been seen for 64 clk_core cycles.
