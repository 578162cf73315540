.. ============================================================================
.. release_4.0.rst
.. Release runs of release 4.0 from a clean checkout
.. ============================================================================

========================
Release 4.0 release runs
========================

1 Runs
======

Release 4.0 is commit 4d39dfa. Its RTL, constraints and flow scripts are those of commit
bce79c4, on which run 29 of the full-size record was made. Against that commit it adds the
top-level case ``ci_rx_reset_eof_hold`` (DR-154), the table of the full-length runs and
their wrapper-view target, the kit fixes DR-178 to DR-183 with ``make host-soak``, the
bring-up guide corrected from a following on d2d191e, the heap placer in the packet
buffer's pin check, and documents.

The tree was cloned three times into empty folders at the release commit, each with an
empty build folder and an empty HOME. ``.ci/run``, ``make full`` and the netlist smoke test
started together in the three clones. The four-state run, coverage, the full-length cases,
the wrapper-view cases and ``make model`` followed one after another in the third clone
from 15 minutes on, and ``make host-test-full``, ``make host-sweep`` and ``make host-soak``
in the second clone from 16 minutes on. The bring-up guide was followed in a fourth clone
at the same time (section 5). All of them shared one 15-core machine, at a load average
of 2 to 24. The results are listed below.

================================  ==========  ========================================================
Target                            Time        Result
================================  ==========  ========================================================
``.ci/run`` (``make ci``)         19.0 min    pass. Pins 169 checked and equal to release 1.0, flow
                                              settings as expected, register map 200 registers and
                                              279 fields agree, lint 0 messages, units 1,977,021
                                              checks passed and 0 failed, model self-test 46 of 46,
                                              top level 147 passed and 0 failed (49 cases in both
                                              views, traces identical), host-test 6 of 6 groups in
                                              205 s, synthesis, pack check with 16 units, 2 totals
                                              and 21 unit instances at their floors, planted faults
                                              13 of 13 caught
``make full``                     70.0 min    pass. Every seed meets every clock with hold and 138
                                              crossings passing on each (section 2): "Committed seed
                                              2: pass; other seeds passing: 1, 3, 4 of 1, 3, 4".
                                              ``ecppack --compress`` packed the bitstream of seed 2
``make -C tests/top full``        4.3 min     pass. 20 of 20 full-length cases, the longest
                                              (``top_full_rate_64_long``) in 206 s (section 3)
``tests/top full-wrapper``        1.7 min     pass. ``top_full_rate_64`` and ``top_full_rate_1518``
                                              in the wrapper view (section 3)
``make -C tests/top coverage``    2.7 min     pass. 96.9 percent of 4,350 lines over the 49 passing
                                              runs; ``rtl/shell/sfc_check.sv`` has the lowest figure,
                                              80.7 percent, and every other file 91.2 percent or more
``make -C tests/top fourstate``   2.0 min     pass. 33 of 33 outputs defined after reset
``make -C tests/top netlist``     52.6 min    pass. ``top_ci_short_stalls`` passed on the synthesized
                                              netlist, with the checkers, in 13.0 s of simulation; the
                                              synthesis and the Verilator build took the rest
``make model``                    10.5 min    pass. Four runs pass (messages_poison 2,057,206,
                                              messages_lost 2,171,949, messages_timeout 1,880,955 and
                                              pipe 1,005,494 states) and the eleven broken-rule
                                              variants fail with their own errors
``make host-test-full``           9.8 min     pass. Bring-up steps 1 to 10 with the whole
                                              configuration on one simulated board in 547 s
``make host-sweep``               4.6 min     pass. 0 misses over 6 boards: frames at the reset
                                              value 8 of 8 on both ports of every board, 12 of 12
                                              sweeps equal to the window table, the step found from
                                              the edges at 46 ps (nominal and early), and each sweep
                                              with a link loss or a stray frame equal to the plain one
``make host-soak``                26.0 min    pass. The soak and the whole injection campaign
                                              (section 4)
================================  ==========  ========================================================

2 Place and route
=================

The clocks of ``make full`` reached the frequencies below (MHz, from ``tools/report.py``).
Seed 2 is the committed seed. Targets are 50 MHz for clk_core, 125 MHz for clk_sys and the
RX clocks and 60 MHz for usb_clk, and a third of margin on clk_core is 66.7 MHz. Hold is
checked with the clock skew allowance of the Specification, section 10.1, and the last
column gives the worst slack and the inputs below zero with 0.40 ns on every input.

=====  ========  =======  ========  ========  =======  ==========  ==================  ======
Seed   clk_core  clk_sys  eth0_rxc  eth1_rxc  usb_clk  Hold, skew  0.40 ns everywhere  Router
=====  ========  =======  ========  ========  =======  ==========  ==================  ======
1      74.86     132.08   134.97    129.55    123.90   0.002 ns    -0.041 ns, 853      23.0
2      73.65     151.40   156.62    149.23    111.16   0.006 ns    -0.083 ns, 846      18.8
3      70.66     131.70   173.37    139.20    130.80   0.002 ns    -0.041 ns, 888      53.9
4      73.77     142.82   158.20    126.74    122.76   0.003 ns    -0.083 ns, 825      21.2
=====  ========  =======  ========  ========  =======  ==========  ==================  ======

Router times are in minutes. Every figure equals run 29 on commit bce79c4, because the
synthesized netlist and the seeds are the same and nextpnr is deterministic, and the
placement picture of that run (``full_size/floorplan.png``) is byte for byte the one of
this run. clk_core keeps a third of margin on each seed (known issue 1). Each seed's hold
check passes with the skew allowance over 96,652 register inputs (0.317 to 0.359 ns
without it), and each has 138 crossings with none failing. Seed 2 packs 53,023
TRELLIS_COMB, 33,054 flip-flops, 158 of 208 DP16KD, 169 I/O and one PLL.

The worst clk_core path of each seed is given below from the routed report. On seeds 3
and 4 it is the checkers' own, the order checker's unchecked-order step, and on seed 2 the
worst checker path is the same step from the payload mismatch flag, 13.07 ns (6.93 ns of
slack).

=====  =========  ===================================================================
Seed   Path (ns)  From and to
=====  =========  ===================================================================
1      13.36      ``sys_closing`` into the end-of-frame stamp of ingress 0
2      13.58      stamp-table block RAM of the packet buffer into its committed count
3      14.15      checker ``mismatch`` into the order checker's ``unchecked_step``
4      13.56      checker ``queue_count`` into the order checker's ``unchecked_step``
=====  =========  ===================================================================

The report of the committed seed reads as below.

::

  | 2 | pass | 18.8 | 5.9 | 63.8 |
  | clk_core | 50.00 | 50.00 | 73.65 | 73.65 | pass |
  Worst hold slack 0.006 ns over 96652 register inputs, 0 below zero, with a clock skew
  allowance of 0.15 ns between loads in one quadrant and 0.40 ns between quadrants.
  The crossing check found 138 crossings, 0 failing; crossings.md lists them.
  Committed seed 2: pass; other seeds passing: 1, 3, 4 of 1, 3, 4.

3 Full-length runs
==================

Each full-length case sends 2 ms of traffic on both ports at line rate through four-pass
lists and requires, from 100 us to the end of traffic, at least 99 percent of the partner's
offered load on each egress, a backlog that grows by at most 3 frames from the middle of
the window to its end, no frame lost and a full drain. The table below is the output of
``tests/top/full_table.py`` for the model view. Carried is the share of the partner's
offered wire time that left each egress, Out the egress wire use against line rate, the
backlog growth the mean frames in flight at the end of the window less that after its
middle, and PAUSE the XOFF and XON frames that the design sent in the whole run, which are
those of link-up and of the core's ready. Each figure pair is port 0 / port 1.

::

  ===================  =====  ==============  =============  ==============  ==============  ==============  ===============  ==============  ======
  Case                 View   Frames out      Carried, %     Out, % of line  Backlog growth  Most in flight  XOFF in traffic  PAUSE xoff/xon  Result
  ===================  =====  ==============  =============  ==============  ==============  ==============  ===============  ==============  ======
  jitter_drop          model  4748 of 4748    100.2 / 99.9   80.0 / 79.5     +0.3 / +0.6     14 / 14         0 / 0            2/1 / 2/1       pass
  jitter_sparse        model  5954 of 5954    99.8 / 99.8    99.5 / 99.5     +0.0 / +0.1     25 / 26         0 / 0            2/1 / 2/1       pass
  jitter_wide          model  5954 of 5954    99.9 / 99.9    99.7 / 99.8     +0.0 / +0.2     19 / 19         0 / 0            2/1 / 2/1       pass
  rate_1024            model  480 of 480      100.0 / 100.0  100.0 / 100.0   +0.0 / +0.0     3 / 3           0 / 0            2/1 / 2/1       pass
  rate_128             model  3380 of 3380    99.9 / 99.9    99.9 / 100.0    +0.2 / +0.1     8 / 8           0 / 0            2/1 / 2/1       pass
  rate_1518            model  326 of 326      100.0 / 100.0  100.0 / 100.0   +0.0 / +0.0     2 / 2           0 / 0            2/1 / 2/1       pass
  rate_256             model  1812 of 1812    100.1 / 100.1  100.0 / 100.0   +0.0 / +0.0     5 / 5           0 / 0            2/1 / 2/1       pass
  rate_512             model  940 of 940      100.0 / 100.0  100.0 / 100.0   +0.0 / +0.0     3 / 3           0 / 0            2/1 / 2/1       pass
  rate_64              model  5954 of 5954    99.9 / 100.0   99.9 / 99.9     +0.0 / +0.3     16 / 15         0 / 0            2/1 / 2/1       pass
  rate_64_hang         model  5236 of 5236    99.9 / 99.9    87.7 / 88.1     +0.4 / +0.4     14 / 13         0 / 0            2/1 / 2/1       pass
  rate_64_long         model  59524 of 59524  100.0 / 100.0  100.0 / 100.0   +0.1 / +0.0     16 / 16         0 / 0            2/1 / 2/1       pass
  rate_65              model  5884 of 5884    99.9 / 99.9    99.9 / 99.9     +0.0 / +0.0     16 / 15         0 / 0            2/1 / 2/1       pass
  rate_69              model  5618 of 5618    99.9 / 99.9    99.9 / 99.9     -0.1 / -0.1     15 / 14         0 / 0            2/1 / 2/1       pass
  rate_73              model  5378 of 5378    100.0 / 99.9   99.9 / 99.9     +0.0 / +0.0     14 / 14         0 / 0            2/1 / 2/1       pass
  rate_mix             model  597 of 597      100.5 / 99.6   99.5 / 99.2     +0.3 / +0.0     7 / 7           0 / 0            2/1 / 2/1       pass
  reuse_alternate      model  5954 of 5954    100.0 / 100.0  99.9 / 100.0    +0.2 / +0.0     10 / 10         0 / 0            2/1 / 2/1       pass
  reuse_alternate_148  model  2978 of 2978    99.9 / 100.0   99.9 / 99.9     +0.0 / -0.1     8 / 8           0 / 0            2/1 / 2/1       pass
  reuse_mixed          model  5954 of 5954    99.9 / 100.0   99.9 / 100.0    +0.0 / +0.1     14 / 9          0 / 0            2/1 / 2/1       pass
  reuse_single         model  5954 of 5954    100.0 / 100.0  99.9 / 99.9     +0.2 / +0.1     8 / 8           0 / 0            2/1 / 2/1       pass
  reuse_single_316     model  1490 of 1490    100.0 / 100.0  100.0 / 100.0   +0.0 / +0.0     5 / 4           0 / 0            2/1 / 2/1       pass
  ===================  =====  ==============  =============  ==============  ==============  ==============  ===============  ==============  ======

The 64- and 1,518-byte cases gave the same figures in the wrapper view.

::

  =========  ====  ============  =============  ==============  ==============  ==============  ===============  ==============  ======
  Case       View  Frames out    Carried, %     Out, % of line  Backlog growth  Most in flight  XOFF in traffic  PAUSE xoff/xon  Result
  =========  ====  ============  =============  ==============  ==============  ==============  ===============  ==============  ======
  rate_1518  ecp5  326 of 326    100.0 / 100.0  100.0 / 100.0   +0.0 / +0.0     2 / 2           0 / 0            2/1 / 2/1       pass
  rate_64    ecp5  5954 of 5954  99.9 / 100.0   99.9 / 99.9     +0.0 / +0.3     16 / 15         0 / 0            2/1 / 2/1       pass
  =========  ====  ============  =============  ==============  ==============  ==============  ===============  ==============  ======

No case sent an XOFF during traffic. ``jitter_drop`` and ``rate_64_hang`` carry less than
line rate by design (a drop rule and hung engines), and carry 99.9 percent or more of
what their partner offered.

4 Soak and injection campaign
=============================

``make host-soak`` ran the soak of the Lab Kit Specification, section 12.3, on one
simulated board and the whole injection campaign on another. The soak carried 1,000,350
clk_core cycles of looped captures on both ports in 10 interval reads, with drops on both
ports, a flow back out of its own ingress port and a link flap of port 1, and exited with
status 0 after 381 s. Its audit is given below.

::

  A1       FRAMES_TAKEN0 + FRAMES_TAKEN1 = DESCRIPTORS_ISSUED + drops             4860             4860  ok
  A2       DESCRIPTORS_ISSUED = RP3_RELEASES                                      3239             3239  ok
  A3       RP3_RELEASES = RELEASED_SKIPS + PACKETS_QUEUED0 + PACKETS_QUEUED1             3239             3239  ok
  A4 q=1   PACKETS_QUEUED1 = FRAMES_SENT1 + DOWN_FREED1 + READ_ERROR_FRAMES1             1587             1587  ok
  A5 d=0   FREE_COUNT0 = 2,047 - ECC_UNFREED0                                     2047             2047  ok
  A7       TAG_FREE = 512                                                          512              512  ok
  A8       violation counts = 0                                                      0                0  ok
  no-flow drops of port 0: 840
  no-flow drops of port 1: 780
  rule drops (RELEASED_SKIPS): 1652
  frames sent on port 1: 1587
  frames of own1 back out of port 1: 779

All 15 terms passed. The campaign ran the 76 runs of the Lab Kit Specification, section
12.2, with every injection kind: single and double ECC errors in the flow table (F1, F2),
the expected tables (E1 to E3) and the descriptor stores (D1 to D5) of every reorder point
on both devices, and payload errors into each device (P1 to P8), among them a frame of no
valid flow, a dropped frame, an injection disarmed by a clk_sys reset and by a core reset,
a hit frame held by a partner's PAUSE across a clk_sys reset, and the kept-FCS store. Every run matched its prediction, and the campaign exited
with status 0 after 1,175 s. The whole target passed in 1,560 s.

5 Bring-up guide
================

The Bring-Up Guide of the release commit was followed from a clean clone with an empty
HOME, every step of it, in 57.0 minutes on one simulated board, of which its commands took
54.2 (run record "Bring-up guide followed in full on release 4.0"). That covers steps 1 to
10, both sweeps and step 7, ``configure --verify``, the ten steps as one command, the
shortfall wait, the capture, simulation and comparisons, the planted mismatch and its replay
in the testbench, the soak with its link loss, the planted violation and its reading, the
replay of the violation and the injection campaign. The board ran 4,236 to 4,364 clk_core
cycles a wall second. No command failed other than as the guide predicts, and no fault of
the kit or of the board was found.

Seven deviations were found. The load rose above the range that the guide names, step 7
and two lower time bounds were off, and the shortfall wait stood before the dumps whose
readings it moves, so the dumps were taken first. The planted record of section 5.2 gave
handle 0x3fc against the guide's 0x3c0, because the handle depends on what the board
carried before, and the guide's grep line with the literal handle printed nothing. The
guide said ``records.txt`` appears only after a checker event, and its record-time offset
of 62 cycles holds only on a board without an earlier core reset. Each was corrected in the
guide after the release (commit 72dbbfa), and the corrected guide has not been followed.

6 What was not run
==================

Nothing ran on hardware, and the lab kit has run only against the simulated board and
stand-ins. The full-length cases ran one seed each, and in the wrapper view only at 64 and
1,518 bytes. The soak is 20 ms of device time without a core reset, and no order, tag or
handle violation was provoked on the simulated board, so those records were read only in
the ``sfc_check`` unit bench and the planted faults M9 to M13. The board-only parts of the
guide (FTDI transport, the ``source`` line, the PHY settle time, sweeps of 1,000 frames and
the capture device) could not run.
