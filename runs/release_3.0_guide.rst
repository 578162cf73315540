.. ============================================================================
.. release_3.0_guide.rst
.. Bring-up guide followed on the simulated board
.. ============================================================================

=================================================
Release 3.0 bring-up guide on the simulated board
=================================================

1 Run
=====

The Bring-Up Guide of release 3.0 (commit 472cb64) was followed in full on the simulated
board, from its first command to the replay of a mismatch in the top-level testbench. The
repository was cloned afresh and checked out at 472cb64, and every command ran with an
empty HOME. The simulated board and the model testbench were built in that clone only.
The host ran Python 3.11.7, Verilator 5.046 and g++ 12.4.0 on the 15-core build machine,
which other builds and simulations shared at a load average of 2 to 13. One board ran
throughout.

The board was started as section 1.3 gives it and opened the default ports 7601 and 7602,
so no ``--sim`` option was needed. The configuration file, ``changed.cfg`` and the
testbench case were typed in from the code blocks of the guide. Every host command ran in
``build/lab`` with ``PYTHONPATH`` set as in section 1.4, and the model testbench was built
from the top of the checkout as section 4.2 says.

Every command of the guide ran and exited as the guide expects. The lab capture and its
simulation compare as a complete and exact match, the changed configuration gives the 30
mismatches of flow ``b3``, and the replay case passes in the testbench. The run took
6,577 s (110 minutes) from the clone to the end of the last command, of which the commands
took 6,452 s. The board ran 5,850,196 clk_core cycles in 6,516 s (898 cycles a wall
second) over 13 sessions and stopped with 0 model errors.

2 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command, and "Guide" is the time that the guide states for it.

====  =======  ==========================  ==============================  ==============================  ========  =======  ========
No.   Section  Command                     Expected reading                Reading got                     Time (s)  Guide    Match
====  =======  ==========================  ==============================  ==============================  ========  =======  ========
1     1.2      ``make -C tests/top board   ``build/tb/board/sfc_board``    written                         47        few min  yes
               JOBS=4``
2     1.3      ``sfc_board --rx-tap-step   ``listening data 7601 control   the same                        1         none     yes
               46 --rx-corner nominal``    7602 rx corner nominal tap
                                           step 46 ps``
3     2.1      ``bringup lab.cfg --steps   ID 0x5fc00001, cycles 15288 to  ID 0x5fc00001, cycles 10596 to  145       3 min    yes
               1-6``                       16892, REFRESHES0 0.002598,     12202, REFRESHES0 0.002598,
                                           window 0 to 127 on both,        window 0 to 127 on both,
                                           both links up                   both links up
4     2.2      ``sweep 0 lab.cfg --step    window taps 0 to 59, RX_DELAY   window taps 0 to 59, RX_DELAY   473       9 min    yes
               46 --corner nominal``       set to 29, refusal limit 59     set to 29, refusal limit 59
5     2.2      ``sweep 1 lab.cfg --step    as port 0                       window taps 0 to 59, RX_DELAY   534       9 min    yes
               46 --corner nominal``                                       set to 29, refusal limit 59
6     2.3      ``configure lab.cfg``       ``RX_DELAY 29 from              both delays from their          699       13 min   yes
                                           .../sweep_0.conf``, ``lab.cfg:  ``sweep_P.conf``, ``lab.cfg:
                                           written and read back``         written and read back``
7     2.4      ``bringup lab.cfg --steps   ``40 + 40 frames, 80 issued,    the same, with                  13        5 min    yes
               9``                         72 sent, 8 skips``              ``REORDER1.EXCEPTIONS 8,
                                                                           POOL2.TIMEOUTS 8`` added
8     2.5      ``dump > dump0.txt``        ISSUED 0x50, POOL2.TIMEOUTS 8,  ISSUED 0x50, POOL2.TIMEOUTS 8,  6         seconds  yes
                                           REORDER1.EXCEPTIONS 8,          REORDER1.EXCEPTIONS 8,
                                           EGRESS.SKIPS 8                  EGRESS.SKIPS 8
9     2.5      ``dump --every 100000       CYCLE_LO 50,002,850/s,          CYCLE_LO 50,000,000.0/s,        113       2 min    close
               --count 2 > rates.txt``     REFRESHES0/1 130,151/s          REFRESHES0/1 130,153.9/s
10    2.5      ``exclog``                  8 records of flow 0xb16 at      8 records of flow 0xb16 at      2         none     yes
                                           pass=1, first tag=3 slot=2      pass=1, first tag=449 slot=1
                                           timestamp=48973, no loss        timestamp=46314, no loss
11    2.6      ``bringup lab.cfg --steps   ``994 words from core_reset,    ``1016 words from core_reset,   763       9 min    no
               10``                        80 issues, no lost events``     80 issues, no lost events``
12    3.2      ``trace arm lab.cfg         ``armed, start core_reset``     ``armed, start core_reset``     459       6 min    yes
               --reset ...``
13    3.2      ``trace read lab.trace``    ``1575 words, status            ``1575 words, status            407       6 min    partly
                                           0x06270019, lost_events 0``,    0x06270019, lost_events 0``,
                                           header as printed               header differs
14    3.3      ``trace replay lab.cfg ...  ``sim.trace: 1575 words,        ``sim.trace: 1575 words,        1,512     24 min   yes
               --out sim.trace``           status 0x06270019``             status 0x06270019``
15    3.4      ``trace compare lab.trace   exit 0, keys compared 120,      exit 0, keys compared 120,      0.4       none     yes
               sim.trace --pcap-device     beyond 0, unfinished 0,         beyond 0, unfinished 0,
               one --pcap-from-start       jittered 0, ``result match``    jittered 0, ``result match``
               yes``
16    3.4      the same without the two    exit 3, ``result match          exit 3, ``result match          0.3       none     yes
               statements                  (approximate)``, a line for     (approximate)``, two lines
                                           each statement                  ``approximate: ...``
17    4.1      ``trace replay changed.cfg  none given                      ``changed.trace: 1530 words,    1,201     20 min   \-
               ... --out changed.trace``                                   status 0x05fa0019``
18    4.1      ``trace compare lab.trace   exit 1, two mismatches for      exit 1, 30 mismatches, rp2 and  0.4       none     yes
               changed.trace ...``         each of the 15 packets of b3,   egress for flow 0x845 seq 0
                                           ``result mismatch``             to 14, ``result mismatch``
19    4.2      ``make -C tests/top         ``build/tb/model/sfc_tb``       written                         52        few min  yes
               $PWD/build/tb/model/sfc_tb
               JOBS=4``
20    4.2      ``../tb/model/sfc_tb        ``frames out 105 of 105``,      the same three lines            23        < 1 min  yes
               --case lab_replay.txt       15 timeouts, ``PASS
               ...``                       lab_replay (0 errors)``
21    4.2      the two ``grep`` lines      14 events of b3 sequence 3,     14 events each, same codes in   0         none     yes
                                           same order, 192 cycles apart    the same order, stamps 15102
                                                                           to 15294 and 10591 to 10783
====  =======  ==========================  ==============================  ==============================  ========  =======  ========

Row 16 is a reading that section 3.4 states without a command of its own. It was run
because it needs no board.

3 Readings
==========

The header of ``lab.trace`` is given below with its first word. The guide shows the
``# capture`` line followed directly by ``# config``.

::

  # sfc-trace 1
  # source lab sim:127.0.0.1:7601 id=0x5fc00001
  # start core_reset
  # capture count=1575 trigger_index=0 status=0x06270019 lost_events=0 trace_lost_ingress=0 trace_lost_flowtable=0
  # overflow arm=0,0 read=0,0
  # setup enable=0x01f0 pre=0 post=4095 mode=1
  # trigger1 code=any unit=0x4 flow=any tag=any seq=any timestamp=any
  # trigger2 code=any unit=any flow=any tag=any seq=any timestamp=any
  # config lab.cfg e47bfe5782b8129eec40958467a3753b5993deefd7beb5fc6b6c14d808ea033e
  0000 000006862 u4 0x10 in0.accept flow=0x869 t1 fire w=104869000000001ace

The ``# pcap`` lines of ``sim.trace`` match the guide, and its first word is at cycle 7350.
The comparison of section 4.1 and the end of the replay case read as below.

::

  keys compared 120, beyond the window 0, unfinished 0, on jittered rules 0
  mismatch: flow=0x845 seq=0 rp2: lab release, sim skip_drop
  mismatch: flow=0x845 seq=0 egress: lab queue0, sim skip
  ...
  mismatch: flow=0x845 seq=14 egress: lab queue0, sim skip
  result mismatch

  frames out      105 of 105 expected (excused 0, missing 0, dropped as predicted 15)
  pool 2 timeout  15 timeouts, 0 late answers, log holds 15, 0 not logged, 0 records read
  PASS lab_replay (0 errors)

The ``# config`` line of ``changed.trace`` names ``changed.cfg`` with SHA-256 2ac148b9...,
as the guide says.

4 Deviations
============

Every place where the run left the guide, or where the guide's reading or time was not
met, is listed below. The number of the same deviation in the earlier following on 0bcb4bb
(section 6) is given in parentheses.

1. Step 9 took 13 s against about 5 minutes, and its reading adds ``REORDER1.EXCEPTIONS 8,
   POOL2.TIMEOUTS 8`` to that of the guide (5). The time in the guide was measured with the
   host of the guide's own commit (78ee9c4), where step 9 dwelt 250,000 cycles between
   polls, about 4.6 minutes on the simulated board. The host change of commit 8fddffc,
   merged beside the guide, polls every 2,000 cycles and added the outcome counters to the
   reading. The cause lies with the guide.

2. Step 10 read 1016 trace words against 994 (2). The step passed, because it judges only
   the outcome words (80 issues and no lost event), but the guide gives the count as an
   exact reading. The 0bcb4bb run read 1016 too. The step keeps no trace file, so the 22
   extra words were not identified and the cause was not found. One candidate is that the
   simulated board starts each queued capture when its command arrives, so the offset
   between the first traffic of the two ports follows the host's timing.

3. Step 10 took 763 s against about 9 minutes, the arm 459 s and the read 407 s against
   about 6 minutes each (10). The board kept its rate of about 900 cycles a wall second,
   so the guide's times are short rather than the board slow.

4. The header of ``lab.trace`` holds four lines (``# overflow``, ``# setup``,
   ``# trigger1``, ``# trigger2``) that the example of section 3.2 leaves out (3). The
   host has written them since the trace module was first committed, so the example is
   abridged. The first word is at cycle 6862 against 7352, and its ``w`` field differs
   only in the timestamp bits.

5. The ``# config`` SHA-256 of ``lab.cfg`` is e47bfe57... against 2abe7cb0... in the
   guide (4). ``sha256sum`` of the file as section 1.5 prints it gives e47bfe57... too,
   so the guide's value belongs to another file.

6. The rates of the second dump gave CYCLE_LO 50,000,000.0 a second against 50,002,850,
   and REFRESHES0 and REFRESHES1 130,153.9 against 130,151 (6). The host scales every
   difference to the nominal 50 MHz over the cycle readings of the two dumps, which CYCLE_LO
   itself supplies, so its rate says nothing and the guide's figure is one sample.

7. The ``exclog`` records differ from the guide in tag, slot and timestamp (tag=449 slot=1
   timestamp=46314 against tag=3 slot=2 timestamp=48973) (7). They count from the last
   core reset and depend on the traffic before. The guide does not say which fields must
   match. Note that the ``number`` field runs 0 to 3 and then repeats, because a pop
   numbers its record modulo 4, which the guide does not show.

8. Smaller example values differ (8). Step 1 read cycles 10596 to 12202 (a span of 1606
   against 1604). At tap 60 of port 0 all eight frames were lost with no FCS error or
   abort counted, and port 1 counted 5 FCS errors and 3 aborts, against 4 and 2 in the
   guide, which says that taps 60 to 70 lose frames to FCS errors and aborts. The dump
   shows USB_BAD_OPCODE at 0x24, and 0x2A in the second dump, which every session start
   adds to and which the guide does not mention. REFRESHES0 of step 3 matched this time.

9. ``trace replay`` prints nothing until it ends (9). Both replays gave no line for 1,512
   and 1,201 s, so a reader cannot tell a slow replay from a stalled one.

10. Section 1.3 says that every command of the guide runs in ``build/lab``, but the build
    of the model testbench in section 4.2 must run from the top of the checkout. Run in
    ``build/lab`` it stops with ``make: *** tests/top: No such file or directory.``
    The command was run from the top, as the sentence before it says.

11. The guide gives no reading for the replay of ``changed.cfg``. It printed
    ``changed.trace: 1530 words, status 0x05fa0019``, which is consistent with 15 packets
    leaving as skips, but was not judged.

5 Not run
=========

The board-only parts of the guide cannot run on the simulated board and are unchecked.
These are the 10 ms PHY settle, the ``source`` line and its command, the sweep of both
ports with ``bringup lab.cfg --steps 7`` against the refusal limit of 39 taps, the SDRAM
read window of the fitted part, the 50 MHz rate within 0.1 percent of step 3 and the
programming of the bitstream. The cycle trace ``lab_replay.core`` was written but not
read, because the guide names no cycle to compare it at when the traces agree.

6 Earlier following on 0bcb4bb
==============================

The guide was first followed on commit 0bcb4bb from a fresh clone with an empty HOME,
under a limit of 75 minutes of wall time. It reached the simulation of section 3.3, whose
``trace replay`` was stopped after 479 s when the limit ran out, so the comparison, the
mismatch and the replay in the testbench were not run. Every earlier step gave its
expected outcome, with the deviations below.

1. Port 7601 was held by another simulated board, so the board ran with ``--port 7711``
   and every host command with ``--sim 127.0.0.1:7711``. The guide does not say that a
   busy port stops the board, or that every host command then needs ``--sim``. Not seen on
   472cb64, where the default ports were free.

2. Step 10 read 1016 trace words against 994. Seen again (deviation 2).

3. The header of ``lab.trace`` holds ``# overflow``, ``# setup``, ``# trigger1`` and
   ``# trigger2``, which the example leaves out. Seen again (deviation 4).

4. The ``# config`` SHA-256 was e47bfe57... against 2abe7cb0... in the guide. Seen again
   (deviation 5).

5. Step 9 took 13 s against about 5 minutes, with two outcome counters added to the
   reading. Seen again (deviation 1), and its cause was found.

6. CYCLE_LO read 50,000,000.0 a second against 50,002,850. Seen again (deviation 6).

7. The ``exclog`` record differed in tag, slot and timestamp (tag=449 slot=1
   timestamp=50704). Seen again (deviation 7).

8. Smaller example values differed, the cycles of step 1, REFRESHES0 (0.002610) and the
   abort count at tap 60, and USB_BAD_OPCODE stood at 0x24. Seen again (deviation 8),
   except REFRESHES0, which matched.

9. ``trace replay`` gave no line in 479 s. Seen again (deviation 9).

10. The guide's own times add to about 110 minutes, beyond the 75-minute limit, and step 10
    and the arm ran about 40 and 25 percent slower than it states. The limit did not apply
    on 472cb64, where the whole guide took 110 minutes, but the slow steps were seen again
    (deviation 3).
