==================================================
Service-Chaining Sequencer Prototype Specification
==================================================

The prototype runs the service-chaining sequencer of the threat-appliance chip on one
LFE5U-85F-8BG554. Two RGMII ports carry 1000BASE-T traffic at line rate in both
directions. Every packet is given a per-flow sequence number and a pass-list of up to
four services at ingress, passes through up to four engine pools, and is put back into
flow order by a reorder point after each pass. The packet buffer is held in two 32-bit
SDR SDRAMs, and a synchronous 245 FIFO to a USB bridge carries the register bus and the
event trace.

--------
1 Design
--------

1.1 Blocks and data flow
~~~~~~~~~~~~~~~~~~~~~~~~

The design is divided into the sequencer (``sfc_core``, directory ``rtl/seq``), which is
ASIC RTL, and the prototype shell (``rtl/shell``), which holds the parts that exist only
on the FPGA. The blocks are listed below.

==================  =====  ==============================================================
Block               Count  Function
==================  =====  ==============================================================
``sfc_ingress``     2      Parser, packet-buffer write and frame record, one per port
``sfc_flowtable``   1      Flow table, sequence allocator, tag free list, descriptor issue
``sfc_xbar``        1      Routing between ingress, pools and reorder points
``sfc_pool``        4      Engine-pool stand-in with four slots and a rule table
``sfc_reorder``     4      Reorder point of one pass
``sfc_egress``      1      Per-port queues, transmit engines, tag release
``sfc_free_merge``  1      Merge of the buffer frees into the one free port
``sfc_regbus``      1      Register-bus fabric and time-out
``sfc_trace``       1      Trace capture, trigger and offload
``mac_port``        2      RGMII MAC, RX and TX FIFOs, admission and PAUSE, MDIO
``pbuf_manager``    1      Packet-buffer boundary, free lists, command order
``sdram_ctrl``      2      SDR SDRAM controller, one per device
``usb_bridge``      1      245 FIFO protocol, command and response framing
``sfc_global``      1      Global registers
``sfc_reset``       1      Reset controller
``sfc_pll``         1      System PLL
==================  =====  ==============================================================

The first nine blocks form the sequencer. The others form the shell, whose top level
``sfc_top`` also holds the I/O cells.

A frame received on port p is written by the RX MAC into the RX FIFO of the port as
72-bit frame words (section 3.1). The ingress parser of port p takes a buffer of SDRAM
device p, writes the frame into it, and sends a frame record to the flow table once the
last word has been accepted. The flow table reads the entry of the flow, allocates a tag
and the next sequence number of the flow, and issues a descriptor for pass 0. For each
pass p from 0 to 3, the crossbar sends the descriptor to the pool named by entry p of its
pass-list, or directly to reorder point p when that entry is disabled or the descriptor is
a skip. Reorder point p releases the descriptors of each flow in sequence order toward
pass p + 1, and reorder point 3 releases to the egress. The egress returns the tag to the
flow table, queues the packet for its egress port, reads it from the packet buffer into
the TX FIFO and frees the buffer.

::

   RX FIFO 0 --> ingress 0 --+
                             +--> flow table --> xbar --> pool k or direct --> xbar --> reorder point p
   RX FIFO 1 --> ingress 1 --+        ^                          ^                           |
                                      |                          +-------- p < 3 ------------+
                                      |                                                      | p = 3
                                      +-------- tag release -------- egress <----------------+
                                                                        |
                                                            TX FIFO 0 and TX FIFO 1

The sequencer reaches the packet buffer only through the packet-buffer boundary
(section 5.1). This boundary is the only place where the cycle behavior of the
sequencer may differ between the two cell views of section 1.2. Everywhere else the two
views give the same cycle trace, because the chip team compares traces cycle by cycle.

1.2 Library cells
~~~~~~~~~~~~~~~~~

The sequencer and the shell infer no block RAM and no gated clock. Each memory, clock gate
and clock divider is an instance of a library cell, and each cell exists in two views
with the same module name and ports. The model view (``rtl/cells/model``) stands for the
ASIC library. The ECP5 view (``rtl/cells/ecp5``, simulated with the primitive models in
``sim/ecp5``) maps the cells to block RAM, distributed RAM, clock enables and fabric
logic. A build reads exactly one view. The cells are listed below.

===================  =======================================  =======================================
Cell                 Model view                               ECP5 view
===================  =======================================  =======================================
``cell_sram_2p``     behavioral array, one clock              DP16KD and PDPW16KD tiles
``cell_sram_dc``     behavioral array, write and read clock   DP16KD tiles, one clock per port
``cell_regfile_2p``  flops and a read multiplexer             distributed RAM (TRELLIS_DPR16X4)
``cell_clock_gate``  latch gate, ``gclk_en`` tied high        ``gclk`` is the clock, ``gclk_en`` is the enable
``cell_clock_div2``  divided clock, ``div_enable`` tied high  ``div_clk`` is the clock, ``div_enable`` is ``div_phase``
===================  =======================================  =======================================

A read of ``cell_sram_2p`` samples ``re`` and ``raddr`` at a rising edge. With ``OUTREG``
at 0 the word is on ``rdata`` in the next cycle and holds until the next read. With
``OUTREG`` at 1 it appears one cycle later, and the output register loads only in the
cycle after a read. A read and a write of one address in one cycle return the old word.
An unwritten word reads as X in the model view and as zero in block RAM, so each
location is written before it is read, by an init sweep where necessary.

The ECP5 view builds each memory from tiles whose shape depends on the depth alone, as
given below, and splits the width over as many tiles as needed. No depth multiplexer is
built, and the read path through a cell does not grow with its depth. With ``OUTREG`` at 1
each tile reads in every cycle (CEB high), and ``re`` reaches the tiles only as the enable
of their output registers (OCEB) a cycle later, so the same words appear on ``rdata``. The
read enable of a wide memory drives many tiles across the die, one of which can sit beside
its flop in the next quadrant, and CEB has a hold time of 71 ps while OCEB has none.

==========  ================================================
Depth       Tile
==========  ================================================
<= 512      512 x 36 (PDPW16KD, or two 512 x 18 DP16KD halves)
1,024       1,024 x 18
2,048       2,048 x 9
4,096       4,096 x 4
8,192       8,192 x 2
16,384      16,384 x 1
==========  ================================================

``cell_regfile_2p`` is a register file with one write and one read port on one clock. A
write of ``wdata`` to ``waddr`` takes effect at a rising edge where ``we`` is high, and
``rdata`` shows the word at ``raddr`` in the same cycle, without a clock. A word written at
an edge can therefore be read in the next cycle, and a read of the address being written
returns the old word until the edge. The ECP5 view is a behavioral array that Yosys maps
to distributed RAM, one TRELLIS_DPR16X4 for every 16 words of 4 bits, so a 16 x 128 file
takes 32 of them and no other logic. The model view is a flop array with a read
multiplexer. Both views give the same cycle behavior. An unwritten word reads as X in the
model view and as zero in distributed RAM, and no user reads one.

Register files of at most 32 entries may be built from flops, and the same source then
serves both views. Such a file with a registered write and an unregistered read
(``flop_fifo`` and the FIFO output stage ``fifo_out_stage``) is mapped by Yosys to
distributed RAM in the ECP5 build, like the ECP5 view of ``cell_regfile_2p``, and keeps
the cycle behavior of the flops. The reorder-point input queues of the crossbar
(section 4.5.1) and the descriptor queue of the flow table are built in this way, and
section 9.7 counts their cells. A gated flop is written
``always_ff @(posedge gclk) if (gclk_en)``, and a register-bus flop
``always_ff @(posedge rb_clk) if (rb_enable)``, so that both views load the flop in the
same cycles. Core-clock logic at a register-bus boundary qualifies its strobes with
``rb_phase``, never with ``rb_enable``, so that a strobe held for one bus cycle acts once
in both views. In the model view ``div_clk`` is toggled by a blocking assignment in the
active region of the core clock edge, so that its flops sample the values from before
that edge as the enable view does.

------------------------------
2 Clocks, resets and crossings
------------------------------

2.1 Clocks
~~~~~~~~~~

The clocks of the design are listed below.

=============  ======================  ===========================  ============================================
Clock          Frequency               Source                       Logic
=============  ======================  ===========================  ============================================
``osc_clk``    25 MHz                  board oscillator             system PLL reference
``clk_core``   50 MHz                  system PLL, CLKOP            sequencer, pools, parsers, buffer-manager front end
``rb_clk``     25 MHz                  ``cell_clock_div2``          register-bus fabric, global registers
``clk_sys``    125 MHz                 system PLL, CLKOS            SDRAM controllers, TX MACs
``clk_tx90``   125 MHz, +90 degrees    system PLL, CLKOS2           forwarded TXC only
``rxc0/1``     125 MHz +/- 100 ppm     PHY RXC                      RX MACs
``usb_clk``    60 MHz                  USB bridge CLKOUT            USB FIFO interface
=============  ======================  ===========================  ============================================

In the ECP5 view ``rb_clk`` is ``clk_core`` itself with ``rb_enable`` high in every second
cycle, and the FPGA has six clock nets. All crossings between them are treated as
asynchronous, because nextpnr does not relate the outputs of a PLL to each other.
``rb_clk`` and ``clk_core`` are synchronous in both views and are joined only through
``rb_phase``-qualified logic (section 1.2).

2.2 Resets
~~~~~~~~~~

Each clock domain has its own active-low reset (``rst_core_n``, ``rst_rb_n``,
``rst_sys_n``, ``rst_rx_n[1:0]``, ``rst_usb_n``). Power-up, the reset button and loss of
PLL lock make up power-on and assert all resets asynchronously. Power-on alone clears the
configuration held in memories, because those memories hold no defined value before it.
Its init sweeps write zero into every flow-table entry and the default rule into each
rule-table entry.

Each clock also has a power-on reset (``por_n``, ``por_sys_n``, ``por_rx_n[1:0]``,
``por_usb_n``), which clears the statistics, the handshake toggles of the crossings and
the configuration held in flops. It is asserted asynchronously and released by a
two-flop synchronizer on its clock (section 11.2). ``por_n`` serves clk_core and the
register bus, because rb_clk is divided from clk_core. An RX clock that is stopped at
power-on holds ``por_rx_n`` of its port low until the clock starts. The reset requests
of RESET_REQ are ignored while ``rst_rb_n`` is low, because the request flops hold no
defined value before the first rb_clk edge after power-on.

A reset of one domain alone is requested through the RESET_REQ register or caused by loss
of the clock of that domain. It is asserted synchronously to the running clock of the
domain, held for at least 16 cycles of that clock and released synchronously. Synchronous
assertion makes all flops and SRAM inputs of the domain change at one clock edge,
so no SRAM can see a partly cleared address while its write enable is high. An
asynchronous assertion during a flow-table write could store a whole valid word at such
an address. An RX or USB domain whose clock has stopped is held in reset asynchronously,
which is safe because none of its SRAMs can be written without that clock. Each domain
reset comes from one generator (``sfc_reset_domain``) clocked by the domain's own clock.
The MAC ports and the packet buffer take ``rst_sys_n`` through three local copies
(``reset_retime``), one in each MAC port (``u_sys_local``) and one for the packet buffer
(``u_sys_reset_pbuf``). Each copy asserts with ``rst_sys_n`` and releases one clk_sys
cycle later, so the release is an ordinary clk_sys path that nextpnr times. In the same
way each of the four reorder points takes ``rst_core_n`` through a copy of its own
(``u_gate_reset``), which gates its arrival, release and free ports. The copy releases
one clk_core cycle after the core, while the init sweep still holds every port idle, and
the rest of the reorder point takes ``rst_core_n`` directly. ``por_sys_n`` reaches the
clk_sys logic of each MAC port through a local copy (``u_por_sys_local``), which releases
one clk_sys cycle after it. No constraint places these flops.

No port accepts a transfer while the logic behind it is in reset. Ready is held low, and
both sides of each FIFO into a domain in reset are flushed. A free list that a reset
touches is rebuilt with every handle exactly once.

A FIFO's own flush reaches its far side only through a two-flop synchronizer, two to
three cycles after the reset asserts. A requested reset of the core, clk_sys or USB
domain therefore has a warning phase, in which every port into that domain is closed by a
flop before the reset asserts. The port stays closed until the release has crossed back,
where the flush of the FIFO takes over. The ports and cycles are given below, with clock
edges counted strictly after the edge at which the closing flop rises.

==========  ==================  =================================  ===========================================
Domain      Closing flop        Ports closed                       Reset asserted
==========  ==================  =================================  ===========================================
core        ``core_closing``,   RX FIFO write port of each MAC,    at the 3rd clk_core edge after
            clk_core            closed in rxc through sync_2ff     ``core_closing`` rises, which is 4 clk_core
            (``CORE_DELAY`` 4)  within 3 rxc edges (24 ns), and    cycles after the request is taken
                                the write port of each of the
                                four packet-buffer read-data
                                FIFOs (device and egress port),
                                closed in clk_sys through
                                sync_2ff within 3 clk_sys edges
                                (24 ns), and the start of a data
                                frame in each TX MAC, closed in
                                clk_sys in the same way
clk_sys     ``sys_closing``,    ``pb_ready``, ``pb_wr_ready``,     at the 7th clk_sys edge after
            clk_core            ``pb_rd_req_ready`` and so         ``sys_closing`` rises (the 8th if the
            (``SYS_DELAY`` 4)   ``tx_ready``, from the edge at     synchronizer resolves late), at least 48 ns
                                which the request is taken         after the ports close
clk_sys     MAC copy of         received PAUSE of each MAC,        with the copy, which asserts with
            ``rst_sys_n``,      answered only while the copy is    ``rst_sys_n`` and releases one clk_sys
            clk_sys             high                               cycle after it
USB         ``usb_closing``,    trace stream (``tr_ready``), from  after the 64-cycle USB delay, about 1 us
            clk_core            the edge at which the request is   after the ports close
                                taken
==========  ==================  =================================  ===========================================

The 48 ns of the clk_sys phase also covers the command that the packet-buffer front end
pushes one clk_core cycle after a grant.

A TX MAC that sees the core warning starts no data frame and drops the words that reach it
between frames, because the TX FIFO flush would cut such a frame. A frame already started
goes on and ends with TX_ER if the flush takes its remaining words, and the MAC's own
PAUSE frames still start. A start decision reaches the pins 3 clk_sys cycles later, so
every frame on the pins started at least 12 ns before the core reset asserts.

The received PAUSE quanta cross into clk_sys through a handshake whose flops see only
``por_sys_n``, so that its toggles stay in step across a clk_sys reset. The answer is
given only in a cycle in which the MAC's copy of ``rst_sys_n`` is high, and the TX MAC
takes the hold in that same cycle, so no warning is needed. A PAUSE that arrives during
the reset waits at the handshake and is obeyed from the first cycle after the release. The core phase leaves 60 ns for the warning to
cross into rxc and clk_sys, against 24 ns at most in either. ``sys_closing`` and
``usb_closing`` fall once the release of their domain has been seen in clk_core through
sync_2ff. A reset caused by a stopped RX or USB clock, or by power-on, has no warning,
because nothing announces it. No port leads into an RX domain, and the ports into the
register bus hold their commands in the USB bridge (section 2.3). The trace stream, the
one port into the USB domain, also closes on ``usb_alive``, the clk_core flop whose fall
asserts the USB reset when usb_clk stops, so it is closed from that same cycle. The flush
of the trace FIFO would reach its write side only two clk_core cycles later.

The write reset of the trace-stream FIFO is a clk_core flop that ``rst_core_n`` clears
asynchronously and that an arm or a clear of the trace capture also holds low for 16
clk_core cycles. The FIFO is then flushed from both sides as at a core reset, so the words
of the old window in it are dropped (Interface Specification, sections 2.3 and 4.9). The
16 cycles are twice the eight cycles of the slower clock (clk_core) that a flush needs to
reach the read side and come back.

The SDRAM controllers keep running through a core reset, so refresh continues and the
devices stay initialized. A read whose data is being returned when the read-data ports
close loses its remaining words at the closed port. The controller abandons that read and
every queued command once its command FIFO flushes, at the 3rd or 4th clk_sys edge after
the reset asserts, and precharges the open banks as after any flush. The read-return
order, the committed word counts, the epoch stamps and both free lists are cleared or
rebuilt with the core, so no state waits for the lost words after the release. The
packet whose read was cut is discarded with every other packet in flight (section 2.3).

A core reset starts the init sweep. Each flow-table entry is read, corrected and written
back with ``next_seq``, ``tail_tag``, ``tail_valid`` and ``unordered`` cleared and its
configuration kept. An entry with a double-bit error is written as zero, which is invalid,
and is counted in ECC_DOUBLE and traced (0x72). Each reorder point zeroes its expected-sequence table
(4,096 cycles) and its link-valid bits, the tag free list and both buffer free lists are
rebuilt, and the egress queues are emptied. STATUS.core_ready rises when all sweeps have
ended, STATUS.core_reset_seen is set, and event 0x70 is traced. The ingress takes no frame
before that.

2.3 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

The effect of a reset of each domain alone is given below. The register tables of the
Interface Specification give, for each register, the resets that clear it.

+----------------+----------------------------------------+--------------------------+----------------------------------------------------+
| Domain (reset) | Cleared                                | Kept                     | At the ports and on traffic                        |
+================+========================================+==========================+====================================================+
| RX of port p   | RX MAC state and the frame being       | Every other domain.      | rx_flush[p] is high, so ingress p aborts the frame |
| (rst_rx_n[p])  | received. Both sides of the RX FIFO,   | Frames already read by   | it is reading, frees its buffer and counts it in   |
|                | so frames waiting in it are lost.      | the ingress. The MAC     | ABORTS. rx_valid[p] is low. port_up[p] is low      |
|                |                                        | statistics.              | until in-band link status is seen again after the  |
|                |                                        |                          | release, and releases for port p become port-down  |
|                |                                        |                          | drops meanwhile. The reset ends 1,024 rxc edges    |
|                |                                        |                          | after the clock is seen alive. A preamble on the   |
|                |                                        |                          | first rxc edge after the release reaches the MAC   |
|                |                                        |                          | (gmii_rx_dv) at the 3rd rxc edge, and the frame is |
|                |                                        |                          | received.                                          |
+----------------+----------------------------------------+--------------------------+----------------------------------------------------+
| clk_sys        | Both SDRAM controllers, which          | Free lists, buffer       | pb_ready, pb_wr_ready and pb_rd_req_ready fall     |
| (rst_sys_n)    | initialize their devices again, and    | ownership and the        | with sys_closing, 7 clk_sys edges before the reset |
|                | all stored frames are lost. Both TX    | descriptors in flight    | (section 2.2), and stay low until the devices are  |
|                | MACs with the frame being sent and the | (all on clk_core). The   | initialized. tx_ready is held low while pb_ready   |
|                | PAUSE timers. Both sides of the TX     | MAC statistics.          | is low, so the egress sends nothing before that    |
|                | FIFOs and of the packet-buffer         |                          | (section 5.3 gives the first cycle). A read        |
|                | crossings.                             |                          | request taken in the first cycle of pb_ready names |
|                |                                        |                          | a buffer written before the reset. The partner     |
|                |                                        |                          | sees the frame that was being sent end with a bad  |
|                |                                        |                          | FCS. Every packet whose data was written before    |
|                |                                        |                          | the reset, or whose write was cut by it, reads     |
|                |                                        |                          | back with pb_rd_error and leaves the egress as an  |
|                |                                        |                          | errored frame. The TX MAC drops it, READ_ERRORS    |
|                |                                        |                          | counts it, and its buffer is freed. A PAUSE frame  |
|                |                                        |                          | is sent at the end of the reset if XOFF is high. A |
|                |                                        |                          | PAUSE from the partner that arrives during the     |
|                |                                        |                          | reset waits at the handshake and is obeyed from    |
|                |                                        |                          | the release, with its quanta counted from there.   |
+----------------+----------------------------------------+--------------------------+----------------------------------------------------+
| Core           | All sequence state: flow-table         | Flow-table configuration | Packets in flight are discarded without            |
| (rst_core_n)   | sequence fields, expected-sequence     | fields, pool rule        | transmission, and their buffers are free again     |
|                | tables, link-valid and present bits,   | tables, trace            | after the rebuild. The RX FIFO write ports and the |
|                | stored descriptors, pool slots and     | configuration, the       | packet-buffer read-data ports close 3 clk_core     |
|                | queues, crossbar, egress queues. The   | register-bus fabric and  | edges before the reset (section 2.2), and read     |
|                | tag and buffer free lists, which are   | global registers, the    | data still returning is dropped at the closed      |
|                | rebuilt. Registers of windows 0x3000   | MAC and SDRAM domains.   | port. The RX FIFOs and the read-data FIFOs are     |
|                | to 0xA000 that their tables mark as    |                          | flushed. No TX MAC starts a data frame once the    |
|                | cleared by a core reset, which include |                          | warning has reached clk_sys, and a frame already   |
|                | every counter there. The trace capture |                          | being sent may end with a bad FCS. rx_ready is low |
|                | state. The clk_core side of every      |                          | until the sweep ends (STATUS.core_ready). Accesses |
|                | FIFO.                                  |                          | to windows 0x3000 to 0xA000 get the time-out       |
|                |                                        |                          | answer while the reset is asserted.                |
|                |                                        |                          | STATUS.core_reset_seen is set. Both ports may send |
|                |                                        |                          | PAUSE while the free lists are rebuilt. Event 0x70 |
|                |                                        |                          | marks the end of the sweep.                        |
+----------------+----------------------------------------+--------------------------+----------------------------------------------------+
| Register bus   | Register-bus fabric. SCRATCH and       | All traffic. Every other | The write to RESET_REQ that requests this reset is |
| (rst_rb_n)     | RB_TIMEOUTS. The fields of MDIO_CTRL   | register, including      | acknowledged before the reset is asserted. A       |
|                | and MDIO_DATA of both MACs. The bus    | STATUS.core_reset_seen,  | command that crosses from the USB side during the  |
|                | side of the USB bridge, which answers  | USB_BAD_OPCODE and the   | reset waits at the bridge's bus side, which is     |
|                | an access cut by the reset as a        | MAC statistics. The MDIO | itself in reset. The bridge presents its access in |
|                | time-out.                              | master of each MAC port, | the second bus cycle after the release, and the    |
|                |                                        | which sees only          | target sees it in the third, through the fabric    |
|                |                                        | power-on.                | register, and answers it normally. The fabric      |
|                |                                        |                          | takes no access while it is in reset. An access    |
|                |                                        |                          | that another master presents at the fabric's       |
|                |                                        |                          | master port in the first bus cycle after the       |
|                |                                        |                          | release, or holds there from within the reset, is  |
|                |                                        |                          | taken at the end of that cycle, reaches its target |
|                |                                        |                          | in the second bus cycle and is answered normally,  |
|                |                                        |                          | with the target's reset values. Only a testbench   |
|                |                                        |                          | master can present it that early. An MDIO frame in |
|                |                                        |                          | flight is not cut and ends as it was issued.       |
|                |                                        |                          | MDIO_CTRL reads busy until it ends (Interface      |
|                |                                        |                          | Specification, section 4.2).                       |
+----------------+----------------------------------------+--------------------------+----------------------------------------------------+
| USB            | USB bridge state and a partly received | Register-bus and         | usb_rd_n, usb_wr_n and usb_oe_n stay high, so the  |
| (rst_usb_n)    | command. The answer of an access in    | trace-capture state,     | host's bytes wait in the FT232H. A register access |
|                | flight, which is dropped when it       | USB_BAD_OPCODE. Trace    | already passed to the bus completes, but its       |
|                | arrives. Both sides of the             | words not yet handed to  | response can be lost, and the host must repeat a   |
|                | trace-stream FIFO, so the trace words  | the stream.              | command that got no response. tr_ready falls with  |
|                | already in the crossing are lost, up   |                          | usb_closing before the reset (section 2.2) and is  |
|                | to 516 (the FIFO, its output stage and |                          | low during it. A byte waiting in the FT232H at the |
|                | the frame being sent).                 |                          | release is taken at the 4th usb_clk edge after it  |
|                |                                        |                          | (usb_rd_n low from the 3rd), because the flags are |
|                |                                        |                          | read through a register. A stopped usb_clk asserts |
|                |                                        |                          | the reset asynchronously 1.28 to 1.40 us after its |
|                |                                        |                          | last edge (64 clk_core cycles without a change of  |
|                |                                        |                          | usb_clk divided by four, after the synchronizer),  |
|                |                                        |                          | and tr_ready falls in the same clk_core cycle      |
|                |                                        |                          | through usb_alive. The reset is released after     |
|                |                                        |                          | 1,024 usb_clk cycles with the clock running again. |
|                |                                        |                          | The pin registers have no clock meanwhile, so      |
|                |                                        |                          | usb_rd_n, usb_wr_n, usb_oe_n and the drive of      |
|                |                                        |                          | usb_d keep the levels of the last edge until the   |
|                |                                        |                          | first edge after the clock returns, and are high   |
|                |                                        |                          | from that edge. A frame that the stop cut is not   |
|                |                                        |                          | completed, the answer of an access in flight is    |
|                |                                        |                          | dropped, and the offload goes on after the release |
|                |                                        |                          | from the first word not yet handed to the stream.  |
+----------------+----------------------------------------+--------------------------+----------------------------------------------------+

The effect of each domain reset on the checkers of section 12 is given below. Power-on
clears ``sfc_check``, the payload counters and the injection registers. The FCS store has
no reset and holds undefined words after power-on, which no read meets, because every
entry is written by its frame before it is read.

+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+
| Domain (reset)   | sfc_check (sections 12.3 to 12.6)                  | Payload check (section 12.2)                 | Packet-buffer injection        |
|                  |                                                    |                                              | (section 12.7)                 |
+==================+====================================================+==============================================+================================+
| RX of port p     | The RX first-word count of port p is kept, because | The kept FCS of the frames in RX FIFO p is   | No effect.                     |
| (rst_rx_n[p])    | only the RX power-on copy clears it. The flush of  | lost with them. rx_flush[p] clears the flag  |                                |
|                  | RX FIFO p ends after the release, and the frames   | of port p and not its hold register, which   |                                |
|                  | that it lost are added to FLUSH_LOSSESp then. The  | keeps the FCS of a last word that waits in   |                                |
|                  | frame being read by ingress p counts in            | the ingress output register across the       |                                |
|                  | ABORT_DROPSp.                                      | flush. A frame cut by the flush writes a     |                                |
|                  |                                                    | stale store entry at its handle, which is    |                                |
|                  |                                                    | freed at the ingress and never read.         |                                |
+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+
| clk_sys          | Nothing is cleared. Frames read back with          | Both TX MACs and TX FIFOs are reset, and the | ARMED is cleared from the rise |
| (rst_sys_n)      | pb_rd_error count in READ_ERROR_FRAMESq, and       | kept FCS leaves with the words of its frame. | of sys_closing until the       |
|                  | frames flushed from a TX FIFO have already counted | A frame being sent is not compared. The      | device is in service again, so |
|                  | in FRAMES_SENTq. A mismatch already toggled into   | store keeps its words, and frames written    | no word that the reset cuts is |
|                  | the handshake reaches clk_core and is recorded.    | before the reset read back with pb_rd_error  | hit. DONE, HANDLE and the      |
|                  |                                                    | and are not compared. PAYLOAD_CHECKS,        | masks are kept.                |
|                  |                                                    | PAYLOAD_MISMATCHES and PAYLOAD_STORE_ERRORS  |                                |
|                  |                                                    | are kept.                                    |                                |
+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+
| Core             | The order tables are swept in 4,096 cycles, the    | The hold, request and kept registers are     | The masks, INJECT and the      |
| (rst_core_n)     | tag map cleared in 128 and the handle map in       | cleared, the RX and TX FIFOs are flushed,    | armed state are cleared.       |
|                  | 1,024, all from the release. The counts of section | and a frame being sent ends with TX_ER. The  |                                |
|                  | 12.5 are cleared, and CHECK_STATUS.COUNTS_RESET is | store keeps its words, and each is written   |                                |
|                  | set when RESET_REQ requested the reset. The        | again before its next read. The MAC payload  |                                |
|                  | observation ports are low during the reset and in  | counters and the mismatch handshake see only |                                |
|                  | the first cycle after it. The taken counts of the  | the power-on resets.                         |                                |
|                  | flush check follow the written counts, so frames   |                                              |                                |
|                  | lost in this reset's own flush are not counted. A  |                                              |                                |
|                  | payload mismatch or store error that reaches       |                                              |                                |
|                  | clk_core during the reset is not recorded.         |                                              |                                |
|                  | Violation status, counts and records, the          |                                              |                                |
|                  | unchecked counts, CHECK_TRACE_LOST and COUNT_HIGH  |                                              |                                |
|                  | are kept. Accesses to offsets 0x100 and above of   |                                              |                                |
|                  | the global window get the time-out answer while    |                                              |                                |
|                  | the reset is asserted.                             |                                              |                                |
+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+
| Register bus     | The bus target of sfc_check only, which answers an | No effect. The MAC statistics are kept.      | No effect. The registers of    |
| (rst_rb_n)       | access cut by the reset as a time-out.             |                                              | the packet-buffer window see   |
|                  |                                                    |                                              | only the core reset.           |
+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+
| USB (rst_usb_n)  | Nothing. Checker events still in the trace stream  | No effect.                                   | No effect.                     |
|                  | are lost like other trace words.                   |                                              |                                |
+------------------+----------------------------------------------------+----------------------------------------------+--------------------------------+


2.4 Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing of the design is listed below with its synchronizer and the bound on its
routed delay. The bound is the smaller period of the two clocks, so that a gray-coded
pointer or a handshake's held data settles within one cycle of either clock. It applies
to each bit of a gray pointer, to each bit of data held by a handshake and to the input
of each level synchronizer. It is checked against the largest delay that nextpnr
reports for each ordered pair of clocks of the routed full design. A synchronizer into
rb_clk steps only with ``rb_enable`` (``sync_2ff_en``), so that it takes two bus cycles in
both cell views.

+--------------------------------+--------------------------+--------------------------------------+--------------+
| Crossing                       | Clocks                   | Synchronizer                         | Bound (ns)   |
+================================+==========================+======================================+==============+
| RX FIFO, each port             | rxc p to clk_core        | async_fifo, gray pointers in both    | 8.0          |
|                                |                          | directions, 104-bit words with the   |              |
|                                |                          | kept FCS (section 12.2.1)            |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| TX FIFO, each port             | clk_core to clk_sys      | gray pointers in both directions,    | 8.0          |
|                                |                          | 105-bit words with the side field    |              |
|                                |                          | (section 12.2.1)                     |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| XOFF and port-up levels, each  | clk_core to clk_sys      | sync_2ff                             | 8.0          |
| port                           |                          |                                      |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Received PAUSE quanta, each    | rxc p to clk_sys and     | request and answer toggles, 16-bit   | 8.0          |
| port                           | back                     | quanta held                          |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Station address, each port     | rb_clk to clk_sys and    | request toggle (sync_2ff) and answer | 8.0          |
|                                | back                     | toggle (sync_2ff_en), 48-bit address |              |
|                                |                          | held, taken while the TX MAC is idle |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| PAUSE hold status, each port   | clk_sys to rb_clk        | sync_2ff_en                          | 8.0          |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Payload mismatch event, each   | clk_sys to clk_core and  | request toggle and answer toggle     | 8.0          |
| port (section 12.2.4)          | back                     | (sync_2ff), 12-bit handle held       |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| RX clock alive, each port      | rxc p to clk_core        | toggle watched by a clk_core timer   | 8.0          |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| RX FIFO first-word count, each | rxc p to clk_core        | sync_2ff on an 11-bit gray count     | 8.0          |
| port (section 12.5)            |                          | that steps at most once in 7 rxc     |              |
|                                |                          | cycles                               |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| In-band link status, each port | rxc p to clk_core        | sync_2ff                             | 8.0          |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| RX and TX statistics, each     | rb_clk to rxc p or       | snapshot request toggle (sync_2ff)   | 8.0          |
| port, PAYLOAD_CHECKS and       | clk_sys and back         | and answer toggle (sync_2ff_en),     |              |
| PAYLOAD_MISMATCHES included    |                          | counter value held                   |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| PHY interrupt and MDIO input,  | pin to rb_clk            | sync_2ff_en                          | none,        |
| each port                      |                          |                                      | asynchronous |
|                                |                          |                                      | pin          |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Packet-buffer commands, write  | clk_core and clk_sys     | async_fifo, gray pointers in both    | 8.0          |
| data and read data, each       |                          | directions                           |              |
| device                         |                          |                                      |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| SDRAM init done and clk_sys    | clk_sys to clk_core      | sync_2ff                             | 8.0          |
| reset                          |                          |                                      |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Refresh count, each device     | clk_sys to clk_core and  | request and acknowledge levels       | 8.0          |
|                                | back                     |                                      |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Read-delay sweep enable        | clk_core to clk_sys      | sync_2ff, read once at the start of  | 8.0          |
|                                |                          | each sweep                           |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Read-delay sweep result, each  | clk_sys to clk_core      | sync_2ff on a 31-bit value that      | 8.0          |
| device                         |                          | changes only before ready            |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| USB command                    | usb_clk to clk_core      | request toggle, address, data and    | 16.7         |
|                                |                          | direction held                       |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| USB answer                     | clk_core to usb_clk      | answer toggle, read data held        | 16.7         |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| USB bad-opcode counter         | usb_clk to clk_core      | sync_2ff on a gray-coded counter     | 16.7         |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Trace stream                   | clk_core to usb_clk      | async_fifo, 512 x 72                 | 16.7         |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| USB clock activity             | usb_clk to clk_core      | sync_2ff on a divided usb_clk bit,   | 16.7         |
|                                |                          | clk_core timer                       |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Power-on release               | rst_btn_n and PLL lock   | sync_2ff cleared asynchronously,     | none,        |
|                                | to clk_core, clk_sys,    | input tied high                      | asynchronous |
|                                | rxc p and usb_clk        |                                      | source       |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Domain reset requests          | clk_core to clk_sys, rxc | toggle_sync into the domain's reset  | smaller      |
|                                | p and usb_clk            | generator, so assertion and release  | period of    |
|                                |                          | are both synchronous                 | the pair     |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Core reset warning, each RX    | clk_core to rxc p and    | sync_2ff on ``core_closing``         | 8.0          |
| port, each TX MAC and the      | clk_sys                  |                                      |              |
| packet buffer                  |                          |                                      |              |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Domain reset status            | every domain to rb_clk   | two flops stepping with rb_enable,   | smaller      |
|                                | and clk_core             | sync_2ff into clk_core               | period of    |
|                                |                          |                                      | the pair     |
+--------------------------------+--------------------------+--------------------------------------+--------------+
| Reset exchange inside every    | either side to the other | sync_2ff                             | smaller      |
| async_fifo and TX FIFO         |                          |                                      | period of    |
|                                |                          |                                      | the pair     |
+--------------------------------+--------------------------+--------------------------------------+--------------+

--------------
3 Data formats
--------------

On all 64-bit data paths the first byte on the wire is bits [7:0]. The formats below
are also given as types in ``sfc_pkg``.

3.1 Frame word
~~~~~~~~~~~~~~

The RX FIFO, the TX FIFO and the packet-buffer ports carry frames as 72-bit words with the
fields below. The RX MAC strips the FCS before the RX FIFO, and the TX MAC pads the frame
to 60 bytes and appends the FCS.

=======  ==============  ==================================================================
Bits     Field           Meaning
=======  ==============  ==================================================================
[63:0]   ``data``        frame bytes, first byte in [7:0]
[66:64]  ``nbytes_m1``   valid bytes minus 1, on the last word (bytes 0 to nbytes_m1)
[67]     ``sof``         first word of a frame
[68]     ``eof``         last word of a frame
[69]     ``err``         on the last word: FCS error, length error, abort or overflow
[71:70]  reserved        zero
=======  ==============  ==================================================================

The ``length`` of a frame counts its bytes from the destination address to the end of the
payload without the FCS, 60 to 1,514 for frames of 64 to 1,518 bytes. The packet buffer
stores exactly those bytes.

The ports of ``sfc_core`` and of the packet-buffer boundary carry the 72 bits above. Inside
the shell the RX FIFO word is widened to 104 bits and the TX FIFO word to 105, so that the
FCS kept by the payload check travels with its frame (section 12.2.1).

3.2 Descriptor
~~~~~~~~~~~~~~

A descriptor has 128 data bits in two 64-bit words. In the descriptor store of each
reorder point, the one block RAM that holds descriptors, each word carries its own eight
SECDED check bits (``secded_72_64``), as {check1, check0, word1, word0} in 144 bits. The
LUT-RAM and flop queues on the way between the units hold the 128 data bits without check
bits. These are the descriptor queue of the flow table, the input queues, slots and return
buffers of the pools, and the reorder-point input queues. An upset in them is neither
detected nor corrected, which the prototype accepts. The fields are listed below.

=========  ==================  ==============================================================
Bits       Field               Meaning
=========  ==================  ==============================================================
[8:0]      ``tag``             packet in flight, 0 to 511
[20:9]     ``flow``            flow-table index
[36:21]    ``seq``             sequence number within the flow
[48:37]    ``handle``          packet-buffer handle (section 5.1)
[59:49]    ``length``          frame length without FCS (section 3.1)
[60]       ``ingress_port``    receiving port, also the SDRAM device
[61]       ``egress_port``     transmitting port
[62]       ``exception``       set with ``skip`` when the drop came from an exception verdict
[63]       ``skip``            packet dropped and buffer freed, it keeps only its place
[65:64]    ``verdict``         0 pass, 1 drop, 2 exception, 3 reserved (handled as exception)
[67:66]    ``pass_index``      pass whose reorder point the descriptor travels to
[79:68]    ``pass_list``       pass p in bits [3p+2:3p] of the field, as {enable, pool[1:0]}
[83:80]    ``profile``         rule-table profile
[99:84]    ``l4_dport``        layer-4 destination port, 0 if none
[107:100]  ``ip_proto``        IP protocol, 0 for non-IP frames
[123:108]  ``timestamp``       clk_core cycle count at the end of the frame, modulo 2^16
[124]      ``unordered``       released by every reorder point without the order check (4.9)
[125]      ``timeout``         forced skip of a pool slot that timed out (4.5.3)
[127:126]  reserved            zero
=========  ==================  ==============================================================

3.3 Flow entry
~~~~~~~~~~~~~~

The flow table has 4,096 entries of 64 data bits and eight SECDED bits
(``secded_72_64``, check bits in [71:64]). The fields are listed below. Software writes
the configuration fields, and hardware alone writes the sequence fields.

=========  ==================  =============  ===============================================
Bits       Field               Kind           Meaning
=========  ==================  =============  ===============================================
[0]        ``valid``           configuration  frames of this entry are admitted
[16:1]     ``next_seq``        sequence       sequence number of the next frame
[25:17]    ``tail_tag``        sequence       tag of the newest packet of the flow in flight
[26]       ``tail_valid``      sequence       ``tail_tag`` names a packet in flight
[38:27]    ``pass_list``       configuration  as in the descriptor
[39]       ``egress_port``     configuration  transmitting port
[43:40]    ``profile``         configuration  rule-table profile
[44]       ``unordered``       sequence       sequence state lost, descriptors issued unordered (4.9)
[63:45]    reserved            none           zero
=========  ==================  =============  ===============================================

3.4 Flow key and index
~~~~~~~~~~~~~~~~~~~~~~

The parser builds a 104-bit key from the frame, taking each field in network byte
order, as follows.

- IPv4 (ethertype 0x0800, version 4, IHL 5, MF and fragment offset zero) with protocol
  TCP (6) or UDP (17): {src_ip, dst_ip, proto, src_port, dst_port}.
- Any other IPv4 frame: {src_ip, dst_ip, proto, 16'h0, 16'h0}.
- Any other frame: the 112-bit value {dst_mac, src_mac, ethertype} folded to 104 bits as
  k112[103:0] ^ {96'h0, k112[111:104]}.

The flow index is the XOR of the nine 12-bit chunks of the key, chunk i being
key[12i+11:12i] and the top chunk zero-extended. Flows that share an index share one
flow entry and one sequence space. Their order is kept, but one can delay the other.

3.5 Expected-sequence entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reorder point holds 4,096 expected-sequence entries, indexed by flow. The data of an
entry are ``expected_seq[15:0]`` and a ``poison`` bit above them, 17 bits protected by six
SECDED check bits (``secded_enc`` with 17 data bits). The entry is stored in six
4,096 x 4 tiles as {0, ``poison``, check[5:0], ``expected_seq``}, so the check bits sit in
bits [21:16] and the poison bit in bit 22. A poisoned entry marks a flow whose expected
value was lost to a double-bit error (section 4.9). Zero is a valid codeword with poison
clear, and the init sweep writes it.

3.6 Trace word
~~~~~~~~~~~~~~

The trace capture stores 72-bit words with the fields below. Units emit
``trace_event_t`` {valid, code, flow, tag, seq}, and the capture adds the unit number of
the emitting block (Interface Specification, section 3.1) and the timestamp.

=========  =============  ===================================================
Bits       Field          Meaning
=========  =============  ===================================================
[22:0]     timestamp      clk_core cycles, modulo 2^23
[38:23]    seq            sequence number, or 0
[47:39]    tag            tag, or 0
[59:48]    flow           flow index, or 0
[63:60]    unit           emitting block
[71:64]    code           event code
=========  =============  ===================================================

The event codes are listed below, with p an ingress port, q an egress port, r a reorder
point and k a pool. The codes from 0x80 come from the checker block with unit 0.

=========  ========================================================================
Code       Event
=========  ========================================================================
0x10+p     frame accepted from the RX FIFO
0x12+p     frame dropped at ingress (FCS, length, abort or overflow), tag field 0
0x14+p     frame dropped because its flow entry is not valid (unit 5, flow table)
0x20       descriptor issued, sequence number allocated
0x21       tag released at egress, flow-table tail update done
0x22       software flow-table write
0x30+r     reorder point r stored an arrival
0x34+r     reorder point r released a descriptor
0x38+r     reorder point r turned a drop verdict, a down port or a lost descriptor into a skip
0x3C+r     reorder point r turned an exception verdict into a skip
0x40+k     pool k dispatched a descriptor to a slot
0x44+k     pool k returned a descriptor
0x48+k     pool k timed out a slot and returned its forced skip
0x4C+k     pool k discarded the late answer of a timed-out slot
0x50+q     egress queued a real packet for port q
0x52       egress retired a skip
0x54+q     egress sent a frame to TX FIFO q and freed its buffer
0x56+q     egress freed a packet because port q is down
0x60+p     MAC p lost link or RX clock
0x62+p     MAC p link up
0x64+p     MAC p raised XOFF
0x66+p     MAC p cleared XOFF
0x70       core reset sweep done
0x71       ECC single-bit error corrected (the unit field says where)
0x72       ECC double-bit error
0x80+q     payload mismatch of a frame sent on port q, handle in the seq field (12.6)
0x82       order violation at the egress (12.3)
0x84       tag taken while held (12.4)
0x85       tag returned while free (12.4)
0x86       buffer handle allocated while held, handle in the seq field (12.4)
0x87       buffer handle freed while free, handle in the seq field (12.4)
0x88+q     kept FCS of a frame for port q failed its parity, handle in the seq field (12.2.3)
=========  ========================================================================

-----------
4 Sequencer
-----------

4.1 Handshake
~~~~~~~~~~~~~

Every stream between the blocks of the sequencer and at its ports is valid and ready. A
transfer takes place in a cycle where both are high. Valid never waits for ready, and the
payload holds while valid is high and ready is low. Two streams between blocks are
exceptions.
The link broadcasts of section 4.3 have no ready and are always applied. The crossbar
raises the valid of a pool input only together with its ready (section 4.5.1), so every
cycle with that valid high is a transfer.

Inside a block, an arbiter that writes into its own queue follows the same rule as the
pool input, which applies to the reorder-point input queues of the crossbar and the queue
of the buffer-free merge. A queue that can never refuse a write has no ready, because its
room is reserved at the grant (the descriptor and free queues of the flow table) or it
holds every tag in flight (the release FIFO of each reorder point).

4.2 Ingress
~~~~~~~~~~~

Each ingress parser reads the frame words of its port from the RX FIFO, which presents
them first-word-fall-through. At the first word of a frame it takes a buffer handle of
device p from ``pb_alloc[p]``, and it writes each word to ``pb_wr[p]`` with ``first``,
``last`` and, on the last word, the length. It sustains one word per cycle, 3.2 Gb/s,
while the buffer port is ready. From the first 40 bytes it takes the flow key
(section 3.4), ``ip_proto`` and ``l4_dport``, and it stamps the frame with a free-running
16-bit clk_core counter at its last word.

A good frame becomes a frame record (flow, handle, length, ingress port, ``ip_proto``,
``l4_dport``, timestamp) to the flow table, sent only after the last word has been
accepted by the buffer write port. A frame with ``err`` set on its last word is dropped
here. Its buffer is freed, ERR_DROPS counts it, and event 0x12+p is traced. While
``rx_flush[p]`` is high the parser aborts the frame in progress, frees its buffer, counts
it in ABORTS and takes no word. It also takes no word while the core is in reset, while
``pb_ready`` is low or before STATUS.core_ready. None of these frames has a tag or a
sequence number, so no reorder point waits for them.

4.3 Flow table and sequence allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow table is a ``cell_sram_2p`` of 4,096 x 72 with an output register. Four
requesters share one read-modify-write pipeline in fixed round-robin order: the frame
records of ingress 0 and ingress 1, the tag releases of the egress, and software. A
same-entry bypass in the pipeline covers all writes still in flight. Two requests to
one entry therefore act in the order in which they entered the pipeline and each sees the result of
the one before.

The pipeline cannot stall once it has read an entry, so a frame record is granted only
when its tag and the room for its result are already counted. A record takes part in the
round robin only while ``tag_free_count`` is not zero and while the descriptor queue and
the free queue of the flow table, four entries each, have room for it besides every
record already in the pipeline. It takes its tag from the free list at the grant. A
record that does not meet this rule waits at its ingress and is passed over by the round
robin, so tag releases and software keep their turn, and the releases return tags while it
waits. A record is never dropped for lack of a tag.

A record whose entry is valid gets ``seq = next_seq``, and ``next_seq`` is incremented
modulo 2^16. The flow table then broadcasts ``lnk_clr`` for the new tag and, if
``tail_valid`` is set, ``lnk_set`` from ``tail_tag`` to the new tag, and makes the new tag
the tail with ``tail_valid`` set. The descriptor enters the descriptor queue at the edge
that loads both broadcasts, so they reach every reorder point in the first cycle in which
the descriptor can be valid at the queue output. The descriptor reaches a reorder point
one cycle later at the earliest, through the queue in front of the point
(section 4.5.1). It leaves with ``pass_index`` 0 and verdict 0, the configuration fields
of the entry and the header fields of the record. ISSUED counts it and event 0x20 is
traced.

A frame whose flow entry is not valid is dropped at ingress and fails closed. The tag
taken at its grant returns to the free list, it gets no sequence number, its buffer is
freed, NO_FLOW_DROPS of its port counts it and event 0x14+p is traced. An entry that
reads with a double-bit error is replaced by zero, which is invalid, so the request that
read it is handled the same way and the entry stays invalid until software writes it. Outside the reset sweep the replacement also sets
``unordered``, and the entry then issues unordered descriptors until the next core reset
(section 4.9).

A tag release from the egress names a tag and its flow. The entry is read, ``tail_valid``
is cleared if ``tail_tag`` equals the released tag, and the entry is written back. Only
then is the tag returned to the free list. TAG_RELEASES counts it and event 0x21 is traced.

Software reaches the table through FT_INDEX, FT_CONFIG, FT_COMMAND, FT_STATE and FT_FLAGS
as a fourth requester. A read returns the corrected current word, including any write still in
the pipeline. A write merges the configuration fields of FT_CONFIG into the current word,
recomputes the check bits and never changes the sequence fields, so a sequence number
handed out between the software read and write is never handed out again. Event 0x22 is
traced. A command written during the init sweep waits, with FT_COMMAND busy, until the
sweep has ended, and then acts on the swept entry.

Single-bit errors are corrected and counted in ECC_CORRECTED (0x71), double-bit errors in
ECC_DOUBLE (0x72), and ECC_DOUBLE_FLOW keeps the flow of the last double-bit error. Only a
read whose word is used counts. A read whose word the bypass replaces counts nothing,
because the write that it missed overwrites that word, so one error in the memory is
counted and traced once however many requests read it. The free list holds 512 tags in a
``cell_sram_2p`` and is rebuilt at each core reset, and ``tag_free_count`` gives the number
of free tags.

4.4 Tags, sequence numbers, skips and links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag (0 to 511) names one packet from descriptor issue to its release at the egress.
The number of tags bounds the packets in flight to 512, and a memory indexed by tag
holds all of them and cannot overflow. A sequence number is 16 bits and is
compared only for equality. With at most 512 packets of a flow in flight, a number is
never reused while an older ordered packet of the flow with the same number is still in
flight. A flow entry that is zeroed at run time (section 4.9) restarts at 0 while older
packets of the flow may still be in flight, but its new descriptors are unordered and are
never stored or compared, so no reorder point confuses them with the old ones.

Each packet visits each reorder point once, in pass order. Pass p goes through a pool
when entry p of the pass-list is enabled and the descriptor is not a skip, and otherwise
through the direct path to reorder point p. A disabled pass is an ordinary descriptor on
the direct path and is released in order like any other. A pass-list is copied into the
descriptor at issue, and a software change of a pass-list acts on later frames only.

A packet dropped at reorder point r has its buffer freed there and becomes a skip. A skip
keeps its sequence place at each later reorder point and at the egress, never enters a
pool, and only returns its tag at the egress. A packet enters the drop path on a drop
verdict, an exception verdict, a reserved verdict, or a release toward an egress port
that is down.

Each reorder point keeps a successor link ``next[tag]`` with a link-valid bit for every
tag. Issuing a tag clears its own link-valid bit, and appending a tag to a flow sets
``next[tail] = tag`` and its valid bit. When tag t of flow F is released, the expected
sequence number of F is incremented and the successor ``next[t]`` is examined. It is
followed only when its link is valid, it is present at this reorder point, and its stored
flow and sequence number equal F and the new expected value. A link that fails any test
is ignored, which is what keeps a stale link of a reused tag from releasing a packet of
another flow early. A successor that passes is fed back into the compare stage as a
pseudo-arrival (section 4.6).

Ownership of a buffer passes from the free list to the ingress and then to the packet.
A buffer is freed at most once. It is freed by the ingress for an errored or aborted
frame, by the flow table for a frame whose entry is not valid, by a reorder point for a
drop, an exception, a down port or a stored descriptor that lost word 1 to a double-bit
error, or by the egress after transmission, after a read error or for a down port. A
stored descriptor that lost word 0 takes its handle with it, and its buffer stays
allocated until the next core reset (section 4.9.3). All frees reach the packet buffer
through one merge (section 4.8).

4.5 Engine pools and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four pools of four slots each. A pool receives descriptors from the crossbar
into an input queue of 16 descriptors, held in a ``cell_regfile_2p`` with one read port.
In every cycle in which the queue holds a descriptor and a slot is idle, the idle slot of
lowest number takes the head, so the pool takes at most one descriptor per cycle. A
second slot that is idle in the same cycle takes the next descriptor one cycle later. A
descriptor written into the queue at an edge can be taken in the next cycle.

In the cycle after the take, the slot looks up the pool's rule table at index
{profile, l4_dport[3:0]}. An entry holds {hang, verdict[1:0], service_cycles[11:0],
jitter_mask[7:0]}, and the slot holds the descriptor for
``service_cycles + (lfsr & jitter_mask)`` cycles, where ``lfsr`` is a 16-bit LFSR of the
pool seeded through POOL_CTRL. An entry with ``hang`` set stands for an engine that never
answers, and its slot is freed only by the reorder timeout (section 4.5.3).
The LFSR steps once per lookup, so the descriptors use its
successive states in the order in which they leave the queue, whichever slot takes them.
The slot then writes the verdict into the descriptor and returns it to the pool's return
buffer, and it is idle from the next cycle. Slots finish out of order.

The return buffer holds one FIFO of four descriptors per pass in a 16 x 128
``cell_regfile_2p`` with one write port and one read port, and each pass has its own head
register towards the crossbar. A finished slot is eligible for the write port while the
FIFO of its pass has room, counting a descriptor of that pass still in the stage register
of the write port. In each cycle the write port takes one eligible slot, in round-robin order starting
after the slot returned last. This return write moves the descriptor into a stage
register, and the file is written from it in the next cycle, because the write address
must leave a register to reach every LUT RAM cell of the file. The read port loads one
empty head per cycle from a FIFO that holds a descriptor already written into the file,
in round-robin order over the passes starting after the pass loaded last. A head taken by
the crossbar in one cycle can be loaded again in the next, so each pass of a pool returns
at most one descriptor every two cycles. A descriptor returned into an empty FIFO is in
its head three cycles after its return write at the earliest.

Descriptors already in the return buffer for one reorder point never hold those for
another, because a head that waits leaves the read port to the other passes and a full
FIFO leaves the write port to the slots of other passes. A slot whose pass FIFO is full
keeps its descriptor and stays busy, however. While slots wait in this way the pool has
fewer slots for new work, and once all four wait, it takes nothing from its input queue
and every source bound for it waits, whatever its pass. The wait lasts until the reorder
point of that pass takes the head again, which follows its refusal run and its round
robin (section 4.5.2).

A return write is held off in the cycle in which the rule table is looked up for a new
dispatch and is made in the next cycle without a lookup. Takes need idle slots and no slot
becomes idle during such a run, so a return write is held off at most four cycles in a
row. DISPATCHED counts each take, and event 0x40+k is made in the lookup cycle that
follows it. RETURNED, VERDICT_DROP and VERDICT_EXCEPTION count at the return write, at most
one per cycle, and event 0x44+k is made in the same cycle. Events 0x40+k and 0x44+k
therefore never meet in one cycle, and the pool drops neither of them.

The rule tables are set at power-on to {0, pass, 16, 0} in all entries and are kept
through a core reset. A rule-table write while a slot reads the same entry gives the slot either
the old or the new entry, never a mix.

4.5.1 Crossbar
^^^^^^^^^^^^^^

The crossbar has four sources, each offering one head. Source 0 is the descriptor queue
of the flow table (pass 0), and source r + 1 is the release of reorder point r
(pass r + 1). A head of pass p goes to the pool named by entry p of its pass-list, or on
the direct path to reorder point p when that entry is disabled or the head is a skip.

The input of pool k grants one of the sources whose head names pool k, in round-robin
order starting after the source granted last. It grants only while the ready of pool k
is high, and the grant is the transfer, so no grant is held from one cycle to the next.
The ready of a pool is a register that is loaded at every edge from the next count of its
input queue (the count, plus the grant, less the take) and set while that count is below
16. It is therefore high in exactly the cycles in which the queue holds fewer than 16
descriptors. It is gated by the core reset and by the pool's running flag, which is low
in the first cycle after a core reset and until the power-on sweep of the rule table has
ended. No combinational path runs from the slots or from the read side of the queue into
the crossbar, and every crossbar path towards a pool ends at the write port of its input
queue. Because the ready never depends on valid, the crossbar raises the valid of pool k
only together with it, and every cycle with valid high is a transfer (section 4.1).

A head bound for pool k waits while another source wins pool k and while the ready of
pool k is low. A head on the direct path to reorder point r waits while another candidate
wins that input and while the queue in front of the point is full, which follows cycles in
which ``arr_ready`` is low, the cycle of a pseudo-arrival for example. The descriptors
behind a waiting head wait with it, whatever pool they are bound for. A pool input queue
is full only when 16 descriptors wait for the pool besides those in its slots.

The input of reorder point r grants, in round-robin order, one of the pool return heads
of pass r and the direct path of source r, on the same rule, and writes the winner into a
queue of two descriptors that drives ``arr`` of the reorder point. The queue is a
``flop_fifo``, which the ECP5 build places in LUT RAM (section 1.2). Its ready depends only
on its count register, so no combinational path runs from a pool return head or from a
source into a reorder point. The queue passes one descriptor per cycle while ``arr_ready``
is high. A descriptor granted in one cycle reaches ``arr`` in the next at the earliest, so a
descriptor returned into an empty return FIFO reaches ``arr`` four cycles after its return
write at the earliest.

The table below gives the buffers between the sources and the reorder points.

=============================  =====  ===========  =====================================
Buffer                         Count  Descriptors  Cell
=============================  =====  ===========  =====================================
Pool input queue               4      16           ``cell_regfile_2p``, 16 x 128
Pool return FIFO, per pass     16     4            ``cell_regfile_2p``, 16 x 128 per pool
Pool return head, per pass     16     1            flops
Reorder-point input queue      4      2            ``flop_fifo``, LUT RAM
=============================  =====  ===========  =====================================

Every buffer is in the core domain. A core reset empties all of them, and their
descriptors are lost with the other packets in flight (section 2.3). A register-bus
reset leaves them alone, and so does the loss of a link, because releases toward a port
that is down are dropped at the reorder points (section 4.6).

4.5.2 Freedom from deadlock
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pools and reorder points cannot deadlock, whatever pools the pass-lists reuse, as
long as every engine answers. An engine that never answers is covered by the reorder
timeout of section 4.5.3, and with the timeout disabled its slot stays busy until the next
core reset. A
reorder point refuses an arrival only in a cycle in which a pseudo-arrival enters its
pipeline, in the cycle in which its release output reads back a lost descriptor, and
while its init sweep runs. Its arrivals never wait for its own release, because released
tags wait in a FIFO of 512 (section 4.6), and the egress never refuses a release.

A pseudo-arrival either releases a stored descriptor or, when its successor has not
arrived yet or its link is stale, does nothing and ends its chain. While the point
refuses arrivals only pseudo-arrivals enter its pipeline, so every chain of a refusal run
starts from one of the four operations that entered in the four cycles before it. Each of
these chains starts with a released tag that is no longer in the store. With c chains, at
most 512 - c stored descriptors can be released and c chains can end, which is 508 and 4
for four chains. After its init sweep a reorder point therefore refuses at most 512
cycles in a row for pseudo-arrivals, plus one cycle for each read-back in that time, and
its input queue then drains.

The round robin of its input takes every waiting return head of its pass within five
grants. So every return head is taken and every return FIFO drains, every slot that waits
for a full FIFO moves its descriptor out and frees, and every input queue drains into the
freed slots. A source waiting for a full input queue thus waits a bounded time, and the
round robin of the pool input grants it within four grants once the queue has room. The
waits form a chain from the sources through the pools to the reorder points and the
egress, and the chain has no cycle.

4.5.3 Reorder timeout
^^^^^^^^^^^^^^^^^^^^^

An engine that never answers would hold its slot and its packet for good. Every reorder
point after it would then wait for that packet's sequence number, so the flow would stop,
and with four such slots the pool would take nothing more. The reorder timeout bounds
the time that a slot waits for its engine. When it expires, the pool writes a forced
skip for the packet into its return buffer in place of the answer, aborts the slot and
logs the event. The forced skip reaches the reorder point of its pass like any answer,
so the packet keeps its place in the flow, its buffer is freed there and its tag returns
at the egress.

The limit is TIMEOUT_LIMIT of the pool, in clk_core cycles, and 0 disables the timeout.
Its power-on value is 4,353, the latest cycle after its take in which an answer of the
stand-in can be ready (service_cycles 4,095, jitter 255 and three cycles of overhead), so
that every hung engine is skipped and no answering one times out before software has
written a limit. A slot samples the limit L at its take, so a write of the register acts on
later takes only, and a take in the cycle of the write samples the old value. A slot takes its descriptor in cycle t and its answer
is ready in cycle t + 3 + H, where H is the hold time of section 4.5. The slot times out
when its answer is not ready in any cycle up to t + L. An answer that is ready in cycle
t + L therefore wins, and the slot times out exactly when H >= L - 2 or the engine hangs. No
answer times out when L >= Hmax + 3, where Hmax is the longest hold time of the rules in
use, and limits 1 and 2 time out every descriptor.
Only the engine's answer stops the timer. A slot whose answer is ready but waits for room
in the return FIFO of its pass never times out, because that wait is bounded by the
reorder points (section 4.5.2), and an answer that has reached the return buffer has
left its slot.

A timed-out slot competes for the return write port like a finished slot, with the same
round robin and the same rules: it needs room in the FIFO of its pass, is held off in a
lookup cycle, and is not taken before the cycle after its rule lookup has loaded it,
cycle t + 3. Its return write stores the forced skip, counts in TIMEOUTS and makes
event 0x48+k in place of 0x44+k. A slot whose engine hangs is idle from the next cycle.
An engine that only answers late keeps its slot until it answers, because the stand-in's
engine is still busy, and the slot is marked aborted. The late answer then takes the
return write port once more, is discarded without a write into the return buffer, counts
in LATE_ANSWERS and makes event 0x4C+k, and the slot is idle from the next cycle. A late
answer needs no room in the return FIFO. RETURNED, VERDICT_DROP and VERDICT_EXCEPTION count
only answers that are written.

The forced skip is a descriptor with verdict 2 (exception) and ``timeout`` (bit 125) set.
It carries the tag, flow, sequence number, handle, length, ingress and egress port,
``unordered``, ``pass_index`` and timestamp of the descriptor that the slot took, and
every other field is zero. At its reorder point it is handled as an exception verdict
(section 4.6.5): the buffer is freed there, EXCEPTIONS counts it, event 0x3C+r is made,
and the packet travels on as a skip with ``exception`` and ``timeout`` set through the
later reorder points to the egress, which retires it and returns its tag. It enters the
reorder point as an ordinary arrival of its pass, so the reorder pipeline has no path for
it that an exception answer does not take.

The pool keeps a dispatch record of each slot from its take, which holds the fields of the
forced skip (81 bits). In the stand-in the record is part of the slot's descriptor
register, because the stand-in's engine is a timer and does not change the descriptor
until it writes the verdict at its answer. An engine outside the sequencer keeps its own
copy, and the record then is a register of its own.

The sequencer must tell a late answer from a current one. A per-tag generation carried
in the spare descriptor bits, checked against a per-tag table where answers enter the
crossbar, was considered and rejected. Three bits wrap after seven further issues of the
tag. A tag can be issued again soon after its forced skip leaves the pool, when
few tags are free and the pass-list of its next packet is empty, while the stand-in can
answer up to 4,353 cycles after its take (service_cycles 4,095, jitter 255 and three
cycles of overhead). A round trip of a tag on the direct path (four reorder points, the
egress, the tag release and the issue) takes about 70 cycles, so about 60 reissues fit
into the life of a late answer and a three-bit generation can match again. The slot identifies the late answer instead. Answers are bound to the slot that
took the descriptor, the slot stays busy and aborted until the late answer has been
discarded, and no other descriptor can be taken by that slot in between. No count of
reissues can therefore let a late answer through, and no tag table or generation field is
needed. Bits 127:126 of the descriptor stay reserved.

A per-tag context written at issue, from which the timeout builds the skip, was also
considered. It needs 512 x 81 bits (three 512 x 36 block RAM tiles) written at every
descriptor issue, up to one write every 16.8 cycles at line rate, and a read port shared
by the four pools through an arbiter when their slots time out together. The dispatch
record of each slot holds the same fields for the only packets that can time out, 16
records in all, without a memory, a write at issue or an arbiter, and the forced skip is
ready in the cycle of the timeout.

Each timeout writes a record of two words into the exception log of its pool, a FIFO of
16 records. The record holds the slot, the pass, the tag, the sequence number, the flow and
the ingress timestamp of the packet, and a record number that counts the records written,
modulo 4. EXC_LOG_STATUS gives the number of records held. EXC_LOG_DATA0 and
EXC_LOG_DATA1 show the oldest record, with a valid bit that is clear while the log is
empty, and reads have no side effect. A write of the record number to EXC_LOG_POP removes
the oldest record when its number matches, so a write repeated after a lost response
removes nothing, because consecutive records differ in their numbers. A timeout that finds
the log full writes no record and counts in EXC_LOG_LOST, and its forced skip is returned
as usual. A removal acts first, so a timeout in the cycle of a removal from a full log is
logged. A core reset empties the log and clears the counters and the record number, and it
clears the slots' timers, records and aborted flags. A register-bus reset leaves them.

The outcomes where an answer, a timeout, a reset or a register access meet on a slot are
given in the Interface Specification, section 5.

A limit below Hmax + 3 turns slow answers into timeouts, and every such packet is lost.
Software therefore sets the limit to at least the largest
``service_cycles + jitter_mask`` of the pool's rules plus 3. A hung slot costs pool
capacity and holds the tags of its flow until the timeout, which section 9.8 derives.

4.6 Reorder points
~~~~~~~~~~~~~~~~~~

Reorder point r orders pass r. Its input ``arr`` takes one descriptor per cycle. Ready is
low only in a cycle in which a pseudo-arrival enters the pipeline, in the one cycle in
which the release output reads back the place of a lost descriptor (section 4.9.3), and
while the init sweep runs. An arrival whose sequence number equals the expected value of
its flow is released, and the release increments the expected value. Any other arrival is
stored by tag in a 512 x 144 descriptor store and marked present. After a release, the successor
found through the link (section 4.4) enters the same compare stage as a pseudo-arrival,
so all expected-value writes and stores pass one ordering point in order. A flow that
is poisoned at this point and a descriptor marked ``unordered`` are released without the
compare (section 4.9).

The expected value of a flow is read, compared, incremented and written back in a
pipeline. A bypass covers all writes still in flight between the read of an entry and
the moment its write becomes visible to a later read. Two arrivals of one flow can then
meet at any spacing, down to one cycle, without the second reading a stale expected
value. The depth of the bypass follows from the pipeline and is derived in section 4.6.2.

Released descriptors leave on ``rel`` in release order with ``pass_index`` advanced to
r + 1, and a stalled ``rel`` never blocks arrivals, because released tags wait in a FIFO
of 512. Every arrival is written to the descriptor store, also one that is released at
once, and the release output reads it back and corrects it before it acts. Every free of a
reorder point is therefore made there, after the ECC check, and never by the compare
stage. A drop verdict frees the buffer at this reorder point, and the packet goes on as a
skip. An exception or reserved verdict fails closed in the same way. The buffer is freed
here, the packet travels with ``skip`` and ``exception`` set through the later reorder
points and the egress, and its remaining passes are not run. A release toward an egress
port that is down (``port_up`` low) is dropped likewise, because a lost link must not
hold packets in flight. An arriving skip is ordered like any other descriptor and released as
a skip. The counter and the event of each outcome are given in section 4.6.5.

.. include:: reorder.rst

4.7 Egress
~~~~~~~~~~

The egress takes the releases of reorder point 3 and never refuses one. Its ready is
low only during the init sweep. For each descriptor it sends a tag release (tag, flow)
to the flow table through a FIFO of 512 entries. A skip is counted in SKIPS and traced as
0x52. A real packet is linked into the queue of its egress port through a link table
indexed by handle (4,096 entries), whose word holds the next handle and the length,
traced as 0x50+q and counted in QUEUED. A queue can therefore hold all buffers of both
devices.

For each port a transmit engine takes the head of its queue, requests the frame on
``pb_rd_req[q]``, streams the data into the TX FIFO as frame words and then frees the
buffer, counting SENT and tracing 0x54+q. Data marked ``pb_rd_error`` is sent with
``err`` on its last word, so the TX MAC drops the frame. READ_ERRORS counts it and the
buffer is freed. While ``port_up[q]`` is low, queued packets for port q are freed without
transmission, counted in PORT_DOWN_FREED and traced as 0x56+q. A port held by PAUSE fills
only its own queue, which holds only buffers of the device that feeds it.

A retiring engine moves its handle into the free register of the egress, and that
register is the egress's source at the buffer-free merge. The register takes a handle only
while it is empty, and when both engines retire in the same cycle the port not served last
goes first. The engine returns to idle, and SENT or PORT_DOWN_FREED and the retirement
event are counted, in the cycle of that move. The merge's grant only empties the register,
so a free from the egress is offered to the merge one cycle after its engine retires and
the egress passes at most one free every two cycles, against one every 16.8 cycles that
both ports need at minimum frames.

4.8 Buffer-free merge
~~~~~~~~~~~~~~~~~~~~~

Eight sources free buffers: the two ingress parsers, the flow table, the four reorder
points and the egress. Each holds its handle with a valid until it is granted, and
``sfc_free_merge`` passes one handle per cycle to the single free port of the boundary
(``pb_free``). The arbiter grants the lowest-numbered request above the last grant, or
else the lowest-numbered request, with the round-robin pick shared by the crossbar, the
flow table and the pools. A waiting source is therefore granted within eight grants.
Every source drives its valid from a register. The ingress parsers and the egress take
the grant only as the clear of that register, a reorder point also as the end of its send
state, and the flow table as the pop of its free queue, which enters its room rule for
frame records (section 4.3). No path therefore runs from a source's valid through the
arbiter into the engine or counter logic of a source.

The granted handle enters a queue of two entries that drives ``pb_free``. A grant needs
only a request and room in the queue, never ``pb_free_ready``, so no combinational path
runs from the packet buffer back into the sources. A handle reaches ``pb_free`` in the
cycle after its grant at the earliest, and the merge passes one free per cycle while
``pb_free_ready`` is high. Each frame frees one buffer, so at minimum frames the merge
carries 2.976 million frees a second, one every 16.8 core cycles. The order of frees from
different sources is free, and a core reset empties the queue.

4.9 Uncorrectable ECC errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow table, the expected-sequence tables and the descriptor stores carry SECDED check
bits. A single-bit error is corrected in the data used, counted in ECC_CORRECTED of the
unit and traced as 0x71. A double-bit error cannot be corrected, and the sequencer then
gives up the order of one flow, the contents of one descriptor or the configuration of
one flow entry. It never stops a reorder point or holds a packet. Every packet still
passes every reorder point and returns its tag at the egress, so no tag is lost or held
twice. No buffer is freed through a handle that may be wrong. A buffer whose handle is
lost stays allocated, is counted, and is recovered by the next core reset, which rebuilds
the free lists. A flow entry that is lost drops the frames of its flow as no-flow drops
until software writes it again.

A double-bit error is counted in ECC_DOUBLE of its unit and traced as 0x72, with the flow
for the flow table, the flow and tag of the operation for an expected table, and the tag
alone for a descriptor store. An error is counted only by a read whose word is used, so a
read whose word the bypass replaces counts nothing in the flow table and in the expected
tables. A descriptor read counts at most once in ECC_DOUBLE and once in ECC_CORRECTED,
whichever of its two words hold the errors. The outcomes are listed below, where d is the
ingress port of the packet.

+---------------------------+---------------------------------------+---------------------------+------------------+
| Double-bit error in       | Outcome                               | Counted in                | Cleared by       |
+===========================+=======================================+===========================+==================+
| Flow entry, read outside  | Entry zeroed with ``unordered`` set.  | FT ECC_DOUBLE, flow in    | core reset sweep |
| the reset sweep           | Frames are no-flow drops until        | ECC_DOUBLE_FLOW           |                  |
|                           | software writes the entry, and are    |                           |                  |
|                           | then issued unordered.                |                           |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+
| Flow entry, read by the   | Entry zeroed, ``unordered`` clear.    | FT ECC_DOUBLE, flow in    | nothing to clear |
| reset sweep               | Frames are no-flow drops until        | ECC_DOUBLE_FLOW           |                  |
|                           | software writes the entry, and are    |                           |                  |
|                           | then ordered from sequence 0.         |                           |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+
| Expected entry, value     | Flow poisoned at this point. Its      | RP ECC_DOUBLE, SEQ_LOST,  | core reset sweep |
| taken from the table      | later releases there skip the order   | and UNORDERED for each    |                  |
|                           | check.                                | release without the check |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+
| Expected entry, value     | None. The operation's write-back      | not counted, not traced   | write-back       |
| taken from the bypass     | replaces the word.                    |                           |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+
| Descriptor word 1 only    | Released as a skip. The buffer is     | RP ECC_DOUBLE, ECC_DROPS  | nothing to clear |
|                           | freed unless the descriptor was a     |                           |                  |
|                           | skip already.                         |                           |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+
| Descriptor word 0, with   | Released as a skip. No buffer is      | RP ECC_DOUBLE, ECC_DROPS, | core reset       |
| or without word 1         | freed.                                | and ECC_UNFREEDd unless   | (the buffer)     |
|                           |                                       | it was a skip already     |                  |
+---------------------------+---------------------------------------+---------------------------+------------------+

4.9.1 Flow entry
^^^^^^^^^^^^^^^^

An entry that reads with a double-bit error outside the reset sweep is
written back as zero with ``unordered`` (entry bit 44) set. The zero entry is invalid, so
the request that read it is handled as for an invalid entry (section 4.3): a frame record
becomes a no-flow drop, a tag release returns its tag, and a software write merges its
configuration into the zero entry. The reorder points still hold the expected values of
the packets of the flow that are in flight, and those packets are released there in order
as before. A software write keeps ``unordered``, which only the reset sweep clears. While
it is set, a frame of the valid entry is issued with descriptor bit 124 (``unordered``)
set and ``seq = next_seq`` as usual, and ``next_seq`` is incremented. Its issue broadcasts
``lnk_clr`` for its tag and no ``lnk_set``, and it leaves ``tail_tag`` and ``tail_valid``
unchanged.

Every reorder point releases an unordered descriptor once it reaches the compare stage,
without the compare, and counts the release in UNORDERED. The operation writes the
expected entry of the flow back as it found it, so it changes neither the expected value
nor the poison bit. The one exception is a double-bit error that the unordered operation
itself reads from the table, which poisons the flow (section 4.9.2) and counts in SEQ_LOST
as well. The write-back also takes an armed ECC_INJECT mask of the flow, as the write-back
of any other operation does. The flow's frames therefore leave in the order in which
they reach reorder point 3, and each of its packets counts once in UNORDERED of every
reorder point. FT_FLAGS[0] gives the bit of the entry read by the last read command, and
ECC_DOUBLE_FLOW names the entry of the last double-bit error, so software finds a lost
entry without reading all 4,096. Software that needs the order of the flow back requests a
core reset.

4.9.2 Expected-sequence entry
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An operation in S3 that takes its expected value from the table and
finds a double-bit error poisons its flow at that point. It is released whatever its
sequence number, and that release counts once in ECC_DOUBLE, SEQ_LOST and UNORDERED. Its
write-back stores the entry with ``poison`` set and good check bits, and with the value
bits as they were read, which mean nothing while ``poison`` is set. The bypass
(section 4.6.2) forwards the whole 17-bit word, ``poison`` included. An operation that
takes a poisoned word from the bypass is therefore handled exactly like one that reads it
from the table, and a later arrival of the flow is released at any spacing from the
poisoning operation, down to one cycle.

While a flow is poisoned at reorder point r, the expected value is neither compared nor
changed, and every operation writes the poisoned word back. An arrival of the flow is
released as it reaches the compare stage and is never stored. A pseudo-arrival is released
when the stored-state word of its tag has the present bit set, its stored flow equals the
flow of the packet just released and its stored sequence number equals the sequence
number of that packet plus one (section 4.6.3). Each of these releases counts in
UNORDERED. A packet stored before the error waits for its predecessor as before, because
the link of every ordered packet names its successor. The predecessor is released with or
without the compare, and its pseudo-arrival then releases the stored packet, so every
stored chain of the flow drains and none is left behind.

At reorder points 0 to 2 the flow is released in the order in which its packets reach the
compare stage, and the next reorder point orders it again, so only the counters show the
error. At reorder point 3 the flow leaves the egress in the order in which its packets
reach that point, until the next core reset, whose sweep clears every poison bit. Software
that needs the order of the flow back requests a core reset. A double-bit error in a word
that the bypass replaces is neither counted nor traced, and the write-back of the
operation that read it repairs the entry.

4.9.3 Descriptor store
^^^^^^^^^^^^^^^^^^^^^^

A stored descriptor has two 72-bit words, each with its own check
bits (section 3.2). Every store and every release writes the word of its tag in the
stored-state array in S4 with present (set by a store, clear on a release), flow, sequence
number, ``unordered``, ``skip`` and ``ingress_port``. The successor check of a
pseudo-arrival reads only this array, and only the release output reads the descriptor
store.

When the release output finds a double-bit error in either word of a released tag, it
reads the word of the tag back from the stored-state array and sends the packet on as a
skip with its flow, sequence number and ``unordered`` bit, its tag, ``pass_index`` r + 1
and every other field zero. The read takes the stored-state port in a cycle without a
pseudo-arrival, and ``arr_ready`` is low for that one cycle. The packet keeps its place at
the later reorder points, is retired as a skip at the egress, and returns its tag there.
ECC_DROPS counts it, and event 0x38+r carries the flow, tag and sequence number read back.
DROPS, EXCEPTIONS and PORT_DOWN_DROPS do not count it, and the verdict and the remaining
passes of the descriptor are not acted on.

When word 0 is intact, its handle and skip bit are trusted, and the buffer is freed at this
point unless the descriptor was already a skip. When word 0 has the error, nothing is
freed. If the stored ``skip`` bit is clear, the packet still owned its buffer, which then
stays allocated until the next core reset, and the release counts in ECC_UNFREED0 or
ECC_UNFREED1 after the stored ``ingress_port``. A skip owns no buffer and counts in
neither. With the traffic stopped, the free count of device d (FREE_COUNT0 or FREE_COUNT1
of the packet buffer) is therefore 2,048, less one while the ingress of port d holds a
buffer, less the sum of ECC_UNFREEDd over the four reorder points.

4.9.4 Error injection
^^^^^^^^^^^^^^^^^^^^^

FT_ECC_INJECT of the flow table and ECC_INJECT of each reorder point plant
errors through the register bus. The flipped bits are written with the next write of the
chosen memory that an operation makes, after the check bits are computed, and the next
read of the word from the memory finds them. The init sweeps never take a mask, and the
flow-table mask is taken only by a software write command. Every operation of a reorder
point writes its expected entry back, a store included, and every arrival is written to
the descriptor store, also one that is released at once. A read whose word the bypass
replaces neither counts nor keeps the error, in the flow table as in the expected tables.
The exact rules are given with each register in the Interface Specification.

---------------
5 Packet buffer
---------------

5.1 Handles and the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A handle has 12 bits. Bit 11 names the device, which is the ingress port, and bits
[10:0] name one of 2,048 buffers of 2 KB in that device. A buffer is one SDRAM row of 512
columns of 32 bits, in bank ``handle[1:0]`` and row ``handle[10:2]``, so consecutive
handles fall in different banks. Each device has its own free list of 2,048 handles in a
``cell_sram_2p`` on clk_core, rebuilt with each handle once at power-on and at
every core reset.

The sequencer sees the packet buffer through the signal groups below, all on clk_core.
Their latency may differ between the two cell views, and the sequencer must not depend on
it.

================  =================================================================  ====================================
Group             Signals                                                            Notes
================  =================================================================  ====================================
alloc[p]          pb_alloc_valid, pb_alloc_ready, pb_alloc_handle[11:0]              p is the ingress port and device
write[p]          pb_wr_valid, pb_wr_ready, pb_wr_handle[11:0], pb_wr_data[63:0],    consecutive words of one frame,
                  pb_wr_first, pb_wr_last, pb_wr_length[10:0]                        length on the last word
read request[q]   pb_rd_req_valid, pb_rd_req_ready, pb_rd_req_handle[11:0],          q is the egress port
                  pb_rd_req_length[10:0]
read data[q]      pb_rd_valid, pb_rd_ready, pb_rd_data[63:0], pb_rd_last,            error marks data lost by a clk_sys
                  pb_rd_error                                                        reset
free              pb_free_valid, pb_free_ready, pb_free_handle[11:0]                 one port merged from every source
status            pb_free_count0[11:0], pb_free_count1[11:0], pb_ready               pb_ready low while a free list is
                                                                                     rebuilt or a device initializes
================  =================================================================  ====================================

Every write and read-request port of the boundary enters a register queue of two
entries in ``pbuf_manager``, and the command order of section 5.2 takes its words and
requests from the head of that queue. ``pb_wr_ready[p]`` and ``pb_rd_req_ready[q]`` are
formed from flops only, which are the room flag of the queue (its count below two) and
the conditions under which the port is open, so they never depend on a valid or payload
of the same cycle. The conditions are listed below.

==================  ===================================================================
Ready               High when
==================  ===================================================================
pb_wr_ready[p]      the queue has room, device p is initialized, its free list is not
                    being rebuilt, ``sys_closing`` is low and the core is out of reset
pb_rd_req_ready[q]  the queue has room and ``pb_ready`` is high
==================  ===================================================================

A port therefore takes one word or request per cycle while the logic behind the queue
keeps up, and it takes at most two more after that logic stops. The queues are cleared
by a core reset. When a device drops out of service at a clk_sys reset, the write words
held for it belong to frames that the reset cuts, and they are dropped from the head of
the queue while the port is still closed, like the later words of those frames. Both
write queues are therefore empty when ``pb_ready`` rises. A read request held across the
reset is served after the release and answered with ``pb_rd_error``, because the epoch
stamp of its buffer is older than the device.

5.2 Command order
~~~~~~~~~~~~~~~~~

Each device serves its commands in the order in which they leave the boundary queues. A
write command leaves together with the last word of its frame, and no read of that device
leaves while its write queue holds a last word. The frame record, and with it the
descriptor, is issued only after the last word has entered the queue, so a read of a
buffer can never overtake the write of the same buffer, even when an empty pass-list
brings the descriptor to the egress a few tens of cycles after issue while the write
still waits behind long reads. Reads from both egress ports to one device are served in
the order in which they reach the heads of their queues, and the read data of port q
returns in the order of its requests.

Read data returns through a read-data FIFO of 512 words for each device and egress port,
and the controller pushes into it without looking at its room. A read therefore leaves
its queue only when its words fit. The words committed to the FIFO are those granted and
not yet taken by the egress, and a read is granted only while they and the words of the
request together come to at most 512. A read dropped at the epoch check gives its words
back in the cycle after its grant. The committed count takes each word taken by the
egress one cycle late, to keep ``pb_rd_ready`` off its adder, and in the cycle after a
take the limit is 513 words to allow for that word. A read is therefore granted in exactly
the cycle in which a count of every take at once would grant it, and the timing of
``pb_rd_req_ready`` and of the read data at the boundary is unchanged by the late count.

5.3 SDRAM controllers
~~~~~~~~~~~~~~~~~~~~~

Each device is driven by its own controller on clk_sys at 125 MHz. The device is an
assumed 8M x 32 SDR SDRAM of the 166 MHz grade, with four banks of 4,096 rows of 512
columns, CAS latency 3, and the assumed timing tRCD 18 ns, tRP 18 ns, tRAS 42 ns,
tRC 60 ns, tWR 12 ns, tRFC 60 ns and tMRD 2 clocks. The controller refreshes one row
every 7.8 us (8,192 rows in 64 ms, which covers devices of 4,096 and of 8,192 rows).
After reset it waits 100 us, precharges all banks, gives two auto-refresh commands,
loads the mode register and sets its read delay with the sweep of section 5.4. Address bit A12 is not used by the assumed device and is
carried for a 16M x 32 device of the same family. Only 512 of the 4,096 rows of each bank
are used.

Column commands run back to back within the open row. Each command, address, DQ output,
DQ output-enable and DQ input register sits in the I/O block on clk_sys. The SDRAM clock
is an inverted ODDRX1F of clk_sys, and read data is captured on the falling edge of
clk_sys behind a DELAYF that starts at 99 taps and is set by the sweep (sections 5.4
and 10.4). A reset of clk_sys initializes the device again, and a per-device epoch marks each buffer written before it, and its
later read returns ``pb_rd_error``.

The controller holds two commands, the current transfer and the upcoming one, and puts
at most one command on the bus in each cycle. A column command of the current transfer
comes first, then a precharge of a bank whose transfer has ended, then the activate of
the next row, then a refresh. Every row is closed after its transfer, and the upcoming
row is activated while the current transfer still moves data, which hides its tRCD.
Each decision is formed one cycle ahead from registered state: the column command is
armed from the slot that will be current, every timer also holds its done flag for the
next cycle, and the bank to close and the row to open are chosen a cycle early. Only
the write data is looked at in the cycle itself. The next write word is held in a
register of the controller, which the FIFO refills while the second half of the word
goes out, so a write runs at one beat per cycle. A write that finds no word leaves the
bus idle for that cycle. The spacing rules, in clk_sys cycles, are listed below.

=======================  ======  ===========================================================
Rule                     Cycles  From and to
=======================  ======  ===========================================================
tRCD                     3       activate to the first read or write of that row
tRAS                     6       activate to precharge of the same bank
tRC                      8       activate to activate of the same bank
tRP                      3       precharge to activate of the same bank, or to refresh
tWR                      2       last write to precharge of the same bank
tRRD                     2       activate to activate of any bank
tRFC                     8       refresh to the next activate or refresh
Read to write            5       read to write, one idle DQ cycle after the read data at CAS
                                 latency 3
Refresh interval         960     between refreshes falling due, at most seven owed
=======================  ======  ===========================================================

Each controller sets its ready flag at the 18,141st clk_sys edge after the edge that
releases ``rst_sys_n`` (145.1 us), 5,568 cycles after the mode register is loaded, whatever
the read-delay sweep finds. The count includes the cycle of the packet
buffer's own reset flop (section 2.2). Both
controllers share the clock and the reset, so the two flags rise together. ``pb_ready``
rises at the second clk_core edge after that clk_sys edge (an edge at the same instant is
not counted), and ``tx_ready`` rises with it, so a word that the egress offers in that
clk_core cycle is the first that a TX FIFO accepts.

5.4 Read-delay sweep
~~~~~~~~~~~~~~~~~~~~

Each DQ line of a device passes a DELAYF before its IDDRX1F, and the 32 lines of one
device share its LOADN, MOVE and DIRECTION, driven from flops of that device's controller.
The delay loads the 99 taps of the read budget (section 10.4) while the controller is in
reset and again at the start of every sweep. One delay per device is enough because the
32 traces of a device are matched to 0.10 ns (A) and share one clock, and the sweep then
measures the window that all 32 lines leave open together.

The sweep runs once in every initialization, after the mode register is loaded and
before the controller sets its ready flag, so ``pb_ready`` is low throughout and no
write, read or refresh of the front end can meet it. Its steps are the following:

1. LOADN is held low for three cycles, which sets the delay to 99 taps.
2. Bank 0, row 0, columns 0 to 3 are written with 0xA55A_C33C, 0x3CC3_A55A, 0x5AA5_3CC3
   and 0xC33C_5AA5, and the row is closed and refreshed.
3. The delay is stepped down to 0 taps.
4. At each tap from 0 to 127 the row is opened, the four columns are read back to back
   and closed again, and the tap passes if all four words return exactly. A refresh
   follows every eighth tap, because the controller's refresh timer runs only from ready.
   The delay is then stepped one tap up.
5. The widest run of passing taps is kept, the first one when two are equally wide, and
   the delay is stepped down to first + (last - first) / 2 of that run. With no passing
   tap, LOADN loads 99 taps again.

Neighbouring words differ in 16 bits, every line changes at least once, and no word is
the complement of the next, so a capture a cycle early or late fails as well as one taken
on an edge. The buffer in bank 0, row 0 is overwritten, which loses nothing, because a
reset of clk_sys has already made every stored buffer fail (section 5.3).

A step is one MOVE pulse of two cycles high and two low, with DIRECTION set at least two
cycles before the first pulse and held, so it does not matter on which edge of MOVE the
delay samples it. DIRECTION high steps down and low steps up. The last walk always takes
127 pulse slots and leaves out the pulses it does not need, so the sweep always takes the
same time and delays the ready flag by 5,565 cycles (44.5 us). The controller counts the
taps itself and does not read CFLAG.

READ_DELAY_CONTROL bit 0 (reset 1) enables the sweep. It crosses to clk_sys through a
two-flop synchronizer and is read when the sweep starts, so a change takes effect at the
next reset of clk_sys. With the sweep disabled the delay keeps 99 taps, and the ready
flag rises a few cycles after the mode register, an edge that no testbench checks. The
result of each device is held on clk_sys and read on clk_core through two-flop
synchronizers in READ_DELAY0 and READ_DELAY1 (tap set, sweep run, window found, passing
taps) and READ_WINDOW0 and READ_WINDOW1 (first and last tap of the run). The result
changes only before the device's ready flag rises, so it must be read while PB_STATUS
shows the device in service. The registers are listed in the Interface Specification,
section 4.3.

A window that reaches tap 127 may continue beyond it, and the delay is then set to the
middle of the part that the line can reach, which still leaves half of that part on
either side. The sweep is not repeated while the device is in service, so a drift of the
window after it, with temperature for example, is not followed. A device with no window
is put in service with 99 taps and READ_DELAY bit 9 clear, and its reads will then carry
wrong data.

---------------------
6 Admission and PAUSE
---------------------

Each RX FIFO holds 8 KB as 1,024 frame words. A frame is admitted only if the FIFO has
room for a maximum frame when its first word arrives. Otherwise it is dropped whole and
counted in RX_OVERFLOW_DROPS, so a frame is never dropped silently. A frame starts at the
SFD after any number of preamble bytes, none included. A frame in which another byte comes
before the SFD is ignored and not counted. The RX MAC marks ``err`` on the last word for a
bad FCS, for a frame shorter than 64 or longer than 1,518 bytes (1,522 with a VLAN tag),
and for RX_ER or an abort.

XOFF of port p is computed on clk_core. It is raised when the RX FIFO of port p holds
more than 4 KB, when fewer than 32 tags are free, or when fewer than 32 buffers of
device p are free. It is cleared when the FIFO holds less than 2 KB, at least 64 tags
are free and at least 64 buffers of device p are free. Because an egress port held by
PAUSE collects only buffers of the device that feeds it, only the receive port of that
device pauses its partner. A shortage of tags pauses both ports.

While XOFF is high the TX MAC sends a PAUSE frame (destination 01-80-C2-00-00-01, type
0x8808, opcode 1) with quanta 0xFFFF on the rising edge of XOFF, at link-up, at the end of
a TX reset and every half quanta period (16.8 ms at 1 Gb/s). When XOFF clears it sends
quanta 0. A received PAUSE frame is consumed, counted in RX_PAUSE_FRAMES and never
forwarded. A PAUSE frame has destination 01-80-C2-00-00-01, type 0x8808 and opcode 1.
Other frames, a PAUSE frame to the station address (which IEEE 802.3 Annex 31B also
allows) and MAC control frames with other opcodes included, are data frames. A received
PAUSE frame holds back data frames for the received quanta and never holds back the MAC's
PAUSE frames, and a partner that pauses us while still sending is paused in turn.
The TX FIFO stores two maximum frames and starts a frame only when its last word is in
the FIFO. A frame with ``err`` on its last word is dropped there. The headroom above the
XOFF level is derived in section 9.4.

---------------------
7 Link and clock loss
---------------------

Each MAC watches its receive clock with a toggle synchronizer and a clk_core timer, and
takes link status from the RGMII in-band status (RX_CTL and RXD[0] between frames).
``port_up[p]`` is high while link is up and the receive clock is alive. When the receive
clock stops, the RX domain is held in reset and ``rx_flush[p]`` is raised, and the domain
is released 1,024 rxc edges after the clock returns. Event 0x60+p is traced on loss and
0x62+p on link-up.

A frame cut by link loss, clock loss or an RX reset is aborted by the ingress and
counted. It has no sequence number, so no reorder point waits for it. A packet already in
flight whose egress port goes down reaches its next reorder-point release and is dropped
there as a skip (section 4.6), and packets already queued at the egress for that port are
freed without transmission (section 4.7). Each packet in flight therefore leaves through
the drop path and no reorder point waits for a packet that will never come. When link and
clock return, ``port_up`` rises and traffic resumes without a core reset. A PAUSE frame
is sent at link-up if XOFF is high.

------------------------------------
8 Register bus, USB bridge and trace
------------------------------------

The register bus carries 16-bit byte addresses and 32-bit data on rb_clk. The fabric
decodes ``addr[15:12]`` into eleven windows, passes windows 0x0 to 0x3 to the shell and
the others to the sequencer units, and answers an access to a target that does not
acknowledge within 16 bus cycles with the time-out value. Each sequencer unit reaches the
bus through ``rb_target``, which samples the bus in ``rb_phase`` cycles and turns each
access into one-core-cycle strobes.

The USB bridge runs the 245 synchronous FIFO protocol on usb_clk, parses register
commands, executes them on the bus strictly in order with one access outstanding, and
returns responses ahead of trace data. The framing is given in the Interface
Specification.

The trace capture merges the ``trace_event_t`` outputs of all units through small queues,
adds unit and timestamp, and stores at most one word per clk_core cycle in a 4,096 x 72
``cell_sram_2p``. An event that cannot be stored is counted in LOST_EVENTS. After arming,
the capture keeps PRE_DEPTH words before the word that fires it and POST_DEPTH words
after it. The words are read through registers or streamed to the USB bridge, which
fetches them while TRACE_CTRL.offload is set.

Two triggers, each a masked match on the 72-bit word with its own value and mask, are
instances of one module. TRIG_MODE combines them: trigger 1 alone, which is the reset
value and the behavior of the first release, trigger 2 alone, either, both on one word,
or trigger 1 and then trigger 2 on a later word. Both triggers compare each word in the
cycle before it is stored and register their matches, and the combination acts on the
two matches in the cycle in which the word is stored, so a word that matches both
triggers is seen by both in the same cycle. With either or both, such a word fires the
capture. In the sequence mode it sets the first step while that is clear, and it fires
the capture once the first step is set. TRACE_STATUS shows whether the first step has been seen and which triggers
matched the word that fired. The registers and the exact rules are given in the Interface
Specification, section 4.9.

-------------------
9 Rates and budgets
-------------------

9.1 Reorder-point cycles per packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A minimum frame occupies 84 byte times on the wire (64 bytes, 8 of preamble and 12 of
gap), which is 672 ns at 1 Gb/s. One port then carries 1.488 million frames a second and
both ports 2.976 million. Each packet visits each reorder point once, and each reorder
point therefore sees 2.976 million packets a second and has 50 / 2.976 = 16.8 core cycles per
packet. The requirements' figure of about 16 cycles is this budget rounded down.

A packet costs a reorder point one arrival and one release, and a release that wakes a
stored successor costs one more cycle of the compare stage. Each reorder point must
sustain at least one arrival and one release every 8 cycles, twice the minimum-frame
rate, so that it can drain the burst released when a late packet arrives. The flow table
serves two read-modify-writes per packet (issue and tag release), 5.95 million a second
of its 50 million pipeline slots.

9.2 Pool slot occupancy
~~~~~~~~~~~~~~~~~~~~~~~

With a four-pass list that names a different pool on each pass, each pool serves one
pass of all traffic, one packet every 16.8 cycles at minimum frames. Its four slots give
4 x 16.8 = 67.2 slot cycles per packet. The mean slot occupancy is ``service_cycles``,
plus the mean of ``lfsr & jitter_mask``, plus the fixed overhead of four cycles for taking
the descriptor, the rule lookup, the timer load and the return write (Interface
Specification, section 4.6). It must stay at or below 57 cycles, a slot utilization of
57 / 67.2 = 84.8 percent, so that a pool keeps the rest of its slot time to drain the
burst that a reorder point releases after a late packet. Each bit of the mask adds half
its weight to the mean jitter, so jitter_mask 0x0E gives (2 + 4 + 8) / 2 = 7. The
line-rate runs use service_cycles 46 with jitter_mask 0x0E, which gives 46 + 7 + 4 = 57
cycles, exactly the bound. The setting of service_cycles 44 with jitter_mask 0x0F gives
44 + 7.5 + 4 = 55.5 cycles (82.6 percent). A return write held off by a lookup or by
another slot (section 4.5) adds to these means, and the model below includes it.

Every crossbar source offers one head. A pool that could take a descriptor only into an
idle slot would leave a head waiting for a busy pool in front of every descriptor behind
it, including those bound for pools with idle slots. This head-of-line blocking saturates
the slots at about 79 percent, below the 84.8 percent of the line-rate setting, and the
RX FIFOs then fill until XOFF. The input queue of 16 descriptors in front of each pool
(section 4.5) removes it. A head bound for a pool waits only while another head wins that
pool or its queue is full. A slot takes the queue head in the first cycle in which it is
idle and the queue holds a descriptor, one slot per cycle, so a second idle slot takes the
next descriptor one cycle later.

The figures come from ``tools/pool_queue_model.py``, a cycle model of the flow-table issue
queue, the crossbar arbitration, the slots and return buffers of the four pools and the
four reorder points with their compare-stage and release timing. It runs the flows of the
line-rate cases (eight four-pass flows whose pass-lists rotate the pools, each frame on a
random flow of its port) with 64-byte frames on both ports at line rate, port 1 running
100 ppm slow, and the LFSR seeds of those cases. Depth 0 stands for a pool without an
input queue, with the highest pass first at its input. For each depth the model gives the
slot utilization at saturation, with both ports always backlogged, and at line rate the
share of the offered packets carried, the fill of the pool queues sampled every cycle,
the share of cycles in which a source holds a head that the crossbar does not take, and
the largest RX backlog. It leaves out skips, the direct path, software access and PAUSE,
and treats the egress as always ready. The command ``python3 tools/pool_queue_model.py``
gives the results below from 1,000,000 cycles after 50,000 of warm-up with seed 264.

=========  =====  ===========  =======  ====  ==========  =======  =======  ==========
Occupancy  Depth  Saturation   Carried  Mean  99.9th      Ingress  Release  RX backlog
(cycles)          utilization           fill  percentile  blocked  blocked  (frames)
=========  =====  ===========  =======  ====  ==========  =======  =======  ==========
55.5       0      78.8 %       95.0 %   \-    \-          90.2 %   71.7 %   1,229
55.5       2      86.5 %       100 %    0.49  2           10.0 %   6.3 %    2
55.5       4      90.3 %       100 %    0.53  4           0.73 %   0.43 %   1
55.5       8      94.3 %       100 %    0.54  5           0.15 %   0.10 %   1
55.5       16     97.2 %       100 %    0.54  5           0.15 %   0.10 %   1
57.0       0      78.9 %       92.8 %   \-    \-          90.5 %   72.4 %   1,917
57.0       2      86.7 %       100 %    0.57  2           14.0 %   9.0 %    3
57.0       4      90.4 %       100 %    0.62  4           1.12 %   0.68 %   1
57.0       8      94.3 %       100 %    0.63  6           0.14 %   0.10 %   1
57.0       16     97.1 %       100 %    0.63  6           0.14 %   0.10 %   1
=========  =====  ===========  =======  ====  ==========  =======  =======  ==========

The 57.0-cycle rows use the setting of the line-rate runs. Release blocked is the worst of the three reorder-point releases. Without a queue the
pools carry only 93 to 95 percent of the offered packets, the RX backlog grows for the
whole run and all 512 tags end up in use. With 16 entries at 57.0 cycles the largest fill
seen is 9, so the queue never fills, and a source waits only in the 0.14 percent of cycles
in which two heads meet at one pool. The saturation utilization of 97.1 percent leaves 12
points above the bound. Depths of 2 and 4 also carry the load but stall the ingress in up
to 14 and 1.1 percent of cycles, and a depth of 8 is filled at times. A queue of 16 entries
takes no more LUT RAM than a shorter one, because a distributed RAM primitive is 16 words
deep. With seed 1 the utilizations move by at most 0.7 points and the blocked shares by
at most 1.1 points.

The model checks that every issued descriptor is in exactly one place, that every reorder
point and the egress release each flow in sequence order, and that descriptors keep
leaving, and it exits with an error otherwise. Each of ``--fault drop-when-full`` (a
queue write while full is lost, run with ``--depth 2``) and ``--fault early-release``
(reorder point 3 releases on arrival) makes a check fail. The full-length runs of Verification, section 6.5, load
the RTL in the same way.

A pass-list that names one pool on more than one pass multiplies the load of that pool,
so the bound applies to each pool over every pass that names it. The mean occupancies of
those passes, each weighted by the share of packets whose list names the pool there, must
add up to at most 57 cycles. A pool named on k passes of every packet has 67.2 / k slot
cycles a pass at 64 bytes, and each pass may take 57 / k cycles, 28.5 for k = 2 and 14.25
for k = 4. A rule of a pool holds for every pass through it, so service_cycles 18 with
jitter_mask 0x0D gives 18 + 6.5 + 4 = 28.5 cycles a pass for k = 2, and
service_cycles 3 with jitter_mask 0x0E gives 3 + 7 + 4 = 14 cycles for k = 4.

A pool whose passes take more than that carries line rate only for larger frames. A pool
named on k passes of every packet, with mean occupancy S and slot utilization u, serves
one packet every k x S / (4 u) cycles. Frames of N bytes on both ports at line rate arrive
every (N + 20) / 5 core cycles, since each takes N + 20 byte times of 8 ns on the wire and
a core cycle is 20 ns, which is 16.8 cycles at 64 bytes. Line rate therefore needs
k x S / (4 u) <= (N + 20) / 5, and the smallest frame at line rate is
N = 5 k S / (4 u) - 20 bytes. The table below gives N at the utilization of the bound,
57 / 67.2 = 84.8 percent, and at full utilization, which no pool reaches. The load is
that of the pool at 64-byte frames.

=================================  =====  =========  =============  ==========  ============
Pass-lists                         k      S          N at 84.8 %    N at 100 %  Load at 64 B
                                          (cycles)   (bytes)        (bytes)
=================================  =====  =========  =============  ==========  ============
A different pool on every pass     1      57.0       64             any         84.8 %
0,1,0,1 and 1,0,1,0                2      28.5       64             any         84.8 %
0,1,0,1 and 1,0,1,0                2      57.0       148            123         170 %
One pool on every pass             4      14.0       64             any         83.3 %
One pool on every pass             4      57.0       316            265         339 %
=================================  =====  =========  =============  ==========  ============

The full-length runs of Verification, section 6.5, carry line rate on both ports for
every row of the table at the frame size of its 84.8 percent column. At 64 bytes they
run the lists 0,1,0,1 and 1,0,1,0 at 28.5 cycles a pass, the list 0,0,0,0 at 14 cycles,
and a mix in which port 0 names pool 0 on all four passes (28.5 cycles a pass) while
port 1 names pool 1 on two (57 cycles). With the 57-cycle setting on every pass, the lists 0,1,0,1 and
1,0,1,0 carry line rate at 148 bytes and 0,0,0,0 at 316 bytes. Pool reuse is therefore
bounded by the service setting of the stand-ins, not by the sequencer. A pool loaded past
its slot time is overloaded, so the RX FIFOs fill, the ports send PAUSE and no frame is
lost. The case ``ci_pool_reuse`` of Verification, section 4.1, shows this for the lists
0,1,0,1 and 1,0,1,0 at 64 bytes with service_cycles 46 and jitter_mask 0x0E (pools 0
and 1 at 170 percent).

The runs measure the mean occupancy of every pool. With the 57-cycle setting the means lie
between 56.40 and 58.04 cycles, because the jitter drawn in a finite run differs from its
mean and held-off return writes add to it. With pool 0 on every pass a lookup takes every
fourth cycle, and the mean is 14.38 cycles against the 14 that the rule sets.

9.3 SDRAM cycles per minimum frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each device holds the frames received on its port. At minimum frames on both ports it
writes one frame and reads one frame every 84 clk_sys cycles, whichever port sends them.
A 64-byte frame is stored as 60 bytes in eight 64-bit words, which is 16 beats of 32
bits. The worst case puts the write and the read in one bank on different rows, where
nothing overlaps. With the assumed device at 8 ns per cycle the cost is as follows.

+------------------------------------+------------------------------------------------------+--------+
| Step                               | Rule (assumed device)                                | Cycles |
+====================================+======================================================+========+
| Write: activate to first write     | tRCD 18 ns                                           | 3      |
+------------------------------------+------------------------------------------------------+--------+
| Write: 16 beats                    | one beat per cycle                                   | 16     |
+------------------------------------+------------------------------------------------------+--------+
| Write: recovery                    | tWR 12 ns                                            | 2      |
+------------------------------------+------------------------------------------------------+--------+
| Write: precharge                   | tRP 18 ns                                            | 3      |
+------------------------------------+------------------------------------------------------+--------+
| Read: activate to first read       | tRCD 18 ns                                           | 3      |
+------------------------------------+------------------------------------------------------+--------+
| Read: 16 beats                     | one beat per cycle                                   | 16     |
+------------------------------------+------------------------------------------------------+--------+
| Read: last data                    | CAS latency 3                                        | 3      |
+------------------------------------+------------------------------------------------------+--------+
| Read: precharge                    | tRP 18 ns                                            | 3      |
+------------------------------------+------------------------------------------------------+--------+
| Bus turnaround, read to write      | one idle cycle on DQ                                 | 1      |
+------------------------------------+------------------------------------------------------+--------+
| Refresh share                      | precharge and tRFC 60 ns (11 cycles) every 975       | 1      |
|                                    | cycles                                               |        |
+------------------------------------+------------------------------------------------------+--------+
| Total                              |                                                      | 51     |
+------------------------------------+------------------------------------------------------+--------+

The 51 cycles leave 33 of 84 (39 percent) spare. For a frame of N bytes the cost is
2B + 19 cycles with B = 2 x ceil((N - 4) / 8) beats, against N + 20 cycles of frame
time. The worst ratio is at 69 bytes, 55 of 89 cycles (62 percent), and at 1,518 bytes it
is 779 of 1,538 (51 percent). Interleaving banks, by activating the next row while the
current one transfers, hides tRCD and tRP and lowers these figures further.

9.4 RX FIFO headroom for PAUSE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

XOFF rises when the RX FIFO holds more than 4,096 bytes. A frame is admitted if the FIFO
has room for a maximum frame (1,520 bytes as 190 words) at its first word, so no frame is
lost as long as the last frame that the partner starts begins while the FIFO holds at
most 8,192 - 1,520 = 6,672 bytes. The partner can start a frame until its PAUSE timer
acts. The byte times that can pass from the XOFF decision to that moment are listed
below.

=====================================================================  ==========
Item                                                                   Byte times
=====================================================================  ==========
XOFF decision, pointer synchronizer and crossing into clk_sys          16
Maximum frame already being sent (1,518 + 8 preamble + 12 gap)         1,538
Our PAUSE frame (64 + 8 preamble)                                      72
Round trip through both PHYs and 100 m of cable (A)                    293
Partner reaction, 1,024 bit times                                      128
Total                                                                  2,047
=====================================================================  ==========

The round trip assumes 0.2 us of transmit and 0.4 us of receive latency in each PHY and
0.57 us of cable each way, 2.34 us in all. The FIFO stores at most 1,520 bytes for 1,538
byte times on the wire, so 2,047 byte times add at most 2,023 bytes. The last frame then
starts with the FIFO at 4,096 + 2,023 = 6,119 bytes or less, 553 bytes below the
admission limit, and the frame itself fits. XOFF raised by a shortage of tags or buffers
starts from a lower level and has more headroom.

9.5 Tags in flight
~~~~~~~~~~~~~~~~~~

A tag is held from descriptor issue to its release at the egress, and the tags in use
equal the packet rate times the mean holding time. At 2.976 million packets a second the
512 tags cover a mean holding time of 172 us, and XOFF rises at 480 tags in use, after
161 us. At the 57-cycle slot setting a pass costs about 1.1 us of service and a few
microseconds of queueing and reordering. Four passes then hold a tag for about 15 us, about
45 tags. A holding time of 100 us would use 298 tags. Longer service times (up to 4,350
cycles, 87 us a pass) exhaust the tags at minimum frames, and the ports then send PAUSE.

9.6 USB bandwidth
~~~~~~~~~~~~~~~~~

The 245 synchronous FIFO moves one byte per usb_clk cycle in one direction at a time,
60 MB/s at most. The bridge receives at that rate. It sends one byte every second cycle,
30 MB/s, because each strobe is registered at the pin and TXE# is seen only one cycle
after a byte is offered. A register write costs 7 command bytes and 3 response bytes,
and a read 3 and 7. With one access outstanding, a read takes about 0.61 us: 50 ns to
receive the command, about 120 ns for the toggle handshake into the bus, 160 ns for four
bus cycles in the fabric and target, 50 ns for the answer toggle and 233 ns to send the
response. A write takes about 0.55 us, with 117 ns to receive and 100 ns to answer.
Register traffic is therefore limited to about 1.6 million reads a second.

A full trace of 4,096 words is offloaded as 4,096 frames of 10 bytes, 40,960 bytes,
which takes 1.4 ms at 30 MB/s if the host keeps TXE# low. Read through registers it
takes one write of READ_INDEX and three reads a word, because the read of READ_DATA2
steps the index. That is 12,289 accesses, about 7.5 ms. A live
stream sustains about 3 million events a second. At line rate with minimum frames and
four passes the sequencer emits about 19 events per packet, 57 million a second, which
is more than the capture stores (one per cycle) and far more than the stream carries. A
capture at line rate therefore selects units through EVENT_ENABLE, and LOST_EVENTS counts
what was not stored.

9.7 Logic and block RAM
~~~~~~~~~~~~~~~~~~~~~~~

The requirements' estimates per unit are given below next to the block RAM (DP16KD) and LUT
RAM (TRELLIS_DPR16X4) cells of each unit in the netlist of run 10 of the full-size runs
(``runs/full_size``), whose synthesis inputs are those of commit 2aca615. The cells are
counted by their instance names, which the flattened netlist keeps for memories, and the
DP16KD counts equal the tile rule of section 1.2. LUTs and flip-flops of each unit are
given further below. Where the estimate and the netlist differ, the requirements' figure stands as the estimate and the
difference is recorded here.

+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Unit                   | Count | LUTs,      | EBR,     | DP16KD | DPR16X4 | Memories (DP16KD, or DPR16X4 marked DPR)         |
|                        |       | estimate   | estimate |        |         |                                                  |
+========================+=======+============+==========+========+=========+==================================================+
| RGMII MAC, FIFOs,      | 2     | 4,400      | 12       | 12     | 72      | per port: RX FIFO 1,024 x 72 (4), TX FIFO 512 x  |
| statistics             |       |            |          |        |         | 72 (2), an output stage of 3 x 72 on each (18    |
|                        |       |            |          |        |         | DPR)                                             |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Ingress parser and     | 2     | 3,600      | 4        | 0      | 0       | no memory                                        |
| descriptor builder     |       |            |          |        |         |                                                  |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Flow table and         | 1     | 3,000      | 16       | 19     | 33      | table 4,096 x 72 in 4K x 4 tiles (18), tag free  |
| sequence allocator     |       |            |          |        |         | list 512 x 9 (1), descriptor queue 4 x 128 (30   |
|                        |       |            |          |        |         | DPR), free queue 4 x 12 (3 DPR)                  |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Engine-pool stand-ins  | 4     | 12,000     | 24       | 4      | 316     | per pool: rule table 256 x 23 (1), input queue   |
|                        |       |            |          |        |         | 16 x 128 (32 DPR), return buffer 16 x 128 (32    |
|                        |       |            |          |        |         | DPR), exception log 16 x 59 (15 DPR)             |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Reorder points         | 4     | 18,000     | 48       | 52     | 12      | per point: store 512 x 144 (4), expected table   |
|                        |       |            |          |        |         | 4,096 x 24 (6), link array (1), stored state     |
|                        |       |            |          |        |         | (1), release FIFO 512 x 9 (1) with its output    |
|                        |       |            |          |        |         | stage (3 DPR)                                    |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Packet-buffer manager  | 1     | 5,500      | 20       | 20     | 176     | free lists 2 x 2,048 x 11 (4), buffer stamps 2 x |
| and SDRAM controllers  |       |            |          |        |         | 2,048 x 8 (2), write-data FIFOs 2 x 512 x 64     |
|                        |       |            |          |        |         | (4), command FIFOs (2), read-data FIFOs 4 x 512  |
|                        |       |            |          |        |         | x 64 (8), output stages of these FIFOs (108      |
|                        |       |            |          |        |         | DPR), free-list and read-order queues (16 DPR),  |
|                        |       |            |          |        |         | write and read-request boundary queues 4 x 2     |
|                        |       |            |          |        |         | (52 DPR)                                         |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Egress scheduler and   | 1     | 2,500      | 6        | 7      | 6       | next handle and length per handle, 4,096 x 23    |
| queues                 |       |            |          |        |         | (6), tag-release FIFO 512 x 21 (1) with its      |
|                        |       |            |          |        |         | output stage (6 DPR)                             |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| USB bridge, register   | 1     | 3,500      | 16       | 20     | 38      | trace 4,096 x 72 in 4K x 4 tiles (18),           |
| bus, trace             |       |            |          |        |         | trace-stream FIFO 512 x 72 (2) with its output   |
|                        |       |            |          |        |         | stage (18 DPR), offload stage of the trace       |
|                        |       |            |          |        |         | buffer 3 x 72 (18 DPR), USB byte queue (2 DPR)   |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Pool and reorder-point | 1     | 4,100 (1)  | 0        | 0      | 128     | reorder-point input queues 2 x 128 (32 DPR       |
| crossbar               |       |            |          |        |         | each), not in the requirements' table            |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Buffer-free merge      | 1     | not given  | 0        | 0      | 3       | queue 2 x 12 (3 DPR), not in the requirements'   |
|                        |       |            |          |        |         | table                                            |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+
| Total                  |       | 52,500     | 146      | 134    | 784     | device: 83,640 LUT4 and 208 EBR                  |
|                        |       | (56,600    |          |        |         |                                                  |
|                        |       | with the   |          |        |         |                                                  |
|                        |       | crossbar)  |          |        |         |                                                  |
+------------------------+-------+------------+----------+--------+---------+--------------------------------------------------+

(1) ``sfc_xbar`` synthesized alone with the script of the full-size runs
(``synth_ecp5 -nowidelut``) gives 4,122 LUT4, 192 CCU2C, 128 TRELLIS_DPR16X4 and 553
TRELLIS_FF. The 128-bit multiplexers of the four pool inputs (four sources each) and the
four reorder-point inputs (five candidates each) take three LUT4 a bit, about 3,100 of
them.

The netlist holds 134 DP16KD, 12 fewer than the requirements' 146 and 64 percent of the 208
of the device. The pools take 4 tiles against 24 estimated, because their input queues
and return buffers are LUT RAM. The reorder points take 4 tiles more than estimated, the
trace and USB bridge 4, the flow table 3 and the egress 1, while the ingress needs none of
its 4. With the crossbar the LUT estimate is about 56,600 of 83,640 (68 percent).

The LUT4, CCU2C, LUT RAM, flip-flops and block RAM of each unit instance are counted in the
netlist that is placed and routed. abc9 names the LUTs that it makes after nets, often after
a net of the neighbouring unit, so a flattened netlist does not tell which instance a LUT
belongs to. ``flow/synth.sh`` therefore keeps every instance of the unit modules as a
module of its own until the netlist is written, and flattens it then. ``opt -hier`` runs
before and after the coarse stage, so constants, unused outputs and tied signals cross the
kept boundaries as they would in a flattened synthesis. Every cell of a unit instance
carries the attribute ``sfc_unit`` and the scope of its instance (``hdlname``, or
``scopename`` for a private name), and each instance leaves a ``$scopeinfo`` cell that
names it. The cells of each instance at commit c66c480 are listed below. The row
``sfc_top`` holds the logic outside the instances, which is the top level of the
sequencer, the ingress registers, the global registers and the reset controller.

=================================  =================  ======  =====  =======  ======  ======
Instance                           Unit               LUT4    CCU2C  DPR16X4  FF      DP16KD
=================================  =================  ======  =====  =======  ======  ======
``g_mac[0].u_mac``                 RGMII MAC          1,588   312    36       2,342   6
``g_mac[1].u_mac``                 RGMII MAC          1,623   312    36       2,342   6
``u_core.g_ingress[0].u_ingress``  Ingress parser     345     20     0        489     0
``u_core.g_ingress[1].u_ingress``  Ingress parser     344     20     0        492     0
``u_core.u_flowtable``             Flow table         1,566   146    33       1,584   19
``u_core.g_pool[0].u_pool``        Engine pool        1,438   205    79       1,899   1
``u_core.g_pool[1].u_pool``        Engine pool        1,442   205    79       1,899   1
``u_core.g_pool[2].u_pool``        Engine pool        1,442   205    79       1,899   1
``u_core.g_pool[3].u_pool``        Engine pool        1,432   205    79       1,899   1
``u_core.g_reorder[0].u_reorder``  Reorder point      1,974   244    3        1,495   13
``u_core.g_reorder[1].u_reorder``  Reorder point      1,977   244    3        1,495   13
``u_core.g_reorder[2].u_reorder``  Reorder point      1,982   244    3        1,495   13
``u_core.g_reorder[3].u_reorder``  Reorder point      1,859   244    3        1,370   13
``u_pbuf``                         Packet buffer      3,049   566    176      3,022   20
``u_core.u_egress``                Egress             615     162    6        649     7
``u_usb``                          USB bridge         484     31     20       669     2
``u_core.u_regbus``                Register bus       274     16     0        128     0
``u_core.u_trace``                 Trace              2,432   117    18       2,420   18
``u_core.u_xbar``                  Crossbar           3,908   192    128      551     0
``u_core.u_free_merge``            Buffer-free merge  141     0      3        8       0
``sfc_top``                        Outside units      1,086   181    0        790     0
Total                                                 31,001  3,871  784      28,937  134
=================================  =================  ======  =====  =======  ======  ======

A kept boundary costs the logic that a flattened synthesis packs or merges across it, since
abc9 maps each instance alone and equal registers of two instances are not merged. The two
syntheses of the same RTL are compared below, with the packed counts of the committed
LPF.

===============  ======================  ======================  ==========
Cell             Flattened               Units kept              Difference
===============  ======================  ======================  ==========
LUT4             30,180                  31,001                  +2.7 %
CCU2C            3,865                   3,871                   +0.2 %
TRELLIS_DPR16X4  784                     784                     0
TRELLIS_FF       28,869                  28,937                  +0.2 %
DP16KD           134                     134                     0
TRELLIS_COMB     44,344                  45,183                  +1.9 %
===============  ======================  ======================  ==========

The pack step compares every count of every instance, and of ``sfc_top``, with
``flow/floors.tsv`` exactly. It also fails an instance missing from the netlist, an
instance without a floor, a cell whose ``sfc_unit`` mark and scope disagree and a netlist
without kept instances. Because constants and unused outputs cross the boundaries, an edit
of one unit can move the counts of the units around it, so every change of the RTL is
followed by ``make floors``. With the ``rx_valid`` of ingress parser 1 tied off under
SYNTHESIS, that parser keeps 5 of its 344 LUT4 and 1 of its 492 flip-flops.

The figures of record are those of the synthesis and placement reports of the release
runs of release 3.0 (commit 461d1c5), given below next to the requirements' totals. The
packed counts are those of placement on the committed seed 2, equal to those of run 18,
which has the same RTL.

==============  ===================  ==========================  =====================  ======
Resource        Estimate             Release 3.0, synthesis      Release 3.0, packed    Device
==============  ===================  ==========================  =====================  ======
LUTs            52,500               30,180 LUT4, 3,865 CCU2C    44,344 (TRELLIS_COMB)  83,640
LUT RAM         not given            784 (TRELLIS_DPR16X4)       784 (TRELLIS_RAMW)     10,455
Flip-flops      not given            28,869 (TRELLIS_FF)         28,664 (TRELLIS_FF)    83,640
Block RAM       146                  134 (DP16KD)                134 (DP16KD)           208
==============  ===================  ==========================  =====================  ======

The third release adds 497 TRELLIS_COMB and 35 flip-flops to run 10 (43,847 and 28,629)
with the receive-delay control, the cycle counter and the fixes of the review of release
2.0. How the difference divides among them was not measured.

The packed count of run 10, 43,847 TRELLIS_COMB (52 percent), includes 4,704 cells of LUT RAM,
because each TRELLIS_DPR16X4 takes four RAM cells and two write-port cells. The LUT RAM of
the pools (316 primitives, 1,896 cells) and of the reorder-point input queues (128
primitives, 768 cells) is the main part. Against release 1.0 (run 6: 39,817 TRELLIS_COMB
and 27,073 flip-flops) the second release adds about 4,000 cells and 1,550 flip-flops, of
which the reorder timeout and exception logs of the four pools take about 1,700 and 850
(the pool alone grows from 1,122 to 1,466 LUT4 and from 1,685 to 1,898 flip-flops), the
read-delay sweep of the SDRAM controllers about 670 LUT4 and 300 flip-flops, and the
boundary queues of the packet buffer 52 LUT RAM primitives. The design fits the device,
and it is neither padded nor cut to meet either estimate.

9.8 Timeout capacity
~~~~~~~~~~~~~~~~~~~~

A slot whose engine hangs is busy from its take in cycle t until its forced skip is
written, in cycle t + L + 1 at the earliest and never before t + 3, so it holds the slot
for max(L + 2, 4) cycles against the mean occupancy S of an answered descriptor (section
9.2). The figures below take L >= 2. With a share h of the packets of a pool hanging, the
mean occupancy is (1 - h) S + h (L + 2) cycles, and line rate needs it at or below the
57-cycle bound. The answered packets must therefore keep S <= (57 - h (L + 2)) / (1 - h).
A late answer holds its slot until the answer, H + 4 cycles, as if it had not timed out.
The limit must be at least the longest hold time of the rules in use plus 3 (section
4.5.3), so each hung packet costs L + 2 - S cycles more than an answered one.

For example, with L = 80 and one packet in 32 hanging, S <= (57 - 82 / 32) / (31 / 32) =
56.2 cycles, which service_cycles 45 with jitter_mask 0x0E meets (45 + 7 + 4 = 56). The
mean occupancy is then 56.8 cycles. The pool carries every packet, the timed-out ones as
skips, and the ports keep line rate, while each hung packet is lost and counted once in
TIMEOUTS of its pool and EXCEPTIONS of its reorder point. A share of one in 32 at minimum
frames makes 93,000 timeouts a second in each pool, 372,000 in the four. Each record costs
three register accesses, the reads of EXC_LOG_DATA0 and EXC_LOG_DATA1 and the write of its
number to EXC_LOG_POP, 1.78 us of bridge time (section 9.6), and no status read is needed
because EXC_LOG_DATA0[31] marks a record. Emptying the four logs would take 1,116,000
accesses and 0.66 s of bridge time every second. The host cannot keep that pace. A pop
numbers its record modulo 4, so the host keeps at most three records of a pool in flight
to know after a lost response which pops ran (Lab Kit, section 8). It then drains at most
12 records per USB round trip, 12,000 to 96,000 a second for round trips of 1 ms to 125
us. At this share of hung packets the logs therefore fill, and EXC_LOG_LOST counts the
rest, while TIMEOUTS of each pool stays exact. A run that does not read the logs fills
them the same way. This example rests on the arithmetic above, and the queue model of
section 9.2 has no hung slots. The full-length run ``full_rate_64_hang`` with this setting
is its check (Verification, sections 4.2 and 6.9).

A hung packet also holds the tags of the later packets of its flow. They pass their pools
and wait at the reorder point of the hung pass until the forced skip arrives, up to L
cycles later. A flow that carries one packet every d cycles therefore keeps about L / d
more tags in use during each hang. Normal traffic at the 57-cycle setting uses about 45
tags (section 9.5), and XOFF rises at 480, so a single flow at minimum frames (d = 16.8)
keeps line rate through a hang only with L below (480 - 45) x 16.8 = 7,300 cycles. The
power-on limit of 4,353 cycles holds about 260 tags in that case. A larger limit makes the
ports send PAUSE during each hang, and no frame is lost. With the eight flows of the
line-rate runs (d = 134.4) a hang at L = 0xFFFF would hold about 488 tags, which exhausts
them.

9.9 Checker budgets
~~~~~~~~~~~~~~~~~~~

The block RAM of every part of section 12 follows from the tile rule of section 1.2 and is
given below.

================================  =============================================================  ======
Part                              Memories                                                       DP16KD
================================  =============================================================  ======
Order check (12.3)                expected table 4,096 x 17 in five 4,096 x 4 tiles, exempt      6
                                  table 4,096 x 4 in one
Handle map (12.4)                 four copies of 1,024 x 4, one 1,024 x 18 tile each             4
Tag map (12.4)                    128 x 4 in LUT RAM, 8 TRELLIS_DPR16X4                          0
Counts, records, trace queue      flops                                                          0
FCS store (12.2.3)                two 2,048 x 36, four 2,048 x 9 tiles each                      8
RX FIFO word widened (12.2.1)     1,024 x 104 in six 1,024 x 18 tiles, was four, both ports      4
TX FIFO word widened (12.2.1)     512 x 105 in three 512 x 36 tiles, was two, both ports         2
Packet-buffer injection (12.7)    flops                                                          0
Total                                                                                            24
================================  =============================================================  ======

Release 3.0 uses 134 of the 208 DP16KD and leaves 74. The checkers bring the design to 158
(76 percent) and leave 50. The plan estimated 15 to 18 DP16KD for them, and the derived
figure is 6 to 9 above that. Without the widened FIFO words (6 DP16KD), which keep each
kept FCS in step with its frame, and the second copy of each handle-map array (2), which
gives the allocation and free streams each its own read port, the checkers would take 16,
within the estimate. The FCS store cannot be smaller, because 4,096 x 36 bits are exactly
eight tiles of 18,432 bits. A separate FIFO of kept FCS values beside each RX FIFO would
hold the FCS of at most 1,024 / 8 = 128 good frames in one 512 x 36 tile and would save one
DP16KD a port, but its own flush and pointer synchronizers would have to stay in step with
those of the RX FIFO, which the widened word gives by construction. A separate FIFO beside
each TX FIFO would take one tile as well, so there the widened word costs nothing more. The
specification keeps 24 DP16KD, which the device holds.

The logic is estimated below from the structure of section 12, to be replaced by the
figures of the first full-size netlist that holds it. A read of many registers costs
about two thirds of a LUT4 per readable bit in an AND-OR tree, a 48-bit counter 24 CCU2C,
a 32-bit saturating counter 43 LUT4 and 32 flip-flops, and an 8-input XOR three LUT4.

=========================================  =====  =====  =======  =====  =============================================
Part                                       LUT4   CCU2C  DPR16X4  FF     Arithmetic
=========================================  =====  =====  =======  =====  =============================================
Conservation counts                        0      552    0        1,120  23 counts of 48 bits, cleared through the
                                                                         flop reset input, and COUNT_HIGH
Register read of ``sfc_check``             1,070  0      0        32     about 1,600 readable bits: 23 x 32 of
                                                                         counts, 23 x 16 into COUNT_HIGH and about
                                                                         500 of status, records and the other
                                                                         registers
Order check                                90     8      0        90     16-bit compare and increment, two 17-bit
                                                                         parity trees, vote, 12-bit poison compare,
                                                                         pipeline
Tag map                                    50     5      8        30     word select over eight cells, bit merge,
                                                                         TAGS_HELD, clear counter
Handle map                                 120    14     0        130    eight 12-bit compares, bit merge, holding
                                                                         register, HANDLES_HELD, clear counter
Records and trace queue                    220    0      0        600    four records of about 110 bits with their
                                                                         time, a queue of four 45-bit events from
                                                                         nine sources
Flush counts                               30     12     0        70     two gray decoders and 11-bit differences,
                                                                         the rxc gray counts and their synchronizers
Observation ports                          0      0      0        101    flops in ``sfc_core`` (section 12.1)
FCS capture in ``mac_rx``                  0      0      0        64     32 bits a port
Hold registers, store write parity         26     0      0        64     two 32-bit registers, eight 8-input XORs
Store requests, read arbitration, parity   126    0      0        100    two request and two kept registers, read
check, kept registers                                                    select, eight parity checks
Side field of the TX FIFO words            66     0      0        0      33-bit select a port
Widened FIFO output stages                 0      0      34       0      32 and 33 added bits of the RX and TX
                                                                         output stages
``mac_tx`` compare and inverted FCS        68     0      0        156    word buffer, handle, kept FCS, 32-bit
                                                                         compare, FCS select
Mismatch handshakes                        10     0      0        40     two toggles and a 12-bit handle a port
PAYLOAD_CHECKS, PAYLOAD_MISMATCHES,        258    0      0        320    six 32-bit counters with the snapshot
PAYLOAD_STORE_ERRORS                                                     copies of four
MAC register read                          60     0      0        0      three registers a port
Injection                                  250    0      0        80     masks, state, XOR of both write queues and
                                                                         both store writes, register read
Total                                      2,444  591    42       2,997
=========================================  =====  =====  =======  =====  =============================================

A CCU2C and a TRELLIS_DPR16X4 pack into two and six TRELLIS_COMB (section 9.7), so the
checkers take about 2,444 + 2 x 591 + 6 x 42 = 3,878 TRELLIS_COMB, of which 2,810 are in
``sfc_check`` and the observation ports and 1,068 in the payload check and the injection.
The 44,344 TRELLIS_COMB of release 3.0 then become about 48,200 of 83,640 (58 percent),
within the 39,296 that the release leaves free but about twice the 2,000 LUTs that the plan
estimated. The flip-flops grow from 28,664 to about 31,660. The counters of ``sfc_check``
and their read path take about 2,200 of the cells. Kept in two 512 x 36 tiles and updated
from one small flop counter per event, drained one count a cycle, the counts would take
about 1,500 cells less and two DP16KD more.

The first netlist with ``sfc_check`` (``make pack`` on commit 174a6b7, without the payload
check and the injection) counts the cells below in the instance alone and in the whole
design against the floors before it.

==========================  =====  =====  =======  ======  ======  ============
Netlist                     LUT4   CCU2C  DPR16X4  FF      DP16KD  TRELLIS_COMB
==========================  =====  =====  =======  ======  ======  ============
``sfc_check``               3,075  752    8        2,648   10      4,627
Whole design, before        \-     \-     \-       28,732  134     45,183
Whole design, with it       \-     \-     \-       31,622  144     50,286
==========================  =====  =====  =======  ======  ======  ============

``sfc_check`` takes 4,627 TRELLIS_COMB against the estimate of about 2,810 for it and the
observation ports, 1.6 times as many. The whole design grows by 5,103 TRELLIS_COMB, which
includes the observation ports, the fourteenth trace source and the movement of
synthesis in untouched units, and stays at 60 percent of the device.

9.9.1 Checker rates
^^^^^^^^^^^^^^^^^^^

Reorder point 3 hands the egress at most one descriptor every five clk_core cycles,
10 million a second, because its output stage passes IDLE, READ, DECODE, DECIDE and SEND
for each (section 4.6.5). Both ports at 64-byte frames need 2.976 million a second, one
every 16.8 cycles, and every frame gives exactly one release of reorder point 3, as a
packet or as a skip. The order check reads its tables one cycle after a handshake and
writes the expected table three cycles later, so it takes one release every five cycles
with a cycle to spare and holds no queue (section 12.3).

The tag map takes at most one event a cycle, which is the rate of S3 of the flow table.
The handle map takes one free and two allocations in a cycle, and the ingress of a device
allocates at most once in two cycles (section 12.4). At 64-byte line rate each port
receives 1.488 million frames a second, one every 33.6 clk_core cycles. A half of the FCS
store is written once for each frame of its device and read once for each frame of its
device that is sent, so it takes one write and at most one read every 33.6 cycles on
average, 3 percent of each port, and 2.976 million writes and reads a second in all. The
two egress ports read one half in the same cycle only when their requests fall together,
and the second then waits one cycle (section 12.2.3).

The side channel of each TX FIFO has exactly its frame capacity. The FIFO holds 512 words
and a frame at least eight, so at most 64 frames and their 64 kept FCS values are in it,
each in its own eof word. A separate side FIFO would need at least those 64 entries and
would have to commit, drop and flush them in step with the frame words. The mismatch
handshake of each port carries at most one event every 84 clk_sys cycles against a round
trip of about 14 (section 12.2.4).

The life of a count is its range over its highest rate, as given below.

====================================  ==============  ===============  ===============
Rate                                  Per second      32 bits last     48 bits last
====================================  ==============  ===============  ===============
One port at 64-byte frames            1.488 million   48 minutes       6.0 years
Both ports (issue, releases)          2.976 million   24 minutes       3.0 years
Every clk_core cycle                  50 million      86 s             65 days
====================================  ==============  ===============  ===============

No count steps in every cycle. A count of RX frames can exceed the 64-byte rate only with
runt frames, at most one in seven rxc cycles, 17.9 million a second, for which 48 bits
last 182 days. The 48-bit counts of section 12.5 therefore never wrap in a run. The MAC
counters PAYLOAD_CHECKS and PAYLOAD_MISMATCHES saturate after 2^32 / 1.488 million =
2,886 s, 48 minutes at 64-byte line rate, like the other 32-bit port counters. A soak run
therefore takes its frame counts from the 48-bit counts and its mismatches from
PAYLOAD_VIOLATIONS0 and PAYLOAD_VIOLATIONS1 of ``sfc_check`` (section 12.6), of which any
value above 0 fails the run.


----------------------------
10 External interface timing
----------------------------

10.1 Assumed figures
~~~~~~~~~~~~~~~~~~~~

The figures marked (A) in this section are assumed datasheet or board figures. They must
be replaced by the figures of the parts fitted and of the board, and the budgets redone,
before the prototype meets real hardware. The PHYs are assumed to run in RGMII-ID mode
with the receive clock delayed inside the PHY and no transmit delay (RGMII-RXID
strapping), because the transmit clock is already delayed by clk_tx90. The SDRAM is the
assumed 8M x 32 SDR device of the 166 MHz grade at CAS latency 3 (section 5.3). The USB
bridge is an FT232H-style 245 synchronous FIFO at 60 MHz. The ECP5 figures are those of
speed grade 8.

The FPGA and board figures that several budgets share are given below. The delay step
is read as 25 ps, and section 10.5 infers about 46 ps from the USB input figures, so the
budgets that depend on it are given at both readings. A data-sheet figure given for a
delay setting (SCLK_CENTERED or SCLK_ZEROHOLD) is taken to hold at the tap count that the
setting programs, at either step. The software sets that delay to balance the clock path
to the input register (ECP5 and ECP5-5G High-Speed I/O Interface, External Interface
Description), and only its tap count is known here. The cell figures
are the lowest and highest of the Project Trellis timing database for speed grade 8
(cells IOLOGIC and PIO). That database leaves out the clock network and the board load,
so the clock skew and duty-cycle figures stand for the network, from the PLL to the I/O
cells, and a budget adds the load where it matters.

================================================  ================  =======
Figure                                            Value             Source
================================================  ================  =======
DELAYG and DELAYF delay step                      25 ps or 46 ps    (A)
Primary clock skew, I/O cells in one bank         0.15 ns           (A)
Primary clock skew, I/O cells in two banks        0.40 ns           (A)
Duty-cycle error of a PLL clock at the I/O cells  0.10 ns           (A)
Board flight of one trace, FPGA to a device       0.30 to 0.50 ns   (A)
Board skew between the traces of one interface    0.10 ns           (A)
Output register (OREG), clock to output           1.02 ns           Trellis
Tristate register (TSREG), clock to output        0.76 ns           Trellis
ODDRX1F, clock to output                          0.74 ns           Trellis
IDDRX1F, setup and hold of the data input         0.31 and 0.20 ns  Trellis
LVCMOS33 output buffer, data to pad               1.82 to 2.19 ns   Trellis
LVCMOS33 output buffer, enable to pad             2.11 to 2.54 ns   Trellis
LVCMOS33 input buffer, pad to data                0.92 to 0.97 ns   Trellis
================================================  ================  =======

A path between the I/O cells of two banks takes the skew between banks, because the
clock network delay to the two ends is not common to them. A path within one bank takes
the skew within a bank.

The same two figures bound the skew between any two loads of one primary clock in the
fabric, where nextpnr gives every load of a global net the same arrival. The Trellis
database of the device (``globals.json``) divides the die into four quadrants (columns 0
to 67 and 68 to 126, rows 0 to 46 and 47 to 95), each fed from the center by its own
spine and tap columns. Two loads in one quadrant share that feed, and are allowed the
skew within a bank (0.15 ns). Two loads in two quadrants share only the center and are
allowed the skew between banks (0.40 ns), even where they sit side by side at the
boundary. The hold check of the routed design (``tools/hold_check.py``) adds the
allowance of each register pair to the required time and reports the slack with and
without it. The split between the two figures is itself assumed, because the timing
database of the device (``interconnect.json``) holds no delay of the clock network, so
the check also reports the worst slack and the number of inputs below zero with 0.40 ns on
every input. Hold is therefore met on an assumed allowance.

nextpnr does not time the pads, so every budget in this section is kept by hand. The
RGMII, SDRAM and USB interfaces keep their registers in the I/O logic beside the pads,
where the path to the pin does not depend on placement. A DELAYG or DELAYF is always
given a tap count in USER_DEFINED mode. The primitive's DEL_VALUE defaults to 0, and nextpnr 0.11
then programs zero taps whatever mode is named, while a mode given without any value
would get the packer's own table (39 taps for SCLK_CENTERED, 59 for SCLK_ZEROHOLD).

The unit tests of the MAC and the USB bridge pack their pin cells on the real pins and
check every register and the programmed tap count of this section. The packet-buffer
test does the same for the SDRAM pins with ``tests/unit/pbuf/iopack_check.py``, which
reads the read budget of section 10.4 from this document, derives the centered tap count
from its items, and fails unless the table and the load value of every DQ delay of the
netlist carry that count, and unless every DQ delay is a DELAYF whose LOADN, MOVE and
DIRECTION are driven by logic. The same check takes the synthesized or the routed netlist
of the whole design.

10.2 RGMII receive
~~~~~~~~~~~~~~~~~~

The PHY launches data centered between the edges of RXC. Each RXC is on a PCLK ball and
drives its IDDRX1F cells through the primary clock network, and RXD and RX_CTL pass a
DELAYF whose delay D is the tap count of RX_DELAY of the port (Interface specification,
MAC window). The DELAYF is loaded with 39 taps at configuration and again by LOADN at
power-on. The MAC steps it from rb_clk, which runs while RXC is absent, one tap in six bus
cycles, so any move ends within 31 us. The PHY figure is the minimum TsetupT and TholdT
of RGMII v2.0 for a transmitter with integrated delay, 1.2 ns, as the KSZ9031RNX data
sheet lists them (section 7.1, RGMII Timing, Table 7-1). RXC and its data lines share one
bank, and the centered-receive figure includes the clock path from the PCLK ball, so no
skew of section 10.1 is added. The ECP5 centered-receive figure is given for the
SCLK_CENTERED setting, and it is taken at that setting's 39 taps (section 10.1), which are
0.98 ns at 25 ps and 1.79 ns at 46 ps. The budget below holds for both ports at 39 taps
and either step.

+--------------------------------------------------------+------------+-----------+
| Item                                                   | Setup (ns) | Hold (ns) |
+========================================================+============+===========+
| PHY data valid around each RXC edge, RGMII-ID (A)      | 1.20       | 1.20      |
+--------------------------------------------------------+------------+-----------+
| Board skew, RXD and RX_CTL to RXC (A)                  | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| ECP5 GDDRX1 receive, centered, PCLK clock input (A)    | -0.52      | -0.52     |
+--------------------------------------------------------+------------+-----------+
| Margin at 39 taps                                      | 0.58       | 0.58      |
+--------------------------------------------------------+------------+-----------+

The margin at 39 taps is 1.20 - 0.10 - 0.52 = 0.58 ns on each side, at either step. At
a step s, n taps move the data against the clock by (n - 39) s and leave
0.58 ns - (n - 39) s of setup margin and 0.58 ns + (n - 39) s of hold margin. Both are
positive while n lies within 0.58 ns / s of 39, so the budget window is 2 x 0.58 = 1.16 ns
wide at either step. At 25 ps it lies at 0.975 +/- 0.58 ns, 0.395 to 1.555 ns, and
580 / 25 = 23.2 gives taps 16 to 62. At 46 ps it lies at 1.794 +/- 0.58 ns, 1.214 to
2.374 ns, and 580 / 46 = 12.6 gives taps 27 to 51. The worst margin over both readings is
largest at 39 taps, where it is 0.58 ns on each side at both, so the reset value of
RX_DELAY is 39. The host judges the width of a swept window against the 1.16 ns of the
budget window (Lab Kit Specification, section 9.2).

Release 3.0 took the centered figure at a fixed 0.98 ns for both readings. Its window was
then 0.40 to 1.56 ns at either step, and the reset value of 27 taps balanced the hold
margin at 25 ps against the setup margin at 46 ps. Section 10.5, however, infers the
46 ps step by taking the zero-hold figure at the 59 taps of its setting, and one
data sheet cannot be read in two ways. The setting is programmed as a tap count, so both
sections now take a figure given for a setting at that tap count (section 10.1). At 46 ps
the 27 taps of release 3.0 then give 1.24 ns, 0.55 ns below the center of 1.79 ns, and
leave 0.58 - 0.55 = 0.03 ns of hold margin, so the reset value is the 39 taps of the
SCLK_CENTERED setting. The margins of both counts at both readings are given below.

=====  ======  =========  ================  ===============
Taps   Step    D (ns)     Setup margin      Hold margin
=====  ======  =========  ================  ===============
39     25 ps   0.98       0.58 ns           0.58 ns
39     46 ps   1.79       0.58 ns           0.58 ns
27     25 ps   0.68       0.88 ns           0.28 ns
27     46 ps   1.24       1.13 ns           0.03 ns
=====  ======  =========  ================  ===============

Once the step of the fitted part is known, the delay can be moved to the middle of the
window that a sweep of RX_DELAY finds. A move of the delay while a frame arrives can
corrupt that frame, so the delay is changed while the port is idle, or the frames of that
time are not counted.

The simulation models the eye at the IDDRX1F cells. The DELAYF model delays each line by
the taps times a step given at run time (``+delay_step_ps``, 25 ps by default), and the
IDDRX1F model takes a random bit at an edge whose data changed less than 0.31 ns before it
or less than 0.20 ns after it (section 10.1). The simulation has no pad or clock-network
delay, so the lag L of RXC after each data change in the PHY model stands for the PHY, the
board and the FPGA clock path together. The clock path is taken as 39 taps at the run's
step plus 0.055 ns, half the difference of the IDDRX1F setup and hold, so the eye of the
nominal corner centers at 39 taps at either step, as the budget does. Up to release 3.0
the path was a fixed 1.03 ns, which centered the eye at 0.975 ns at both steps and hid
the difference between the two readings of the centered figure. The PHY holds its data
at least 1.2 ns on either side of an RXC edge, so a change falls 1.2 to 2.8 ns before
the next edge of the 4 ns half period, and the board skew widens that to 1.1 to 2.9 ns.
The three corners of the simulated board are given below.

==========  ==================================  ============  ============
Corner      Data change before RXC, PHY pins    L at 25 ps    L at 46 ps
==========  ==================================  ============  ============
Late data   1.1 ns                              2.13 ns       2.95 ns
Nominal     2.0 ns                              3.03 ns       3.85 ns
Early data  2.9 ns                              3.93 ns       4.75 ns
==========  ==================================  ============  ============

A frame is received whole when L - 3.80 ns <= D <= L - 0.31 ns, because every change
then reaches the register outside the setup and hold window of its edges. When
L + 0.20 ns <= D <= L + 3.69 ns every edge takes the data of the half period before, so
each byte is made of the high nibble of one byte and the low nibble of the next. The
preamble still reads 0x55, but the SFD does not appear, so no frame starts and neither
good nor errored frames are counted. When D <= L - 4.31 ns every edge takes the data of
the half period after, which starts no frame either. That happens only where L exceeds
the half period, at the early corner at 46 ps. At the taps between those ranges a change
meets the setup and hold window, and frames are lost or fail their FCS. Just above the
received taps most taps count FCS errors or aborts, but a tap can also count nothing in a
sweep of 8 frames, and just below them most taps count nothing at all. The taps of each range are given below. A sweep that sends a few frames at
each tap and counts them finds exactly the received taps in simulation.

==========  ======  ====================  ==========================
Corner      Step    Frames received       Nibble-shifted, no frame
==========  ======  ====================  ==========================
Late data   25 ps   0 to 72               94 to 127
Late data   46 ps   0 to 57               69 to 127
Nominal     25 ps   0 to 108              none
Nominal     46 ps   2 to 76               89 to 127
Early data  25 ps   6 to 127              none
Early data  46 ps   21 to 96              0 to 9, 108 to 127
==========  ======  ====================  ==========================

Every row receives frames at the reset value of 39 taps, 18 taps or more from either
edge of its received range. The simulated windows are wider than the budget window
because the models carry no jitter, duty-cycle error or clock uncertainty, which the
centered-receive figure includes. They show where the windows lie and that a sweep finds
them, not the margin of the hardware.

The MAC unit testbench runs in the model view at 25 ps and in the wrapper view at 46 ps,
both at the nominal corner. Four further runs step RX_DELAY over every tap at the late and
early corners, at each step, and must find the table above and receive frames at the
reset value. A fifth run holds 80 taps at the late corner and 46 ps, in the
nibble-shifted range, and must fail on its frames. The same testbench packs the pin cells
and checks that every RX line has a DELAYF loaded with 39 taps whose LOADN, MOVE and
DIRECTION are driven by logic. The top-level testbench runs at the nominal corner and at
25 ps. It leaves the SDRAM data lines undelayed, because its SDRAM model already includes
the read delay at the load value of section 10.4.

10.3 RGMII transmit
~~~~~~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F cells on clk_sys, and TXC through an ODDRX1F on
clk_tx90, which lags clk_sys by 2 ns. The PHY therefore sees the clock centered in the
data. Every half of the DDR word lies between a rising and a falling edge, so the
duty-cycle error of section 10.1 comes off both sides. The budget for both ports is given
below. If the routed skew of the two clock nets is larger than assumed, the phase of
clk_tx90 can be moved in 0.25 ns steps (FPHASE).

+--------------------------------------------------------+------------+-----------+
| Item                                                   | Setup (ns) | Hold (ns) |
+========================================================+============+===========+
| TXC edge after the data change (90 degrees), and       | 2.00       | 2.00      |
| before the next change                                 |            |           |
+--------------------------------------------------------+------------+-----------+
| ECP5 ODDRX1F output skew, data to TXC (A)              | -0.30      | -0.30     |
+--------------------------------------------------------+------------+-----------+
| Skew of the clk_sys and clk_tx90 nets at the I/O (A)   | -0.20      | -0.20     |
+--------------------------------------------------------+------------+-----------+
| Duty-cycle error of clk_sys and clk_tx90 (A)           | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| Board skew, TXD and TX_CTL to TXC (A)                  | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| PHY receive setup and hold without internal delay (A)  | -1.00      | -1.00     |
+--------------------------------------------------------+------------+-----------+
| Margin                                                 | 0.30       | 0.30      |
+--------------------------------------------------------+------------+-----------+

10.4 SDRAM
~~~~~~~~~~

Command, address and write data leave output registers on the rising edge of clk_sys.
The SDRAM clock leaves an ODDRX1F that drives it low in the first half of every clk_sys
cycle and high in the second, so its rising edge comes with the falling edge of clk_sys,
half a cycle after the outputs change. Read data is captured on the falling edge of
clk_sys by an IDDRX1F behind a DELAYF, which the sweep of section 5.4 sets at every
initialization.

SDRAM A has its clock, command and address in bank 0 and its DQ and DQM in bank 1.
SDRAM B has its clock, command, bank address, DQ and DQM in bank 3 and its address in
bank 2 (section 11.1). The budget of the outputs that are not in the bank of their clock
(DQ and DQM of SDRAM A, the address of SDRAM B) is given below.

+--------------------------------------------------------+------------+-----------+
| Item                                                   | Setup (ns) | Hold (ns) |
+========================================================+============+===========+
| SDRAM clock edge after the output change (inverted     | 4.00       | 4.00      |
| clock), and before the next change                     |            |           |
+--------------------------------------------------------+------------+-----------+
| Duty-cycle error of clk_sys (A)                        | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| Output register 1.02 ns against ODDRX1F 0.74 ns        | -0.28      | 0.28      |
+--------------------------------------------------------+------------+-----------+
| ECP5 output buffer skew between two pins (A)           | -0.30      | -0.30     |
+--------------------------------------------------------+------------+-----------+
| Primary clock skew, I/O cells in two banks (A)         | -0.40      | -0.40     |
+--------------------------------------------------------+------------+-----------+
| Board skew, signal to clock (A)                        | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| SDRAM input setup 1.5 ns and hold 0.8 ns (A)           | -1.50      | -0.80     |
+--------------------------------------------------------+------------+-----------+
| Margin                                                 | 1.32       | 2.58      |
+--------------------------------------------------------+------------+-----------+

The outputs in the bank of their clock take the skew within a bank instead and keep
1.57 ns of setup and 2.83 ns of hold margin. The first beat of a write turns the
data lines on through the tristate register and the buffer enable, at most 0.76 + 2.54 =
3.30 ns after the clock against 1.02 + 2.19 = 3.21 ns for the output register, which
leaves 1.23 ns of setup margin on the DQ lines of SDRAM A.

Read data is launched by the SDRAM clock and returns to the IDDRX1F cells. The budget
below is measured from the falling edge of clk_sys at the ODDRX1F that raises the SDRAM
clock. The beat launched by that SDRAM clock edge is captured by the falling edge two
cycles later, and the next beat is launched one cycle after it. In the setup column the
items delay the latest arrival of the beat, and in the hold column they delay the
earliest change to the next beat. The figures are those of SDRAM A, whose clock and DQ
lie in two banks. The lower figure from the register to the clock ball is that of the
Trellis database (0.74 + 1.82 ns), which has no load, and the upper one allows for the
board load.

.. sdram-read-budget

+--------------------------------------------------------+------------+-----------+
| Item                                                   | Setup (ns) | Hold (ns) |
+========================================================+============+===========+
| Capture edge 16 ns after the launching edge, and 8 ns  | 16.00      | -8.00     |
| after the next one                                     |            |           |
+--------------------------------------------------------+------------+-----------+
| Register to the SDRAM clock ball, 2.56 ns (Trellis) to | -4.50      | 2.56      |
| 4.50 ns (A)                                            |            |           |
+--------------------------------------------------------+------------+-----------+
| Board flight, clock out (A)                            | -0.50      | 0.30      |
+--------------------------------------------------------+------------+-----------+
| SDRAM access time tAC and output hold tOH at CAS       | -5.40      | 2.50      |
| latency 3 (A)                                          |            |           |
+--------------------------------------------------------+------------+-----------+
| Board flight, data in (A)                              | -0.50      | 0.30      |
+--------------------------------------------------------+------------+-----------+
| Ball to the IDDRX1F data input at zero taps (A)        | -1.60      | 0.80      |
+--------------------------------------------------------+------------+-----------+
| IDDRX1F setup and hold                                 | -0.31      | -0.20     |
+--------------------------------------------------------+------------+-----------+
| Primary clock skew, I/O cells in two banks (A)         | -0.40      | -0.40     |
+--------------------------------------------------------+------------+-----------+
| DELAYF load value, 99 taps of 25 ps (A)                | -2.48      | 2.48      |
+--------------------------------------------------------+------------+-----------+
| Margin                                                 | 0.31       | 0.34      |
+--------------------------------------------------------+------------+-----------+

The delay D is chosen to center the capture edge. Without it the items leave
2.79 ns - D of setup margin and D - 2.14 ns of hold margin, which are equal at
D = 2.465 ns, and the nearest tap count is 99 (READ_DELAY_TAPS of ``pbuf_top`` and
``sdram_io``). That count is the load value of the DELAYF and the delay of a device whose
sweep is disabled or finds no window. SDRAM B has its clock and DQ in bank 3 and takes the skew within a bank,
so with the same delay it keeps 0.56 ns of setup and 0.59 ns of hold margin. The
controller counts the CAS latency and the I/O stages in whole cycles from the read
command to this edge.

The budget window is 0.65 ns wide and rests on assumed figures, and the 99 taps hold it
only for a step between 22 and 28 ps. At the step of about 46 ps that section 10.5
considers, 99 taps would leave -1.76 ns of setup margin. The sweep of section 5.4
therefore measures the window of the fitted part and sets the delay to its middle. On
the figures of the table the passing taps are 86 to 111 at 25 ps and 47 to 60 at 46 ps,
and the sweep sets 98 and 53 taps, which leave 0.34 and 0.31 ns, or 0.35 and 0.30 ns, of
setup and hold margin. The tap step itself then drops out of the budget, and only the
width of the window and one tap of quantization remain. The sweep sees the window at the
time of the initialization, so drift while the device is in service must fit within the
margin left on each side.

The -6A grade in the Micron data sheet 256Mb: x4, x8, x16 SDRAM (Electrical
Specifications, AC Operating Conditions, Table 12) gives the same access time of 5.4 ns,
input setup of 1.5 ns and hold of 0.8 ns, and an output hold of 3.0 ns into its test load
or 1.8 ns unloaded. The assumed 2.5 ns lies between the two. The window of SDRAM A closes
at an output hold of 1.85 ns, so at 1.8 ns no tap count meets both setup and hold, and
the sweep reports no window, while SDRAM B keeps about 0.22 ns on either side at 113 taps
of 25 ps. A part that holds its output for less than 1.85 ns needs a capture clock fed
back from the SDRAM end of the clock trace over a trace matched to the data lines. That
takes the clock output and the flights out of the window, but it needs a spare PCLK ball
and a pinout change.

The unit testbench of the packet buffer delays the read data in the pin cell by the
programmed taps, at 25 ps each in the model view and 46 ps each in the wrapper view, and
it checks the IDDRX1F setup and hold of section 10.1 at every falling edge of clk_sys. A
capture that violates them returns a random bit, and once the controller is ready the
violation stops the test. Its two corners take 2.56 and 4.50 ns from the register to the
clock ball, 0.40 ns of flight each way and no clock skew. The passing taps then follow
from the corner and the step, and the sweep must find them to within one tap and set the
middle, as the table below gives for the four runs.

==============  ========  ==================  =========
Corner          Step      Passing taps        Delay set
==============  ========  ==================  =========
Early           25 ps     62 to 127           94
Early           46 ps     34 to 127           80
Late            25 ps     0 to 127            63
Late            46 ps     0 to 73             36
==============  ========  ==================  =========

A fifth run keeps 99 taps at the late corner and 46 ps, with the sweep disabled, and
must fail. It does, because every read is captured a cycle late. The netlist check of
section 10.1 holds the load value to the count of the budget table.

10.5 USB FIFO
~~~~~~~~~~~~~

The bridge drives ``usb_clk`` to a PCLK ball, and the FPGA launches and captures on its
rising edge through the primary clock network. Every USB pin shares bank 2 with
``usb_clk``, and the pin-clock figures below include the clock network. Every USB
register sits in the I/O logic beside its pad (``usb_io``). RD#, WR#, OE# and each data
line have an output register, each data line has its own tristate register, and each data
line, RXF# and TXE# has an input register behind a DELAYG of 127 taps. The FT232H-style
FIFO (A) drives RXF#, TXE# and data 1.0 to 7.15 ns after the rising edge and needs its
inputs 8.0 ns before the next edge with zero hold. The FT232H times its inputs against
its own CLKOUT, so an output path includes the flight of ``usb_clk`` to the FPGA and the
flight of the output back (section 10.1), while an input path sees only the skew between
its trace and the clock's. The budget is given below.

+--------------------------------------------------------+------------+-----------+
| Item                                                   | Setup (ns) | Hold (ns) |
+========================================================+============+===========+
| Outputs (RD#, WR#, OE#, D): clock period               | 16.67      |           |
+--------------------------------------------------------+------------+-----------+
| Outputs: board flight of usb_clk to the FPGA (A)       | -0.50      | 0.30      |
+--------------------------------------------------------+------------+-----------+
| Outputs: ECP5 clock to output, PCLK pin clock, IOB     | -5.50      | 1.00      |
| output register (A)                                    |            |           |
+--------------------------------------------------------+------------+-----------+
| Outputs: bus enable through the IOB tristate register, | -0.09      |           |
| later than the output register                         |            |           |
+--------------------------------------------------------+------------+-----------+
| Outputs: board flight to the FT232H (A)                | -0.50      | 0.30      |
+--------------------------------------------------------+------------+-----------+
| Outputs: FT232H input setup 8.0 ns and hold 0 ns (A)   | -8.00      | 0.00      |
+--------------------------------------------------------+------------+-----------+
| Outputs: margin                                        | 2.08       | 1.60      |
+--------------------------------------------------------+------------+-----------+
| Inputs (RXF#, TXE#, D): clock period less FT232H       | 9.52       |           |
| output delay 7.15 ns max (A)                           |            |           |
+--------------------------------------------------------+------------+-----------+
| Inputs: FT232H output delay 1.0 ns min (A)             |            | 1.00      |
+--------------------------------------------------------+------------+-----------+
| Inputs: board skew (A)                                 | -0.10      | -0.10     |
+--------------------------------------------------------+------------+-----------+
| Inputs: ECP5 IOB input register, PCLK pin clock,       | 0.00       | -2.70     |
| setup 0 ns and hold 2.7 ns (A)                         |            |           |
+--------------------------------------------------------+------------+-----------+
| Inputs: DELAYG, 127 taps of 25 ps (A)                  | -3.18      | 3.18      |
+--------------------------------------------------------+------------+-----------+
| Inputs: margin                                         | 6.24       | 1.38      |
+--------------------------------------------------------+------------+-----------+

The first byte of a write turns the data lines on at the edge where WR# falls, so the
tristate path sets the output margin. In the Trellis figures of section 10.1 it is
0.09 ns slower than the output path (0.76 + 2.54 ns against 1.02 + 2.19 ns), which
leaves 2.08 ns, and 2.17 ns for the strobes. OE# is asserted one cycle before RD#, so the data bus turns around without
contention. The strobe and tristate registers are preset registers, so the strobes are
high and the bus is released from configuration on.

Hold is the short side of the inputs, so the longest delay is used. The zero-hold setting
(59 taps) would give only 1.48 ns at the assumed step and leave -0.32 ns. The data-sheet
zero-hold figures (1.5 ns setup, 0 ns hold with the delay) hold at the 59 taps of that
setting (section 10.1), as the centered figure of section 10.2 holds at its 39 taps. Those
59 taps must then cover the assumed register hold of 2.7 ns, which puts the step near
2.7 ns / 59 = 45.8 ps, about 46 ps. At that step 127 taps leave 3.61 ns of setup and
4.01 ns of hold margin, so the choice holds for either reading.

10.6 MDIO
~~~~~~~~~

MDC is a registered output at 2.5 MHz, rb_clk divided by 10. The MAC changes MDIO with
the falling edge of MDC. It reads MDIO through a two-flop synchronizer that steps with
rb_enable and takes each read bit one bus cycle after the rising edge of MDC, so in both
cell views the pin is sampled one bus cycle (40 ns) before that edge. The budget below
uses the management-interface timing of IEEE 802.3 clause 22 as the assumed PHY figures.

+------------------------------------------------------------------------+------------+
| Item                                                                   | Value (ns) |
+========================================================================+============+
| MDC period, rb_clk divided by 10                                       | 400        |
+------------------------------------------------------------------------+------------+
| Write: MDIO changes with the falling MDC, setup before the rising MDC  | 200        |
+------------------------------------------------------------------------+------------+
| Write: margin over a PHY setup of 10 ns (A)                            | 190        |
+------------------------------------------------------------------------+------------+
| Write: hold after the rising MDC until the next change                 | 200        |
+------------------------------------------------------------------------+------------+
| Write: margin over a PHY hold of 10 ns (A)                             | 190        |
+------------------------------------------------------------------------+------------+
| Read: PHY output delay after the rising MDC, 300 ns max (A)            | 300        |
+------------------------------------------------------------------------+------------+
| Read: pin sampled one bus cycle before the next rising MDC             | 360        |
+------------------------------------------------------------------------+------------+
| Read: setup margin                                                     | 60         |
+------------------------------------------------------------------------+------------+
| Read: PHY output delay after the next rising MDC, 0 ns min (A)         | 0          |
+------------------------------------------------------------------------+------------+
| Read: hold margin, pin sampled before that edge                        | 40         |
+------------------------------------------------------------------------+------------+

The pad and board delays of MDC and MDIO, a few nanoseconds each, come off the setup
margin and add to the hold margin. The PHY model of the MAC unit testbench drives a
flipped bit from each rising MDC edge until 300 ns after it, so the test fails when the
PHY answers later than 360 ns or the bit is taken too late.

-----------------------------
11 Pins, clocks and floorplan
-----------------------------

11.1 Pin and bank plan
~~~~~~~~~~~~~~~~~~~~~~

An RGMII port uses 16 pins (RXC, four RXD, RX_CTL, TXC, four TXD, TX_CTL, MDC, MDIO, PHY
reset and interrupt). An SDRAM uses 57 (clock, CKE, CS#, RAS#, CAS#, WE#, two bank
address, 13 address, four DQM and 32 DQ), the USB FIFO 15 (CLKOUT, eight data, RXF#,
TXE#, RD#, WR#, OE#, SIWU#), and the board signals 7 (reset button, four LEDs, two test
points), with the oscillator, 169 of the 259 user I/O. The PHYs at 2.5 V take banks 7 and
6 on the left side, 16 of 32 and 16 of 48 pins. SDRAM A and the oscillator take banks 0
and 1 at 3.3 V on the top, 58 of 72. The 36 data pins (DQ and DQM) fill bank 1, and the
clock, command and address pins join the oscillator in bank 0. SDRAM B and the USB FIFO
take banks 2 and 3 at 3.3 V on the right, 72 of 80. The 36 data pins and the clock,
command and bank-address pins fill 44 of 48 in bank 3, and the 13 address pins join the
USB FIFO in bank 2, 28 of 32. The reset button, LEDs and test points use 7 of 14 pins of
bank 4. Bank 8 holds the configuration pins and is not used.

The plan is generated with the LPF by ``tools/pinplan.py`` from the Trellis database for
the LFE5U-85F in the CABGA554 package. It fails on a ball that does not exist, a ball used
twice, a pin outside its banks, two I/O standards in one bank or a clock input on a ball
without the required function, and ``tools/pinplan.py --check`` fails when the committed
LPF or table differs from the plan.

.. include:: pinplan.rst
   :start-after: .. pin-plan-start

11.2 Clock and reset plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The system PLL is the EHXPLLL in the upper-left corner, fed by ``osc_clk`` on its
dedicated input ball in bank 0. With CLKI_DIV 1 and feedback from CLKOP at CLKFB_DIV 2,
the VCO runs at 500 MHz. CLKOP_DIV 10 gives clk_core at 50 MHz, CLKOS_DIV 4 gives clk_sys
at 125 MHz, and CLKOS2_DIV 4 with CPHASE 4, one VCO period more than CLKOS, gives
clk_tx90 at 125 MHz and 2 ns (90 degrees) later. The fine phase moves in steps of 0.25 ns.
clk_core, clk_sys, clk_tx90, rxc0, rxc1 and usb_clk use six of the 16 primary clock nets.
The receive clocks and usb_clk enter on PCLK balls and drive their nets directly.

The resets are generated by ``sfc_reset`` as given below. The bits of RESET_REQ are
numbered as in the Interface Specification.

+--------------+-----------+------------------------------------------+------------------------------------+
| Reset        | Domain    | Asserted by                              | Released                           |
+==============+===========+==========================================+====================================+
| por_n        | clk_core, | power-up, rst_btn_n, PLL loss of lock    | at the second clk_core edge after  |
|              | rb_clk    | (asynchronous)                           | PLL lock with rst_btn_n high       |
+--------------+-----------+------------------------------------------+------------------------------------+
| por_sys_n    | clk_sys   | power-on (asynchronous)                  | at the second clk_sys edge after   |
|              |           |                                          | PLL lock with rst_btn_n high       |
+--------------+-----------+------------------------------------------+------------------------------------+
| por_rx_n[p]  | rxc p     | power-on (asynchronous)                  | at the second rxc p edge after PLL |
|              |           |                                          | lock with rst_btn_n high, so not   |
|              |           |                                          | before the clock runs              |
+--------------+-----------+------------------------------------------+------------------------------------+
| por_usb_n    | usb_clk   | power-on (asynchronous)                  | at the second usb_clk edge after   |
|              |           |                                          | PLL lock with rst_btn_n high       |
+--------------+-----------+------------------------------------------+------------------------------------+
| rst_core_n   | clk_core  | power-on, RESET_REQ[0] (synchronous)     | synchronously, at least 16 cycles  |
|              |           |                                          | after assertion                    |
+--------------+-----------+------------------------------------------+------------------------------------+
| rst_rb_n     | rb_clk    | power-on, RESET_REQ[1] after its write   | synchronously, at least 16 cycles  |
|              |           | is acknowledged (synchronous)            | after assertion                    |
+--------------+-----------+------------------------------------------+------------------------------------+
| rst_sys_n    | clk_sys   | power-on, RESET_REQ[2] (synchronous)     | synchronously, at least 16 cycles  |
|              |           |                                          | after assertion                    |
+--------------+-----------+------------------------------------------+------------------------------------+
| rst_rx_n[p]  | rxc p     | power-on, RESET_REQ[3+p] (synchronous),  | after 1,024 rxc edges with the     |
|              |           | loss of rxc p (asynchronous)             | clock alive                        |
+--------------+-----------+------------------------------------------+------------------------------------+
| rst_usb_n    | usb_clk   | power-on, RESET_REQ[5] (synchronous),    | after 1,024 usb_clk cycles with    |
|              |           | loss of usb_clk (asynchronous)           | the clock alive                    |
+--------------+-----------+------------------------------------------+------------------------------------+

``rst_sys_n`` reaches the MAC ports and the packet buffer through the three local copies of
section 2.2, one in each MAC port and one for the packet buffer, which release one clk_sys
cycle after it. ``rst_core_n`` reaches the arrival, release and free ports of each reorder
point through a copy in that reorder point, four in all, which releases one clk_core cycle
after it. ``por_rx_n[p]`` reaches the receive statistics and handshakes of MAC port p
through a local copy of the same kind (``u_por_local``), because it resets about 240 flops
there and one net from the reset controller is too slow for them. The synchronizer of
``core_closing`` into rxc p sits beside the RX FIFO's write side, far from those flops, and
takes the FIFO's write reset ``rst_rx_n[p]`` instead, so it also starts closed after an RX
domain reset. ``por_sys_n`` reaches the clk_sys logic of each MAC port through a local copy
(``u_por_sys_local``), which releases one clk_sys cycle after it. The read side of each RX FIFO and the write side of the trace-stream FIFO take
``rst_core_n`` through a clk_core flop that also holds them in reset, while the receive
clock is lost (section 7) or for 16 cycles after an arm or a clear of the trace capture
(section 2.2). Every other reset reaches its domain directly. The snapshot registers of
the MAC statistics have no reset, since the register-bus side takes them only after the
source has answered a request and so loaded them. A core, clk_sys or USB reset requested through RESET_REQ asserts only after
a warning phase in which the ports into that domain close (``core_closing``,
``sys_closing`` and ``usb_closing``, sections 2.2 and 2.3), and the TX MAC's register-bus
copy of its PAUSE-hold flag resets on ``u_por_sys_local`` alone.

Each ingress takes ``core_ready`` from a flop of its own in ``sfc_core``, loaded with the
next state of the flow table's, the reorder points' and the free lists' ready terms and of
``sys_closing``, and ANDed with the two SDRAM ready flags, which are flops already. The
copy equals ``core_ready`` in every cycle in which ``rst_core_n`` is high, and the ingress
uses it only then, so no first cycle of section 2.3 moves. An assertion in ``sfc_core``
checks the equality in every top-level case. The copy takes the logic of the packet buffer
and the reset controller, which sit far from the ingress, off the path into its word take.

11.3 Floorplan
~~~~~~~~~~~~~~

nextpnr-ecp5 takes region constraints from a Python script given with ``--pre-place``,
in which ``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion`` confine cells
to rectangles. ``flow/regions.py`` holds a floorplan in that form that follows the I/O
and the path of a descriptor through the sequencer, and ``make full
PRE_PLACE=flow/regions.py`` passes it. The release image is placed without it, for the
reasons given at the end of this section. Each region is keyed to instance-name prefixes of the
netlist (``u_core.g_pool[1].``, ``u_core.g_reorder[1].``), so it holds whatever logic
those instances synthesize to. The tiles are counted with X to the right and Y
downwards, and the device has block RAM rows at Y 22, 46, 70 and 82. The regions are
listed below.

===============  ============  ============  ===========================================
Region           X             Y             Contents
===============  ============  ============  ===========================================
mac0             2 to 17       2 to 45       MAC of port 0, beside bank 7
mac1             2 to 17       46 to 93      MAC of port 1, beside bank 6
flows            18 to 66      2 to 33       flow table, ingress parsers and registers,
                                             register-bus fabric
buffer           64 to 124     2 to 33       packet-buffer manager and its registers
sdram_a          18 to 112     2 to 13       SDRAM controller A, along banks 0 and 1
sdram_b          108 to 124    14 to 93      SDRAM controller B, along banks 2 and 3
usb              100 to 124    26 to 50      USB bridge, beside bank 2
pool0 to pool3   lane k        34 to 51      pool k
xbar             18 to 124     50 to 57      crossbar
reorder0 to 3    lane k        58 to 93      reorder point k
egress           90 to 124     58 to 93      egress, beside reorder point 3
trace            18 to 89      58 to 93      trace capture
===============  ============  ============  ===========================================

Lane k is X 18 to 44, 45 to 71, 72 to 98 and 99 to 124 for k from 0 to 3. Pool k sits
above the crossbar strip and reorder point k below it in the same lane, so a pool head
reaches the reorder point of its own lane straight down and every other one across the
strip, and the 128-bit paths of the core spread over the lower two thirds of the die
instead of one quarter. The reorder points take their 52 block RAMs from rows 70 and 82,
together with the egress and the trace. The pools and the USB bridge use row 46, the MAC
of port 0, the flow table and the buffer manager row 22, and the MAC of port 1 the left
ends of rows 46, 70 and 82. No region is filled beyond 49 percent of its LUTs.

The reset controller, the global registers and the free merge are left free. A carry
chain, including the cells that nextpnr adds at its ends, takes the region of its named
cells, and a flip-flop packed with a LUT takes the region of that LUT, because a cluster
must lie in one region. The script stops the run when a region matches no cell, which means
that the netlist was renamed, or when it holds more LUTs or block RAMs than its
rectangle has.

The static placer of nextpnr ignores the regions during its analytic step and moves
cells into them only while legalising, after which the annealing refinement keeps them
there. The floorplan was drawn for the netlist whose congestion came from the
combinational crossbar. On that netlist it cut the router's iterations by 10 to 26
percent, but every static run missed clk_sys on the write-data path of an SDRAM
controller (run record "Router congestion and the floorplan"). Once the pool input queues
registered every crossbar output (section 4.5), the netlist routed in 7 to 8 minutes a
seed without regions, and on that netlist the floorplan made the placement worse, with a
placer estimate of 31.98 MHz for clk_core on seed 4 against 51.31 MHz without it. The
release image therefore uses no region. Its placement on the committed seed 2 of release
2.0, shown in the run record of the full-size runs, puts the pools across the left and
middle of the die, the reorder points below them, the packet buffer and the USB bridge at
the right beside banks 2 and 3, and the trace capture and the flow table at the top. The
MAC logic is placed in the middle and right of the die, near the packet buffer, rather
than beside banks 6 and 7. The RX clocks keep 2.5 to 30 percent on the seeds that meet
them, and the RX MAC of port 1 misses eth1_rxc on seed 4 by 0.523 ns (README, known
issue 1).

---------------------
12 At-speed checking
---------------------

The checkers watch the sequencer at line rate for as long as the board runs, so that a
fault is counted and recorded when it happens rather than only when a trace window holds
it. The payload check carries the FCS of each frame from the RX MAC, through a store
beside the packet buffer, to the TX MAC, and the packet-buffer injection proves it on a
board. The order check, the ownership check, the
conservation counts and the violation record form one shell block, ``sfc_check``
(``rtl/shell/sfc_check.sv``), on clk_core. Its registers are in the global window from
offset 0x100 and are reached through the shell's register path (``rb_ext``). The
checkers read copies of sequencer signals and drive nothing inside ``sfc_core``, so the
cycle behavior of the sequencer outside the packet-buffer boundary does not change in
either cell view.

12.1 Observation and clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events that are not visible at the boundary of ``sfc_core`` leave it through observation
ports. Each port is a flop inside ``sfc_core`` whose input is an existing signal of the
unit named below, whose output feeds nothing inside ``sfc_core``, and which the core reset
clears. A port is therefore high exactly one cycle after its source, and low during a core
reset and in the first cycle after it. The ports are listed below.

+-------------------------+-------+-------------------------------------------+------------------------------------+
| Port                    | Width | Source (file, signal)                     | High in the cycle after            |
+=========================+=======+===========================================+====================================+
| ``obs_ingress_error``   | 2     | ``sfc_ingress.sv``, ``count_error`` of    | the count of an errored or cut     |
|                         |       | port p in bit p                           | frame (ERR_DROPSp), two cycles     |
|                         |       |                                           | after its last word entered        |
|                         |       |                                           | ``pb_wr[p]``                       |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_ingress_abort``   | 2     | ``sfc_ingress.sv``, ``count_abort``       | the count of an aborted frame      |
|                         |       |                                           | (ABORTSp)                          |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_tag_valid``,      | 1, 2  | ``sfc_flowtable.sv``, ``s3_issue``,       | S3 of a frame record or tag        |
| ``obs_tag_kind``        |       | ``s3_no_flow``, ``s3_release``, as kind   | release, which is the cycle of the |
|                         |       | 0 issue, 1 no-flow drop, 2 tag release    | tag free-list write                |
|                         |       |                                           | (``push_valid``)                   |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_tag``             | 9     | ``s3_req.tag`` for a release, ``s3_tag``  | as above                           |
|                         |       | otherwise                                 |                                    |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_tag_flow``,       | 12,   | ``s3_req.flow``, ``base.next_seq`` for an | as above                           |
| ``obs_tag_seq``,        | 16, 1 | issue and 0 otherwise,                    |                                    |
| ``obs_tag_port``        |       | ``s3_req.rec.ingress_port``               |                                    |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_release_valid``   | 1     | ``sfc_core.sv``, ``rel_valid[3]`` and     | the handshake in which reorder     |
|                         |       | ``rel_ready[3]``                          | point 3 passes a descriptor to the |
|                         |       |                                           | egress                             |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_release_flow``,   | 12,   | ``rel_desc[3]`` fields ``flow``, ``seq``, | as above                           |
| ``_seq``, ``_tag``,     | 16,   | ``tag``, ``skip``, ``unordered``,         |                                    |
| ``_skip``,              | 9, 1, | ``egress_port``                           |                                    |
| ``_unordered``,         | 1, 1  |                                           |                                    |
| ``_egress_port``        |       |                                           |                                    |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_poison_valid``,   | 1, 12 | ``sfc_reorder.sv`` of ``g_reorder[3]``,   | S3 of the operation that poisons   |
| ``obs_poison_flow``     |       | ``poisoning`` and ``s3.flow``             | the flow, which is the cycle of    |
|                         |       |                                           | its S4 write-back                  |
+-------------------------+-------+-------------------------------------------+------------------------------------+
| ``obs_down_freed``      | 2     | ``sfc_egress.sv``, ``free_move[q]`` and   | the retirement of a packet freed   |
|                         |       | ``job_down[q]`` in bit q                  | unsent at a down port              |
|                         |       |                                           | (PORT_DOWN_FREEDq)                 |
+-------------------------+-------+-------------------------------------------+------------------------------------+

The flow table and the egress gain output ports for these flops, and reorder point 3
drives its pair from ``poisoning`` while the ports of the other three points are left
open. Synthesis removes the flops that feed no port.

The signals below are already at the boundary of ``sfc_core`` and are read in the shell
as they are.

+------------------------------------------------------------+--------------------------------------------+
| Signals                                                    | Event                                      |
+============================================================+============================================+
| ``rx_valid[p]``, ``rx_ready[p]``, ``rx_data[p][67]``       | the ingress takes the first word of a      |
|                                                            | frame                                      |
+------------------------------------------------------------+--------------------------------------------+
| ``rx_flush[p]``                                            | a flush of RX FIFO p and its end           |
+------------------------------------------------------------+--------------------------------------------+
| ``tx_valid[q]``, ``tx_ready[q]``, ``tx_data[q][69:68]``    | the last word of a frame enters TX FIFO q, |
|                                                            | with or without ``err``                    |
+------------------------------------------------------------+--------------------------------------------+
| ``pb_alloc_valid[d]``, ``pb_alloc_ready[d]``,              | a handle of device d is allocated          |
| ``pb_alloc_handle[d]``                                     |                                            |
+------------------------------------------------------------+--------------------------------------------+
| ``pb_free_valid``, ``pb_free_ready``, ``pb_free_handle``   | a handle is freed                          |
+------------------------------------------------------------+--------------------------------------------+

``sfc_check`` takes the inputs below from other shell blocks. Only the RX first-word count
crosses a clock on its way. A pulse is high for one cycle and is never refused.

+--------------------------------------+--------------------------+------------------------------------------------------------+
| Input                                | From, clock              | Meaning                                                    |
+======================================+==========================+============================================================+
| RX first-word count, each port       | ``mac_port``, rxc p      | 11-bit gray count of words with ``sof`` written into RX    |
|                                      |                          | FIFO p, cleared only by the RX power-on copy of the port,  |
|                                      |                          | taken through ``sync_2ff`` (section 12.5)                  |
+--------------------------------------+--------------------------+------------------------------------------------------------+
| ``payload_mismatch_valid[q]``,       | ``mac_port``, clk_core   | a one-cycle pulse for each compared frame of egress port q |
| ``payload_mismatch_handle[q]``       | side of the mismatch     | that mismatched, about 100 ns after its first FCS byte,    |
|                                      | handshake                | with its 12-bit handle (section 12.2.4)                    |
+--------------------------------------+--------------------------+------------------------------------------------------------+
| ``payload_store_error_valid[q]``,    | ``pbuf_fcs_store``,      | a one-cycle pulse for each kept FCS read for egress port q |
| ``payload_store_error_handle[q]``    | clk_core                 | that failed its parity, with its 12-bit handle (section    |
|                                      |                          | 12.2.3)                                                    |
+--------------------------------------+--------------------------+------------------------------------------------------------+
| ``inject_done``, ``inject_handle``   | packet buffer, clk_core  | INJECT bit 9 (DONE) and bits [27:16] (HANDLE) of the       |
|                                      |                          | packet-buffer window (section 12.7)                        |
+--------------------------------------+--------------------------+------------------------------------------------------------+
| Device time                          | ``sfc_global``, clk_core | the 64-bit clk_core cycle count that CYCLE_LO and CYCLE_HI |
|                                      |                          | read                                                       |
+--------------------------------------+--------------------------+------------------------------------------------------------+

Every part of ``sfc_check`` runs on clk_core. Its register target is ``rb_target``, which
samples the bus in ``rb_phase`` cycles (section 1.2), and it answers the offsets from 0x100
of the global window while ``sfc_global`` answers those below. Its violation events enter
the trace capture through a new ``sfc_core`` input, ``check_trace`` (section 12.6). The
checkers, maps and tables are reset by the core reset, the violation record and the
unchecked counts only by power-on, and the bus target by the core and register-bus resets
together (section 2.3).

The ports of ``sfc_check`` are listed below. Every input is sampled on clk_core except
``rx_first_count_gray``, which ``sfc_check`` takes through ``sync_2ff``. The boundary
inputs are the ``sfc_core`` signals of the same name, and ``rx_sof``, ``tx_eof`` and
``tx_err`` are bits 67, 68 and 69 of ``rx_data[p]`` and ``tx_data[q]``. The observation
inputs are the ports of the first table of this section.

+--------------------------------+-----------+---------+-------------------------------------------------------+
| Port                           | Width     | Dir     | Function                                              |
+================================+===========+=========+=======================================================+
| ``clk_core``                   | 1         | in      | core clock                                            |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rst_core_n``                 | 1         | in      | core reset: maps, tables, counts, flush counts        |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rst_rb_n``                   | 1         | in      | register-bus reset, with ``rst_core_n`` for the bus   |
|                                |           |         | target                                                |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``por_n``                      | 1         | in      | power-on: status, violation counts, records,          |
|                                |           |         | unchecked counts, CHECK_TRACE_LOST, COUNT_HIGH        |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``core_reset_request``         | 1         | in      | a RESET_REQ write with bit 0 set, high in one         |
|                                |           |         | ``rb_phase`` cycle, which arms COUNTS_RESET for the   |
|                                |           |         | core reset that follows                               |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``device_time``                | 64        | in      | clk_core cycle count of CYCLE_LO and CYCLE_HI         |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rb_phase``, ``rb_valid``,    | 1, 1, 1,  | in      | register bus of the global window, offsets 0x100 and  |
| ``rb_write``, ``rb_addr``,     | 12, 32    |         | above, taken by ``rb_target``                         |
| ``rb_wdata``                   |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rb_ack``, ``rb_rdata``       | 1, 32     | out     | answer of the bus target                              |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rx_valid``, ``rx_ready``,    | 2 each    | in      | RX FIFO handshake of each port, its ``sof`` bit and   |
| ``rx_sof``, ``rx_flush``       |           |         | its flush                                             |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``tx_valid``, ``tx_ready``,    | 2 each    | in      | TX FIFO handshake of each port with the ``eof`` and   |
| ``tx_eof``, ``tx_err``         |           |         | ``err`` bits                                          |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``pb_alloc_valid``,            | 2, 2,     | in      | handle allocation of each device                      |
| ``pb_alloc_ready``,            | 2 x 12    |         |                                                       |
| ``pb_alloc_handle``            |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``pb_free_valid``,             | 1, 1, 12  | in      | handle free                                           |
| ``pb_free_ready``,             |           |         |                                                       |
| ``pb_free_handle``             |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``obs_ingress_error``,         | 2, 2      | in      | observation ports of the ingress                      |
| ``obs_ingress_abort``          |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``obs_tag_valid``,             | 1, 2, 9,  | in      | observation ports of S3 of the flow table             |
| ``obs_tag_kind``, ``obs_tag``, | 12, 16, 1 |         |                                                       |
| ``obs_tag_flow``,              |           |         |                                                       |
| ``obs_tag_seq``,               |           |         |                                                       |
| ``obs_tag_port``               |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``obs_release_valid``,         | 1, 12,    | in      | observation ports of the release of reorder point 3   |
| ``obs_release_flow``,          | 16, 9,    |         |                                                       |
| ``obs_release_seq``,           | 1, 1, 1   |         |                                                       |
| ``obs_release_tag``,           |           |         |                                                       |
| ``obs_release_skip``,          |           |         |                                                       |
| ``obs_release_unordered``,     |           |         |                                                       |
| ``obs_release_egress_port``    |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``obs_poison_valid``,          | 1, 12     | in      | observation ports of a poison at reorder point 3      |
| ``obs_poison_flow``            |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``obs_down_freed``             | 2         | in      | observation port of the egress                        |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``rx_first_count_gray``        | 2 x 11    | in      | RX first-word count of each port, gray code on rxc p  |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``payload_mismatch_valid``,    | 2,        | in      | payload mismatch pulse and handle of each egress port |
| ``payload_mismatch_handle``    | 2 x 12    |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``payload_store_error_valid``, | 2,        | in      | kept-FCS store error pulse and handle of each egress  |
| ``payload_store_error_handle`` | 2 x 12    |         | port                                                  |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``inject_done``,               | 1, 12     | in      | INJECT.done and INJECT.handle of the packet buffer    |
| ``inject_handle``              |           |         |                                                       |
+--------------------------------+-----------+---------+-------------------------------------------------------+
| ``check_trace``                | 46        | out     | ``trace_event_t`` {valid, code, flow, tag, seq} into  |
|                                |           |         | ``sfc_core``, at most one event a cycle, no ready     |
+--------------------------------+-----------+---------+-------------------------------------------------------+

The parts of the checkers are listed below with their clock, their memories and the
crossings that they add or use. Each memory is a library cell, so every part exists in
both cell views, and the cycle traces of ``sfc_core`` are compared in both views in every
top-level case. The effect of each domain reset on each part is given in section 2.3.

+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Part                     | Block                    | Clock                | Memories (cell)          | Crossings (section 2.4)    |
+==========================+==========================+======================+==========================+============================+
| Observation ports        | ``sfc_core`` (ingress,   | clk_core             | flops                    | none                       |
|                          | flow table, reorder      |                      |                          |                            |
|                          | point 3, egress)         |                      |                          |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Order check              | ``sfc_check``            | clk_core             | two ``cell_sram_2p`` of  | none                       |
|                          |                          |                      | 4,096 words              |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Tag map                  | ``sfc_check``            | clk_core             | ``cell_regfile_2p`` of   | none                       |
|                          |                          |                      | 128 x 4                  |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Handle map               | ``sfc_check``            | clk_core             | four ``cell_sram_2p`` of | none                       |
|                          |                          |                      | 1,024 x 4                |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Conservation counts      | ``sfc_check``            | clk_core             | flops                    | RX first-word count, rxc p |
|                          |                          |                      |                          | to clk_core                |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Violation record and     | ``sfc_check``            | clk_core             | flops                    | none. Its events reach     |
| trace queue              |                          |                      |                          | usb_clk in the trace       |
|                          |                          |                      |                          | stream like every trace    |
|                          |                          |                      |                          | word                       |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Register target of       | ``sfc_check``            | clk_core, strobes in | none                     | none, rb_clk is divided    |
| ``sfc_check``            |                          | ``rb_phase`` cycles  |                          | from clk_core              |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| FCS capture              | ``mac_rx``               | rxc p                | flops                    | none                       |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Widened RX FIFO          | ``mac_port``             | rxc p to clk_core    | ``cell_sram_dc`` 1,024 x | RX FIFO                    |
|                          |                          |                      | 104                      |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Hold, request and kept   | ``pbuf_fcs_store``       | clk_core             | two ``cell_sram_2p`` of  | none                       |
| registers, FCS store, TX |                          |                      | 2,048 x 36               |                            |
| side field,              |                          |                      |                          |                            |
| PAYLOAD_STORE_ERRORS     |                          |                      |                          |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Widened TX FIFO          | ``mac_tx_fifo``          | clk_core to clk_sys  | ``cell_sram_dc`` 512 x   | TX FIFO                    |
|                          |                          |                      | 105                      |                            |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Compare, inverted FCS,   | ``mac_tx``               | clk_sys              | flops                    | RX and TX statistics       |
| PAYLOAD_CHECKS,          |                          |                      |                          | (snapshot), read from      |
| PAYLOAD_MISMATCHES       |                          |                      |                          | rb_clk                     |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Mismatch handshake       | ``mac_port``             | clk_sys to clk_core  | flops                    | payload mismatch event     |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+
| Packet-buffer injection  | ``pbuf_manager`` and     | clk_core             | flops                    | none. ``sys_closing`` and  |
|                          | ``pbuf_fcs_store``       |                      |                          | the in-service flags are   |
|                          |                          |                      |                          | already on clk_core        |
+--------------------------+--------------------------+----------------------+--------------------------+----------------------------+

12.2 Payload check
~~~~~~~~~~~~~~~~~~

The RX MAC strips the FCS of every frame and the TX MAC computes a new one, so a byte that
changes between the two MACs would leave the device with a good FCS. The payload check
keeps the FCS that the RX MAC checked and compares it, at the TX MAC, with the FCS that
the TX MAC computes over the bytes it sends. The two are equal unless a byte changed in
the RX FIFO, the packet buffer, the TX FIFO or the paths between them. A frame whose FCS
differs is sent with its FCS inverted, so the next receiver drops it, and it is counted
and reported to ``sfc_check``. The kept FCS rides in widened words of the RX FIFO, waits
in a store indexed by the frame's handle while the packet is in the sequencer, and rides
to the TX MAC in widened words of the TX FIFO. None of it passes through ``sfc_core``,
whose ports and cycle behavior do not change, and the store block observes only signals
that are already at the boundary of ``sfc_core``. The parts are listed below in the
order in which a frame meets them, and section 12.1 gives their clocks.

==========================  =================================================================
Part                        Function
==========================  =================================================================
FCS capture, ``mac_rx``     the four FCS bytes with the last word of a frame
RX FIFO, 1,024 x 104        frame word and kept FCS
``pbuf_fcs_store``          hold register per port, store of 4,096 x 36 by handle, read per
                            egress port, side field of the TX FIFO words, PAYLOAD_STORE_ERRORS
TX FIFO, 512 x 105          frame word and side field
Compare, ``mac_tx``         compare, inverted FCS, PAYLOAD_CHECKS and PAYLOAD_MISMATCHES
Mismatch handshake,         mismatch event with its handle to ``sfc_check``
``mac_port``
==========================  =================================================================

``pbuf_fcs_store`` is a new shell block (``rtl/shell/pbuf_fcs_store.sv``) placed in
``pbuf_top``, beside the packet-buffer boundary and the injection of section 12.7.

12.2.1 Kept FCS and the widened FIFO words
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kept FCS is a 32-bit value whose bits [7:0] hold the first FCS byte on the wire and
bits [31:24] the last. For a frame received without error it equals, byte for byte, the
FCS that ``mac_tx`` sends for the same bytes (``~crc``). The RX MAC takes it from its
delay line in the cycle in which it forms the last word of the frame, when ``line[OUT]``
holds the last payload byte and ``line[OUT-1]`` to ``line[OUT-4]`` hold the four FCS bytes
in wire order. The FIFO words are widened as given below. Bits [71:0] are the frame word
of section 3.1 in both FIFOs, and only they reach ``sfc_core``.

=========  ====================================  ==========================================
Bits       RX FIFO word                          TX FIFO word
=========  ====================================  ==========================================
[71:0]     frame word                            frame word
[83:72]    kept FCS bits [11:0] on the eof word  handle on the sof word, kept FCS bits
                                                 [11:0] on the eof word
[103:84]   kept FCS bits [31:12] on the eof      zero on the sof word, kept FCS bits
           word                                  [31:12] on the eof word
[104]      none                                  store parity error, on the eof word
=========  ====================================  ==========================================

The RX MAC loads bits [103:72] on every word, and they are used only on the eof word. The
store block drives bits [104:72] of the TX FIFO words, and a word that is neither sof nor
eof carries zero there. Every frame that the egress sends has at least 60 bytes and so at
least eight words, so its sof and eof words are different words. The RX FIFO becomes
1,024 x 104 in six 1,024 x 18 tiles and the TX FIFO 512 x 105 in three 512 x 36 tiles.
Their depths do not change, so admission (section 6), the PAUSE headroom of section 9.4
and the two maximum frames of the TX FIFO stay as they are. Each frame's kept FCS sits in
its own eof word, so a flush, a reset and every drop of the TX FIFO (a frame with
``err``, a frame cut short by the next ``sof``, words without ``sof``) take the kept FCS
with its frame, and no second count has to be kept in step with the FIFO.

12.2.2 Pairing with the handle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The store block holds one 32-bit register per port p. The register loads bits [103:72]
of the RX FIFO word at every transfer of an eof word inside a frame on the RX port of
``sfc_core`` (``rx_valid[p]`` and ``rx_ready[p]`` high, ``rx_data[p][68]`` set, and
either ``rx_data[p][67]`` set or a transfer with sof and no eof since). One flag per port
follows the frame, and ``rx_flush[p]`` and the core reset clear it. The RX MAC never
writes an eof word outside a frame, because it cuts a frame only when the RX FIFO is
closed or flushed and the flush removes the words already written, so the flag only keeps
a stray word from replacing the held value. At every transfer of a last word on
``pb_wr[p]`` (``pb_wr_valid``, ``pb_wr_ready`` and ``pb_wr_last`` high) the store writes
the value that the register held before that edge, with its parity, at
``pb_wr_handle[p]``.

This pairs each good frame with its own FCS because of the way ``sfc_ingress`` works. The
parser has one output register between the RX FIFO and ``pb_wr[p]``, and it takes a word
from the RX FIFO only while that register is empty or is emptied in the same cycle. The
eof word of frame N therefore leaves the RX FIFO before the last word of frame N is
written, and no other eof word inside a frame leaves between the two. In the cycle of that
last-word transfer the parser can already take the next word, which is an eof word only
for a one-word frame with ``err``, and the store write then takes the value from before
the edge. The frame record, and with it the descriptor, is sent only after the last-word
transfer (section 4.2), so every handle that a descriptor carries has been written with
its own frame's FCS before the descriptor is issued.

Frames that never reach the egress can leave a stale value in the store, which is never
read. A frame with ``err`` is written and freed at the ingress. A frame cut at 255 words
writes its cut word as the last, and the eof word of its discarded tail can reach the
register before that write. A frame aborted at ``rx_flush`` or by a ``sof`` inside it ends
with the parser's pad word, which carries ``pb_wr_last`` and writes the value of an
earlier frame. Each of these buffers is freed at the ingress, and its entry is written
again by the next frame that takes the handle. While the core is in reset
``pb_wr_ready`` is low, so nothing is written, and the register and its flag are
cleared. A frame whose
words are held back by a reset of clk_sys is finished after the release and written to
the store as usual. It then reads back with ``pb_rd_error`` and is never compared.

12.2.3 FCS store
^^^^^^^^^^^^^^^^

The store is two ``cell_sram_2p`` of 2,048 x 36 with ``OUTREG`` 0 on clk_core, one for
each device, addressed by ``handle[10:0]``. In the ECP5 view each is four 2,048 x 9 tiles.
A word holds the kept FCS in bits [31:0] and one even parity bit for each byte in bits
[35:32], bit 32 + i being the XOR of FCS bits [8i+7:8i]. The write port of the half of
device d serves ``pb_wr[d]`` alone, because write port d only ever carries handles of
device d (section 4.2), so two writes in one cycle always go to different halves. The
store has no init sweep and keeps its words across every reset, because each entry is
written by its frame before any read of it.

Each egress port q has a request register. At every transfer on ``pb_rd_req[q]``
(``pb_rd_req_valid`` and ``pb_rd_req_ready`` high) it takes ``pb_rd_req_handle[q]`` and
marks a read pending. Each half makes at most one read a cycle, for a pending request that
names it in ``handle[11]``. When both ports name the same half in one cycle, port 0 reads
first and port 1 in the next cycle. The word is on ``rdata`` in the cycle after the read,
where its parity is checked, and the kept register of port q loads {parity error, kept
FCS} at the end of that cycle. A request taken in cycle t therefore has its kept FCS from
cycle t + 3, or t + 4 when it waited for the other port.

The store block drives the side field of each word that enters TX FIFO q, at every
transfer on the TX port of ``sfc_core`` (``tx_valid[q]`` and ``tx_ready[q]`` high). A sof
word takes the handle of the request register and an eof word takes the kept register.
Each egress engine has at most one read outstanding (section 4.7). It streams from cycle
t + 1 and moves at most one word a cycle, so the eof word of the frame moves in cycle
t + 8 at the earliest, after the kept FCS is ready. The engine makes its next request at
least three cycles after that eof word has moved, so neither register is loaded again
before the eof word has taken it. A write and a read of one handle never fall in one
cycle, because a handle is written only while its buffer belongs to the ingress and read
only after its descriptor has been issued.

When the parity check fails, PAYLOAD_STORE_ERRORS of MAC port q counts the read, and a
store-error pulse with the handle goes to ``sfc_check`` in the same cycle
(``payload_store_error_valid[q]``, section 12.1). ``sfc_check`` traces it as event
0x88+q and does not count it as a violation, because the frame was not compared. The eof word
carries the error bit, and the TX MAC sends the frame with the FCS that it computes,
without a compare. The read is counted whether or not the frame is sent later.

12.2.4 Compare at the TX MAC
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``mac_tx`` takes the handle from the first word of each data frame that it starts, and
the kept FCS and the error bit from its last word. A data frame that reaches its FCS
bytes with the error bit clear is compared. If the kept FCS equals the four FCS bytes
that the MAC computed, the frame is sent as before and PAYLOAD_CHECKS counts it. If they
differ, all four FCS bytes leave the pins inverted (``crc`` in place of ``~crc``),
PAYLOAD_CHECKS and PAYLOAD_MISMATCHES count it, and a mismatch event with the handle is
sent to clk_core. A frame with the error bit set is sent with its computed FCS and counts
in neither. Both counters count in the cycle in which TX_FRAMES counts the frame, and the
length and timing of the frame on the pins do not change. The decision is needed for the
first FCS byte. It can be formed from the CRC register in that cycle, or a cycle earlier
from the CRC of the last data byte, which keeps the 32-bit compare off the path into the
output register.

The mismatch event crosses into clk_core through a request and answer handshake of each
port in ``mac_port``. The clk_sys side takes the event into a pending register, and in a
later cycle in which the last request has been answered it moves the handle into the held
register and toggles the request flop, all on ``por_sys_n``. The pending register holds
one event, which the spacing of data frames below always leaves room for. The clk_core side sees the toggle through a ``sync_2ff`` on ``por_n``,
drives ``payload_mismatch_valid[q]`` high for one cycle with the held handle on
``payload_mismatch_handle[q]``, and returns its answer toggle through a ``sync_2ff`` into
clk_sys. The round trip takes at most 3 clk_core and 3 clk_sys edges and two register
cycles, about 110 ns or 14 clk_sys cycles. A frame is compared at most once and data
frames start at least 84 clk_sys cycles apart, so the handshake is always free at the
next mismatch and no event is lost or merged. Its flops see power-on resets only, so a
reset of clk_sys or of the core neither loses nor repeats an event that has been
toggled. An event that reaches clk_core while the core is in reset is not recorded by
``sfc_check`` (section 2.3).

``sfc_check`` receives the mismatch on ``payload_mismatch_valid[q]`` and
``payload_mismatch_handle[q]`` (section 12.1), counts and records it as a payload
violation and traces it as event 0x80+q (section 12.6).

12.2.5 Frames that are not compared
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every data frame that the TX MAC completes is compared, unless its kept FCS failed the
parity check. The frames that are not compared are listed below with the reason. In every
case the kept FCS leaves with its own frame, because it sits in that frame's TX FIFO word
or in registers of the egress port that only that frame uses.

+----------------------------------+-----------------------------------------+------------------------------+
| Frame                            | Reason                                  | Counted in                   |
+==================================+=========================================+==============================+
| PAUSE frame of the MAC           | made by the MAC, no kept FCS            | TX_PAUSE_FRAMES              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame whose kept FCS failed its  | the kept value is not trusted, and the  | PAYLOAD_STORE_ERRORS at the  |
| parity                           | frame is sent with its computed FCS     | read, TX_FRAMES              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame with ``err`` (a read that  | dropped at the write side of the TX     | READ_ERRORS of the egress,   |
| failed, section 5.3)             | FIFO, never reaches the MAC             | TX_ERROR_DROPS               |
+----------------------------------+-----------------------------------------+------------------------------+
| Words of a frame whose start a   | dropped at the write side of the TX     | TX_ERROR_DROPS               |
| TX FIFO flush took               | FIFO as words without ``sof``           |                              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame that reaches an idle MAC   | the MAC takes and drops its words and   | not counted                  |
| after the core reset warning     | starts no data frame (section 2.2)      |                              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame whose words a TX FIFO      | ended with TX_ER before its FCS         | TX_ABORTS                    |
| flush took during transmission   |                                         |                              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame being sent at a reset of   | the MAC is reset before its FCS         | not counted                  |
| clk_sys                          |                                         |                              |
+----------------------------------+-----------------------------------------+------------------------------+
| Packet freed at a down port      | never read, and the store is not read   | PORT_DOWN_FREED              |
+----------------------------------+-----------------------------------------+------------------------------+
| Frame dropped in the sequencer   | freed before the egress, never read     | ERR_DROPS, ABORTS,           |
| (ingress error or abort, no      |                                         | NO_FLOW_DROPS, DROPS,        |
| valid flow, drop or exception    |                                         | EXCEPTIONS, PORT_DOWN_DROPS, |
| verdict, port-down or ECC skip)  |                                         | ECC_DROPS                    |
+----------------------------------+-----------------------------------------+------------------------------+
| Packet in flight at a core reset | discarded with the TX FIFO flush        | not counted                  |
+----------------------------------+-----------------------------------------+------------------------------+

A frame still in a TX FIFO when its port loses link is sent and compared as usual, because
the TX MAC does not look at the link for data frames. The MAC never pads a frame from the
egress, because each has at least 60 bytes, so the compare always covers exactly the bytes
that the RX MAC checked.

12.3 Order check
~~~~~~~~~~~~~~~~

The order check follows every flow in the order in which reorder point 3 hands its
descriptors to the egress, which is the order of the egress. It keeps two tables, both
``cell_sram_2p`` of 4,096 words indexed by flow with an output register (OUTREG 1). The
expected table holds ``expected[15:0]``, the sequence number that the next ordered release
of the flow must carry, and an even parity bit over it, 17 bits in five 4,096 x 4 tiles.
The exempt table holds four copies of one ``exempt`` bit in one tile, and a word reads as
exempt when two or more of its copies are set, so an upset of one copy changes nothing.
The exempt table is written only by poison observations and the sweep, and the expected
table only by releases and the sweep, so each has one writer.

Every release that ``obs_release_valid`` shows, skip or packet, is taken by the first rule
below that applies.

====  ===========================================  ==================================  ====================================
Rule  Release of flow F with sequence number s     Counted in                          Expected entry of F afterwards
====  ===========================================  ==================================  ====================================
1     the tables are being swept                   ORDER_UNCHECKED                     not written
2     descriptor bit ``unordered`` set             UNORDERED_RELEASES                  unchanged
3     F exempt                                     EXEMPT_RELEASES                     unchanged
4     parity error in the expected word            ORDER_UNCHECKED                     s + 1
5     s equals ``expected``                        nothing, the release is in order    s + 1
6     s differs from ``expected``                  ORDER_VIOLATIONS, event 0x82        s + 1
====  ===========================================  ==================================  ====================================

Rule 6 resynchronizes the flow. A packet released one place early therefore gives three
violations (itself, the packet it overtook and the packet after that), and a lost packet
gives one. A release that
cannot be checked is one that finds the expected word unreadable (rule 4) or comes while
the tables are swept (rule 1), which no correct design produces. It is counted and, under
rule 4, resynchronizes the flow in the same way. The numbering of a flow changes only at
the events below, and the table follows each of them.

- A core reset restarts every flow at 0 (section 2.2), and the sweep below writes 0.
- A double-bit error in the flow entry outside the reset sweep zeroes it with
  ``unordered`` set (section 4.9.1). Its later descriptors carry ``unordered`` until the
  next core reset and pass rule 2, so the new numbering from 0 never meets the table. The
  ordered packets of the old numbering that are still in flight keep their reorder-point
  state and leave in order, and the expected entry, which only ordered releases move,
  still matches them.
- A double-bit error in the expected entry of flow F at reorder point 3 poisons F there
  (section 4.9.2), and F then leaves the egress in the order in which it reached reorder
  point 3. ``obs_poison_valid`` sets every copy of ``exempt`` for F, and F passes rule 3
  until the next core reset. Poisons at reorder points 0 to 2 are ordered again at the
  next point and are not observed.
- A software write of a flow entry merges only the configuration fields (section 4.3) and
  never changes ``next_seq``, so it does not change the numbering, and the order check
  does not observe it. Setting the expected entry from the written entry would flag every
  packet of the flow still in flight, because ``next_seq`` runs ahead of the egress by
  exactly those packets.

An unordered descriptor and a release of an exempt flow leave the expected entry as it is,
because the ordered packets of the old numbering may still follow them. UNORDERED_RELEASES
plus EXEMPT_RELEASES equals UNORDERED of reorder point 3 plus, for each flow poisoned
there, the releases of the flow that were already in its release FIFO or output stage
when it was poisoned. Reorder point 3 checked those before the error, and the egress sees
them after it.

The pipeline is given below, with z the cycle of the release handshake, so that
``obs_release_valid`` is high in z + 1.

=========  ==========================================================================
Cycle      Work
=========  ==========================================================================
z + 1      Read both tables at F. A poison observation in this cycle is written into
           the exempt table at its flow, and its flow is compared with F.
z + 2      Output registers of both tables.
z + 3      Parity check, vote of the exempt copies (forced to exempt by a poison of F
           in z + 1), rules 1 to 6, new expected word registered.
z + 4      Write of the expected word, counts, violation record and trace event.
=========  ==========================================================================

Reorder point 3 releases at most one descriptor every five cycles. Its output stage takes
a tag in IDLE and passes through READ, DECODE and DECIDE into SEND, where ``rel_valid``
is high, and takes the next tag in the cycle after the handshake at the earliest (section
4.6.5, ``sfc_reorder_release.sv``). Consecutive handshakes are therefore at least five
cycles apart, ten million a second at most, against the 2.976 million a second of minimum
frames on both ports. A release reads the expected table in z + 1 and writes it in z + 4,
and the next release reads it in z + 6 at the earliest, so back-to-back releases of one
flow need no bypass in the expected table.

A poison is written into the exempt table in the cycle in which it is observed, P. A
release that reads the table in a later cycle sees the write, and one that reads it in P
itself takes it from the compare of z + 1, so a release is exempt exactly when its
handshake falls in or after the S3 cycle of the poisoning operation. The poisoning
operation itself is pushed into the release FIFO in S4 and reaches the egress at least
seven cycles later, so it is always exempt. Poisons may come in every cycle, and the
exempt table takes each in the cycle it arrives, so none waits or is lost.

A core reset starts a sweep of 4,096 cycles that writes every expected word as zero with
parity zero and every exempt word as zero. Power-on asserts the core reset, so the same
sweep defines both tables before their first read. The sweep ends in the same cycle as the
sweeps of the reorder points (section 4.6.7), and reorder point 3 releases nothing before
that, so no release or poison meets it. A release that did would take rule 1, and a poison
observed during the sweep is overwritten by it.

12.4 Ownership check
~~~~~~~~~~~~~~~~~~~~

The tag map holds one bit for each of the 512 tags, set while a packet holds the tag. The
tag free list is popped at the grant of a frame record and pushed in S4 of a tag release
or of a record whose entry is not valid (section 4.3). The map takes both at S3 of the
request through ``obs_tag_valid``. An issue takes its tag, a tag release returns its tag,
and a no-flow drop takes and returns its tag in one event, so the push in S4 of that request
finds the bit as the take left it. The flow table passes one request through S3 in each cycle,
so the map sees at most one event a cycle. The order of S3 is the order of the free list
for every tag, because a tag pushed in S4 of one request can be read from the list only by
a grant after that edge, whose request reaches S3 at least six cycles later, and a tag
popped at a grant reaches S3 before any request that returns it. The map is a
``cell_regfile_2p`` of 128 words of four tags. The event reads its word and writes it at
the edge that ends the cycle, and the next event reads the new word (section 1.2).

The handle map holds one bit for each of the 4,096 handles, set while the handle is
allocated. It takes each allocation at the ``pb_alloc`` handshake of its device and each
free at the ``pb_free`` handshake, so the prefetch of a handle by the ingress is an
allocation. Up to three events can come in one cycle. They are taken in the order free,
allocation of device 0, allocation of device 1, and each sees the map as every earlier
event left it, at any spacing. The map is kept as two bit arrays whose exclusive OR is the
map, one written only by allocations and one only by frees. An allocation writes its bit
of the first array as the inverse of the bit of the second, and a free writes its bit of
the second array as equal to the bit of the first. Each array is held twice, as a
``cell_sram_2p`` of 1,024 words of four handles with OUTREG 0, addressed by bits [11:2] of
the handle, so that the allocation stream and the free stream each read their own copy and
every copy has one writer. By the tile rule of section 1.2 each copy is one 1,024 x 18
tile. The two devices share the allocation stream, and an allocation of device 1 in the
cycle of one of device 0 waits there one cycle in a holding register. The ingress takes at
most one handle in two cycles, because ``pb_alloc_ready`` is low in the cycle after a take
(section 4.2), so the register is always empty by then.

A stream registers its event at the handshake, reads both arrays in the next cycle (its
first), decides in its second and writes the whole word of its own array in its third. The
read misses the words that the events decided in the two cycles before were still to
write, and an allocation misses the free decided beside it. The decision therefore takes
each word from the newest of those events that wrote the same word, in place of the array:
its own array from its own stream, the other array from the other stream, and an
allocation the free array from the free of its own cycle as well. An allocation from the
holding register came a cycle before that free, so there the free takes the allocation
array from it instead. Every event then sees the map as every earlier event left it, so a
second free of another handle of the word one cycle later keeps the bit of the first. Words
of one handle would need 4,096 cycles to clear, one word a cycle, and the clear would then
outlast the free-list rebuild.

The rules of both maps are given below. A map is always left as the event would leave a
correct map, so one fault gives one violation and the bits stay true for later events.

=====================================  ============================  ===================  =================
Event                                  Violation when the bit is     Bit afterwards       Event code
=====================================  ============================  ===================  =================
tag issue                              set (taken twice)             set                  0x84
tag release                            clear (returned twice)        clear                0x85
no-flow drop                           set (taken twice)             unchanged            0x84
handle allocation                      set (taken twice)             set                  0x86
handle free                            clear (returned twice)        clear                0x87
=====================================  ============================  ===================  =================

TAGS_HELD counts the bits set in the tag map and HANDLES_HELD those of each device in the
handle map, each changing only when a bit changes.

A core reset clears the tag map in 128 cycles and the handle map in 1,024 cycles, one
word of each copy a cycle, from the release of the reset. The free lists are rebuilt in
2,048 cycles from the same edge (section 5.1), and no handle can be allocated or freed
before that ends, because the output queue of a free list is empty and ``pb_free_ready``
is low while it is rebuilt. The handle map is therefore clear 1,024 cycles before the
ingress takes its first handle, and that prefetch is seen. No tag moves before the flow
table ends its sweep of 4,096 cycles. An event observed while a map is cleared, which no
correct design produces, is counted in OWNER_UNCHECKED and not applied. So is an
allocation that finds the holding register full.

With the traffic stopped, no tag is held, and the handle map holds, for each device d,
the handle that ingress d has prefetched and the handles of the stored descriptors that
lost word 0 (section 4.9.3), which stay allocated until the next core reset. HANDLES_HELD
of device d then reads 1 plus the sum of ECC_UNFREEDd over the four reorder points.

12.5 Conservation counts
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's 32-bit counters saturate after 24 minutes of 64-byte frames (ISSUED and
the reorder-point counters) or 48 minutes (the per-port counters). ``sfc_check`` keeps a
48-bit count for every term of the audit of section 12.8, each defined by the event below.

========================  ================================================================================
Count                     Counts one for each
========================  ================================================================================
FRAMES_TAKENp             cycle with ``rx_valid[p]``, ``rx_ready[p]`` and ``rx_data[p][67]`` (``sof``) high
ERROR_DROPSp              ``obs_ingress_error[p]``
ABORT_DROPSp              ``obs_ingress_abort[p]``
NO_FLOW_DROPSp            ``obs_tag_valid`` with kind 1 and ``obs_tag_port`` p
FLUSH_LOSSESp             frame lost from RX FIFO p by a flush, as given below
DESCRIPTORS_ISSUED        ``obs_tag_valid`` with kind 0
RP3_RELEASES              ``obs_release_valid``
RELEASED_SKIPS            ``obs_release_valid`` with ``obs_release_skip``
PACKETS_QUEUEDq           ``obs_release_valid`` with ``obs_release_skip`` clear and egress port q
FRAMES_SENTq              cycle with ``tx_valid[q]``, ``tx_ready[q]`` and ``tx_data[q][68]`` (``eof``) high
                          and ``tx_data[q][69]`` (``err``) low
READ_ERROR_FRAMESq        the same cycle with ``err`` high, which the egress sets only for ``pb_rd_error``
DOWN_FREEDq               ``obs_down_freed[q]``
UNORDERED_RELEASES        release taken by rule 2 of section 12.3
EXEMPT_RELEASES           release taken by rule 3 of section 12.3
========================  ================================================================================

An RX FIFO is flushed when its RX domain is reset, when its receive clock stops and during
a core reset (section 2.3). The flush empties both sides, and every frame whose first word
the MAC had written and the ingress had not taken is lost without a count anywhere else.
A frame that the ingress had started is aborted and counts in ABORT_DROPSp. To count the
lost frames, ``mac_port`` keeps an 11-bit gray count of the first words written into the
RX FIFO, which the RX power-on copy alone clears, and ``sfc_check`` keeps an 11-bit count
of the first words that the ingress takes. In the first cycle in which ``rx_flush[p]`` is
low after a cycle in which it was high, ``sfc_check`` adds the written count less the
taken count, modulo 2,048, to FLUSH_LOSSESp and loads the taken count with the written
count. It also loads it in every cycle of a core reset, so the frames of the core reset's
own flush are not counted. The FIFO holds 1,024 words and every frame takes at least one,
so the modulus never wraps within a flush. A first word is written at most once in seven
rxc cycles (56 ns), so each clk_core sample of the synchronized count is the value before
or after one step. A flush outside a core reset lasts at least the 1,024 rxc edges of an
RX reset, so every first word written before it has crossed when it ends. The first word
of a new frame is written at least 30 rxc cycles after the RX release (the line delay of
the RX MAC and eight bytes), and ``rx_flush`` falls within 3 clk_core cycles of the release,
so no new frame is taken for a lost one.

Each count is read as one 32-bit register holding bits [31:0]. A read copies bits [47:32]
of the same count, from the same cycle, into COUNT_HIGH, so a read of the count followed by
COUNT_HIGH gives one 48-bit value. A core reset clears every count and sets
CHECK_STATUS.COUNTS_RESET when it was requested through RESET_REQ. A write of 1 to
CHECK_CLEAR.COUNTS clears every count, the flag, ORDER_UNCHECKED, OWNER_UNCHECKED and
CHECK_TRACE_LOST. The flag survives the core reset, so an audit that spans one can see it.
The counts wrap at 2^48 and never saturate, because a count that stepped in every clk_core
cycle would wrap only after 65 days (section 9.9).

12.6 Violation record and trace events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four checkers (payload, order, tag map, handle map) has a sticky bit in
CHECK_STATUS, a 32-bit saturating count of its violations and a record of its first
violation. The payload check counts each port apart. A violation sets the bit, counts,
and writes the record if the bit was clear. The record holds the event code, which names
the checker and the kind, the port, the tag or handle, the flow and sequence number where
the checker has them, and the device time. The device time is the 64-bit clk_core cycle
count in the cycle of the observed event, which is the release handshake for the order
check, S3 of the request for the tag map, the boundary handshake for the handle map, and
the cycle in which the mismatch event is taken on clk_core for the payload check. The
fields of each checker are given below.

==========  ================  ===================  =====================  ==============================
Checker     RECORD0 ID        RECORD0 PORT         RECORD1 FLOW and SEQ   Other
==========  ================  ===================  =====================  ==============================
payload     handle            TX port              none                   MARK: the handle equals the
                                                                          held injection handle
order       tag               egress port          flow, released seq     RECORD2: expected seq
tag map     tag               ingress port of the  flow, seq of an issue  none
                              record, or 0         or 0
handle map  handle            device of the        none                   none
                              handle
==========  ================  ===================  =====================  ==============================

Two violations of one checker can fall in one cycle: a free and an allocation of the
handle map decided together, or payload mismatches of both ports taken together.
HANDLE_VIOLATIONS then steps by two and saturates, while each payload mismatch steps the
count of its own port. The one record of the checker takes the first of the two in the
order free before allocation and port 0 before port 1, and both events enter the trace
queue in that order. The order check and the tag map see at most one event a cycle.

A write of 1 to a bit of CHECK_STATUS clears that bit, the checker's counts and its record,
so the next violation is recorded as its first. The status bits, counts and records are
cleared otherwise only by power-on. Core, clk_sys, RX, USB and register-bus resets keep
them, so a record can be read after the core reset that follows a failure. A violation in
the cycle of the clear is taken after it.

Every violation is also a trace event of unit 0, with the codes of section 3.6 and the
fields below, so that either trigger of the capture can fire on it. A store error of the
payload check (section 12.2.3) is traced in the same way but is not a violation, because
its frame was not compared, and it is counted only in PAYLOAD_STORE_ERRORS of the MAC. A
mask on the code bits [71:67] with the value 0x10 matches every violation, and a mask on
bits [71:68] with the value 0x8 matches store errors as well.

======  ===========================  ==========  ==========  ================================
Code    Event                        flow        tag         seq
======  ===========================  ==========  ==========  ================================
0x80+q  payload mismatch on port q   0           0           handle
0x82    order violation              flow        tag         released sequence number
0x84    tag taken twice              flow        tag         sequence number of an issue, or 0
0x85    tag returned twice           flow        tag         0
0x86    handle taken twice           0           0           handle
0x87    handle returned twice        0           0           handle
0x88+q  store error for port q       0           0           handle
======  ===========================  ==========  ==========  ================================

``sfc_check`` holds the events in a queue of four and offers one a cycle on
``check_trace``. Events of one cycle enter the queue in the order payload mismatch of port
0 and 1, store error of port 0 and 1, order, tag, handle. An event that finds the queue
full is counted in CHECK_TRACE_LOST and is not traced, and its violation is still counted
and recorded. ``check_trace`` has no ready, and the queue gives out its oldest event in
every cycle in which it holds one, so the events of a cycle enter behind the events that
remain after that cycle's output, and a queue that held at most one event takes four. An
event enters the queue in the cycle in which its violation is recorded and appears on
``check_trace`` in the next cycle at the earliest. ``check_trace`` enters ``sfc_core`` as a new input and the
trace capture as source 13 with unit 0, behind the 13 sources of the sequencer and the
MACs, and EVENT_ENABLE bit 0 selects it. The merge of ``sfc_trace`` grants, among the
sources whose queue holds a word, the lowest above the last grant, or else the lowest.
While no checker event happens the queue of source 13 stays empty, so the grants and the last
grant of sources 0 to 12 are those of the merge without it in every cycle. Their indices
are unchanged and the grant index keeps its four bits, so every stored and streamed word,
and every cycle trace of ``sfc_core``, is the same as before. A checker event adds its word
and can delay words of other sources by a cycle, as any source can.

12.7 Packet-buffer injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The injection flips chosen bits of one frame inside the packet-buffer boundary, so that
the payload check can be proved on a board. Software writes the mask to INJECT_MASK_LO
and INJECT_MASK_HI and then writes INJECT with DEVICE, TARGET and ARM (bit 1) set. The
next frame written to that device is hit, its handle is latched in INJECT, and the
injection disarms itself. The registers are listed in the Interface Specification,
section 4.3. The two targets are given below.

========  ====================================================================================
TARGET    Hit
========  ====================================================================================
0         The first data word of the frame is XORed with {INJECT_MASK_HI, INJECT_MASK_LO} as
          it enters the write queue of the device in ``pbuf_manager``. Its bytes 0 to 3, under
          INJECT_MASK_LO, are column 0 of the buffer and bytes 4 to 7 column 1, so bit i of
          INJECT_MASK_LO flips DQ line i in column 0.
1         The store word written for the frame's last word is XORed with
          {INJECT_MASK_HI[3:0], INJECT_MASK_LO} after its parity has been formed, as the
          write enters the FCS store of section 12.2.3.
========  ====================================================================================

A hit with TARGET 0 is taken at a transfer on ``pb_wr[d]`` with ``pb_wr_first`` set, d
being DEVICE, in the cycle in which the word is pushed into the two-entry queue of write
port d. Every frame that the parser writes begins with such a word, and the pad word of an
aborted frame never carries ``pb_wr_first``. The kept FCS, the flow key and everything that
``sfc_core`` and ``sfc_check`` observe come from before the queue, so only the bytes stored
in the SDRAM change. Every byte of the first word lies inside the frame, because a good
frame has at least 60 bytes. A hit with TARGET 1 is taken at the next transfer on
``pb_wr[d]`` with ``pb_wr_last`` set. At the hit, DONE (bit 9) is set, HANDLE (bits
[27:16]) takes ``pb_wr_handle[d]`` and ARMED (bit 8) is cleared, all at one edge. The
masks are used as they are in the cycle of the hit.

The state of the injection changes at the clk_core edge that ends the cycle of the
register write, and a transfer in that cycle sees the state from before it. The rules are
the following.

- A write with ARM set clears DONE and HANDLE and sets ARMED, unless DISARM is set in the
  same write, the device named by DEVICE is out of service (PB_STATUS bit 2 + DEVICE
  clear) or ``sys_closing`` is high in that cycle. ARMED then stays clear.
- ARMED is cleared by a write with DISARM set, by the hit, and in every cycle in which the
  armed device is out of service or ``sys_closing`` is high. A reset of clk_sys therefore
  disarms the injection from its warning until the device is in service again, and an
  injection never hits a word that the reset cuts. The read-delay sweep pattern is written
  by the controller on clk_sys and never passes the write queue.
- A core reset clears the masks, INJECT and the armed state.
- While armed, the injection waits as long as the device takes no frame, through the
  free-list rebuild after a core reset as well.

The CRC-32 of the FCS detects any mask of one to three set bits and any mask whose set
bits all lie in INJECT_MASK_LO or all in INJECT_MASK_HI, which is a burst of at most 32
bits. A mask whose bits span both halves can, in rare patterns that are multiples of the
CRC polynomial, leave the FCS unchanged, so the kit uses single bits and bytes.

The frame that is hit may be sent, dropped or lost to a reset, and a mismatch is due only
if it is sent. The outcomes that the specification predicts are listed below, with d the
device, q the egress port of the frame's flow and h the latched handle. The counters are
those of the Interface Specification, section 4.

+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| Case                           | INJECT afterwards          | Counters                               | ``sfc_check``                      |
+================================+============================+========================================+====================================+
| TARGET 0, frame of a valid     | ARMED 0, DONE 1, HANDLE h  | MAC q: TX_FRAMES, PAYLOAD_CHECKS and   | PAYLOAD_VIOLATIONSq up by 1,       |
| flow, sent on port q           |                            | PAYLOAD_MISMATCHES each up by 1.       | CHECK_STATUS.PAYLOAD set, event    |
|                                |                            | Egress SENTq and FRAMES_SENTq up by 1. | 0x80+q with h. PAYLOAD_RECORD0     |
|                                |                            | The link partner counts an FCS error   | holds h, port q and MARK 1 when    |
|                                |                            |                                        | the bit was clear                  |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| TARGET 0, frame of no valid    | ARMED 0, DONE 1, HANDLE h  | NO_FLOW_DROPSd of the flow table and   | no event                           |
| flow                           |                            | of ``sfc_check`` up by 1, no payload   |                                    |
|                                |                            | counter moves                          |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| TARGET 0, frame dropped by a   | ARMED 0, DONE 1, HANDLE h  | DROPS or EXCEPTIONS of the reorder     | no event                           |
| verdict, at a down port or at  |                            | point and RELEASED_SKIPS,              |                                    |
| the ingress                    |                            | PORT_DOWN_FREEDq and DOWN_FREEDq, or   |                                    |
|                                |                            | ERR_DROPSd and ERROR_DROPSd up by 1,   |                                    |
|                                |                            | no payload counter moves               |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| TARGET 0, frame written before | ARMED 0, DONE 1, HANDLE h  | egress READ_ERRORS, READ_ERROR_FRAMESq | no event                           |
| a reset of clk_sys and read    |                            | and TX_ERROR_DROPS of MAC q up by 1,   |                                    |
| after it                       |                            | no payload counter moves               |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| Armed, then a reset of clk_sys | ARMED 0 from the warning,  | SDRAM_RESETS up by 1. READ_DELAYd      | no event                           |
| before any frame of the device | DONE 0, HANDLE 0           | shows a found window as before, and no |                                    |
|                                |                            | frame after the reset mismatches       |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| ARM written while the device   | ARMED 0, DONE 0, HANDLE 0  | none                                   | no event                           |
| is out of service              |                            |                                        |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| Armed, then a core reset       | all 0, masks 0             | those of the core reset                | no event                           |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| TARGET 1 with one mask bit,    | ARMED 0, DONE 1, HANDLE h  | MAC q: PAYLOAD_STORE_ERRORS and        | event 0x88+q with h, no violation  |
| frame sent on port q           |                            | TX_FRAMES up by 1, PAYLOAD_CHECKS      |                                    |
|                                |                            | unchanged. The frame leaves with a     |                                    |
|                                |                            | good FCS                               |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+
| TARGET 1 with an FCS bit and   | ARMED 0, DONE 1, HANDLE h  | MAC q: TX_FRAMES, PAYLOAD_CHECKS and   | as for the first case              |
| the parity bit of its byte,    |                            | PAYLOAD_MISMATCHES up by 1. The frame  |                                    |
| frame sent on port q           |                            | leaves intact with its FCS inverted    |                                    |
+--------------------------------+----------------------------+----------------------------------------+------------------------------------+

With TARGET 1 a frame that is not sent moves no payload counter, as with TARGET 0. The
store is read only for a packet that the egress reads, and a flipped entry of a dropped
frame is written again by the next frame that takes the handle.

12.8 Soak audit
~~~~~~~~~~~~~~~

The kit's ``soak`` command (Lab Kit, section 12) audits the device once the traffic has
stopped. The audit runs on the global chain, because the drops of the reorder points are
not counted by ingress port. With every count of section 12.5 taken since the last clear
or core reset, p and q over both ports, d over both devices and r over the four reorder
points, the audit requires the following.

====  =======================================================================================
Term  Equation or condition
====  =======================================================================================
A1    FRAMES_TAKEN0 + FRAMES_TAKEN1 = DESCRIPTORS_ISSUED + sum over p of (NO_FLOW_DROPSp +
      ERROR_DROPSp + ABORT_DROPSp)
A2    DESCRIPTORS_ISSUED = RP3_RELEASES
A3    RP3_RELEASES = RELEASED_SKIPS + PACKETS_QUEUED0 + PACKETS_QUEUED1
A4    PACKETS_QUEUEDq = FRAMES_SENTq + DOWN_FREEDq + READ_ERROR_FRAMESq, for q = 0 and 1
A5    FREE_COUNTd of the packet buffer = 2,047 - sum over r of ECC_UNFREEDd of reorder point
      r, for d = 0 and 1
A6    HANDLES_HELD.DEVICEd = 1 + sum over r of ECC_UNFREEDd of reorder point r, for d = 0
      and 1
A7    TAG_FREE of the flow table = 512, and TAGS_HELD = 0
A8    CHECK_STATUS bits [3:0] = 0, so PAYLOAD_VIOLATIONS0, PAYLOAD_VIOLATIONS1,
      ORDER_VIOLATIONS, TAG_VIOLATIONS and HANDLE_VIOLATIONS are 0
A9    PAYLOAD_STORE_ERRORS of MAC 0 and of MAC 1 equal their readings at the start of the
      audited part
====  =======================================================================================

A1 holds because every frame whose first word the ingress takes ends as one frame record,
which the flow table issues or drops as a no-flow drop, or as one error or abort drop at
the ingress. Skips, drops, exceptions, timeouts, port-down drops and ECC drops of the
reorder points all leave reorder point 3 as skips and are counted in RELEASED_SKIPS. A3
counts one handshake three ways and checks the counting only. A4 holds because every
packet queued for port q is popped by its transmit engine, which either frees it unsent at
a down port or writes it into TX FIFO q with or without ``err``. A frame that a clk_sys
reset later flushes from the TX FIFO has counted as sent, so the chain ends at the TX FIFO.
The free count of device d is 2,048 less the handle that ingress d has prefetched, which
it holds from the first ``pb_ready`` after a core reset, less the handles lost with word 0
of a stored descriptor (section 4.9.3), which gives A5. A6 checks the handle map against
the same figure, so a handle lost or freed twice fails either A5 or A6. A store error is
not a violation, but the frame that it hit went out unchecked, so A9 fails the audit. The
MAC counter is kept by every domain reset, so A9 is taken as a difference. ORDER_UNCHECKED,
OWNER_UNCHECKED, CHECK_TRACE_LOST and FLUSH_LOSSESp are reported with the audit and enter
no equation.

The traffic has stopped when the source has stopped, PB_STATUS shows the packet buffer
ready, LINK_STATUS.PAUSE_HELD of both MACs is 0, TAG_FREE of the flow table reads 512, QUEUE_DEPTH0,
QUEUE_DEPTH1 and TAG_RELEASE_PENDING of the egress read 0, and two readings of every count
of section 12.5 taken at least 10,000 clk_core cycles (200 us) apart are equal. With every
tag free and the egress queues empty, a frame can still be in an RX FIFO or the ingress,
which move at one word a cycle while the buffer is ready, or in a transmit engine, which
reads at most one maximum frame from the SDRAM and waits for at most two maximum frames
to leave the TX FIFO, 24.6 us or 1,230 cycles at 1 Gb/s. The 10,000 cycles are eight times
that. The ``soak`` command gives up after 5,000,000 cycles (100 ms) and fails the audit as
not settled.

A core reset clears the counts and discards the packets in flight without counting them,
so no equation can span it. The part of a run after the last core reset starts from an
empty device and is audited whole. The part before it is audited only if the traffic was
stopped and the audit taken before the reset was requested, as ``soak`` does when it
requests the reset itself, and is otherwise reported incomplete. A core reset shows in
CHECK_STATUS.COUNTS_RESET and STATUS.core_reset_seen. An RX FIFO flush needs no such rule,
because every count starts where the ingress takes a frame. A flush therefore leaves the
equations true, and the frames that it lost are reported in FLUSH_LOSSESp and, for the
MAC's own counts, in RX_FRAMES of the MAC.
