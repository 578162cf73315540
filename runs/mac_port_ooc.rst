.. ============================================================================
.. mac_port_ooc.rst
.. Out-of-context timing of one MAC port
.. ============================================================================

==============================
mac_port out-of-context timing
==============================

1 Runs
======

``make -C tests/unit/mac timing`` synthesizes ``mac_port`` alone with
``synth_ecp5 -nowidelut`` in the ECP5 cell view and places and routes it with
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`` on
seeds 1 to 4 side by side. The targets are a third above use: 165 MHz for rxc and
clk_sys (125 MHz in use) and 67 MHz for clk_core and rb_clk (50 MHz in use, rb_clk being
clk_core in the ECP5 view).

2 First run
===========

The first routed run of seed 1 missed both 125 MHz domains, as the lines below show.

::

  ERROR: Max frequency for clock      'rxc': 125.16 MHz (FAIL at 165.02 MHz)
  ERROR: Max frequency for clock  'clk_sys': 157.68 MHz (FAIL at 165.02 MHz)

The rxc path ran from the read-pointer synchronizer of the RX FIFO through the gray
decode, the level subtraction and the full compare into the push enable, 7.99 ns. That
path is inside ``async_fifo``, which since registers its decoded pointer, level and full
flag. The clk_sys paths were all in the transmit MAC: the PAUSE hold count compared to
zero and feeding the word-load enables (6.34 ns), then the PAUSE byte multiplexer behind
a length adder (6.4 ns), then the gray decode of the TX FIFO's published pointer on the
fetch enable (6.1 ns), and last the FIFO output stage's distributed-RAM read feeding the
start decision and back into the stage's pop (6.7 ns).

3 Fixes
=======

The hold flag is registered one cycle late. The PAUSE byte is looked up a cycle ahead from
its own cursor. The TX FIFO registers its decoded write pointer. The transmit MAC reads a
one-word buffer that refills only when empty, so the FIFO pop no longer depends on the
MAC state, and a bytes-left count replaces the lane compare. On the receive side the SFD
and preamble compares are registered at the input, and ``payload`` and ``last`` are found
one stage early in the delay line.

4 Result
========

The routed maximum frequencies before and after, in MHz, are given below. The first
column is seed 1 of the first run, the second the range over seeds 1 to 4 after the fixes
and the ``async_fifo`` change.

==========  ===========  ==============  ======
Clock       First run    After, 4 seeds  Target
==========  ===========  ==============  ======
rxc         125.2        205.8 to 211.3  165
clk_sys     157.7        179.7 to 185.0  165
clk_core    115.1        144.6 to 156.3  67
rb_clk      200.2        184.7 to 204.0  67
==========  ===========  ==============  ======

One port uses 2,467 TRELLIS_COMB cells (1,491 LUT4, 301 CCU2C, 36 TRELLIS_DPR16X4), 2,363
flip-flops and 6 DP16KD, four for the RX FIFO and two for the TX FIFO.

5 Not checked
=============

The runs time each clock alone. Paths between clocks, the gray pointers, the snapshot and
PAUSE handshake buses and the static station address, are not timed out of context and
must be read from the routed delays of the full design. The RGMII pin cells
(``mac_rgmii_io``) are not in this run, because they need placed I/O. The LUT count is
about 12 percent above the requirements' estimate of 2,200 per port.
