.. ============================================================================
.. release_3.0_guide_final.rst
.. Bring-up guide of release 3.0 followed in full
.. ============================================================================

==============================================
Bring-up guide of release 3.0 followed in full
==============================================

1 Run
=====

The Bring-Up Guide of release 3.0 (commit 6b82429) was followed on the simulated board
from its first build to the replay of a mismatch in the top-level testbench (section 4.2).
A clean checkout of 6b82429 with no build folder was used, and HOME was set to an empty
folder for every command. The board and the model testbench were built in that checkout
only, with Python 3.11.7 and Verilator 5.046. The configuration file, ``changed.cfg`` and
the testbench case were typed in from the code blocks of the guide. ``lab.cfg`` had the
SHA-256 that the guide prints (e47bfe57...ea033e) and ``changed.cfg`` had 2ac148b9...944f51.

Port 7601 was free, so the board ran with its default ports and no host command was given
``--sim``. No option of any command was changed. One board ran at a time. The 15-core
machine was shared with another simulated board and with other runs, and the load average
was read as below.

==============  ========  ===================
Point           Time      Load (1, 5, 15 min)
==============  ========  ===================
Start           08:25:00  19.80, 10.97, 5.92
Middle          08:45:37  3.31, 5.80, 8.63
End             09:04:05  21.14, 18.62, 15.12
==============  ========  ===================

The load ran from 2.5 to 22.1 during the commands, against the 3 to 19 of the guide. It
rose from 3.3 to 20.4 during the first replay. The run took 39.1 minutes from the first
build to the stop of the board, against a limit of 120 minutes. The commands took 2,039 s
(34.0 minutes), within the 32 to 39 minutes that the guide's own times add up to.

The board stopped on SIGINT with ``sfc_board stopped at 136586.0 us after 2281.6 s,
6829270 clk_core cycles, 229396480 steps, 13 sessions, 0 model errors``, an average of
2,993 cycles a wall second, within the 2,900 to 3,600 of the guide, section 1.3.

2 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command and Guide the time that the guide states. The last two columns say whether the
reading and the time agree with the guide. Host commands are shown without
``python3 -m sfc_host``.

====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======
No.   Section  Command                         Expected reading                Reading got                     Time (s)  Guide        Reading  Time
====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======
1     1.2      ``make -C tests/top board       ``build/tb/board/sfc_board``    written, exit 0                 44.8      1 to a few   yes      faster
               JOBS=4``                                                                                                  min
2     1.3      ``sfc_board --rx-tap-step 46    ``listening data 7601 control   the same                        \-        none         yes      \-
               --rx-corner nominal``           7602 rx corner nominal tap
                                               step 46 ps``
3     2.1      ``bringup lab.cfg --steps       six steps pass with the         six steps pass, step 1 cycles   46.0      1 to 2 min   yes      faster
               1-6``                           readings of the table           38126 to 39730, step 3
                                                                               0.002610 a cycle
4     2.2      ``sweep 0 lab.cfg --step 46     window taps 0 to 59, RX_DELAY   the same                        152.7     about 3 min  yes      yes
               --corner nominal``              set to 29, refusal limit 59
5     2.2      ``sweep 1 lab.cfg --step 46     as port 0                       the same                        158.3     about 3 min  yes      yes
               --corner nominal``
6     2.3      ``configure lab.cfg``           ``RX_DELAY 29 from              the same                        217.7     3 to 4 min   yes      yes
                                               .../sweep_0.conf``, ``lab.cfg:
                                               written and read back``
7     2.4      ``bringup lab.cfg --steps 9``   ``40 + 40 frames, 80 issued,    the same                        4.2       a few s      yes      yes
                                               72 sent, 8 skips,
                                               REORDER1.EXCEPTIONS 8,
                                               POOL2.TIMEOUTS 8``
8     2.5      ``dump > dump0.txt``            ISSUED 0x50, POOL2.TIMEOUTS 8,  the same, USB_BAD_OPCODE 0x24   2.0       a few s      yes      yes
                                               REORDER1.EXCEPTIONS 8,
                                               EGRESS.SKIPS 8
9     2.5      ``dump --every 100000 --count   only the clocks move, about     only the clocks move,           33.0      about 30 s   yes      yes
               2 > rates.txt``                 50.00 M/s and 130,200/s         50,000,474.8/s and 130,105.7/s
10    2.5      ``exclog``                      8 timeouts of flow 0xb16,       the same, first record          1.5       none         yes      \-
                                               pass=1, seq 0 to 7, no loss     tag=449 slot=1 timestamp=51322
11    2.6      ``bringup lab.cfg --steps 10``  ``1016 words from core_reset,   the same                        172.3     about 3 min  yes      yes
                                               80 issues, no lost events``
12    3.2      ``trace arm lab.cfg --reset     ``armed, start core_reset``     the same                        110.2     about 2 min  yes      yes
               ...``
13    3.2      ``trace read lab.trace``        ``lab.trace: 1575 words,        the same, header as in the      93.2      about 2 min  yes      yes
                                               status 0x06270019,              guide, first word at cycle
                                               lost_events 0``                 9911
14    3.3      ``trace replay lab.cfg ...      ``sim.trace: 1575 words,        the same                        500.0     about 6 min  yes      no
               --out sim.trace``               status 0x06270019``
15    3.4      ``trace compare lab.trace       120 keys, ``result match``,     the same, exit 0                0.7       none         yes      \-
               sim.trace`` with both           exit 0
               statements
16    4.1      ``trace replay changed.cfg      ``# config changed.cfg`` with   ``changed.trace: 1530 words,    438.0     about 6 min  yes      no
               ... --out changed.trace``       another SHA-256                 status 0x05fa0019``
17    4.1      ``trace compare lab.trace       exit 1, two mismatches for      exit 1, 30 mismatches, rp2 and  0.9       none         yes      \-
               changed.trace`` with both       each of 15 packets of ``b3``    egress for seq 0 to 14 of
               statements                                                      0x845, ``result mismatch``
18    4.2      ``make -C tests/top             ``build/tb/model/sfc_tb``       written, exit 0                 54.2      1 to a few   yes      faster
               $PWD/build/tb/model/sfc_tb                                                                                min
               JOBS=4``
19    4.2      ``../tb/model/sfc_tb --case     105 of 105 frames, 15 pool 2    the same, exit 0                8.8       under 1 min  partly   yes
               lab_replay.txt ...``            timeouts, ``PASS lab_replay
                                               (0 errors)``
20    4.2      the two ``grep`` lines          14 events each, 192 cycles      14 events each, stamps 15102    below 1   none         yes      \-
                                               apart                           to 15294 and cycles 13641 to
                                                                               13833
====  =======  ==============================  ==============================  ==============================  ========  ===========  =======  ======

The comparison of ``lab.trace`` and ``sim.trace`` was also run without the two statements,
as section 3.4 describes in its text. It gave the two ``approximate:`` lines and
``result match (approximate)`` with exit status 3, as the guide states.

3 Readings
==========

The bring-up steps and the sweep results read as below.

.. code-block:: text

   step  1 identify       pass  ID 0x5fc00001, cycles 38126 to 39730
   step  3 clocks         pass  REFRESHES0 0.002610 a cycle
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
   pool 2 timeout  15 timeouts, 0 late answers, log holds 15, 0 not logged, 0 records read
   usb             1881 bytes in, 14029 out, 1156 trace words (3 a few cycles out of stamp order)
   PASS lab_replay (0 errors)

4 Deviations
============

No command failed and none was changed. The places where the board did not give what the
guide states, or where the guide is unclear, are listed below.

1. The two replays took 500 s and 438 s against about 6 minutes. The load rose from 3.3
   to 20.4 during the first, which is the likely cause, but the board's rate during the
   replays was not measured.

2. Steps 1 to 6 took 46 s against 1 to 2 minutes, and the two builds took 45 s and 54 s
   against one to a few minutes.

3. Section 4.2 says that the testbench run ends with the ``frames out``, ``pool 2
   timeout`` and ``PASS`` lines. They are lines 18, 39 and 54 of 54, with 15
   ``port_reset_monitor`` lines before the ``PASS`` line.

4. ``lab_replay.log`` holds 1,156 of the 1,575 words of ``lab.trace``. Of the 120 keys of
   the lab trace, 87 have exactly the same codes in the same order in the log, 3 are cut
   short and 30 (sequence 11 to 14 of most flows) have no word at all. The last word of
   the log is that of flow b16 sequence 11 at 726.703 us, 0.27 us before the run ends.
   The testbench ends a run 10 us after the last expected frame has left and does not
   wait for the trace offload, which lags the capture. A case with ``drain_time 800us``,
   run outside the guide, gave the same 1,156 words. The key of the guide (b3 sequence 3)
   lies in the offloaded part, so its reading held. Sequences 11 to 14 of b3, four of the
   15 mismatching packets of section 4.1, could not be followed in the log.

5. The last sentence of section 4.2 says that the cycle trace of ``sfc_core`` shows the
   cycles around the first differing event. ``lab_replay.core`` holds one 64-bit hash a
   cycle and no signal value. The ports are written only with ``+core_trace_hex`` and
   named by ``tests/top/trace_diff.py`` (Verification, section 1.5), which the guide does
   not mention. A run with ``+core_trace_hex`` outside the guide showed that the line
   number of the core trace runs 141 cycles ahead of the trace stamp (stamp 11405 is
   written at line 11546), a relation that the guide does not give.

6. Some tags differ between ``lab.trace`` and ``lab_replay.log`` (flow 0x869 sequence 0
   has tag 0 on the board and tag 1 in the testbench). The first frame of port 1 enters 77
   cycles before that of port 0 in the testbench and 32 cycles after it on the board. The
   guide's grep lines do not match on the tag, so the comparison of section 4.2 held.

7. ``trace replay`` printed 12 progress lines. Besides the 7 groups written and the lines
   before the arm and the read, which the guide names, 3 read-back lines are printed.

The cycle counts of step 1, the last digits of step 3 and the timestamps of ``exclog``
differed from the guide's as it allows. The span of step 1 was 1,604 cycles, as in the
guide.

5 Not run
=========

The board-only parts of the guide could not run on the simulated board. These are the
FTDI transport, the ``source`` line, the 10 ms PHY settle time, sweeps of 1,000 frames a
tap and ``bringup lab.cfg --steps 7`` with its refusal limit of 39 taps. No failing step
was provoked, so the shortfall wait of step 9 and the failure column of section 2.1 were
not seen. ``configure lab.cfg --verify`` and ``bringup lab.cfg`` of all ten steps were not
run, and the count of 32,900 register accesses of the configuration was not checked.
