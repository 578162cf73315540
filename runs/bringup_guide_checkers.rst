.. ============================================================================
.. bringup_guide_checkers.rst
.. Bring-up guide followed in full, with soak and injection
.. ============================================================================

=========================================================
Bring-up guide followed in full, with soak and injection
=========================================================

1 Run
=====

The Bring-Up Guide of commit d2d191e was followed on the simulated board from its first
build to the end of section 5. Every step was run, among them the receive sweep of step 7,
``configure --verify``, the ten steps as one command, the shortfall wait of step 9, the
capture and both comparisons, the planted mismatch and its replay in the testbench, the
soak run, the reading of a violation, its replay and the injection campaign. Section 5 had
never been followed before, and the runs of release 3.0 and of 63a761a left out step 7,
``configure --verify``, the ten-step run and the shortfall wait.

The repository was cloned afresh from the commit, with HOME set to an empty folder for
every command. The board and the model testbench were built in the clone only, with
Python 3.11.7 and Verilator 5.046, and every file was typed in from the code blocks of the
guide. ``lab.cfg`` had the SHA-256 that the guide prints (e47bfe57...ea033e) and
``changed.cfg`` had 2ac148b9...944f51. The board ran with ``--port 7800`` and every host
command was given ``--sim 127.0.0.1:7800``, and no other option was changed. One board ran
at a time. It was stopped before the testbench build, so that the build and the board
never ran together on more than four cores, and started again for section 4.2 onwards.

The 15-core machine was shared with other runs. The load average was read every 10 s, and
the points below mark the phases of the run. The one-minute load ran from 2.0 to 18.2, its
peak during the sweep of port 0.

==================  ========  ===================
Point               Time      Load (1, 5, 15 min)
==================  ========  ===================
Clone               23:04:31  7.37, 1.70, 0.56
Before step 7       23:09:42  10.82, 8.87, 4.18
Before replay       23:36:03  3.64, 4.49, 4.16
Before the soak     23:48:34  2.77, 3.58, 4.09
End                 00:06:55  3.00, 3.00, 3.22
==================  ========  ===================

The run took 62.5 minutes from the clone to the stop of the second board. The commands of
the guide took about 3,130 s (52 minutes) of it.

2 Board rate
============

Both boards stopped on SIGINT. The first served sections 1 to 4.1, and the second section
4.2 onwards, with traffic for most of its time.

==========================  ==========  ===========  =========  ==================
Reading                     Wall (s)    clk_core     Per s      Load (1 min)
==========================  ==========  ===========  =========  ==================
Idle, two reads 30 s apart  30.4        135,512      4,460      5.7 to 5.8
First board, whole          2,491.8     11,008,225   4,418      2.0 to 18.2
Second board, whole         1,171.4     4,844,411    4,136      2.0 to 3.3
==========================  ==========  ===========  =========  ==================

The stop lines were ``sfc_board stopped at 220165.1 us after 2491.8 s, 11008225 clk_core
cycles, 370159616 steps, 23 sessions, 0 model errors`` and ``sfc_board stopped at 96888.8
us after 1171.4 s, 4844411 clk_core cycles, 166494208 steps, 11 sessions, 3 model
errors``. The three model errors of the second board are the FCS of the three planted
payload errors (section 4, deviation 14).

3 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command and Guide the time that the guide of d2d191e states. The last two columns say
whether the reading and the time agree with that guide. Host commands are shown without
``python3 -m sfc_host``.

====  =======  ================================  ==============================  ==============================  ========  ============  =======  ======
No.   Section  Command                           Expected reading                Reading got                     Time (s)  Guide         Reading  Time
====  =======  ================================  ==============================  ==============================  ========  ============  =======  ======
1     1.2      ``make -C tests/top board         ``build/tb/board/sfc_board``    written, exit 0                 35.2      1 to a few    yes      faster
               JOBS=4``                                                                                                    min
2     1.3      ``sfc_board ... --port 7800``     ``listening data 7800 control   the same                        \-        none          yes      \-
                                                 7801 ...``
3     2.1      ``bringup lab.cfg --steps 1-6``   six steps pass with the         six steps pass, cycles 22444    36.6      under 2 min   yes      yes
                                                 readings of the table           to 24050, 0.002605 a cycle
4     2.2      ``sweep 0 lab.cfg --tap-step      taps 2 to 76, RX_DELAY 39,      the same, with two ``again``    108.2     about 1.5     partly   slower
               46``                              one ``again`` line              lines                                     min
5     2.2      ``sweep 1 lab.cfg --tap-step      as port 0                       as port 0                       104.5     about 1.5     partly   slower
               46``                                                                                                        min
6     2.2      ``bringup lab.cfg --steps 7``     3409 ps at 45.5 ps, found from  the same on both ports          185.9     about 2.5     yes      slower
                                                 the edges, RX_DELAY 39                                                    min
7     2.3      ``configure lab.cfg``             ``lab.cfg: written and read     the same                        148.2     3 to 4 min    yes      faster
                                                 back``
8     2.3      ``configure lab.cfg --verify``    none given                      ``lab.cfg: every value read     88.9      none          \-       \-
                                                                                 back equal``
9     2.4      ``bringup lab.cfg --steps 9``     ``40 + 40 frames, 80 issued,    the same                        2.6       a few s       yes      yes
                                                 72 sent, 8 skips, ...``
10    2.5      ``dump > dump0.txt``              ISSUED 0x50, TIMEOUTS 8,        the same, USB_BAD_OPCODE 0x30   1.4       a few s       yes      yes
                                                 EXCEPTIONS 8, SKIPS 8
11    2.5      ``dump --every 100000 --count     only the clocks move, about     only the clocks move,           23.3      about 30 s    yes      yes
               2``                               50.00 M/s and 130,200/s         49,998,121.8/s and 130,533.6/s
12    2.5      ``exclog``                        8 timeouts of 0xb16 at pass=1,  the same, first record tag=353  0.7       none          yes      \-
                                                 no loss                         timestamp=9095
13    2.6      ``bringup lab.cfg --steps 10``    ``1016 words from core_reset,   the same                        122.9     about 3 min   yes      faster
                                                 80 issues, no lost events``
14    2.1      ``bringup lab.cfg``, ten steps    not given                       ten steps pass, step 2 STATUS   597.2     none          \-       \-
                                                                                 0x00000007
15    2.4      step 9 with RX_DELAY of port 0    a counter short after the       ``MAC0.RX_FRAMES grew by 0,     86.9      about 2 min   yes      faster
               at 100                            settle time, 379,520 cycles     expected 40``, exit 1
16    3.2      ``trace arm lab.cfg --reset       ``armed, start core_reset``     the same                        80.9      about 2 min   yes      faster
               ...``
17    3.2      ``trace read lab.trace``          1575 words, status 0x06270019,  the same, header as the guide   72.7      about 2 min   yes      faster
                                                 lost_events 0
18    3.3      ``trace replay lab.cfg ...``      ``sim.trace: 1575 words,        the same, 12 progress lines     314.3     6 to 9 min    yes      faster
                                                 status 0x06270019``
19    3.4      ``trace compare`` with both       120 keys, ``result match``,     the same, exit 0                0.3       none          yes      \-
               statements                        exit 0
20    3.4      ``trace compare`` without them    ``result match (approximate)``  the same, two ``approximate:``  0.3       none          yes      \-
                                                 exit 3                          lines, exit 3
21    4.1      ``trace replay changed.cfg        another SHA-256 in ``#          ``changed.trace: 1530 words,    316.6     6 to 9 min    yes      faster
               ...``                             config``                        status 0x05fa0019``
22    4.1      ``trace compare lab.trace         exit 1, two mismatches for      exit 1, 30 mismatches, all of   0.3       none          yes      \-
               changed.trace ...``               each of 15 packets of ``b3``    flow 0x845
23    4.2      ``make -C tests/top               ``build/tb/model/sfc_tb``       written, exit 0                 36.9      1 to a few    yes      faster
               .../sfc_tb JOBS=4``                                                                                         min
24    4.2      ``../tb/model/sfc_tb --case       105 of 105, 1575 words, 15      the same, run ends at 908.6 us  8.4       under 1 min   partly   yes
               lab_replay.txt ...``              timeouts, PASS, ends at 890 us
25    4.2      the two ``grep`` lines            14 events each, 192 cycles      14 events each, 192 cycles      below 1   none          yes      \-
                                                 apart                           apart
26    4.2      ``+core_trace_hex`` runs and      cycle trace 141 cycles ahead    134 cycles ahead, first         about 20  none          partly   \-
               ``trace_diff.py``                 of the stamps                   difference at cycle 8720
27    5.1      ``soak soak.cfg --pcap            none given                      exit 2, ``soak0.pcap does not   0.3       none          \-       \-
               soak0.pcap soak1.pcap ...``                                       exist``
28    5.1      ``soak soak.cfg --pcap            none given                      exit 0, 4 intervals, every      272.3     2 to 3 min    \-       slower
               board_mixed_p0/1 ... --flap``                                     term ok                                   of traffic
29    5.2      three ``write`` lines, ``soak     none given                      exit 1, payload record          265.7     none          \-       \-
               ... --out soak_b``                                                mark=1, A8 fails
30    5.2      the two ``grep`` lines            none given                      ``eg1.sent`` and ``fire`` of    below 1   none          \-       \-
                                                                                 handle 0x3c0
31    5.3      unroll lines of the guide         none given                      ``TypeError: 'Capture' object   0.2       none          \-       \-
                                                                                 is not subscriptable``
32    5.3      unroll with ``.frames``, then     none given                      420 of 420 frames, ``PASS       18.9      none          \-       \-
               ``sfc_tb --case                                                   soak_replay``
               soak_replay.txt``
33    5.4      ``inject lab.cfg --cases          ``case NAME: match``            12 runs match, exit 0           175.4     none          partly   \-
               F1,E1,D1,P1 --out inject_a``
====  =======  ================================  ==============================  ==============================  ========  ============  =======  ======

4 Deviations
============

The places where the board or the kit did not give what the guide states, or where the
guide left the reader without a file or an instruction, are listed below with their
cause and the correction made in the guide.

1. The board ran 4,136 to 4,460 clk_core cycles a wall second against the 2,900 to 3,600
   of section 1.3, at a lower load than the runs behind those figures. Section 1.3 now
   gives 2,900 to 4,500, or 11,000 to 17,000 times slower than the hardware, and the load
   of the introduction is 2 to 19.

2. Most steps ran faster than stated, because of the rate above. The builds took 35.2 s
   and 36.9 s, steps 1 to 6 took 36.6 s, ``configure`` 148.2 s, step 10 122.9 s, the arm
   and read 80.9 s and 72.7 s and the replays 314.3 s and 316.6 s. The sweeps and step 7
   ran at a load of 11 to 18 and took 108.2 s, 104.5 s and 185.9 s, longer than stated.
   Each time in the guide is now a range that holds both this run and the earlier ones.

3. Each sweep printed ``again tap  89`` twice, against one line in the guide. The host
   measures the first nibble-shifted tap a second time whenever the first measurement
   stays quiet, as the Lab Kit Specification, section 9.2, allows ("up to twice"). The
   example and its text now show both measurements.

4. ``configure --verify`` had no reading or time in the guide. It printed three read-back
   lines and ``lab.cfg: every value read back equal`` after 88.9 s, which section 2.3 now
   gives. The 32,900 accesses of ``configure`` were counted in the session for the first
   time, as 23,587 writes and 9,248 reads (32,835), so the figure holds.

5. The guide gave no command for the ten steps together. ``bringup lab.cfg`` passed every
   step in 597.2 s, and step 2 read ``STATUS 0x00000007`` against the 0x00000006 of the
   table. Bit 0 (core_reset_seen) was set by the core resets of step 10 and stays set until
   a write of 1 clears it, and step 2 does not judge it. Section 2.1 now explains the
   value, and a new section 2.7 gives the command, its time and its step 8 reading.

6. The guide gave no way to see the shortfall wait. With RX_DELAY of port 0 at tap 100,
   where no frame starts, step 9 failed after 86.9 s with ``MAC0.RX_FRAMES grew by 0,
   expected 40`` and exit status 1, against about 2 minutes. At about 4,400 cycles a second
   the 379,520 cycles of the settle time take 86 s. Section 2.4 now gives the three
   commands, the reading and 1.5 to 2 minutes.

7. ``trace replay`` printed three read-back lines that section 3.3 did not name, as the
   runs on 6b82429 and 461d1c5 had also found. The text now names them.

8. The testbench run of section 4.2 ended at 908.6 us against the 890 us of the guide.
   Every other reading of the run held (1,575 words of 1,575, 105 of 105 frames). The cause
   of the 19 us was not traced, and the guide now gives 909 us.

9. The guide did not say which second file to compare with ``trace_diff.py``. A copy of the
   case with the drop rule of ``changed.cfg`` added passed with 90 of 90 frames and 30
   dropped as predicted, and the script named the register-bus writes of the extra rule
   from cycle 8720 on. The line number of the cycle trace ran 134 cycles ahead of the
   trace stamp at the issue of b3 sequence 3 (line 15236, stamp 15102) and 135 at its last
   release, against 141 in the guide. Section 4.2 now gives the three commands, the reading
   and 134 cycles.

10. Section 5 said that the board does not hold the checker registers and gave no
    readings. Every command of the section ran on the board, and the section now gives
    the readings of this run.

11. ``soak.cfg``, ``soak0.pcap`` and ``soak1.pcap`` existed nowhere, and the soak command
    of section 5.1 exited with status 2 and ``soak: --pcap: soak0.pcap does not exist``.
    Section 5.1 now gives ``soak.cfg`` as a code block with the flows and rules of
    ``lab.cfg`` and replays the committed captures ``board_mixed_p0.pcap`` and
    ``board_mixed_p1.pcap``. The soak then passed every term with exit status 0 in 272.3
    s, against the 2 to 3 minutes of traffic that the guide gave, because the configuration
    takes about 2.5 minutes of the command.

12. The interval of the 1 ms link loss carried no mark, because the link was up again at
    the interval read and no frame was lost to a flush. The host printed ``link of port 1
    down`` and ``link of port 1 up`` between the interval lines, and REORDER0 counted 90
    port-down drops, which make up the 300 skips with the 210 timeouts of ``b0``. The guide
    now says when an interval carries a mark. This is a gap of the kit against the Lab Kit
    Specification, section 12.1, which lists each interval in which the link of a port
    went down. LINK_STATUS has no sticky bit, so the host can see a loss between two reads
    only through the flap that it makes itself, and it does not mark that interval.

13. The guide gave no way to plant a violation. Three register writes arm a payload
    injection on device 0, as the host test of the soak does, and the soak then exited with
    status 1, a payload record with ``mark=1`` for handle 0x3c0 and a window of 62 words
    before the event and 1,023 after it. ``records.txt`` also holds the violation counts and
    the store errors, which the example of the guide left out. Section 5.2 now gives the
    commands, the whole file and the grep lines for a payload record.

14. The board printed ``ERROR 43545.042 us phy1 bad FCS on a 256-byte frame`` for the
    planted frame and one such line for each P1 run, and counted the three as model errors
    at its stop. Section 5.2 now says so.

15. The record time (2,177,153) and the trace stamp of the same event (2,177,091) differ by
    62 cycles, the same in the two P1 windows. The trace timestamp of ``sfc_trace`` is
    cleared by the core reset, while CYCLE_LO counts from power-on. Section 5.2 now says
    so.

16. The ``# config`` line of the soak and injection windows gives the SHA-256 over the file
    and its includes (6a3f3acd... for ``lab.cfg``), while ``trace arm`` and ``trace
    replay`` give that of the file alone (e47bfe57...). The Lab Kit Specification, section
    7.2, names only a SHA-256. This is a difference inside the kit, and section 5.2 now
    states it.

17. The unroll lines of section 5.3 failed with ``TypeError: 'Capture' object is not
    subscriptable``, because ``pcap.read`` returns a Capture whose ``frames`` hold the
    records. The lines now take ``.frames`` and the committed captures, and section 5.3
    gives the case of the replay, which it lacked. The replay passed, as it must for a
    planted error that the case does not hold.

18. ``inject`` printed ``case F1 d=0: match``, with the device or reorder point of each
    run, against ``case NAME: match``. E1 and D1 ran once for each reorder point on device 0
    and F1 and P1 once for each device, 12 runs in 175.4 s with exit status 0. Section 5.4
    now shows the lines.

The cycle counts of step 1, the last digits of step 3, the tags and timestamps of
``exclog`` and the error counts of the failing taps differed from the guide's as it allows.
The busy-port message of section 1.3 was checked with a second board on port 7800, which
stopped with ``sfc_board: port 7800: Address already in use`` and exit status 2, and the
guide now quotes it whole.

5 Faults of the kit
===================

Three findings belong to the kit rather than to the guide, and the guide was written as
the kit behaves. The interval marks miss a link loss between two reads (deviation 12). The
``# config`` SHA-256 has two meanings (deviation 16). The records of an injection case give
the time "into the run" as the absolute cycle count (``time=3411301 cycles, 3411301 cycles
(0.068226 s) into the run``), because a campaign has no run start. The introduction of the
Lab Kit Specification, section 12, also still says that the simulated board does not hold
the checker registers. No board fault was found.

All four were then mended in the kit and its documents. The host lists a link flap of its
own in the interval in which it went down, soak and campaign windows give the SHA-256 of
the file alone, and a campaign record gives its time in device cycles only. The soak of
section 5.1 and the campaign of section 5.4 were run again on commit 48e51ce, on a board of
the same RTL with the same configuration files, and their lines in the guide were replaced
by those of that run: the second interval line ends in ``port1:link_down``, and the
campaign ran 20 runs in 251 s, E1 and D1 on both devices, each a match. The rest of the
guide was not followed again on that commit.

6 Not run
=========

The board-only parts of the guide could not run on the simulated board. These are the
FTDI transport, the ``source`` line, the 10 ms PHY settle time, sweeps of 1,000 frames a
tap, the refusal of a sweep at 25 ps and the capture device. No order, tag or handle
violation was provoked, so the order record and its grep line in section 5.2 were not
seen, and only F1, E1, D1 and P1 of the campaign ran, as the guide gives. ``--core-reset``
of the soak was not run. The failure column of section 2.1 was not provoked.
