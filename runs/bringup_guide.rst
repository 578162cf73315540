.. ============================================================================
.. bringup_guide.rst
.. Bring-up guide followed on the simulated board
.. ============================================================================

==============================================
Bring-up guide followed on the simulated board
==============================================

The Bring-Up Guide was followed twice on the simulated board, command by command, by hand.
The first pass used the draft of the guide in a working tree of commit 8cddf46 and found
three faults, two in the host package and one in the guide, which were fixed before the
guide was committed. The second pass followed the guide of commit 78ee9c4 from a clean
clone, with an empty HOME, and found only readings and times to correct. No step ran on a
board.

---------------
1 Second pass
---------------

The clone was made into a scratch folder and the simulated board was built there with
``make -C tests/top board JOBS=4``. The machine has 15 cores and was shared with other
builds and simulations at a load average of 8 to 10. One simulated board ran throughout,
started as in the Bring-Up Guide, section 1.3. It ran 6,272,228 clk_core cycles in
6,764 s, 927 cycles a wall second, and stopped with 0 model errors. The configuration
file and the testbench case were copied from the code blocks of the guide. Every host
command ran from ``build/lab`` with ``PYTHONPATH`` set as in section 1.4.

The commands, their wall times and results are listed below. The whole pass took 108
minutes.

=======  ============================================================  ========  ======  =====================================
Section  Command                                                       Time (s)  Exit    Reading
=======  ============================================================  ========  ======  =====================================
1.2      ``make -C tests/top board JOBS=4``                            46        0       ``build/tb/board/sfc_board``
1.3      ``../tb/board/sfc_board --rx-tap-step 46 --rx-corner          \-        \-      ``listening data 7601 control 7602``
         nominal``
2.1      ``bringup lab.cfg --steps 1-6``                               130       0       six steps pass
2.2      ``sweep 0 lab.cfg --step 46 --corner nominal``                396       0       taps 0 to 59, RX_DELAY 29
2.2      ``sweep 1 lab.cfg --step 46 --corner nominal``                409       0       taps 0 to 59, RX_DELAY 29
2.3      ``configure lab.cfg``                                         640       0       written and read back
2.4      ``bringup lab.cfg --steps 9``                                 272       0       80 issued, 72 sent, 8 skips
2.5      ``dump``                                                      7         0       ISSUED 0x50, POOL2.TIMEOUTS 8
2.5      ``dump --every 100000 --count 2``                             134       0       CYCLE_LO 50,001,899 a second
2.5      ``exclog``                                                    3         0       8 records of pool 2, none lost
2.6      ``bringup lab.cfg --steps 10``                                633       0       1018 words, 80 issues
3.2      ``trace arm lab.cfg --reset ...``                             500       0       ``armed, start core_reset``
3.2      ``trace read lab.trace``                                      470       0       1575 words, lost_events 0
3.3      ``trace replay lab.cfg ... --out sim.trace``                  1,445     0       1575 words
3.4      ``trace compare lab.trace sim.trace`` with both statements    0         0       ``result match``, 120 keys
3.4      ``trace compare lab.trace sim.trace``                         1         3       ``result match (approximate)``
4.1      ``trace replay changed.cfg ... --out changed.trace``          1,336     0       1530 words
4.1      ``trace compare lab.trace changed.trace`` with statements     1         1       30 mismatches
4.2      ``make -C tests/top $PWD/build/tb/model/sfc_tb JOBS=4``       49        0       ``build/tb/model/sfc_tb``
4.2      ``../tb/model/sfc_tb --case lab_replay.txt ...``              23        0       ``PASS lab_replay (0 errors)``
=======  ============================================================  ========  ======  =====================================

The readings below are taken from the output, a few lines each.

.. code-block:: text

   step  1 identify       pass  ID 0x5fc00001, cycles 7018 to 8622
   step  2 status         pass  STATUS 0x00000006
   step  3 clocks         pass  REFRESHES0 0.002603 a cycle
   step  4 SDRAM          pass  PB_STATUS 0xF, FREE_COUNT 2047, READ_WINDOW0 0 to 127, READ_WINDOW1 0 to 127
   step  5 PHY            pass  port 0 PHY 1 id 0x0141:0x0dd1, port 1 PHY 3 id 0x0141:0x0dd1
   step  6 link           pass  both links up

   tap  60 fail good=0 rx_fcs_errors=1
   tap  70 fail good=0 rx_fcs_errors=6 rx_aborts=2
   port 0: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps
   port 1: window taps 0 to 59, 60 taps (1500 ps at 25 ps, 2760 ps at 46 ps), RX_DELAY set to 29, refusal limit 59 taps

   port 0: RX_DELAY 29 from .../build/lab/sweep_0.conf
   lab.cfg: written and read back

   step  9 first traffic  pass  40 + 40 frames, 80 issued, 72 sent, 8 skips
   0x8008  EGRESS.SENT0                 0x00000020
   0x800C  EGRESS.SENT1                 0x00000028
   0x0018  GLOBAL.CYCLE_LO              0x0020D912       +105302      50001899.4/s
   0x3028  PBUF.REFRESHES0              0x000015E8          +274        130106.9/s
   pool2 number=0 flow=0xb16 seq=0 tag=451 pass=1 slot=2 timestamp=50781
   lost pool0=0 pool1=0 pool2=0 pool3=0
   step 10 trace          pass  1018 words from core_reset, 80 issues, no lost events

   lab.trace: 1575 words, status 0x06270019, lost_events 0
   sim.trace: 1575 words, status 0x06270019
   keys compared 120, beyond the window 0, unfinished 0, on jittered rules 0
   result match

   mismatch: flow=0x845 seq=0 rp2: lab release, sim skip_drop
   mismatch: flow=0x845 seq=0 egress: lab queue0, sim skip
   result mismatch
   # config changed.cfg 2ac148b9230d6555eec7583e0da03f2805c65ca1fcf9d2f1ea8edb63a8944f51

   frames out      105 of 105 expected (excused 0, missing 0, dropped as predicted 15)
   PASS lab_replay (0 errors)

Both ``# config`` lines of ``lab.trace`` and ``sim.trace`` give e47bfe57..., and the
mismatch is the one made on purpose in the guide, section 4.1, a simulation with one rule
changed to a drop. The 14 trace words of ``b3`` sequence 3 in the testbench log and in
``lab.trace`` name the same events in the same order, from ``issue`` to ``eg0.queue`` 192
cycles later in both.

------------------------
2 Faults and corrections
------------------------

2.1 First pass
~~~~~~~~~~~~~~

Step 9 with the flows of ``top_flows.inc`` issued 64 of the 80 frames and then waited for
the egress until its deadline of 5,000,000 cycles, which it had not reached when it was
stopped after 41 minutes. A read of the counters showed ``FLOWTABLE.ISSUED 64`` against
``INGRESS.FRAMES0`` and ``FRAMES1`` of 40 each. The host wrote the first-traffic frames of
``ipopt`` and ``ipfrag`` flows with IP protocol 253, while the configuration computes their
flow index with protocol 6, as the top-level cases build them, so the frames of ``a4``
and ``b2`` landed on other indexes and were dropped as without a flow. Commit ccf2324 gives
those frames protocol 6, and the step then passed in 4.7 minutes.

``trace arm --reset`` on the simulated board ran the ``source`` line of the configuration,
which the draft guide set to a one-line command queueing a capture on the control port.
The command of port 0 was answered ``ok rx 0 frames=60``, and that of port 1 failed with
``Connection reset by peer``, because the board still served the first connection when
the second arrived. The arm exited with status 1 after 6.9 minutes, with port 0's traffic
sent. The bring-up already used the control port of the simulated board as its source, as
the Lab Kit Specification, section 5.1, gives, and commit 9bbcf8c does the same for
``trace arm --reset`` over one connection. The ``source`` line left the guide.

The next ``trace arm --reset`` failed its verify of the configuration with exit status 1,
after 5.8 minutes, naming ``TRIG_VALUE1 wrote 0x00000000 read 0x40000000``,
``TRIG_MASK1 wrote 0x00000000 read 0xF0000000`` and ``EVENT_ENABLE wrote 0x0000FFFF read
0x000001F0``. The capture from a core reset of the first arm had left its own setup. The
guide now puts that setup into the configuration file (``trace enable=0x01F0 pre=0
post=4095 mode=1`` and ``trigger 1 unit=4``), and every later capture passed its verify.

2.2 Second pass
~~~~~~~~~~~~~~~

The commands of the guide ran as written and none failed. The readings and times below
were wrong or unclear and were corrected in the guide after the pass.

==========================================  ===========================  ===============================
Item                                        Guide of 78ee9c4             Corrected
==========================================  ===========================  ===============================
Steps 1 to 6, sweep of one port, configure  3, 9 and 13 minutes          2 to 3, 7 to 9 and 11 to 13
Step 10 reading and time                    994 words, 9 minutes         1018 words, 10 minutes
Arm and read of the lab capture             6 minutes each               6 to 8 minutes each
Replay of ``changed.cfg``                   20 minutes                   20 to 25 minutes
``# config`` line and first trace word      from the draft's own file    from the file of the guide
Sweep error counts, exclog tags and         shown as fixed values        said to differ from run to run
timestamps, steps 1 and 3, dump rates
Step 9 diagnosis after a failure            dump from a second terminal  stop with Ctrl-C, then dump
==========================================  ===========================  ===============================

The 994 words came from the first pass, whose step 10 ran with ``changed.cfg``, so ``b3``
was dropped at its third pass and gave fewer words. The guide with these corrections was
not followed a third time, since only figures and wording changed.

---------------
3 Not checked
---------------

The following were not run or remain weak.

* Nothing of the board path ran: the FTDI transport, the ``source`` command of the lab,
  ``bringup --steps 7`` with its refusal limit of 39 taps, the 10 ms PHY settle time,
  sweeps of 1,000 frames a tap and the capture device's files.
* ``bringup lab.cfg`` of all ten steps in one command was not run. Steps 7 and 8 ran as
  ``sweep`` and ``configure``.
* Step 9 still waits up to 5,000,000 cycles before it judges a shortfall, more than an
  hour and a half on the simulated board.
* ``trace arm`` verifies the trace registers that a capture from a core reset then writes
  again, so a file without the guide's capture setup fails the second capture. The guide
  works around it, and the host package is unchanged there.
* The kit's board tests of ``tests/host`` were not run again after commits ccf2324 and
  9bbcf8c. The stand-in group passed (62 tests in 41 s), and neither change has a test
  of its own.
