.. ============================================================================
.. bringup.rst
.. Lab bring-up guide of the prototype
.. ============================================================================

=====================================================
Service-Chaining Sequencer Prototype Bring-Up Guide
=====================================================

The prototype is one LFE5U-85F-8BG554 with two RGMII PHYs, two SDR SDRAMs and a
synchronous FIFO bridge to USB. The host reaches the register bus and the event trace
through the bridge with the lab kit of the Lab Kit Specification, which holds the host
package ``sfc_host``, its configuration file and the simulated board. This guide takes a
lab engineer from power-on to a trace of the first traffic, the comparison of a capture
with a simulation of the same traffic and the replay of a mismatch in the top-level
testbench, and then through a soak run and an injection campaign.

The kit has run only against the simulated board. No step of this guide has run on a
board, and every reading below is that of the simulated board. Where the board must read
otherwise, the text gives the board's value from the specifications. The times are those
of the simulated board on a shared 15-core machine at a load average of 2 to 24.

-----------------
1 Setup
-----------------

1.1 Connections
~~~~~~~~~~~~~~~

On the board the host PC is connected to the USB bridge. Each Ethernet port is connected
to a link partner that acts as the traffic source, and one capture device taps both ports
with nanosecond timestamps and the FCS kept (Lab Kit Specification, section 6.3). The
source is driven by a command that the configuration file names (section 1.5).

The simulated board needs no connection. It is a Verilator build of the whole design with
models of the PHYs, SDRAMs and USB FIFO, and it serves the FIFO stream on a data port and
a text control port over TCP on 127.0.0.1 (Lab Kit Specification, section 1.2). The
control port is the traffic source of the simulated board. It takes one client at a time,
so no other tool may hold it while a host command runs.

1.2 Tools and build
~~~~~~~~~~~~~~~~~~~

The host needs Python 3.11 or later and nothing outside its standard library. The
simulated board needs Verilator, g++ and make. It is built from the top of a checkout as
below, in half a minute to a few minutes, and written to ``build/tb/board/sfc_board``.

.. code-block:: text

   make -C tests/top board JOBS=4

The bitstream is written by ``make full`` to ``build/pnr/seedS/sfc_top.bit``, where S is
the committed seed of ``flow/seed``, and the same target reports the timing of every
clock. No bitstream is committed, and the kit has no programming step. The FPGA is loaded
through its JTAG port with the lab's own programmer.

1.3 Simulated board
~~~~~~~~~~~~~~~~~~~

Every command of this guide but the two builds, which run from the top of the checkout,
runs in ``build/lab``. Git ignores that folder, so it holds the configuration, captures and
traces of the session. The board runs in a terminal of its own and is started as below.

.. code-block:: text

   mkdir -p build/lab
   cd build/lab
   ../tb/board/sfc_board --rx-tap-step 46 --rx-corner nominal

It prints ``sfc_board listening data 7601 control 7602 rx corner nominal tap step 46 ps``
and runs until it is stopped with Ctrl-C. A board that finds its port taken stops with
``sfc_board: port 7601: Address already in use`` and exit status 2. It is then started
with another ``--port N``, and every host command is given ``--sim 127.0.0.1:N``. The
egress frames of both ports are written to ``egress0.pcap`` and ``egress1.pcap`` in the
current folder. The options are listed below.

=======================  ==============================================================
Option                   Use
=======================  ==============================================================
``--rx-tap-step 46``     step of the RX delay line in ps, 25 or 46
``--rx-corner nominal``  receive-eye corner, ``late``, ``nominal`` or ``early``
                         (Specification, section 10.2)
``--port N``             data port N and control port N + 1, 7601 by default
``--egress DIR``         folder of the egress files
=======================  ==============================================================

The board starts from power-on and runs the design's own initialization before it reports
ready. It runs about 2,900 to 4,500 clk_core cycles a wall second, 11,000 to 17,000 times
slower than the board, so a step that takes milliseconds on the board takes minutes here.

1.4 Host package
~~~~~~~~~~~~~~~~

The package is used from the checkout without installation. In the terminal of the host
commands the path is set once, as below.

.. code-block:: text

   cd build/lab
   export PYTHONPATH=$(realpath ../../host)

Every command is then ``python3 -m sfc_host [--sim HOST:PORT | --ftdi DEVICE] COMMAND``.
The simulated board at 127.0.0.1:7601 is the default. The board is reached with ``--ftdi``
and a libftdi device string, such as ``--ftdi i:0x0403:0x6014``, which needs the ``ftdi1``
Python binding. The commands are those of the Lab Kit Specification, section 10.1. Exit
status 0 is a pass, 1 a failed check, 2 a command that could not run and 3 a comparison
that is incomplete or approximate.

1.5 Configuration file
~~~~~~~~~~~~~~~~~~~~~~

The configuration is a text file whose lines are those of the Lab Kit Specification,
section 5. The file below is the one this guide uses, written to ``build/lab/lab.cfg``. It
takes the flows and rules of the top-level cases from ``tests/cases/top_flows.inc``, to
which the committed captures ``board_mixed_p0.pcap`` and ``board_mixed_p1.pcap`` belong,
and it makes pool 2 hang on flow ``b0`` at its second pass, so that the exception logs
fill.

.. code-block:: text

   phy port=0 address=1 id=0x0141:0x0DD1 settle_us=100
   phy port=1 address=3 id=0x0141:0x0DD1 settle_us=100
   sweep frames=8 bytes=64

   include ../../tests/cases/top_flows.inc
   rule pool=2 profile=1 dport=11 hang=1
   timeout_limit pool=* value=200

   trace enable=0x01F0 pre=0 post=4095 mode=1
   trigger 1 unit=4

The first three lines suit the simulated board. Its PHY model answers MDIO as soon as its
reset ends, so the PHY settle time is 100 us, and eight frames a tap keep the receive sweep
of one port near three minutes. On the board ``settle_us`` is left out, which gives the
10 ms that a PHY needs, and ``sweep`` takes its default of 1,000 frames. The board also
needs a ``source`` line naming the command of the lab's traffic source, which the host runs
as ``COMMAND frames P N B`` and ``COMMAND pcap P FILE`` and which must return once the
frames have left. The simulated board needs none, because the host queues the frames on
its control port.

The last two lines equal the capture setup that a capture from a core reset writes (Lab
Kit Specification, section 7.1), so the trace registers still read back as the file gives
after such a capture. The capture itself verifies the configuration without its trace
setup, which it replaces.

With a timeout limit of 200 cycles no rule of the file answers late, since the slowest
(20 cycles of service and 63 of jitter) is done by cycle 86. The hanging packets of ``b0``
therefore time out at pool 2 and leave as skips.

-----------------
2 Bring-up
-----------------

2.1 Steps 1 to 6
~~~~~~~~~~~~~~~~

Bring-up follows the steps of the Lab Kit Specification, section 9.1, which gives the rule
of every reading and what its failure means. ``bringup`` stops at the first step that
fails and names the reading. The first six steps need no traffic and run as one command,
in under a minute, most of it the refresh count of step 3.

.. code-block:: text

   python3 -m sfc_host bringup lab.cfg --steps 1-6

The readings of the simulated board are listed below, with what to check first when a
step fails. The cycle counts of step 1 and the last digits of step 3 depend on when the
command runs. STATUS reads 0x00000007 once the core has been reset since power-on, by step
10 or a capture for example, because bit 0 (core_reset_seen) stays set until a write of 1
clears it. The step judges only pll_lock, core_ready and the reset bits, so both values pass.

====  ========  =====================================================  ======================================
Step  Name      Reading on the simulated board                         On a failure, check first
====  ========  =====================================================  ======================================
1     identify  ``ID 0x5fc00001, cycles 15288 to 16892``               USB cable, bitstream loaded, FTDI
                                                                       device string
2     status    ``STATUS 0x00000006``, pll_lock and core_ready with    the clock of the domain still in reset
                no domain in reset
3     clocks    ``REFRESHES0 0.002598 a cycle``                        oscillator and PLL
4     SDRAM     ``PB_STATUS 0xF, FREE_COUNT 2047, READ_WINDOW0 0 to    SDRAM read timing (Specification,
                127, READ_WINDOW1 0 to 127``                           section 10.4)
5     PHY       ``port 0 PHY 1 id 0x0141:0x0dd1, port 1 PHY 3 id       ``address`` and ``id`` of the ``phy``
                0x0141:0x0dd1``                                        lines, PHY reset, MDC and MDIO
6     link      ``both links up``                                      cable, link partner, auto-negotiation
====  ========  =====================================================  ======================================

Two readings differ on the board. Step 3 also prints the cycles a wall second, which must
be 50 million within 0.1 percent. In step 4 the SDRAM model of the simulated board applies
the read delay itself, so every tap passes and the window is 0 to 127. On the board the
window is that of the fitted part, 86 to 111 taps at 25 ps or 47 to 60 at 46 ps on the
assumed figures of the Specification, section 10.4, and READ_DELAY lies at its center.

2.2 Receive sweep
~~~~~~~~~~~~~~~~~

Step 7 sweeps the RGMII receive delay of each port and sets RX_DELAY to the center of the
widest passing run of taps (Lab Kit Specification, section 9.2). The run is judged in ps
against the budget window of the Specification, section 10.2, which is 1.16 ns wide at
either tap step. A run of n taps at a step s passes when (n + 1) s is at least 1,160 ps,
which is 25 taps at 46 ps and 46 taps at 25 ps. The step is the one given with
``--tap-step``, else the one found from the edges of the sweep, else 25 ps. On the
simulated board each port can be swept alone at the step that the board was started with.

.. code-block:: text

   python3 -m sfc_host sweep 0 lab.cfg --tap-step 46
   python3 -m sfc_host sweep 1 lab.cfg --tap-step 46

Each command takes 1.5 to 2 minutes, prints one line a tap and ends with the
result, as in the lines below. The error counts of the failing taps differ from run to
run, because the model takes a random bit at an edge that meets the setup and hold window.

.. code-block:: text

   tap   1 fail good=0
   tap   2 pass good=8
   tap  76 pass good=8
   tap  77 fail good=0 rx_fcs_errors=5 rx_aborts=1
   tap  89 fail good=0
   again tap  89 fail good=0
   again tap  89 fail good=0
   port 0: window taps 2 to 76, 75 taps, 3450 ps at 46 ps a tap, given, 45.5 ps from the edges, RX_DELAY set to 39, budget window 1160 ps

Taps 2 to 76 receive every frame, and the center is the reset value, 39. Taps 0 and 1
count a few errors or nothing. Taps 77 to 88 lose frames to FCS errors and aborts, though one of them may
count nothing at all, and from tap 89 on no frame starts, because the capture has shifted
by a nibble. The first tap of that range is measured twice more to confirm its start,
which gives the step of 45.5 ps from the edges. The result is kept as
``rx_delay port=P taps=39`` in ``sweep_P.conf`` beside ``lab.cfg``, and the next
configuration writes it.

On the board the step is not known, so the sweep runs as ``bringup lab.cfg --steps 7``,
which sweeps both ports. On the simulated board it takes 3 to 3.5 minutes, prints no line
a tap and reads as below.

.. code-block:: text

   step  7 receive sweep  pass  port 0: window taps 2 to 76, 75 taps, 3409 ps at 45.5 ps a tap, found from the edges, RX_DELAY set to 39, budget window 1160 ps; port 1: ...

At 25 ps the nibble-shifted range lies beyond tap 127, and a run that starts at tap 0 has
no lower edge, so the step is then not found and the run is judged at 25 ps. A run that is
wide enough only at 46 ps is then refused, and the refusal names the step taken. When the
nibble-shifted taps of that sweep begin about 87 taps above its first passing tap, the
part steps about 46 ps, and the step is run again with ``--tap-step 46``. A refusal exits
with status 1 and restores RX_DELAY. A source that sent fewer frames than asked points at
the source command, no passing tap at the PHY or its clock, and a run narrower than the
budget window at the receive timing of the board.

2.3 Configuration
~~~~~~~~~~~~~~~~~

Step 8 writes the whole configuration and reads every value back (Lab Kit Specification,
section 5.4). It is run as a command of its own, whose progress lines show.

.. code-block:: text

   python3 -m sfc_host configure lab.cfg

The command first names each delay it takes from a sweep, as ``port 0: RX_DELAY 39 from
.../sweep_0.conf``, prints a line for each group it writes and reads back, and ends with
``lab.cfg: written and read back``. The 4,096 flow entries make up most of its 32,900
accesses, so it takes 2.5 to 4 minutes on the simulated board, against about 20 ms of
bridge time on the board. A difference fails the command and names each register with the
value written and the value read.

``configure lab.cfg --verify`` reads back alone, in about 1.5 minutes. It names the sweep
files as above, prints a line for the registers, the rule entries and the flow entries, and
ends with ``lab.cfg: every value read back equal``.

2.4 First traffic
~~~~~~~~~~~~~~~~~

Step 9 writes eight frames of each flow of the file into one pcap file a port, sends them
through the source and checks the counters. It takes a few seconds.

.. code-block:: text

   python3 -m sfc_host bringup lab.cfg --steps 9

The step passes with ``40 + 40 frames, 80 issued, 72 sent, 8 skips, REORDER1.EXCEPTIONS 8,
POOL2.TIMEOUTS 8``. The ten flows give 40 frames a port, and the eight frames of ``b0``
time out at pool 2 and leave as skips. The reading names every outcome counter that grew. A
counter that falls short names the unit where the frames stopped, and the command exits
with status 1. When a counter falls short, the step judges only after no counter has moved
for the settle time of the Lab Kit Specification, section 9.1, 379,520 cycles with this
file, which takes 1.5 to 2 minutes on the simulated board. A dump (section 2.5) then shows
which counter fell short, and the end of that section shows how the wait can be seen.

2.5 Counter dumps and exception logs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dump prints every readable register that has no read effect, between two cycle
readings, one line a register with its address, name and value. With ``--every C
--count N`` it dumps N times C clk_core cycles apart and prints from the second dump on the
difference of each register and its rate a second.

.. code-block:: text

   python3 -m sfc_host dump > dump0.txt
   python3 -m sfc_host dump --every 100000 --count 2 > rates.txt

The single dump takes a few seconds and the pair about 30 seconds. After the first traffic
the dump holds the lines below, among others.

.. code-block:: text

   0x5010  FLOWTABLE.ISSUED             0x00000050
   0x6828  POOL2.TIMEOUTS               0x00000008
   0x7410  REORDER1.EXCEPTIONS          0x00000008
   0x8010  EGRESS.SKIPS                 0x00000008

With no traffic, the second dump shows only the clocks moving, CYCLE_LO at about 50.00
million a second and REFRESHES0 and REFRESHES1 at about 130,200 a second, one refresh in
384 cycles. One refresh more or less in the 100,000 cycles of the pair moves that rate by
0.4 percent. The dump also shows USB_BAD_OPCODE, which grows by 6 at every session start
(Lab Kit Specification, section 2.1).

The exception logs of the four pools are drained by ``exclog``, which prints one record a
line and the count that each pool lost (Lab Kit Specification, section 8).

.. code-block:: text

   python3 -m sfc_host exclog

After the first traffic it prints the eight timeouts of ``b0`` at its second pass (pass
index 1), sequence numbers 0 to 7, and no loss, as below. The tags, slots and timestamps
depend on the traffic before, and ``number`` is the record number, which counts modulo 4
(Specification, section 4.5.3). A pool log holds 16 records, and a full log counts the rest
in EXC_LOG_LOST.

.. code-block:: text

   pool2 number=0 flow=0xb16 seq=0 tag=449 pass=1 slot=1 timestamp=26767
   lost pool0=0 pool1=0 pool2=0 pool3=0

The shortfall wait of step 9 (section 2.4) can be seen on the simulated board with the
receive delay of port 0 moved into the nibble-shifted taps, where no frame starts. The
swept value is written back after the step.

.. code-block:: text

   python3 -m sfc_host write MAC0.RX_DELAY 100
   python3 -m sfc_host bringup lab.cfg --steps 9
   python3 -m sfc_host write MAC0.RX_DELAY 39

The step then fails with ``bringup: step 9 (first traffic) failed: MAC0.RX_FRAMES grew by
0, expected 40``. The wait sends 40 more frames on port 1, so the readings above are
those taken before it.

2.6 Trace of the first traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 10 sends the first traffic again, captured from a core reset as in section 3.1, and
checks that every frame of a configured flow gave an ``issue`` word and that no event was
lost.

.. code-block:: text

   python3 -m sfc_host bringup lab.cfg --steps 10

The step takes 2 to 3 minutes, most of it the read-back of the configuration before the
arm, and passes with ``1016 words from core_reset, 80 issues, no lost events``. It judges
the issue words and the lost events only. The word count was 1016 in the last four runs and
1018 in an earlier one, a difference whose cause was not traced. Lost events
call for fewer units in EVENT_ENABLE, and an issue count below the frames sent points at
the first traffic of section 2.4.

2.7 Whole bring-up
~~~~~~~~~~~~~~~~~~

Once each step has been seen on its own, the ten steps run as one command, which stops at
the first step that fails.

.. code-block:: text

   python3 -m sfc_host bringup lab.cfg

It takes about 10 minutes on the simulated board, most of it steps 7, 8 and 10. Step 7
sweeps both ports without a given step and reads as in section 2.2. Step 8 writes the whole
configuration, with the delays that step 7 has just set, and reads it back, and it passes
with ``every value read back equal``. The other steps read as in sections 2.1, 2.4 and
2.6.

-----------------------------
3 Capture and comparison
-----------------------------

3.1 Capture from a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture that is compared with a simulation starts at a core reset (Lab Kit
Specification, section 7.1). The comparison keys every packet by its flow index and
sequence number, and sequence numbers count from the last core reset, in the lab and in
the simulation alike. Only a core reset with both ports idle gives the two sides the same
keys. A capture that a trigger starts in the middle of traffic has keys from, say,
sequence 4,812 on, against 0 in the simulation, and the two share no key.

The host therefore verifies the configuration, resets the core, arms a capture that fires
on the first ingress word and only then starts the traffic. It refuses with exit status 2
when a MAC counted a frame between the reset and the arm, because that frame would be
missing from the capture files. The link partner must stay silent until the source starts.

3.2 Lab capture
~~~~~~~~~~~~~~~

The capture of this guide sends the two committed captures of mixed frame sizes through
the source. The arm reads the whole configuration back first, and the read waits for the
capture to stop growing, so each command takes 1 to 2 minutes on the simulated board.

.. code-block:: text

   python3 -m sfc_host trace arm lab.cfg --reset ../../tests/cases/board_mixed_p0.pcap ../../tests/cases/board_mixed_p1.pcap
   python3 -m sfc_host trace read lab.trace

The arm prints ``armed, start core_reset``, and the read ``lab.trace: 1575 words, status
0x06270019, lost_events 0``. The arm leaves ``sfc_trace_arm.json`` in the current folder,
from which the read takes the start and the configuration, so both run in the same folder.
The decoded trace begins with its header (Lab Kit Specification, section 7.2). The
SHA-256 of ``# config`` is that of the file as written. The times of the words depend on
the run, and so do the timestamp bits of each word's ``w`` field. The file ends with a
``# summary`` line of the word counts.

.. code-block:: text

   # sfc-trace 1
   # source lab sim:127.0.0.1:7601 id=0x5fc00001
   # start core_reset
   # capture count=1575 trigger_index=0 status=0x06270019 lost_events=0 trace_lost_ingress=0 trace_lost_flowtable=0
   # overflow arm=0,0 read=0,0
   # setup enable=0x01f0 pre=0 post=4095 mode=1
   # trigger1 code=any unit=0x4 flow=any tag=any seq=any timestamp=any
   # trigger2 code=any unit=any flow=any tag=any seq=any timestamp=any
   # config lab.cfg e47bfe5782b8129eec40958467a3753b5993deefd7beb5fc6b6c14d808ea033e
   0000 000010035 u4 0x10 in0.accept flow=0x869 t1 fire w=104869000000002733

On the board the source sends the same files, and the files given to the simulation in
section 3.3 are those of the capture device for the same run, since they hold what
actually reached the ports.

3.3 Simulation of the same traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trace replay`` makes the simulation side on the simulated board. It writes the whole
configuration, runs the procedure of section 3.1 and queues each file on the control port
in place of the source. It writes everything it relies on, so it can run on the board of
the bring-up, and it takes 4.5 to 9 minutes, the longer on a loaded machine.

.. code-block:: text

   python3 -m sfc_host trace replay lab.cfg ../../tests/cases/board_mixed_p0.pcap ../../tests/cases/board_mixed_p1.pcap --out sim.trace

It prints a line for each group of the configuration that it writes, three lines of the
read-back and one before the arm and the read, and ends with ``sim.trace: 1575 words, status 0x06270019``. The header of a simulation trace
also names each capture file with its SHA-256, timestamp unit and FCS form, as ``# pcap 0
board_mixed_p0.pcap afc4d30a... ns fcs``. A file whose link-type word lacks the FCS bits
needs the statement ``--pcap-fcs yes`` or ``--pcap-fcs no`` (Lab Kit Specification,
section 6.1). The committed captures carry the bits.

3.4 Comparison
~~~~~~~~~~~~~~

The two traces are compared by ``trace compare``, which needs no board. The committed
captures were taken by one device and start before their traffic, which the engineer
states, since the files cannot show it (Lab Kit Specification, section 6.3).

.. code-block:: text

   python3 -m sfc_host trace compare lab.trace sim.trace --pcap-device one --pcap-from-start yes

The result below is a complete and exact match, exit status 0.

.. code-block:: text

   lab lab.trace
   sim sim.trace
   keys compared 120, beyond the window 0, unfinished 0, on jittered rules 0
   result match

Without the two statements the same traces give ``result match (approximate)`` and exit
status 3, with a line for each missing statement. The items compared and the rules for
keys beyond the window and on jittered rules are those of the Lab Kit Specification,
section 7.3. Status 1 lists each mismatch with its key, item, lab value and simulation
value.

-----------------------------
4 Mismatch
-----------------------------

4.1 Reading a mismatch
~~~~~~~~~~~~~~~~~~~~~~

A mismatch means that the lab and the simulation treated a packet differently. The headers
of both traces are read before the packets. The ``# config`` lines must give the same
SHA-256, and the ``# pcap`` lines of the simulation must name the capture files of the lab
run. A configuration that differs is the commonest cause, and it explains the mismatch by
itself.

The simulated board gives the same trace on both sides, so the mismatch below was made on
purpose. The simulation ran with ``changed.cfg``, which differs from ``lab.cfg`` in one
rule, a drop in pool 1 for flow ``b3`` (profile 4, destination nibble 5).

.. code-block:: text

   include lab.cfg
   rule pool=1 profile=4 dport=5 verdict=drop

.. code-block:: text

   python3 -m sfc_host trace replay changed.cfg ../../tests/cases/board_mixed_p0.pcap ../../tests/cases/board_mixed_p1.pcap --out changed.trace
   python3 -m sfc_host trace compare lab.trace changed.trace --pcap-device one --pcap-from-start yes

The replay takes 4.5 to 9 minutes. The comparison exits with status 1 and lists two
mismatches for each of the 15 packets of ``b3``, which pool 1 drops at the third pass, as
in the lines below. The ``# config`` line of ``changed.trace`` names ``changed.cfg`` with
another SHA-256, which accounts for them.

.. code-block:: text

   mismatch: flow=0x845 seq=0 rp2: lab release, sim skip_drop
   mismatch: flow=0x845 seq=0 egress: lab queue0, sim skip
   result mismatch

4.2 Replay in the top-level testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the configurations agree, the capture is replayed in the top-level testbench, whose
reference model predicts every egress frame (Lab Kit Specification, section 6.2, and
Verification, section 2.10). The committed case ``top_ci_replay`` is an example. A pass
shows that the design and the model agree on that traffic and configuration, so a lab
trace that differs from the simulation points at the board. A failure names the frame and
the counter at which the design leaves the model.

The testbench of the model view is built once from the top of the checkout, in under a
minute to a few minutes.

.. code-block:: text

   make -C tests/top $PWD/build/tb/model/sfc_tb JOBS=4

A case takes the flow, rule, ``lfsr`` and ``timeout_limit`` lines of the configuration,
which have the same form there, and a ``replay`` line for each capture file (Verification,
section 3). The other lines of a configuration have no place in a case. The traffic window
must cover the longest capture, 301 us here. The case below is written to
``build/lab/lab_replay.txt``.

.. code-block:: text

   name            lab_replay
   seed            1
   traffic_time    320us
   drain_time      200us
   time_limit      2ms
   include         ../../tests/cases/top_flows.inc
   rule pool=2 profile=1 dport=11 hang=1
   timeout_limit pool=* value=200
   replay port=0 file=../../tests/cases/board_mixed_p0.pcap start=4us
   replay port=1 file=../../tests/cases/board_mixed_p1.pcap start=4us
   trace_offload on

It runs from ``build/lab`` as below, in under a minute, while the simulated board may
keep running. The trace words go to
``lab_replay.log``, the egress frames to ``lab_replay.egress0.pcap`` and
``lab_replay.egress1.pcap`` and the cycle trace of ``sfc_core`` to ``lab_replay.core``.

.. code-block:: text

   ../tb/model/sfc_tb --case lab_replay.txt --trace-log lab_replay.log --egress-prefix lab_replay. +core_trace=lab_replay.core

The run passes with the lines below among its summary. The 15 frames dropped as predicted
are those of ``b0``, which time out at pool 2.

.. code-block:: text

   frames out      105 of 105 expected (excused 0, missing 0, dropped as predicted 15)
   trace log       1575 words of the 1575 captured
   pool 2 timeout  15 timeouts, 0 late answers, log holds 15, 0 not logged, 0 records read
   PASS lab_replay (0 errors)

The key of a mismatch is then followed through both files. The testbench log gives one
line a trace word with its code, unit, flow and sequence number, and its events for a key
must be those of the lab trace in the same order.

.. code-block:: text

   grep "flow 845 .*seq     3 " lab_replay.log
   grep "flow=0x845 .*seq=3 " lab.trace

Both give the 14 events of ``b3`` sequence 3 from ``issue`` (code 0x20) through the four
pool passes and reorder releases (0x34 to 0x37) to ``eg0.queue`` (0x50), 192 cycles
apart in both. The tags can differ between the two, because the two ports' first frames
enter in another order on the simulated board and in the testbench, so a key is followed
by flow and sequence number only.

The testbench log holds every word of the lab trace, 1,575 here. The USB bridge sends
fewer than 3 trace words a microsecond, while the two captures give about 5, so when the
last expected frame has left the capture memory and the bridge's trace FIFO still hold
about 660 words. A run that writes a trace log therefore waits after its end-of-run reads
until the stream has delivered every word that TRACE_STATUS counts, which ends this run at
909 us, and it fails when the stream stops short. ``time_limit`` must leave about 0.4 us
for each word still held when the drain ends.

The testbench of release 3.0 ended the run without this wait, and its log held 1,156 words,
up to sequence 11. A later ``drain_time`` gave the same count there, because it only
bounds the wait for the last expected frames, which had all left 20 us after the traffic
window.

``lab_replay.core`` holds one hash of the ports of ``sfc_core`` a cycle. To see the ports
themselves, the case is run again with ``+core_trace_hex`` added, which writes each
sampled vector, and two such files are compared with ``tests/top/trace_diff.py``
(Verification, section 1.5). For the mismatch of section 4.1 the second file comes from a
copy of the case, ``changed_replay.txt``, with the name ``changed_replay`` and the drop rule
of ``changed.cfg`` added as its last line.

.. code-block:: text

   ../tb/model/sfc_tb --case lab_replay.txt --trace-log lab_replay.log --egress-prefix lab_replay. +core_trace=lab_replay_hex.core +core_trace_hex
   ../tb/model/sfc_tb --case changed_replay.txt --trace-log changed_replay.log --egress-prefix changed_replay. +core_trace=changed_replay_hex.core +core_trace_hex
   python3 ../../tests/top/trace_diff.py lab_replay_hex.core changed_replay_hex.core

The changed case passes with 90 of 90 frames and 30 dropped as predicted. The script names
the first five differing cycles, which here are the register-bus writes of the extra rule
from cycle 8720 on, before any traffic. A third argument raises the number of cycles
shown. The line number of the cycle trace runs
ahead of the trace word stamps, by 134 cycles at the issue of ``b3`` sequence 3 in this
run.

-----------------------------
5 Soak and injection runs
-----------------------------

The checkers of the Specification, section 12, count and record every fault at line rate
for as long as the traffic runs. A soak run reads them at a fixed interval of device time
and audits the device once the traffic has stopped, and an injection campaign plants one
error at a time to show that each checker answers as predicted. Both commands are those of
the Lab Kit Specification, section 12, and the simulated board holds the checker and
injection registers that they use.

5.1 Soak run
~~~~~~~~~~~~

A soak writes and reads back the configuration, so it follows a bring-up as far as step 8
(section 2.3). The run below uses ``soak.cfg``, written to ``build/lab`` as below. It holds
the flows and rules of ``lab.cfg`` without its sweep and trace lines, because a file that
sets trigger 1 makes the capture fire on that trigger as well as on the first checker
event.

.. code-block:: text

   phy port=0 address=1 id=0x0141:0x0DD1 settle_us=100
   phy port=1 address=3 id=0x0141:0x0DD1 settle_us=100

   include ../../tests/cases/top_flows.inc
   rule pool=2 profile=1 dport=11 hang=1
   timeout_limit pool=* value=200

The run replays the two committed captures in a loop for 400,000 cycles (8 ms), and the
link of port 1 is lost for 1 ms from cycle 100,000 of the run.

.. code-block:: text

   python3 -m sfc_host soak soak.cfg --pcap ../../tests/cases/board_mixed_p0.pcap ../../tests/cases/board_mixed_p1.pcap --length 400000 --flap 1 100000 --out soak_a

On the board the traffic comes from the ``source`` line of the file, ``--flap`` is not
available and the defaults are a minute of traffic with a reading every second. Without
``--pcap`` the source sends test frames of ``--bytes`` at line rate on both ports. On the
simulated board the command takes about 4.5 minutes, about 2.5 of them for the
configuration and about 2 for the 400,000 cycles of traffic.

The command checks that the device is at rest, clears the checkers, arms the capture on
the first checker event and starts the traffic. Every ``--interval`` cycles, 100,000 by
default on the simulated board, it prints one line with the device time in seconds, the
rates of the conservation counts in frames a second, the frames lost to RX FIFO flushes
since the start, the handles and tags held, and the sum of the violation counts, marked
``!`` while CHECK_STATUS is not 0. Once the length has passed the host waits for the
traffic to stop (Specification, section 12.8) and prints the terms A1 to A9, each with
both sides and ``ok`` or ``FAIL``. The run above printed the lines below among others, and
exited with status 0.

.. code-block:: text

      0.002024 s taken0=114795 taken1=114795 issued=229590 released=229590 skips=28699 sent0=86096 sent1=114795 dropped=0 lost=0 checked0=86096 checked1=114795 unordered=0 tags=0 handles=1,1 violations=0
   link of port 1 down
   link of port 1 up
      0.004025 s taken0=119933 taken1=59966 issued=179899 released=179899 skips=59966 sent0=59966 sent1=59966 dropped=0 lost=0 checked0=59966 checked1=59966 unordered=0 tags=0 handles=1,1 violations=0 port1:link_down
   step 6 traffic stopped
   part 1 from 0.000000 s: passed
     A1       FRAMES_TAKEN0 + FRAMES_TAKEN1 = DESCRIPTORS_ISSUED + drops             1800             1800  ok
     A6 d=0   HANDLES_HELD.DEVICE0 = 1 + ECC_UNFREED0                                   1                1  ok
     A7       TAG_FREE = 512                                                          512              512  ok
     A8       violation counts = 0                                                      0                0  ok
   soak: exit status 0 after 272 s, files in soak_a

Port 0 took 960 frames, 16 passes of its capture, and port 1 took 840, because no frame
reached it while the link was down. Of the 300 skips, 210 are frames of ``b0``, which time
out at pool 2 as in section 2.4, and 90 are frames for port 1 that reorder point 0 dropped
while the port was down (REORDER0.PORT_DOWN_DROPS). Term A6 counts the one handle that
each device holds at rest.

The link loss shows as the two ``link of port 1`` lines, as the halved rates of the
second interval and as the mark ``port1:link_down`` at the end of that interval line. The
host marks an interval in which it took a link down itself, a port that reads down at the
interval read, and a move of FLUSH_LOSSESp or RX_CLOCK_LOSSES of its MAC, which adds a mark
such as ``port1:link_down,FLUSH_LOSSES1``. A link loss of the partner's making that ends
between two reads leaves no mark.

The exit statuses are the following.

======  =====================================================================================
Status  Meaning
======  =====================================================================================
0       every part audited and passed, no checker event
1       a violation, a store error, a failed term or traffic that did not stop in 5,000,000
        cycles
2       the run could not start or go on, such as a device not at rest, a missing file or a
        lost session
3       a core reset that the host did not request left a part unaudited
======  =====================================================================================

A run that should cross a core reset is given ``--core-reset C``. The host then stops the
traffic at C, audits the first part, resets the core and audits the rest separately. The
folder of ``--out`` holds ``intervals.txt``, ``audit.txt`` and ``records.txt``, and
``trace.txt`` once a checker event has been seen. A failed term with no violation points
at a count rather than a packet, and the values line of ``audit.txt`` gives every term's
reading.

5.2 Reading a violation
~~~~~~~~~~~~~~~~~~~~~~~

A violation is planted on the simulated board with an injection that the soak does not
expect. The packet-buffer injection is armed on device 0 with bit 0 of the mask, so the
next frame written to device 0 leaves with that bit flipped and its FCS inverted
(Specification, section 12.7), and the soak above is run again without the link loss.

.. code-block:: text

   python3 -m sfc_host write PBUF.INJECT_MASK_LO 1
   python3 -m sfc_host write PBUF.INJECT_MASK_HI 0
   python3 -m sfc_host write PBUF.INJECT 2 --action
   python3 -m sfc_host soak soak.cfg --pcap ../../tests/cases/board_mixed_p0.pcap ../../tests/cases/board_mixed_p1.pcap --length 400000 --out soak_b

Every interval line then ends in ``violations=1!``, the term A8 fails on CHECK_STATUS and
on the violation counts, and the command exits with status 1 after about 4.5 minutes. The
simulated board prints ``ERROR ... phy1 bad FCS on a 256-byte frame`` in its own terminal
when the planted frame leaves, and counts it among the model errors of its stop line. Each
P1 run of section 5.4 adds one such line.

The first violation of each checker is kept in its record, and ``records.txt`` is written
as soon as an interval read sees it, so it survives a session lost afterwards, and again at
the end of the run. It holds
CHECK_STATUS, the violation counts, the store errors of both MACs, a line for each record
and INJECT, as below. The time is the device cycle of the observed event and its distance
from the start of the run. The readings of this section were taken on a board started
afresh before section 4.2. The handle of the planted frame depends on what the board has
carried before the soak, and is 0x3c0 here.

.. code-block:: text

   CHECK_STATUS 0x00000001
   PAYLOAD_VIOLATIONS0 0
   PAYLOAD_VIOLATIONS1 1
   ORDER_VIOLATIONS 0
   TAG_VIOLATIONS 0
   HANDLE_VIOLATIONS 0
   MAC0.PAYLOAD_STORE_ERRORS 0
   MAC1.PAYLOAD_STORE_ERRORS 0
   payload: code=0x81 chk.payload1 port=1 handle=0x3c0 mark=1 time=2177153 cycles, 913 cycles (0.000018 s) into the run
   INJECT 0x03C00200 device=0 target=0 armed=0 done=1 handle=0x3c0

The checker names the question that follows. An order record has the form ``order:
code=0x82 chk.order port=P tag=0xTTT flow=0xFFF seq=S expected=E``, with the flow and the
sequence number released against the one expected, so the packets of that flow are read.
A tag or handle record gives the tag or buffer handle taken or returned twice, so the
events of that tag or handle are read. A payload record gives the handle of a frame whose
FCS differed at the TX MAC. With ``mark=1`` the handle is that of an armed injection and
the record is planted, not a fault, as here.

``trace.txt`` holds the capture around the first checker event, decoded as in section
3.2, with up to 3,072 words before it and 1,023 after it unless the file sets the depths.
Here the event came 913 cycles into the run, so the window holds 62 words before it. The
checker word has unit 0 and carries ``fire``. The key of the record is then followed back
through the window, for a payload record by its handle among the ``egQ.sent`` words.

.. code-block:: text

   grep " fire " soak_b/trace.txt
   grep "handle=0xHHH " soak_b/trace.txt

Here HHH is the handle of the record, and both give the lines below. The frame of handle 0x3c0 is the first that port 0 took in the
run (flow ``a0``), and it left on port 1 122 cycles before the check fired at the end of
the frame.

.. code-block:: text

   0041 002176969 u8 0x55 eg1.sent handle=0x3c0 w=5580000001e02137c9
   0062 002177091 u0 0x81 chk.payload1 handle=0x3c0 t2 fire w=8100000001e0213843

For an order record the flow and sequence number are followed in the same way, with
``grep "flow=0xfff .*seq=S "``. The events of the key show at which reorder point or pass
it left its flow's order. A window whose first word is later than the key's issue lacks
its early events, and the earlier packets of the flow are then the ones to follow.

The trace stamps count from the end of the last core reset, while the record time counts
from power-on, so the two differ by a fixed offset, the cycle at which the last core reset
ended. It was 62 cycles on the board started afresh (2,177,153 against 2,177,091 here),
and 10,108,161 cycles on a board that had served the whole guide, whose step 10, capture
and replays each reset the core. The ``# config`` line of the
window gives the SHA-256 of the file alone, as ``trace arm`` and ``trace replay`` do
(section 3.2).

5.3 Replay of a violation
~~~~~~~~~~~~~~~~~~~~~~~~~

The traffic up to the first record is replayed in the top-level testbench as in section
4.2, with the flows and rules of the configuration. On the board the captures are those of
the capture device, which taps both ports during the soak. On the simulated board the
looped files are unrolled into one file a port that covers the run up to the record's
time, because a case takes one replay line a port. The kit has no command for this, and a
few lines with the library do it in the terminal of the host commands.

.. code-block:: text

   python3 - <<'END'
   from sfc_host import pcap
   for port in (0, 1):
       frames = pcap.read(f"../../tests/cases/board_mixed_p{port}.pcap").frames
       span = frames[-1][0] + 1000
       loops = 1 + 1_000_000 // span
       pcap.write(f"unrolled{port}.pcap", [(loop * span + time, frame) for loop in range(loops) for time, frame in frames])
   END

Here 1,000,000 ns covers a record 18 us into the run with room to spare, and each file
holds four passes of its capture, 1,141 us on port 0. The unrolled files keep the frames
and their order but not the gaps that the host left between two passes of the loop. The
case is that of section 4.2 with the unrolled files, a traffic window that covers the
longer file and a time limit that leaves room for the trace drain. It is written to
``soak_replay.txt``.

.. code-block:: text

   name            soak_replay
   seed            1
   traffic_time    1150us
   drain_time      200us
   time_limit      4ms
   include         ../../tests/cases/top_flows.inc
   rule pool=2 profile=1 dport=11 hang=1
   timeout_limit pool=* value=200
   replay port=0 file=unrolled0.pcap start=4us
   replay port=1 file=unrolled1.pcap start=4us
   trace_offload on

.. code-block:: text

   ../tb/model/sfc_tb --case soak_replay.txt --trace-log soak_replay.log --egress-prefix soak_replay.

The run takes about 20 s and passes with the lines below among its summary.

.. code-block:: text

   checker         status 0x000, violations payload 0/0 order 0 tag 0 handle 0
   frames out      420 of 420 expected (excused 0, missing 0, dropped as predicted 60)
   PASS soak_replay (0 errors)

Its trace log is then read for the same key as the lab window. Handles are not a key
across the two, because the testbench starts from reset and the board from its own
history, so a payload record is followed by the frame that carried the handle. Sequence
numbers are not either, because a soak does not reset the core and its window begins with
the numbers that the flows had reached (255 for ``a0`` on a board that had served the
whole guide), while the replay numbers each flow from 0. An order record is therefore
followed by its position among the frames of its flow since the start of the run. The
testbench's reference model predicts every egress frame and its own checks name the first
frame at which the design leaves the model. A replay that passes while the soak failed
points at the board or at traffic that the captures do not hold, such as a flushed frame.
Here it points at the planted injection, which the case does not hold.

5.4 Injection campaign
~~~~~~~~~~~~~~~~~~~~~~

The campaign plants errors in the flow table, the expected tables and descriptor stores of
the reorder points and the packet buffer, one at a time, and checks each against its
predicted counters, outcome and checker response (Lab Kit Specification, section 12.2).
It writes its own flow entries and rules for the test frames of each port, which on the
simulated board are those of its ``frames`` command. It uses only the ``phy``, ``mac`` and
``source`` lines of the file, and on the board the first flow of each port in the file
names the key of the source's test frames.

.. code-block:: text

   python3 -m sfc_host inject lab.cfg --cases F1,E1,D1,P1 --out inject_a

A case runs once for each device d or reorder point r that it names, and each run prints
its name and ``match`` or its deviations, one a counter with the change seen and the change
predicted. The command above ran 20 runs in about 4 minutes and exited with status 0, as
below.

.. code-block:: text

   case F1 d=0: match
   case F1 d=1: match
   case E1 r=0 d=0: match
   case E1 r=1 d=0: match
   case E1 r=2 d=0: match
   case E1 r=3 d=0: match
   case E1 r=0 d=1: match
   case E1 r=1 d=1: match
   case E1 r=2 d=1: match
   case E1 r=3 d=1: match
   case D1 r=0 d=0: match
   case D1 r=1 d=0: match
   case D1 r=2 d=0: match
   case D1 r=3 d=0: match
   case D1 r=0 d=1: match
   case D1 r=1 d=1: match
   case D1 r=2 d=1: match
   case D1 r=3 d=1: match
   case P1 d=0: match
   case P1 d=1: match
   inject: exit status 0 after 251 s, inject_a/inject.txt

``inject_a/inject.txt`` adds every reading before and after. A case that predicts a checker
event keeps its records and window in a folder of its own, as a soak does, and the P1 runs
left ``inject_a/P1_d0`` and ``inject_a/P1_d1``, each with a payload record with
``mark=1`` and a time in device cycles only, because a campaign has no run start. The
campaign resets the core after F2, E2, E3, D4 and P6, which leave a flow
unordered, poisoned or exempt, or a buffer allocated, until a core reset. Exit status 0 is
a match of every case, 1 any deviation and 2 a case that did not run, such as an injection
that stayed armed.
