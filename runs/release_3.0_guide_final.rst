.. ============================================================================
.. release_3.0_guide_final.rst
.. Bring-up guide of release 3.0 followed in full
.. ============================================================================

==============================================
Bring-up guide of release 3.0 followed in full
==============================================

1 Run
=====

The Bring-Up Guide of release 3.0 (commit 461d1c5) was followed on the simulated board
from its first build to the replay of a mismatch in the top-level testbench (section 4.2).
Its guide, host package, board and testbench are those of 6b82429, on which the guide was
followed before (section 6). A clean checkout of 461d1c5 with no build folder was used, and
HOME was set to an empty folder for every command. The board and the model testbench were
built in that checkout only, with Python 3.11.7 and Verilator 5.046. The configuration
file, ``changed.cfg`` and the testbench case were typed in from the code blocks of the
guide. ``lab.cfg`` had the SHA-256 that the guide prints (e47bfe57...ea033e) and
``changed.cfg`` had 2ac148b9...944f51.

Port 7601 was free, so the board ran with its default ports and no host command was given
``--sim``. No option of any command was changed. One board ran at a time. The 15-core
machine was shared with other runs, and the load average was read as below.

==============  ========  ===================
Point           Time      Load (1, 5, 15 min)
==============  ========  ===================
Start           09:08:28  13.82, 17.27, 15.56
Middle          09:30:00  11.83, 11.01, 12.99
End             09:43:50  6.02, 7.65, 10.09
==============  ========  ===================

The one-minute load, read every 10 s, ran from 5.9 to 23.6 during the commands, against
the 3 to 19 of the guide. It lay above 19 from 09:09:59 to 09:13:29, during steps 1 to 6
and the sweep of port 0. The run took 35.2 minutes from the first build to the stop of the
board, against a limit of 100 minutes. The commands took 1,905 s (31.8 minutes), against
the 32 to 39 minutes that the guide's own times add up to.

The board stopped on SIGINT with ``sfc_board stopped at 131865.9 us after 2051.9 s,
6593263 clk_core cycles, 221470720 steps, 13 sessions, 0 model errors``, an average of
3,213 cycles a wall second, within the 2,900 to 3,600 of the guide, section 1.3.

2 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command and Guide the time that the guide states. The last two columns say whether the
reading and the time agree with the guide. Host commands are shown without
``python3 -m sfc_host``.

====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======
No.   Section  Command                         Expected reading                Reading got                     Time (s)  Guide        Reading  Time
====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======
1     1.2      ``make -C tests/top board       ``build/tb/board/sfc_board``    written, exit 0                 50.6      1 to a few   yes      faster
               JOBS=4``                                                                                                  min
2     1.3      ``sfc_board --rx-tap-step 46    ``listening data 7601 control   the same                        \-        none         yes      \-
               --rx-corner nominal``           7602 rx corner nominal tap
                                               step 46 ps``
3     2.1      ``bringup lab.cfg --steps       six steps pass with the         six steps pass, step 1 cycles   50.7      1 to 2 min   yes      faster
               1-6``                           readings of the table           35656 to 37262, step 3
                                                                               0.002604 a cycle
4     2.2      ``sweep 0 lab.cfg --step 46     window taps 0 to 59, RX_DELAY   the same                        155.9     about 3 min  yes      yes
               --corner nominal``              set to 29, refusal limit 59
5     2.2      ``sweep 1 lab.cfg --step 46     as port 0                       the same                        143.2     about 3 min  yes      faster
               --corner nominal``
6     2.3      ``configure lab.cfg``           ``RX_DELAY 29 from              the same                        261.5     3 to 4 min   yes      no
                                               .../sweep_0.conf``, ``lab.cfg:
                                               written and read back``
7     2.4      ``bringup lab.cfg --steps 9``   ``40 + 40 frames, 80 issued,    the same                        4.0       a few s      yes      yes
                                               72 sent, 8 skips,
                                               REORDER1.EXCEPTIONS 8,
                                               POOL2.TIMEOUTS 8``
8     2.5      ``dump > dump0.txt``            ISSUED 0x50, POOL2.TIMEOUTS 8,  the same, USB_BAD_OPCODE 0x24   1.9       a few s      yes      yes
                                               REORDER1.EXCEPTIONS 8,
                                               EGRESS.SKIPS 8
9     2.5      ``dump --every 100000 --count   only the clocks move, about     only the clocks move,           33.3      about 30 s   yes      yes
               2 > rates.txt``                 50.00 M/s and 130,200/s         50,000,000.0/s and 130,153.9/s
10    2.5      ``exclog``                      8 timeouts of flow 0xb16,       the same, first record          1.0       none         yes      \-
                                               pass=1, seq 0 to 7, no loss     tag=449 slot=1 timestamp=12837
11    2.6      ``bringup lab.cfg --steps 10``  ``1016 words from core_reset,   the same                        183.1     about 3 min  yes      yes
                                               80 issues, no lost events``
12    3.2      ``trace arm lab.cfg --reset     ``armed, start core_reset``     the same                        110.4     about 2 min  yes      yes
               ...``
13    3.2      ``trace read lab.trace``        ``lab.trace: 1575 words,        the same, header as in the      100.9     about 2 min  yes      yes
                                               status 0x06270019,              guide, first word at cycle
                                               lost_events 0``                 9670
14    3.3      ``trace replay lab.cfg ...      ``sim.trace: 1575 words,        the same                        369.5     about 6 min  yes      yes
               --out sim.trace``               status 0x06270019``
15    3.4      ``trace compare lab.trace       120 keys, ``result match``,     the same, exit 0                0.8       none         yes      \-
               sim.trace`` with both           exit 0
               statements
16    4.1      ``trace replay changed.cfg      ``# config changed.cfg`` with   ``changed.trace: 1530 words,    372.4     about 6 min  yes      yes
               ... --out changed.trace``       another SHA-256                 status 0x05fa0019``
17    4.1      ``trace compare lab.trace       exit 1, two mismatches for      exit 1, 30 mismatches, rp2 and  0.4       none         yes      \-
               changed.trace`` with both       each of 15 packets of ``b3``    egress for seq 0 to 14 of
               statements                                                      0x845, ``result mismatch``
18    4.2      ``make -C tests/top             ``build/tb/model/sfc_tb``       written, exit 0                 51.6      1 to a few   yes      faster
               $PWD/build/tb/model/sfc_tb                                                                                min
               JOBS=4``
19    4.2      ``../tb/model/sfc_tb --case     105 of 105 frames, 15 pool 2    the same, exit 0                14.1      under 1 min  partly   yes
               lab_replay.txt ...``            timeouts, ``PASS lab_replay
                                               (0 errors)``
20    4.2      the two ``grep`` lines          14 events each, 192 cycles      14 events each, stamps 15102    below 1   none         yes      \-
                                               apart                           to 15294 and cycles 13399 to
                                                                               13591
====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======

The comparison of ``lab.trace`` and ``sim.trace`` was also run without the two statements,
as section 3.4 describes in its text. It gave the two ``approximate:`` lines and
``result match (approximate)`` with exit status 3, as the guide states.

3 Readings
==========

The bring-up steps and the sweep results read as below.

.. code-block:: text

   step  1 identify       pass  ID 0x5fc00001, cycles 35656 to 37262
   step  3 clocks         pass  REFRESHES0 0.002604 a cycle
   step  4 SDRAM          pass  PB_STATUS 0xF, FREE_COUNT 2047, READ_WINDOW0 0 to 127, READ_WINDOW1 0 to 127
   port 0: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps
   port 1: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps
   step  9 first traffic  pass  40 + 40 frames, 80 issued, 72 sent, 8 skips, REORDER1.EXCEPTIONS 8, POOL2.TIMEOUTS 8
   step 10 trace          pass  1016 words from core_reset, 80 issues, no lost events

The comparisons gave the lines below.

.. code-block:: text

   keys compared 120, beyond the window 0, unfinished 0, on jittered rules 0
   result match

   mismatch: flow=0x845 seq=0 rp2: lab release, sim skip_drop
   mismatch: flow=0x845 seq=0 egress: lab queue0, sim skip
   result mismatch

The testbench run gave the lines below among its 54 lines of output.

.. code-block:: text

   frames out      105 of 105 expected (excused 0, missing 0, dropped as predicted 15)
   usb             1881 bytes in, 14029 out, 1156 trace words (3 a few cycles out of stamp order)
   pool 2 timeout  15 timeouts, 0 late answers, log holds 15, 0 not logged, 0 records read
   PASS lab_replay (0 errors)

4 Deviations
============

No command failed and none was changed. The places where the board did not give what the
guide states, or where the guide is unclear, are listed below. Each says whether it repeats
a deviation of the run on 6b82429 (section 6).

1. ``configure lab.cfg`` took 261.5 s against 3 to 4 minutes. The load lay between 10.3
   and 13.7 during the command, within the range of the guide, and the same command took
   217.7 s on 6b82429. The board's rate during the command was not measured, so the cause
   was not found. It is new.

2. Steps 1 to 6 took 50.7 s against 1 to 2 minutes, the sweep of port 1 took 143.2 s
   against about 3 minutes, and the two builds took 50.6 s and 51.6 s against one to a few
   minutes. This repeats deviation 2.

3. The one-minute load reached 23.6, above the 3 to 19 at which the guide states its
   times. No reading changed. The run on 6b82429 reached 22.1 and noted it in its text.

4. Section 4.2 says that the testbench run ends with the ``frames out``, ``pool 2
   timeout`` and ``PASS`` lines. They are lines 18, 39 and 54 of 54, with 15
   ``port_reset_monitor`` lines before the ``PASS`` line. This repeats deviation 3.

5. ``lab_replay.log`` holds 1,156 of the 1,575 words of ``lab.trace``. Of the 120 keys,
   87 have the same codes in the same order in the log, 3 are cut short and 30 have no
   word at all. The last word is that of flow b16 sequence 11 at 726.703 us. The key of
   the guide (b3 sequence 3) lies in the offloaded part, so its reading held. This repeats
   deviation 4 with the same counts.

6. ``lab_replay.core`` holds 36,319 lines of one cycle number and one 64-bit hash each
   (``0 d8150d4a987bdf9d``) and no signal value, so it cannot show the cycles around a
   differing event as the last sentence of section 4.2 says. The ``+core_trace_hex`` run
   was not repeated. This repeats deviation 5.

7. Flow 0x869 sequence 0 has tag 0 in ``lab.trace`` and tag 1 in ``lab_replay.log``. The
   first frame of port 1 enters 31 cycles after that of port 0 on the board (cycles 9670
   and 9701) and 77 cycles before it in the testbench (stamps 11405 and 11482). The grep
   lines of the guide do not match on the tag, so their reading held. This repeats
   deviation 6.

8. Each ``trace replay`` printed 12 progress lines before its result. Besides the 7 groups
   written and the lines before the arm and the read, which the guide names, 3 read-back
   lines are printed. This repeats deviation 7.

Deviation 1 of 6b82429, the slow replays, was not seen again. The two replays took 369.5 s
and 372.4 s against about 6 minutes.

The cycle counts of step 1, the last digits of step 3 and the timestamps of ``exclog``
differed from the guide's as it allows. The span of step 1 was 1,606 cycles against the
1,604 of the guide, which states no span. The error counts of the failing taps of the
sweeps differed from the example lines, as the guide allows.

5 Not run
=========

The board-only parts of the guide could not run on the simulated board. These are the
FTDI transport, the ``source`` line, the 10 ms PHY settle time, sweeps of 1,000 frames a
tap and ``bringup lab.cfg --steps 7`` with its refusal limit of 39 taps. No failing step
was provoked, so the shortfall wait of step 9 and the failure column of section 2.1 were
not seen. ``configure lab.cfg --verify`` and ``bringup lab.cfg`` of all ten steps were not
run, and the count of 32,900 register accesses of the configuration was not checked.

6 Run on 6b82429
================

The same guide was followed before on 6b82429 in the same way, with port 7601 free, at a
load of 2.5 to 22.1. Every reading held and both comparisons gave the stated results, in
39.1 minutes of wall time and 2,039 s of commands. Its deviations are listed below.

1. The two replays took 500 s and 438 s against about 6 minutes. The load rose from 3.3
   to 20.4 during the first.

2. Steps 1 to 6 took 46 s against 1 to 2 minutes, and the two builds took 45 s and 54 s
   against one to a few minutes.

3. The ``frames out``, ``pool 2 timeout`` and ``PASS`` lines of the testbench run were
   lines 18, 39 and 54 of 54, not its last lines.

4. ``lab_replay.log`` held 1,156 of 1,575 words, because the testbench ends a run 10 us
   after the last expected frame and does not wait for the trace offload. A case with
   ``drain_time 800us`` gave the same 1,156 words. Sequences 11 to 14 of b3 could not be
   followed in the log.

5. ``lab_replay.core`` held one hash a cycle. The ports are written only with
   ``+core_trace_hex`` and named by ``tests/top/trace_diff.py`` (Verification, section
   1.5), which the guide does not mention, and the line number of the core trace ran 141
   cycles ahead of the trace stamp.

6. Tags differed between ``lab.trace`` and ``lab_replay.log``, because port 1 entered 77
   cycles before port 0 in the testbench and 32 cycles after it on the board.

7. ``trace replay`` printed 3 read-back lines that the guide does not name.
