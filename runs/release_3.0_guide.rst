.. ============================================================================
.. release_3.0_guide.rst
.. Bring-up guide followed on the simulated board
.. ============================================================================

=================================================
Release 3.0 bring-up guide on the simulated board
=================================================

1 Run
=====

The Bring-Up Guide was followed as written, on the simulated board, from a fresh clone of
the release commit 0bcb4bb of release 3.0. The clone was made with an empty HOME, and the
board and the testbench were built in that clone only. The host ran Python 3.11.7 and
Verilator 5.046 on the 15-core build machine, which place-and-route and CI runs shared at a
load average of 8 to 17. One board ran at a time.

The run was given a limit of 75 minutes of wall time from the clone. It reached the
simulation of the same traffic (Bring-Up Guide, section 3.3), whose ``trace replay`` was
stopped with SIGINT when the limit ran out after 479 s of the 24 minutes that the guide
gives it. The comparison, the mismatch and the replay in the top-level testbench
(sections 3.4 to 4.2) were not run.

The host commands ran in ``build/lab`` exactly as the guide gives them, except for the
board's port (section 3, item 1). The configuration file was typed in as section 1.5
prints it.

2 Steps
=======

The steps are listed below in the order of the guide. Time is the wall time of the
command, and "Guide" is the time that the guide states for it.

====  =======  ==========================  ==============================  ==============================  ========  =======  ========
No.   Section  Command                     Expected reading                Reading got                     Time (s)  Guide    Match
====  =======  ==========================  ==============================  ==============================  ========  =======  ========
1     1.2      ``make -C tests/top board   ``build/tb/board/sfc_board``    written                         57        few min  yes
               JOBS=4``
2     1.3      ``sfc_board --rx-tap-step   ``listening data 7601 control   ``port 7601: Address already    1         none     no
               46 --rx-corner nominal``    7602 rx corner nominal tap      in use``, then with ``--port
                                           step 46 ps``                    7711`` ``listening data 7711
                                                                           control 7712 ...``
3     2.1      ``bringup lab.cfg --steps   ID 0x5fc00001, cycles 15288 to  ID 0x5fc00001, cycles 22818 to  149       3 min    yes
               1-6``                       16892, REFRESHES0 0.002598,     24422, REFRESHES0 0.002610,
                                           window 0 to 127 on both,        window 0 to 127 on both,
                                           both links up                   both links up
4     2.2      ``sweep 0 lab.cfg --step    window taps 0 to 59, RX_DELAY   window taps 0 to 59, RX_DELAY   534       9 min    yes
               46 --corner nominal``       set to 29, refusal limit 59     set to 29, refusal limit 59
5     2.2      ``sweep 1 lab.cfg --step    as port 0                       window taps 0 to 59, RX_DELAY   600       9 min    yes
               46 --corner nominal``                                       set to 29, refusal limit 59
6     2.3      ``configure lab.cfg``       ``RX_DELAY 29 from              both delays from their          763       13 min   yes
                                           .../sweep_0.conf``, ``lab.cfg:  ``sweep_P.conf``, ``lab.cfg:
                                           written and read back``         written and read back``
7     2.4      ``bringup lab.cfg --steps   ``40 + 40 frames, 80 issued,    the same, with                  13        5 min    yes
               9``                         72 sent, 8 skips``              ``REORDER1.EXCEPTIONS 8,
                                                                           POOL2.TIMEOUTS 8`` added
8     2.5      ``dump > dump0.txt``        ISSUED 0x50, POOL2.TIMEOUTS 8,  ISSUED 0x50, POOL2.TIMEOUTS 8,  6         seconds  yes
                                           REORDER1.EXCEPTIONS 8,          REORDER1.EXCEPTIONS 8,
                                           EGRESS.SKIPS 8                  EGRESS.SKIPS 8
9     2.5      ``dump --every 100000       CYCLE_LO 50,002,850/s,          CYCLE_LO 50,000,000.0/s,        127       2 min    close
               --count 2 > rates.txt``     REFRESHES0/1 130,151/s          REFRESHES0/1 130,153.9/s
10    2.5      ``exclog``                  8 records of flow 0xb16 at      8 records of flow 0xb16 at      3         none     yes
                                           pass=1, first tag=3 slot=2      pass=1, first tag=449 slot=1
                                           timestamp=48973, no loss        timestamp=50704, no loss
11    2.6      ``bringup lab.cfg --steps   ``994 words from core_reset,    ``1016 words from core_reset,   752       9 min    no
               10``                        80 issues, no lost events``     80 issues, no lost events``
12    3.2      ``trace arm lab.cfg         ``armed, start core_reset``     ``armed, start core_reset``     452       6 min    yes
               --reset ...``
13    3.2      ``trace read lab.trace``    ``1575 words, status            ``1575 words, status            336       6 min    partly
                                           0x06270019, lost_events 0``,    0x06270019, lost_events 0``,
                                           header as printed               header differs
14    3.3      ``trace replay lab.cfg ...  ``sim.trace: 1575 words,        no output, stopped at the       479       24 min   not done
               --out sim.trace``           status 0x06270019``             time limit
====  =======  ==========================  ==============================  ==============================  ========  =======  ========

The commands of the guide took 4,214 s in all, and the build and setup the rest of the 75
minutes. The board ran 3,638,907 clk_core cycles in 4,265 s (853 cycles a wall second,
against about 900 in the guide), with 12 sessions and no model error.

The header of ``lab.trace`` is given below. The guide shows the ``# capture`` line
followed directly by ``# config``.

::

  # sfc-trace 1
  # source lab sim:127.0.0.1:7711 id=0x5fc00001
  # start core_reset
  # capture count=1575 trigger_index=0 status=0x06270019 lost_events=0 trace_lost_ingress=0 trace_lost_flowtable=0
  # overflow arm=0,0 read=0,0
  # setup enable=0x01f0 pre=0 post=4095 mode=1
  # trigger1 code=any unit=0x4 flow=any tag=any seq=any timestamp=any
  # trigger2 code=any unit=any flow=any tag=any seq=any timestamp=any
  # config lab.cfg e47bfe5782b8129eec40958467a3753b5993deefd7beb5fc6b6c14d808ea033e
  0000 000007349 u4 0x10 in0.accept flow=0x869 t1 fire w=104869000000001cb5

3 Deviations
============

Every place where the run left the guide, or the guide's reading was not met, is listed
below with what was done and the cause where it was found.

1. The board could not open port 7601, because another simulated board on the shared
   machine already held 7601 and 7602. The board was started with ``--port 7711``, and
   every host command was given ``--sim 127.0.0.1:7711``. The cause lies with the host.
   The guide lists ``--port`` but does not say that a busy port stops the board, or that
   every host command then needs ``--sim``.

2. Step 10 read 1016 trace words against 994 in the guide. The step passed, because it
   judges only the outcome words (80 issues, no lost event). The step keeps no trace file,
   so the 22 extra words were not identified, and the cause was not found. The guide gives
   the count as an exact reading.

3. The header of ``lab.trace`` holds four lines (``# overflow``, ``# setup``,
   ``# trigger1``, ``# trigger2``) that the example of section 3.2 leaves out. The first
   word is at cycle 7349 against 7352, and its ``w`` field differs only in the timestamp
   bits.

4. The ``# config`` SHA-256 of ``lab.cfg`` is e47bfe57... against 2abe7cb0... in the
   guide. The host hashes the bytes of the file, and the file is that of section 1.5.
   Neither the file without its last newline, nor without its blank lines, nor with CRLF
   ends, nor with the three-space indent of the code block gives the guide's value. The
   guide's value was probably taken from another file, and a reader who checks it will
   find a difference that does not exist between the two traces of one session.

5. Step 9 took 13 s against about 5 minutes in the guide, with the expected reading. The
   reading also carries ``REORDER1.EXCEPTIONS 8, POOL2.TIMEOUTS 8``, which the guide
   leaves out. The cause of the time difference was not found.

6. The rates of the second dump gave CYCLE_LO 50,000,000.0 a second against 50,002,850.
   The host scales each difference to the nominal 50 MHz over the cycle readings of the
   two dumps, so the CYCLE_LO rate shows only where its read fell between those readings,
   and the guide's figure is one sample of it. The refresh rate (130,153.9 against
   130,151) is within the same spread.

7. The ``exclog`` record of section 2.5 is given "as below", but tag, slot and timestamp
   differ (tag=449 slot=1 timestamp=50704 against tag=3 slot=2 timestamp=48973). Tags
   and timestamps count from the last core reset, and the sweeps and the configuration
   came before this traffic, so they depend on the session. The guide does not say which
   fields must match.

8. Smaller example values differ, as expected of a session that started at another
   time. These are the cycles of step 1 (22818 to 24422 against 15288 to 16892, the same
   1604-cycle span), REFRESHES0 of step 3 (0.002610 against 0.002598) and the abort count
   at tap 60 (1 against 2). The dump also shows USB_BAD_OPCODE at 0x24 after six
   sessions, which every session start adds to, and the guide does not mention it.

9. ``trace replay`` prints nothing until it ends. In 479 s it gave no line, and a reader
   cannot tell a slow replay from a stalled one. It writes the configuration, arms and
   reads, which took 763, 452 and 336 s as separate commands in this run, so the replay
   would have needed about 26 minutes.

10. The guide's own times add to about 110 minutes from the build to the testbench run,
    so it cannot be completed within the 75-minute limit even at those times. Step 10
    and the arm ran about 40 and 25 percent slower than the guide states, under the load
    of the machine.

4 Not run
=========

The following were not run and are unchecked: ``trace replay`` to its end and
``trace compare`` of ``lab.trace`` with ``sim.trace`` (section 3.3 and 3.4), the replay
of ``changed.cfg`` and its comparison (section 4.1), the build of the model testbench, the
``lab_replay`` case and the two ``grep`` lines (section 4.2). The board-only readings of
the guide (the 10 ms PHY settle, the ``source`` line and the two-port sweep with
``--steps 7``) cannot be run on the simulated board.
