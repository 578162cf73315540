.. ============================================================================
.. bringup_guide_main.rst
.. Bring-up guide timed on the faster simulated board
.. ============================================================================

==================================================
Bring-up guide timed on the faster simulated board
==================================================

1 Run
=====

The Bring-Up Guide of commit 63a761a was followed on the simulated board from its first
command to the replay of a mismatch in the top-level testbench (section 4.2). The purpose
was to time every step on the board of that commit, which runs about three to four times
more clk_core cycles a wall second than the board that the guide's times were taken on,
and to find every reading of the guide that the board does not give.

The repository was cloned afresh into a scratch folder and checked out at 63a761a, with
HOME set to an empty folder for every command. The board and the model testbench were
built in that clone only, with Python 3.11.7 and Verilator 5.046. The configuration file
and the testbench case were typed in from the code blocks of the guide, and the SHA-256 of
``lab.cfg`` was e47bfe5782b8129eec40958467a3753b5993deefd7beb5fc6b6c14d808ea033e, the
value that the guide prints.

The 15-core machine was shared with another simulated board and with CI runs. Ports 7601
and 7602 were held by the other board when the run started, so the board was started with
``--port 7831`` and every host command was given ``--sim 127.0.0.1:7831``. No other
option of any command was changed. One board ran at a time. The load average was read
at the clone, before step 10, before the first replay and at the end, as below.

==============  ========  ====================
Point           Time      Load (1, 5, 15 min)
==============  ========  ====================
Clone           07:07:00  12.79, 7.33, 5.48
Before step 10  07:21:55  5.26, 8.43, 8.64
Before replay   07:29:02  5.45, 8.30, 8.74
End             07:44:22  2.81, 3.94, 5.79
==============  ========  ====================

The run took 37.4 minutes from the clone to the stop of the board, against a limit of
150 minutes. The commands of the guide took 1,930 s of it (32.2 minutes), against about
110 minutes that the guide's own times add up to.

2 Board rate
============

The ``time`` command of the control port was read twice, 30 s apart, with no host command
running. The first pair was taken before step 1 and the second after the testbench run.
The board's own count at its stop is given for the whole session.

====================  ==========  ===========  =========  ===================
Reading               Wall (s)    clk_core     Per s      Load (1 min)
====================  ==========  ===========  =========  ===================
Before step 1         30.11       87,281       2,899      18.95
After section 4.2     30.04       108,064      3,597      2.81
Whole session         2,116.5     6,674,367    3,153      2.8 to 19
====================  ==========  ===========  =========  ===================

The board stopped on SIGINT with ``sfc_board stopped at 133487.9 us after 2116.5 s,
6674367 clk_core cycles, 224194560 steps, 13 sessions, 0 model errors``. At 2,900 to
3,600 cycles a wall second the board is 14,000 to 17,000 times slower than the 50 MHz
core, against 900 and 55,000 in the guide, section 1.3.

3 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command, and Guide is the time that the guide states for it. The last two columns say
whether the reading and the time agree with the guide.

====  =======  =============================  ==============================  ==============================  ========  ============  =======  ====
No.   Section  Command                        Expected reading                Reading got                     Time (s)  Guide         Reading  Time
====  =======  =============================  ==============================  ==============================  ========  ============  =======  ====
1     1.2      ``make -C tests/top board      ``build/tb/board/sfc_board``    written                         66        1 to a few    yes      yes
               JOBS=4``                                                                                                 min
2     1.3      ``sfc_board --rx-tap-step 46   ``listening data 7601 control   ``listening data 7831 control   \-        none          yes      \-
               --rx-corner nominal --port     7602 rx corner nominal tap      7832 rx corner nominal tap
               7831``                         step 46 ps``                    step 46 ps``
3     2.1      ``bringup lab.cfg --steps      six steps pass with the         six steps pass (section 4)      71        2 to 3 min    yes      no
               1-6``                          readings of the table
4     2.2      ``sweep 0 lab.cfg --step 46    window taps 0 to 59, RX_DELAY   the same                        172       7 to 9 min    yes      no
               --corner nominal``             set to 29, refusal limit 59
5     2.2      ``sweep 1 lab.cfg --step 46    as port 0                       the same                        172       7 to 9 min    yes      no
               --corner nominal``
6     2.3      ``configure lab.cfg``          ``RX_DELAY 29 from              the same                        205       11 to 13 min  yes      no
                                              .../sweep_0.conf``, ``lab.cfg:
                                              written and read back``
7     2.4      ``bringup lab.cfg --steps 9``  ``40 + 40 frames, 80 issued,    the same, with                  4         about 5 min   partly   no
                                              72 sent, 8 skips``              ``REORDER1.EXCEPTIONS 8,
                                                                              POOL2.TIMEOUTS 8`` added
8     2.5      ``dump > dump0.txt``           ISSUED 0x50, POOL2.TIMEOUTS 8,  the same                        1.9       a few s       yes      yes
                                              REORDER1.EXCEPTIONS 8,
                                              EGRESS.SKIPS 8
9     2.5      ``dump --every 100000 --count  only the clocks move, CYCLE_LO  only the clocks move,           31        about 2 min   yes      no
               2 > rates.txt``                about 50.00 M/s, REFRESHES0/1   49,998,098.0/s and
                                              about 130,100/s                 130,285.1/s
10    2.5      ``exclog``                     8 timeouts of flow 0xb16 at     the same, first record          0.9       none          yes      \-
                                              pass=1, seq 0 to 7, no loss     tag=449 slot=1
11    2.6      ``bringup lab.cfg --steps      ``1018 words from core_reset,   ``1016 words from core_reset,   194       about 10 min  no       no
               10``                           80 issues, no lost events``     80 issues, no lost events``
12    3.2      ``trace arm lab.cfg --reset    ``armed, start core_reset``     the same                        111       6 to 8 min    yes      no
               ...``
13    3.2      ``trace read lab.trace``       ``lab.trace: 1575 words,        the same, header with four      101       6 to 8 min    partly   no
                                              status 0x06270019,              more lines
                                              lost_events 0``, header
14    3.3      ``trace replay lab.cfg ...     ``sim.trace: 1575 words,        the same                        370       about 24 min  yes      no
               --out sim.trace``              status 0x06270019``
15    3.4      ``trace compare lab.trace      120 keys, ``result match``,     the same, exit 0, after two     0.4       none          yes      \-
               sim.trace`` with both          exit 0                          lines naming the traces
               statements
16    3.4      ``trace compare lab.trace      ``result match (approximate)``  the same, exit 3                0.3       none          yes      \-
               sim.trace``                    and a line a statement, exit 3
17    4.1      ``trace replay changed.cfg     none given                      ``changed.trace: 1530 words,    371       20 to 25 min  \-       no
               ... --out changed.trace``                                      status 0x05fa0019``
18    4.1      ``trace compare lab.trace      exit 1, two mismatches for      exit 1, 30 mismatches, all of   0.3       none          yes      \-
               changed.trace`` with both      each of 15 packets of ``b3``    flow 0x845, ``result
               statements                                                     mismatch``
19    4.2      ``make -C tests/top            ``build/tb/model/sfc_tb``       written                         49        1 to a few    yes      yes
               $PWD/build/tb/model/sfc_tb                                                                               min
               JOBS=4``
20    4.2      ``../tb/model/sfc_tb --case    105 of 105 frames, 15 timeouts  the same                        8.6       under 1 min   yes      yes
               lab_replay.txt ...``           at pool 2, ``PASS lab_replay
                                              (0 errors)``
21    4.2      the two ``grep`` lines         14 events each, 192 cycles      14 events each, 192 cycles      below 1   none          yes      \-
                                              apart                           apart
====  =======  =============================  ==============================  ==============================  ========  ============  =======  ====

4 Readings
==========

The readings that the guide quotes are given below as the board printed them, a few
lines each, with the folder of the sweep file shortened. The steps and the sweep results
came first.

.. code-block:: text

   step  1 identify       pass  ID 0x5fc00001, cycles 171578 to 173182
   step  2 status         pass  STATUS 0x00000006
   step  3 clocks         pass  REFRESHES0 0.002601 a cycle
   step  4 SDRAM          pass  PB_STATUS 0xF, FREE_COUNT 2047, READ_WINDOW0 0 to 127, READ_WINDOW1 0 to 127
   step  5 PHY            pass  port 0 PHY 1 id 0x0141:0x0dd1, port 1 PHY 3 id 0x0141:0x0dd1
   step  6 link           pass  both links up

   tap  59 pass good=8
   tap  60 fail good=0 rx_fcs_errors=4 rx_aborts=3
   tap  68 fail good=0
   tap  70 fail good=0 rx_fcs_errors=3 rx_aborts=2
   tap  71 fail good=0
   port 0: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps
   port 1: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps

   port 0: RX_DELAY 29 from .../build/lab/sweep_0.conf
   lab.cfg: written and read back

   step  9 first traffic  pass  40 + 40 frames, 80 issued, 72 sent, 8 skips, REORDER1.EXCEPTIONS 8, POOL2.TIMEOUTS 8

The dump, its rates and the exception logs gave the lines below.

.. code-block:: text

   0x0010  GLOBAL.USB_BAD_OPCODE        0x00000024
   0x5010  FLOWTABLE.ISSUED             0x00000050
   0x6828  POOL2.TIMEOUTS               0x00000008
   0x7410  REORDER1.EXCEPTIONS          0x00000008
   0x8010  EGRESS.SKIPS                 0x00000008

   0x0018  GLOBAL.CYCLE_LO              0x001F788C       +105150      49998098.0/s
   0x3028  PBUF.REFRESHES0              0x000014FD          +274        130285.1/s
   0x302C  PBUF.REFRESHES1              0x000014FD          +274        130285.1/s

   pool2 number=0 flow=0xb16 seq=0 tag=449 pass=1 slot=1 timestamp=26767
   pool2 number=1 flow=0xb16 seq=1 tag=451 pass=1 slot=1 timestamp=26967
   pool2 number=3 flow=0xb16 seq=7 tag=463 pass=1 slot=1 timestamp=28167
   lost pool0=0 pool1=0 pool2=0 pool3=0

   step 10 trace          pass  1016 words from core_reset, 80 issues, no lost events

The lab capture read back with the header below. The header of ``sim.trace`` differs only
in its ``# source sim`` line and its two ``# pcap`` lines, and its first word is at cycle
9789.

.. code-block:: text

   lab.trace: 1575 words, status 0x06270019, lost_events 0
   # sfc-trace 1
   # source lab sim:127.0.0.1:7831 id=0x5fc00001
   # start core_reset
   # capture count=1575 trigger_index=0 status=0x06270019 lost_events=0 trace_lost_ingress=0 trace_lost_flowtable=0
   # overflow arm=0,0 read=0,0
   # setup enable=0x01f0 pre=0 post=4095 mode=1
   # trigger1 code=any unit=0x4 flow=any tag=any seq=any timestamp=any
   # trigger2 code=any unit=any flow=any tag=any seq=any timestamp=any
   # config lab.cfg e47bfe5782b8129eec40958467a3753b5993deefd7beb5fc6b6c14d808ea033e
   0000 000010035 u4 0x10 in0.accept flow=0x869 t1 fire w=104869000000002733

   sim.trace: 1575 words, status 0x06270019
   # pcap 0 board_mixed_p0.pcap afc4d30a540bdc02042e33a580023bc4d2dd5fd6eb0ace3bc7f6c31a82f145f4 ns fcs
   # pcap 1 board_mixed_p1.pcap c0828abef0d71054f2daa990be0b9b57448856197b7c762d20f7e4e11e0f4ff1 ns fcs
   # summary words=1575 missing=0 unknown=0 odd=0

The comparisons gave the output below, with and without the two statements and then
against ``changed.trace``.

.. code-block:: text

   lab lab.trace
   sim sim.trace
   keys compared 120, beyond the window 0, unfinished 0, on jittered rules 0
   result match

   approximate: pcap files not stated as taken by one device
   approximate: pcap files not stated as starting before the traffic
   result match (approximate)

   changed.trace: 1530 words, status 0x05fa0019
   # config changed.cfg 2ac148b9230d6555eec7583e0da03f2805c65ca1fcf9d2f1ea8edb63a8944f51
   mismatch: flow=0x845 seq=0 rp2: lab release, sim skip_drop
   mismatch: flow=0x845 seq=0 egress: lab queue0, sim skip
   result mismatch

The testbench run ended as below. Sequence 3 of ``b3`` gave 14 words in both files, from
stamp 15102 to 15294 in ``lab_replay.log`` and from cycle 13764 to 13956 in ``lab.trace``,
192 cycles in both, with the same codes in the same order.

.. code-block:: text

   frames out      105 of 105 expected (excused 0, missing 0, dropped as predicted 15)
   pool 2 timeout  15 timeouts, 0 late answers, log holds 15, 0 not logged, 0 records read
   PASS lab_replay (0 errors)

5 Deviations
============

No command failed, and none was changed apart from the board's port. The places where the
board did not give what the guide states, or where the guide is unclear, are listed below.

1. The guide, section 1.3, gives about 900 clk_core cycles a wall second and a board
   55,000 times slower than the hardware. The board ran 2,899 and 3,597 cycles a wall
   second idle (section 2), 14,000 to 17,000 times slower.

2. Every timed step of the board ran faster than the guide states, by 1.7 to 3.9 times
   against the lower end of its range. The sweep of one port took 172 s, not 7 to 9 minutes
   (and not "near ten minutes" as section 1.5 says). Steps 1 to 6 took 71 s, the
   configuration 205 s, step 10 194 s, the arm and the read 111 and 101 s and each
   replay about 370 s. The builds and the testbench run agree with the guide.

3. Step 9 took 4 s against about 5 minutes. The step stops polling as soon as every frame
   has entered and egress has sent or skipped every issued packet. The 40 frames of a port
   are sent 4 us apart, about 8,000 clk_core cycles in all. The settle time of 379,520 cycles (recomputed
   with the host's ``settle_cycles`` for this file) applies only to a shortfall and would
   take 105 to 131 s at the measured rates. The guide's "a few minutes" for it holds.

4. The step 9 reading ends with ``, REORDER1.EXCEPTIONS 8, POOL2.TIMEOUTS 8``, which the
   guide leaves out. The host adds every outcome counter that grew.

5. Step 10 read 1016 words against 1018 in the guide. The step passed, because it judges
   only the issue and outcome words. It keeps no trace file, so the two words could not be
   identified, and the cause was not found. The guide states the count as an exact
   reading.

6. The header of ``lab.trace`` holds ``# overflow``, ``# setup``, ``# trigger1`` and
   ``# trigger2`` lines between ``# capture`` and ``# config``, which the example of
   section 3.2 leaves out. The file also ends with a ``# summary`` line. The first word
   is at cycle 10035 against 6863, and its ``w`` field differs from the guide's only in
   the timestamp bits (``...2733`` against ``...1acf``). The guide says that the times of
   the words depend on the run but not that the ``w`` field carries them.

7. ``trace compare`` prints ``lab lab.trace`` and ``sim sim.trace`` before the lines that
   the guide, section 3.4, gives as "the result below".

8. The first ``exclog`` record read ``tag=449 pass=1 slot=1 timestamp=26767`` against
   ``tag=451 pass=1 slot=2 timestamp=50781``. The guide says only that tags and timestamps
   depend on the traffic before, and the slot differs as well. The ``number`` field runs
   0 to 3 and starts again for the last four records, which the guide does not explain.

9. The guide, section 2.2, says that taps 60 to 70 lose frames to FCS errors and aborts
   and that from tap 71 on no frame starts. Taps 68 and 69 of port 0 and tap 67 of port 1
   read ``fail good=0`` with no error count, the form of taps 71 on, and tap 70 of port 1
   counted FCS errors only. Tap 60 of port 0 read ``rx_aborts=3`` against 2, which the
   guide allows.

10. The dump shows ``GLOBAL.USB_BAD_OPCODE 0x00000024``, and 0x2A in the next dump, which
    the guide does not mention. It grows by six at every session start.

11. The refresh rate of the second dump was 130,285.1 a second against about 130,100.
    One refresh in 384 cycles gives 130,208 at 50 MHz, and one refresh more or less in
    the 105,150 cycles moves the figure by 0.4 percent, so the reading agrees with the
    hardware rule and the guide's figure is one sample below it.

12. Step 1 read cycles 171578 to 173182 against 15288 to 16892, with the same span of
    1,604 cycles. The rate reading of section 2 ran the board for about 90,000 cycles
    before step 1. Step 3 read 0.002601 against 0.002598. The guide allows both.

6 Not run
=========

The board-only parts of the guide could not run on the simulated board. These are the
FTDI transport, the ``source`` line, the 10 ms PHY settle time, sweeps of 1,000 frames a
tap and ``bringup lab.cfg --steps 7`` with its refusal limit of 39 taps. A failing step
was not provoked, so the shortfall wait of step 9 and the failure readings of the table in
section 2.1 were not seen. ``configure lab.cfg --verify`` and ``bringup lab.cfg`` of all
ten steps in one command were not run. The count of 32,900 register accesses of the
configuration was not checked.
