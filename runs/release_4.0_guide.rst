.. ============================================================================
.. release_4.0_guide.rst
.. Bring-up guide followed in full on the release commit
.. ============================================================================

=====================================================
Bring-up guide followed in full on release 4.0
=====================================================

1 Run
=====

The Bring-Up Guide of the release commit 4d39dfa was followed on the simulated board from
its first build to the end of section 5, with the guide and the kit unchanged. Every step
was run: steps 1 to 6, both receive sweeps and step 7, ``configure`` and ``configure
--verify``, steps 9 and 10, the ten steps as one command, the shortfall wait of step 9,
the dumps and exception logs, the capture, the simulation and both comparisons, the
planted mismatch and its replay in the testbench, the soak with its link loss, the planted
violation and its reading, the replay of the violation and the injection campaign.

The repository was cloned afresh and checked out at 4d39dfa. Every command ran with HOME
set to an empty folder and PATH as the only other variable, and the host commands were
given PYTHONPATH set to the ``host`` folder of the clone, the value that ``realpath
../../host`` gives in ``build/lab``. Python was 3.11.7 and Verilator 5.046. Every file was
typed in from the code blocks of the guide. ``lab.cfg`` had the SHA-256 that the guide
prints (e47bfe57...ea033e), ``changed.cfg`` had 2ac148b9...944f51 and ``soak.cfg`` had
01d525e5...e458dc. Other boards ran on the machine, so the board was started with ``--port
7900`` and every host command was given ``--sim 127.0.0.1:7900``, as section 1.3 gives for
a busy port. Every command, the board included, was held to four cores with ``taskset``.
One board ran from the start of section 1.3 to the end of section 5, and the testbench
build and runs of section 4.2 ran while it stood idle, as the guide allows.

The 15-core machine was loaded by other runs. The load at the start of each section is
listed below. The one-minute load ran from 2.2 to 23.9 at the command boundaries, its
peak at the end of the sweep of port 1.

==================  ========  ===================
Point               Time      Load (1, 5, 15 min)
==================  ========  ===================
Clone, section 1    01:03:55  10.02, 4.66, 2.60
Section 2           01:04:55  13.99, 6.80, 3.46
Section 3           01:31:37  15.76, 14.29, 13.40
Section 4           01:39:10  5.13, 8.75, 11.29
Section 5           01:46:02  5.02, 5.72, 8.85
Board stopped       02:00:57  2.15, 3.12, 5.43
==================  ========  ===================

The run took 57.0 minutes from the clone to the stop of the board. The commands of the
guide took 3,249 s (54.2 minutes) of it.

2 Board rate
============

The board stopped on SIGINT with ``sfc_board stopped at 290881.1 us after 3377.0 s,
14544024 clk_core cycles, 493277184 steps, 27 sessions, 3 model errors``. The three model
errors are the FCS of the planted payload error of section 5.2 and of the two P1 runs of
the campaign. The rates below are inside the 2,900 to 4,500 cycles a second of section
1.3.

==============================  ==========  ===========  =========  ==============
Reading                         Wall (s)    clk_core     Per s      Load (1 min)
==============================  ==========  ===========  =========  ==============
Idle, the dump pair             24.4        106,480      4,364      16.1 to 16.7
Step 1 to step 1 of the whole   1,004       4,252,814    4,236      12.6 to 23.9
bring-up
Whole board                     3,377.0     14,544,024   4,307      2.2 to 23.9
==============================  ==========  ===========  =========  ==============

3 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command and Guide the time that the guide states. The last two columns say whether the
reading and the time agree with the guide. Host commands are shown without ``python3 -m
sfc_host`` and ``--sim 127.0.0.1:7900``. Rows 11 to 13 ran before row 14 (deviation 3).

====  =======  ==============================  ==============================  ==============================  ========  ============  =======  ======
No.   Section  Command                         Expected reading                Reading got                     Time (s)  Guide         Reading  Time
====  =======  ==============================  ==============================  ==============================  ========  ============  =======  ======
1     1.2      ``make -C tests/top board       ``build/tb/board/sfc_board``    written, exit 0                 29.4      0.5 to a few  yes      yes
               JOBS=4``                                                                                                  min
2     1.3      ``sfc_board ... --port 7900``   ``listening data N control N+1  ``listening data 7900 control   \-        none          yes      \-
                                               ...``                           7901 ...``
3     1.3      second board on port 7900       ``port 7900: Address already    the same                        below 1   none          yes      \-
                                               in use``, exit 2
4     2.1      ``bringup lab.cfg --steps       six steps pass with the         six steps pass, cycles 84782    37.8      under 1 min   yes      yes
               1-6``                           readings of the table           to 86386, 0.002598 a cycle
5     2.2      ``sweep 0 lab.cfg --tap-step    taps 2 to 76, RX_DELAY 39, two  the same, errors at taps 1 and  114.5     1.5 to 2 min  yes      yes
               46``                            ``again`` lines                 77 to 88
6     2.2      ``sweep 1 lab.cfg --tap-step    as port 0                       as port 0                       99.4      1.5 to 2 min  yes      yes
               46``
7     2.2      ``bringup lab.cfg --steps 7``   3409 ps at 45.5 ps, found from  the same on both ports          214.6     2.5 to 3 min  yes      slower
                                               the edges, RX_DELAY 39
8     2.3      ``configure lab.cfg``           ``lab.cfg: written and read     the same                        152.2     2.5 to 4 min  yes      yes
                                               back``
9     2.3      ``configure lab.cfg --verify``  ``every value read back         the same, three read-back       84.2      about 1.5     yes      yes
                                               equal``                         lines                                     min
10    2.4      ``bringup lab.cfg --steps 9``   ``40 + 40 frames, 80 issued,    the same                        3.9       a few s       yes      yes
                                               72 sent, 8 skips, ...``
11    2.5      ``dump > dump0.txt``            ISSUED 0x50, TIMEOUTS 8,        the same, USB_BAD_OPCODE 0x30   1.6       a few s       yes      yes
                                               EXCEPTIONS 8, SKIPS 8
12    2.5      ``dump --every 100000 --count   only the clocks move, about     only the clocks move,           24.4      about 30 s    yes      yes
               2``                             50.00 M/s and 130,200/s         50,000,000.0/s and 130,540.9/s
13    2.5      ``exclog``                      8 timeouts of 0xb16 at pass=1,  the same, first record tag=353  1.0       none          yes      \-
                                               seq 0 to 7, no loss             timestamp=1720
14    2.4      step 9 with MAC0.RX_DELAY at    ``MAC0.RX_FRAMES grew by 0,     the same, exit 1                95.7      1.5 to 2 min  yes      yes
               100, then 39                    expected 40``
15    2.6      ``bringup lab.cfg --steps 10``  ``1016 words from core_reset,   the same                        132.9     2 to 3 min    yes      yes
                                               80 issues, no lost events``
16    2.7      ``bringup lab.cfg``             ten steps pass, step 8 ``every  the same, step 2 STATUS         594.8     about 10 min  yes      yes
                                               value read back equal``         0x00000007
17    3.2      ``trace arm lab.cfg --reset     ``armed, start core_reset``     the same                        84.8      1 to 2 min    yes      yes
               ...``
18    3.2      ``trace read lab.trace``        1575 words, status 0x06270019,  the same, header as the guide   78.0      1 to 2 min    yes      yes
                                               lost_events 0                   but the port
19    3.3      ``trace replay lab.cfg ...``    ``sim.trace: 1575 words,        the same                        283.9     5 to 9 min    yes      faster
                                               status 0x06270019``
20    3.4      ``trace compare`` with both     120 keys, ``result match``,     the same                        0.2       none          yes      \-
               statements                      exit 0
21    3.4      ``trace compare`` without them  ``result match                  the same, two ``approximate:``  0.2       none          yes      \-
                                               (approximate)``, exit 3         lines
22    4.1      ``trace replay changed.cfg      another SHA-256 in ``#          2ac148b9...944f51, 1530 words,  302.8     5 to 9 min    yes      yes
               ...``                           config``                        status 0x05fa0019
23    4.1      ``trace compare lab.trace       exit 1, two mismatches for      exit 1, 30 mismatches, flow     0.2       none          yes      \-
               changed.trace ...``             each of 15 packets of ``b3``    0x845 seq 0 to 14
24    4.2      ``make -C tests/top .../sfc_tb  ``build/tb/model/sfc_tb``       written, exit 0                 48.4      1 to a few    yes      faster
               JOBS=4``                                                                                                  min
25    4.2      ``sfc_tb --case lab_replay.txt  105 of 105, 1575 words, 15      the same, ends at 908.620 us    7.7       under 1 min   yes      yes
               ...``                           timeouts, PASS, ends at 909 us
26    4.2      the two ``grep`` lines          14 events each, 192 cycles      the same                        below 1   none          yes      \-
                                               apart
27    4.2      ``+core_trace_hex`` runs and    90 of 90, first difference at   the same                        19.8      none          yes      \-
               ``trace_diff.py``               cycle 8720, 134 cycles
28    5.1      ``soak soak.cfg ... --flap 1    exit 0, A1 1800,                the same, 960 and 840 taken,    283.5     about 4.5     yes      yes
               100000 --out soak_a``           ``port1:link_down`` on line 2   300 skips                                 min
29    5.2      three ``write`` lines, ``soak   ``violations=1!``, A8 fails,    the same, but handle 0x3fc,     288.0     about 4.5     partly   yes
               ... --out soak_b``              exit 1, handle 0x3c0, 913       914 cycles                                min
                                               cycles
30    5.2      ``grep " fire "                 the ``fire`` word of the        ``chk.payload1 handle=0x3fc``,  below 1   none          yes      \-
               soak_b/trace.txt``              payload record                  word 62
31    5.2      ``grep "handle=0x3c0 "          ``eg1.sent`` and ``fire``       no line, exit 1                 below 1   none          no       \-
               soak_b/trace.txt``              words, 122 cycles apart
32    5.3      unroll lines of the guide       four passes, 1,141 us on port   240 frames a port, last at      0.2       none          yes      \-
                                               0                               1,140,440 ns on port 0
33    5.3      ``sfc_tb --case                 420 of 420, 60 dropped as       the same                        17.1      about 20 s    yes      yes
               soak_replay.txt ...``           predicted, PASS
34    5.4      ``inject lab.cfg --cases        20 runs, each ``match``, exit   the same, ``exit status 0       247.4     about 4 min   yes      yes
               F1,E1,D1,P1 --out inject_a``    0                               after 247 s``
====  =======  ==============================  ==============================  ==============================  ========  ============  =======  ======

4 Deviations
============

The places where the board or the kit did not give what the guide states, or where the
guide cannot be followed as written, are listed below with their cause and the correct
reading or command. The guide was not changed.

1. The one-minute load reached 23.9 against the 2 to 19 of the introduction, during the
   sweeps, step 7 and step 10. The board rate stayed at 4,236 to 4,364 cycles a second,
   inside the range of section 1.3, so the load did not set the times of this run apart.

2. Step 7 took 214.6 s against 2.5 to 3 minutes. It sweeps both ports at eight frames a
   tap, the work of the two single sweeps of section 2.2, which took 114.5 s and 99.4 s
   (213.9 s together) at the same board rate. The run of "Bring-up guide followed in
   full, with soak and injection" took 185.9 s, also above the range. The correct time is 3 to 3.5 minutes, about that of the
   two single sweeps together.

3. Section 2.4 places the shortfall wait before the dumps and the exception log of
   section 2.5, whose readings are those after the first traffic. Its step 9 sends 40
   frames on port 1, among them eight of ``b0``, so a reader who runs the sections in
   order reads other values. Here the commands of section 2.5 ran first and gave the
   guide's readings, and a dump after the shortfall read the lines below. ``exclog`` then
   printed the eight further timeouts of 0xb16, sequence numbers 8 to 15, and no loss.
   Run in the guide's order, it would print 16 records, sequence numbers 0 to 15, which
   fill the pool log exactly. The shortfall wait belongs after section 2.5, or section
   2.5 must give the readings after it (ISSUED 0x78 and 0x10 for the other three).

   .. code-block:: text

      0x5010  FLOWTABLE.ISSUED             0x00000078
      0x6828  POOL2.TIMEOUTS               0x00000010
      0x7410  REORDER1.EXCEPTIONS          0x00000010
      0x8010  EGRESS.SKIPS                 0x00000010

4. ``trace replay`` of ``lab.cfg`` took 283.9 s against 5 to 9 minutes, and the testbench
   build 48.4 s against one to a few minutes. Both lower bounds are slightly high. The
   replay of ``changed.cfg`` took 302.8 s, inside the range.

5. The soak of section 5.2 kept the record below. The handle is 0x3fc, not 0x3c0, and the
   event came 914 cycles into the run against 913. The handle comes from the free list of
   the packet buffer, so it depends on the traffic of the board before the soak, and the
   run behind the guide's example used a board started afresh for section 4.2 onwards.
   The guide's second grep line, ``grep "handle=0x3c0 "
   soak_b/trace.txt``, printed nothing and exited with status 1. The handle must be taken
   from ``records.txt``, here ``grep "handle=0x3fc " soak_b/trace.txt``, which gave the
   ``eg1.sent`` word at 2,647,355 and the ``fire`` word at 2,647,477, 122 cycles apart as
   the guide states, with 62 words before the event.

   .. code-block:: text

      payload: code=0x81 chk.payload1 port=1 handle=0x3fc mark=1 time=12755638 cycles, 914 cycles (0.000018 s) into the run
      INJECT 0x03FC0200 device=0 target=0 armed=0 done=1 handle=0x3fc

6. The soak of section 5.1, which saw no checker event, left ``records.txt`` in
   ``soak_a`` beside ``intervals.txt`` and ``audit.txt``, with every count 0 and INJECT
   0x00000000. Section 5.1 says that ``records.txt`` is written once a checker event has
   been seen. The host writes it at the end of every run and earlier on an event, as the
   Lab Kit Specification, section 12.1, states. The correct text is that the folder holds
   ``intervals.txt``, ``audit.txt`` and ``records.txt``, and ``trace.txt`` once a checker
   event has been seen.

7. The record time and the trace stamp of the same event differed by 10,108,161 cycles
   (12,755,638 against 2,647,477), not 62. The guide gives 62 only for a board with no
   core reset since it started, and a board that has followed the guide from section 1
   has had core resets in step 10, the capture and both replays before section 5. The
   example of section 5.2 came from a board started afresh for section 4.2, and it cannot
   be reproduced on a board that has served the whole guide. The
   fixed offset was read here but not traced to the cycle of the last core reset.

The remaining readings differed from the guide's only where it allows: the cycle counts of
step 1, the error counts of the failing taps, the tags and timestamps of ``exclog`` and the
port in the ``# source`` line. The rates of the soak's interval lines differed from the
guide's example in the last digits (114,751 against 114,795 frames a second in the first
interval), while every count of its audit equalled the guide's (960 and 840 taken, 1,800
issued, 300 skips).

Two points were read for which the guide gives no rule. The 134 cycles of section 4.2 hold
when the issue of ``b3`` sequence 3 is taken as the tag take of the cycle trace (line 15236
against stamp 15102). The same trace word leaves on the trace port of ``sfc_core`` at line
15243, 141 cycles ahead. The soak window of section 5.2 begins with ``a0`` at sequence
number 255, because a soak does not reset the core, while the replay of section 5.3
starts from reset at sequence number 0. An order record therefore cannot be followed into
the testbench log by its sequence number as printed, which section 5.3 does not say.

5 Faults of the kit and the board
=================================

No fault of the kit or of the board was found. Every command exited with the status that
its reading calls for. The second board started on the busy port stopped with ``sfc_board:
port 7900: Address already in use`` and exit status 2 and left the egress files of the
running board untouched. The board reported no model error but the three planted ones.

6 Not run
=========

``make full`` of section 1.2 was not run, because it is a full-size run of the flow and no
step of the guide on the simulated board uses the bitstream. The default port 7601 was not
used, because other boards ran on the machine. The board-only parts of the guide could not
run on the simulated board. These are the FTDI transport, the ``source`` line, the 10 ms PHY
settle time, sweeps of 1,000 frames a tap, a sweep at 25 ps and its refusal, and the
capture device. No order, tag or handle violation was provoked, so the order record and
its grep line of section 5.2 were not seen. ``--core-reset`` of the soak and the failure
column of section 2.1 were not run. Only F1, E1, D1 and P1 of the campaign ran, as the
guide gives.
