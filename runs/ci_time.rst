.. ============================================================================
.. ci_time.rst
.. CI time and simulated-board speed after release 3.0
.. ============================================================================

=====================================
CI time and simulated-board speed
=====================================

1 Cause
=======

``.ci/run`` of release 3.0 (commit 472cb64) passed in 30.5 minutes in the release runs,
against the 20 minutes aimed at. Its longest steps were the lab kit's board tests
(``host-test``, 988 s for five groups side by side) and the pool unit bench (1,200 s).

The simulated board ran 700 to 935 clk_core cycles a wall second. A profile of an idle
board (``perf record``, 20 s) put most of the time in Verilator's trigger scheduler and
the resumption of the DELAYF model's delay process. The SDRAM model redraws the value of
every floating data line at every time step of the harness, and each of the 64 DELAYF
instances on those lines woke its process at every change, although their step is zero
and they delay nothing. Each time step also evaluated the design twice, the second time
for bus inputs that follow the design's own output enables, whether or not any input had
moved.

The pool unit bench spent 18 of its 20 minutes compiling. Its one initial process becomes
a Verilator coroutine of about 170,000 lines, which g++ took 9 minutes to compile at
``-Os`` in each cell view, against 55 s at ``-O0``. The simulation itself takes about a
second.

The planted faults started only after the top-level step, whose two cell views built one
after the other, and then built the two views of each planted copy one after the other
again.

2 Fix
=====

* The DELAYF model passes a line with a zero step straight through and queues nothing.
  The RX lines, whose step is that of the receive eye, keep the queue.
* The harness drives every input again after the models have seen the outputs, and
  evaluates a second time only when an input moved. The SDRAM model draws one floating-bus
  value a time step, so both passes of a step see the same bus.
* The pool unit bench builds with ``OPT_FAST=-O0``.
* The top-level step and each planted copy build the model and ECP5 views side by side,
  and ``make ci`` starts the top-level step first, since the planted faults follow it.

The top-level CI cases give the same results in both views before and after (123 passed,
traces of ``sfc_core`` identical), and the pool bench gives the same trace signature
(55f7be9ac9bbf845) and 314,511 checks.

3 Results
=========

The board rate was read from the board's ``time`` command over 30 s, first idle and then
with 2,000 64-byte frames queued on each port, for the two boards one after the other on
the same machine at a load average of 10.

=====================================  ==========  ==========
Board rate (clk_core cycles a second)  Before      After
=====================================  ==========  ==========
idle                                   696         2,941
64-byte frames on both ports           593         2,630
=====================================  ==========  ==========

The runs of ``make ci`` below were made from clean clones, the last two through
``.ci/run`` with an empty HOME, on the 15-core build machine shared with one or two
bring-up guide runs (load average 8 to 20).

==========================  ==============  ==========  ==========  ==========
Run                         Commit          host-test   pool unit   Total
==========================  ==============  ==========  ==========  ==========
release runs (``.ci/run``)  472cb64         988 s       1,200 s     30.5 min
``make ci``                 4f31371         711 s       1,200 s     24.3 min
``.ci/run``, board faster   a570715         223 s       1,160 s     20.1 min
``.ci/run``, build order    6696b1a         321 s       278 s       16.5 min
release runs (``.ci/run``)  461d1c5         232 s       221 s       15.7 min
==========================  ==============  ==========  ==========  ==========

The host-test figures are the time of the five groups, without the board's build. In the
last run the chain of the top-level step (views built by 5 minutes, cases done by 8.5
minutes) and the planted faults (the two RTL copies built in 4 minutes and checked in 2)
ended last, at 16.2 minutes. The pbuf unit bench (592 s) and the host-test step had
finished by then.

The release commit 461d1c5 adds the model self-test step and the CI case
``ci_station_delay``, and its ``.ci/run`` passed in 15.7 minutes beside four
place-and-route seeds, the netlist build and a bring-up guide run, at a load average of up
to 24.

4 Not checked
=============

The times depend on the load of the machine, and no run was made on an idle machine.
The unit benches other than pool still compile at ``-Os``, and pbuf, trace and xbar took
7 to 10 minutes each under that load.
