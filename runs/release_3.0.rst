.. ============================================================================
.. release_3.0.rst
.. Release runs of release 3.0 from a clean checkout
.. ============================================================================

========================
Release 3.0 release runs
========================

1 Runs
======

Release 3.0 is commit 472cb64. Its RTL is that of commit baa0abf, on which run 18 of the
full-size record was made. The tree was cloned twice into empty folders and checked out at
that commit with empty build folders and an empty HOME. ``.ci/run`` ran in the first
clone, and ``make full``, the netlist smoke test, the full-length cases, ``make model``,
coverage and the four-state run in the second, side by side, on a 15-core machine that
was shared with the bring-up guide run of section 3. The results are listed below.

================================  ==========  ========================================================
Target                            Time        Result
================================  ==========  ========================================================
``.ci/run`` (``make ci``)         30.5 min    pass. Pins 169 checked and equal to release 1.0, flow
                                              settings as expected, register map 143 registers and
                                              200 fields agree, lint 0 messages, units 1,960,387
                                              checks passed and 0 failed, top level 123 passed and 0
                                              failed, host-test 5 of 5 groups in 988 s, synthesis,
                                              pack check with every instance at its floor, planted
                                              bugs 5 of 5 caught
``make full``                     92 min      every seed meets every clock (table below).
                                              Seed 4 routed last, and the report of all
                                              four seeds came from ``make full`` run again
                                              later in the same clone, whose stages found
                                              every seed up to date and ran only
                                              ``ecppack``, the floorplan, the setup paths
                                              and ``tools/report.py`` (4.9 min): "Committed
                                              seed 2: pass; other seeds passing: 1, 3, 4 of
                                              1, 3, 4", hold and 112 crossings passing on
                                              each
``make -C tests/top full``        23.5 min    pass. 20 of 20 full-length cases
``make -C tests/top coverage``    10.3 min    pass. 97.3 percent of 3,624 lines over the 41 passing
                                              runs; ``rtl/shell/mac_port.sv`` has 89.0 percent and
                                              every other file 90.2 percent or more
``make -C tests/top fourstate``   7.5 min     pass. 33 of 33 outputs defined after reset
``make -C tests/top netlist``     90.2 min    pass. ``top_ci_short_stalls`` passed on the
                                              synthesized netlist in 33.6 s of simulation;
                                              the synthesis and the Verilator build of the
                                              netlist took the rest. It finished after the
                                              first version of this record was written
``make model``                    14.3 min    pass. Four runs pass (messages_poison 2,057,206,
                                              messages_lost 2,171,949, messages_timeout 1,880,955
                                              and pipe 1,005,494 states) and the eleven broken-rule
                                              variants fail with their own errors
================================  ==========  ========================================================

``.ci/run`` took 30.5 minutes, beyond the 20 minutes aimed at, while four place-and-route
seeds, the netlist build and the full-length cases shared the machine; its longest step
was host-test, whose five board groups took 988 s.

2 Place and route
=================

The clocks of ``make full`` reached the frequencies below (MHz, from ``tools/report.py``).
Seed 2 is the committed seed. Targets are 50 MHz for clk_core, 125 MHz for clk_sys and the
RX clocks and 60 MHz for usb_clk, and a third of margin on clk_core is 66.7 MHz. Hold is
checked with the clock skew allowance of the Specification, section 10.1.

=====  ========  =======  ========  ========  =======  ==========  ========
Seed   clk_core  clk_sys  eth0_rxc  eth1_rxc  usb_clk  Hold, skew  Routing
=====  ========  =======  ========  ========  =======  ==========  ========
1      73.42     136.31   158.70    145.26    107.49   0.009 ns    21.7 min
2      67.26     138.06   160.21    136.33    115.30   0.006 ns    22.8 min
3      70.94     128.70   141.78    145.96    114.82   0.006 ns    23.4 min
4      71.73     135.28   150.29    146.56    126.18   0.006 ns    60.7 min
=====  ========  =======  ========  ========  =======  ==========  ========

Every seed meets every clock, with the same figures as run 18, because the netlist and
the seeds are the same and nextpnr is deterministic. clk_core keeps a third of margin on
each, the committed seed by 0.56 MHz. Each seed's hold check passes with the skew
allowance (0.317 to 0.359 ns without it), and each has 112 crossings with none failing.
The report of seed 4 reads as below.

::

  | 4 | pass | 60.7 | 12.2 | 82.0 |
  Worst hold slack 0.006 ns over 85831 register inputs, 0 below zero, with a clock skew
  allowance of 0.15 ns between loads in one quadrant and 0.40 ns between quadrants.
  Without the allowance the worst slack is 0.317 ns, and 0 inputs fail only because of it.
  The crossing check found 112 crossings, 0 failing; crossings.md lists them.
  Committed seed 2: pass; other seeds passing: 1, 3, 4 of 1, 3, 4.

Seed 2 packs 44,344 TRELLIS_COMB, 28,664 flip-flops, 134 of 208 DP16KD and 169 I/O, and its bitstream was
packed by ``ecppack --compress``, run by hand.

3 Bring-up guide
================

The bring-up guide (``doc/bringup.rst``) was followed by hand on the simulated board from
a fresh clone of commit 0bcb4bb with an empty HOME, whose guide, host package and board
are those of the release commit but for the refused ``trace arm`` of section 4, which no
command of the guide reaches. The run was given 75 minutes beside the release runs and
reached section 3.3 of the guide. Bring-up steps 1 to 10, both receive sweeps (taps 0 to
59, RX_DELAY 29), the configuration and the lab capture (1,575 words, none lost) passed;
the simulation of the same traffic was still running at the limit and was stopped, so the
comparison, the planted mismatch and its replay in the top-level testbench were not run
on this commit. Ten deviations from the guide's readings were found, among them 1,016
trace words in step 10 against the 994 that the guide gives, a configuration digest that
differs from the guide's, and a trace header with four lines that the guide's example
leaves out. They are listed in the run record "Bring-up guide on the release commit", and
the corrections of wording and figures made after the release are in the run record of
the guide's first complete following.

The guide was followed in full, from a clean clone of commit 78ee9c4 with an empty HOME,
before the release commit (run record "Bring-up guide followed on the simulated board").
Every command passed in 108 minutes: the comparison of the lab capture with the simulation
was a complete match (exit 0, 120 keys), a simulation with one rule changed to a drop was
found as a mismatch (exit 1, 30 mismatches), and its replay in the top-level testbench
passed (``lab_replay``, 105 of 105 frames). That commit differs from the release in the
host package's tests and step 9 and 10 fixes of the lab kit, which were merged after it.

4 First attempt, commit 0bcb4bb
===============================

The release runs were first started on commit 0bcb4bb. Its ``.ci/run`` failed in 30.4
minutes on one host test, ``test_refusal_exit_status`` of the capture test, which calls
``trace arm`` without a session and must exit 2: the change of the bring-up guide that
lets ``trace arm --reset`` use the simulated board as its source read the session's
transport before the arm was refused. Every other step passed (123 top-level runs, units
1,960,387 checks, 5 of 5 planted faults caught, 4 of 5 host-test groups). ``make model``
failed there too, because ``messages_lost`` was still running at its 300 s limit while
the machine ran ``.ci/run`` and four place-and-route seeds (load average 26); it took 207
to 236 s in earlier runs. Commit 472cb64 looks for the board's control port only with
``--reset``, and the runs of ``make full`` and the netlist smoke test on 0bcb4bb were
stopped and started again on 472cb64.

5 What was not run
==================

Nothing ran on hardware, and the lab kit has run only against the simulated board and
stand-ins. The full-length cases ran in the model view only, one seed each.
The bring-up guide was followed on the release code only to its
section 3.3 (section 3). ``make host-sweep`` and ``make host-test-full`` were not run on
the release commit; their records are of commits f508d19 and 293ce68, whose sweep and
bring-up code equal the release's but for the fixes merged later. The full-length cases
were not tabulated case by case here.
