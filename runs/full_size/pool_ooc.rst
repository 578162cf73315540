.. ============================================================================
.. pool_ooc.rst
.. Pool return-counter path, timed out of context
.. ============================================================================

==============================================
Pool return-counter path, timed out of context
==============================================

1 Cause
=======

1.1 Flip-flop count of commit a4e0534
-------------------------------------

Commit a4e0534 changes only ``mac_rx`` and ``mac_tx``, yet its synthesis has 128 fewer
flip-flops than that of the release commit f41283a (28,708 against 28,836 TRELLIS_FF,
29,923 against 29,930 LUT4). The whole difference is in ``mac_rx``, whose flip-flops fall
from 504 to 376 over both ports, and every other source file keeps its count. In a4e0534
the word register ``word`` and the RX FIFO data ``fifo_data`` both load ``word_next`` in
every cycle, with the same synchronous reset to zero. Bits [63:0] of ``fifo_data`` are
therefore the same flip-flops as ``word``, and synthesis keeps one of each pair. The
netlist of a4e0534 names the output of 64 flip-flops of each port both
``u_rx.fifo_data`` and ``u_rx.word``, and that of f41283a keeps 64 ``word`` and 70
``fifo_data`` flip-flops of each port apart. The merged flip-flops then take the lane hold
of ``word_next`` as an enable again. No clk_core logic changed, but the netlist changed
in the eth0_rxc and eth1_rxc domains, and the analytic placement of the whole die moved
with it.

1.2 The pool path on every seed
-------------------------------

The clean-checkout runs of f41283a and a4e0534 reproduce the clk_core figures of the
release runs and of run 11. ``tools/setup_paths.py --worst 2000`` was run on every routed
seed and ``tests/unit/pool/return_paths.py`` picked the worst endpoint among the return
counters of the four pools (RETURNED, VERDICT_DROP, VERDICT_EXCEPTION, TIMEOUTS,
LATE_ANSWERS and EXC_LOG_LOST). Its figures are listed below with its rank among the
clk_core endpoints.

=========  ====  ========  =========  =========  ======  =======  ====  ==========================================
Commit     Seed  clk_core  Slack, ns  Delay, ns  Levels  Routing  Rank  Endpoint, from ``mem_count`` of that pool
=========  ====  ========  =========  =========  ======  =======  ====  ==========================================
f41283a    1     68.40     5.381      14.62      14      80 %     1     pool 3 ``verdict_drops`` CE
f41283a    2     69.35     5.862      14.14      14      79 %     10    pool 3 ``verdict_drops`` CE
f41283a    3     70.52     6.510      13.49      13      80 %     18    pool 3 ``verdict_drops`` CE
f41283a    4     67.74     5.238      14.76      15      79 %     1     pool 0 ``verdict_exceptions`` CE
a4e0534    1     64.46     5.199      14.80      15      79 %     34    pool 1 ``returned`` CE
a4e0534    2     66.62     4.990      15.01      15      79 %     1     pool 2 ``verdict_drops`` CE
a4e0534    3     68.15     5.326      14.67      14      80 %     1     pool 1 ``verdict_drops`` CE
a4e0534    4     59.85     3.292      16.71      15      81 %     1     pool 1 ``returned`` CE
=========  ====  ========  =========  =========  ======  =======  ====  ==========================================

On f41283a seed 2 the worst clk_core path runs from ``tx_ready`` of MAC 0 into
``committed`` of the packet-buffer manager, and on seed 3 from ``rec_valid`` of ingress 1
into the stage-0 request of the flow table. On a4e0534 seed 1 it runs from the core reset
copy into ``eof_stamp`` of ingress 0 (slack 4.486 ns). On the five other seeds the pool
path is the worst. It was therefore already the limit of the release on seeds 1 and 4,
and the loss of run 11 is a spread of placement over a path that is always within 0.72 ns
of the worst, not a new path. It starts at the return FIFO count, passes the room
check of each slot's pass, the round-robin return pick and the multiplexer of the
returned descriptor, and ends at the enable of a 32-bit counter. The six counters put 192
enables behind the pick. The path of a4e0534 seed 4 is shown below from the report, with
the arrival after each cell.

::

  FF     0.545  u_core.g_pool[1].u_pool.mem_count[0]    CLK -> Q
  LUT4   1.344  u_core.g_pool[1].u_pool.slot_done       C -> F
  ...           8 LUTs of the room check and the pick
  LUT4  10.179  u_core.g_pool[1].u_pool.return_word     D -> F
  LUT4  12.603  u_core.g_pool[1].u_pool.return_write    C -> F    routing 2.244
  LUT4  15.426  u_core.g_pool[1].u_pool.return_word     D -> F    routing 2.643
  LUT4  16.160  u_core.g_pool[1].u_pool.return_word     D -> F
  FF    16.858  u_core.g_pool[1].u_pool.returned[30]    CE (setup)

2 Fix
=====

The counters of the return write now step one cycle after it. Four flags register
``answer_write``, ``pick_forced``, ``pick_late`` and ``log_full_lost``, and the drop and
exception counts decode the verdict of the stage word, which holds the returned
descriptor in that cycle. The pick and the returned descriptor reach no counter enable.
The stage register in front of the return FIFO loads in every cycle, so the pick drives
no 128-bit enable there either, and only ``stage_valid`` writes the file.

A read must still see a return in the cycle after its write, or a read in that cycle
would return one less than before (Interface Specification, section 3.2, and the pool
registers). The read answer therefore adds the flag of the addressed counter. The held
read word and a carry bit are registered at the read, and the increment is made on them
in the next cycle, in which the register-bus target takes the answer. A saturated
counter stores no carry. The first form added the increment inside the read multiplexer
and cost 1,685 LUT4 against 1,426 without it. The form kept costs 1,425. The value of
every read, the trace events and every port are unchanged cycle by cycle.

3 Runs
======

3.1 Method
----------

``make -C tests/unit/pool timing`` synthesizes ``sfc_pool`` alone with ``synth_ecp5
-nowidelut`` in the ECP5 cell view and runs ``nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static --freq 66.67`` (15 ns) on seeds 1 to 4 side by
side. ``POOL_SOURCE`` names an older ``sfc_pool.sv`` and ``TIMING_NAME`` its result
folder. ``ooc_paths.py`` then follows every input of the six counters back through the
netlist to the flip-flops that launch it, and lists the worst path of each seed from the
nextpnr report. The target fails when a return FIFO count reaches a counter, when a seed
misses 15 ns and when a seed does not finish. "Before" is ``sfc_pool.sv`` of commit
a4e0534, which equals that of f41283a, and "after" is this change.

3.2 Results
-----------

The cone check gave the lines below.

::

  before  returned            cone cells  90   mem_count levels  10
  before  verdict_drops       cone cells  98   mem_count levels  11
  before  log_lost            cone cells  93   mem_count levels  10
  after   returned            cone cells  29   mem_count levels  not in cone
  after   verdict_drops       cone cells  30   mem_count levels  not in cone

The target therefore fails on the RTL before the change, as it must. The maximum
frequencies in MHz and the cell counts are listed below.

======  ======  ======  ======  ======  =====  =====  =====  ========
RTL     Seed 1  Seed 2  Seed 3  Seed 4  LUT4   CCU2C  FF     DPR16X4
======  ======  ======  ======  ======  =====  =====  =====  ========
Before  99.33   106.29  100.45  99.97   1,466  189    1,898  79
After   99.34   101.56  101.09  101.03  1,425  205    1,903  79
======  ======  ======  ======  ======  =====  =====  =====  ========

The worst path of each seed is given below.

======  ====  =========  ======  =======  ============================================
RTL     Seed  Path (ns)  Levels  Routing  Start and end
======  ====  =========  ======  =======  ============================================
Before  1     10.07      15      71 %     ``mem_count[1]`` to ``log_count``
Before  2     9.41       14      69 %     ``mem_count[1]`` to ``log_count``
Before  3     9.96       15      71 %     ``slot_state`` to ``log_count``
Before  4     10.00      11      76 %     ``slot_state`` to the ``write_ptr[2]`` enable
After   1     10.07      10      78 %     ``stage_address`` to ``head[1]``
After   2     9.85       11      76 %     ``mem_count[0]`` to the ``write_ptr[3]`` enable
After   3     9.89       10      78 %     ``slot_state`` to the ``slot_timer[2]`` enable
After   4     9.90       10      78 %     ``stage_valid`` to ``head[1]``
======  ====  =========  ======  =======  ============================================

Alone, the pool keeps about a third of the 15 ns both before and after, and its worst
path moves only by placement noise. Placed alone the counters sit next to the
pick, so the fan-out of 192 enables costs little. The change shows in the depth of the
counter cones rather than in the maximum frequency.

3.3 Simulation
--------------

The pool unit bench now checks every read of the six counters against a count made at
the return write. Drops and exceptions are counted from ``answer_write`` and the
returned verdict, the others from the trace events. A new case reads the counters
back to back while answers, forced skips, late answers and lost records are written in
most cycles, and requires at least 50 reads in the cycle after a return write (85 with
seed 1). A copy of this change with the read carry removed failed it 25 times
("counter 01c read 0, 1 at its cycle"). The RTL of a4e0534 passes the new bench with the
same trace signature as this change (55f7be9ac9bbf845).

The commands below were run on this change. The last row ran the top-level bench with the
``sfc_pool.sv`` of a4e0534 (``EXCLUDE_RTL`` and ``EXTRA_RTL`` of ``tests/top/Makefile``),
and its ``sfc_core`` traces, register read data included, are byte for byte those of this
change.

===================================================  ==============================================
Command                                              Result
===================================================  ==============================================
``make -C tests/unit/pool test``                     314,511 passed, 0 failed, views equal
``make lint``                                        0 unwaived messages
``make -C tests/top ci JOBS=4``                      117 passed, 0 failed, 39 traces identical
Model view of the top_ci cases, a4e0534 pool         39 passed, traces equal to this change
===================================================  ==============================================

4 Whole design
==============

The whole design of commit 7b50b95 was synthesized with ``make synth`` (30,145 LUT4,
3,811 CCU2C and 28,728 flip-flops, against 29,923, 3,747 and 28,708 for a4e0534) and
placed and routed with ``flow/pnr.sh`` on seeds 2 and 4 side by side, the committed seed
and the slowest of run 11. Both met every clock. The figures in MHz below come from the
logs, next to those of run 11.

=========  ===========  ===========  ===========  ===========
Clock      Run 11, 2    7b50b95, 2   Run 11, 4    7b50b95, 4
=========  ===========  ===========  ===========  ===========
clk_core   66.62        69.67        59.85        69.20
clk_sys    144.28       131.42       145.22       131.01
eth0_rxc   141.82       150.94       152.95       159.21
eth1_rxc   161.29       140.98       159.24       152.67
usb_clk    104.64       108.01       118.15       99.78
=========  ===========  ===========  ===========  ===========

No return counter is among the 2,000 worst clk_core endpoints of
``tools/setup_paths.py`` on either seed, so each keeps more than 7.85 ns of slack. On
seed 2 the worst path runs in the trace capture, from ``queue_valid`` into
``lost_events`` (14.35 ns in 50 levels, 68 percent routing), and the worst pool endpoint
ranks 18th, from the core reset copy into ``queue_count`` of pool 0. On seed 4 the worst
path is still a pool path of the same family, from ``mem_count`` of pool 3 through the
pick into the enable of ``write_ptr[0]`` (14.45 ns in 15 levels, 79 percent routing).
clk_core keeps 39 and 38 percent above 50 MHz, more than a third on both seeds.

5 Not checked
=============

The pool timed alone places the counters next to the pick, so the routing across the
die that makes the path long in the whole design is not in the figures of section 3. Only
seeds 2 and 4 of the whole design were routed, without ``make full``, the hold check, the
crossing check or the netlist smoke test, and seeds 1 and 3 are not reported.
The worst remaining family of the pool, from the return FIFO count through the pick into
``log_count``, the write pointers and the head registers, keeps its depth and was not
changed, because the room check, the write pointers and the exception log act in the
cycle of the return write, and their timing is seen at the return heads and in the log
registers. It is the worst clk_core path of seed 4 in section 4. The saturation of the read carry was not simulated, since no bench case
brings a counter near 0xFFFF_FFFF. The flip-flop merge of ``mac_rx`` is explained but
not changed.
