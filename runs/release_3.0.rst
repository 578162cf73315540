.. ============================================================================
.. release_3.0.rst
.. Release runs of release 3.0 from a clean checkout
.. ============================================================================

========================
Release 3.0 release runs
========================

1 Runs
======

Release 3.0 is commit 461d1c5. Its RTL, constraints and flow scripts are those of commit
baa0abf, on which run 18 of the full-size record was made, and of the first release
candidate 472cb64 (section 5). Against that candidate it makes the simulated board and
the top-level testbench about four times faster, fixes two weaknesses of the host, adds
progress lines to ``trace replay``, corrects the bring-up guide from two complete
followings, adds the CI case ``ci_station_delay`` and the testbench models step, and
shortens CI by its build order and an unoptimized pool bench (run record "CI time and
simulated-board speed"). The only file under ``sim/`` that changed is the DELAYF
simulation model, whose ports, and so the synthesis blackbox, are unchanged.

The tree was cloned three times into empty folders at that commit, with empty build
folders and an empty HOME for each. ``.ci/run`` ran in the first clone, ``make full`` in
the second, and the netlist smoke test, the full-length cases, coverage, the four-state
run and ``make model`` in the third, the last four after ``.ci/run`` had finished. The
bring-up guide was followed in a fourth clone (section 3). All of them shared one 15-core
machine, at a load average of 1 to 24. The results are listed below.

================================  ==========  ========================================================
Target                            Time        Result
================================  ==========  ========================================================
``.ci/run`` (``make ci``)         15.7 min    pass. Pins 169 checked and equal to release 1.0, flow
                                              settings as expected, register map 143 registers and
                                              200 fields agree, lint 0 messages, units 1,960,387
                                              checks passed and 0 failed, model self-test 40 of 40,
                                              top level 126 passed and 0 failed, host-test 5 of 5
                                              groups in 232 s, synthesis, pack check with every
                                              instance at its floor, planted bugs 5 of 5 caught
``make full``                     70.0 min    pass. Every seed meets every clock with hold and 112
                                              crossings passing on each (section 2): "Committed seed
                                              2: pass; other seeds passing: 1, 3, 4 of 1, 3, 4".
                                              ``ecppack --compress`` packed the bitstream of seed 2
``make -C tests/top full``        6.5 min     pass. 20 of 20 full-length cases, the longest
                                              (``top_full_rate_64_long``) in 306 s
``make -C tests/top coverage``    2.8 min     pass. 97.8 percent of 3,624 lines over the 42 passing
                                              runs; ``rtl/shell/mac_port.sv`` has 100 percent and
                                              ``rtl/shell/mac_tx.sv`` the lowest figure, 90.2 percent
``make -C tests/top fourstate``   4.5 min     pass. 33 of 33 outputs defined after reset
``make -C tests/top netlist``     69.1 min    pass. ``top_ci_short_stalls`` passed on the synthesized
                                              netlist in 10.3 s of simulation; the synthesis and the
                                              Verilator build of the netlist took the rest
``make model``                    12.9 min    pass. Four runs pass (messages_poison 2,057,206,
                                              messages_lost 2,171,949, messages_timeout 1,880,955 and
                                              pipe 1,005,494 states) and the eleven broken-rule
                                              variants fail with their own errors
================================  ==========  ========================================================

2 Place and route
=================

The clocks of ``make full`` reached the frequencies below (MHz, from ``tools/report.py``).
Seed 2 is the committed seed. Targets are 50 MHz for clk_core, 125 MHz for clk_sys and the
RX clocks and 60 MHz for usb_clk, and a third of margin on clk_core is 66.7 MHz. Hold is
checked with the clock skew allowance of the Specification, section 10.1.

=====  ========  =======  ========  ========  =======  ==========  ========
Seed   clk_core  clk_sys  eth0_rxc  eth1_rxc  usb_clk  Hold, skew  Routing
=====  ========  =======  ========  ========  =======  ==========  ========
1      73.42     136.31   158.70    145.26    107.49   0.009 ns    19.8 min
2      67.26     138.06   160.21    136.33    115.30   0.006 ns    20.1 min
3      70.94     128.70   141.78    145.96    114.82   0.006 ns    19.2 min
4      71.73     135.28   150.29    146.56    126.18   0.006 ns    43.2 min
=====  ========  =======  ========  ========  =======  ==========  ========

Every seed meets every clock with the figures of run 18 and of the first release
candidate, because the synthesized netlist and the seeds are the same and nextpnr is
deterministic. Only the router times differ, with the load of the machine. clk_core
keeps a third of margin on each seed, the committed seed by 0.56 MHz (known issue 1).
Each seed's hold check passes with the skew allowance (0.317 to 0.359 ns without it),
and each has 112 crossings with none failing. The report of the committed seed reads as
below.

::

  | 2 | pass | 20.1 | 7.7 | 57.9 |
  | clk_core | 50.00 | 50.00 | 67.26 | 67.26 | pass |
  Worst hold slack 0.006 ns over 85831 register inputs, 0 below zero, with a clock skew
  allowance of 0.15 ns between loads in one quadrant and 0.40 ns between quadrants.
  The crossing check found 112 crossings, 0 failing; crossings.md lists them.
  Committed seed 2: pass; other seeds passing: 1, 3, 4 of 1, 3, 4.

Seed 2 packs 44,344 TRELLIS_COMB, 28,664 flip-flops, 134 of 208 DP16KD and 169 I/O.

3 Bring-up guide
================

The Bring-Up Guide was followed in full from a clean clone of the release commit with an
empty HOME, one board at a time, in 35.2 minutes, of which its commands took 31.8 (run
record "Bring-up guide of release 3.0 followed in full"). No command failed, and every
reading that the guide states held. The lab capture and its simulation both gave 1,575
words with status 0x06270019, their comparison was a complete match (exit 0, 120 keys),
the simulation with one rule changed to a drop was found as a mismatch (exit 1, 30
mismatches of flow 0x845), and its replay in the top-level testbench passed
(``lab_replay``, 105 of 105 frames). The board ran 3,213 clk_core cycles a wall second.

The run found eight deviations. The configuration took 261.5 s against the 3 to 4
minutes of the guide, the first steps and a sweep ran faster than it states, and the load
rose above the range it names. The other five repeat the following on 6b82429 below and
were corrected in the guide after the release: the testbench run's summary lines are not
its last lines, its trace log holds 1,156 of the 1,575 words (known issue 31), its cycle
trace holds hashes only, the tags of a key differ between board and testbench, and
``trace replay`` prints read-back lines that the guide does not name.

The guide was also followed in full on commit 6b82429 (section 4), whose guide, host
package, board and testbench equal the release's, in 39.1 minutes with every reading as
stated, and earlier on the first release candidate 472cb64 (section 5) and on commit
63a761a, whose deviations the release's guide corrects (run records "Release 3.0 bring-up
guide on the simulated board" and "Bring-up guide timed on the faster simulated board").

4 Attempts on commits 6b82429 and 6706bef
=========================================

The release runs were first started on commit 6b82429. Its ``.ci/run`` failed in 14.9
minutes on one host test, ``test_link_loss_at_the_center`` of the receive sweep, which
found tap 66 measured once: the link loss fell in the gap before the last frame of the
burst and cut no frame, so the tap passed at once. On the faster board two control round
trips take about three frames of board time, and the loss, made once half the burst had
left, could land at the end of the burst. Every other step passed. Commit 6706bef makes
the loss once the first frame has left and again after each later frame until one is cut,
and 4 of 4 runs of the test then cut a frame at the first try, near frame 5 of 8.

The runs started again on 6706bef. Its ``.ci/run`` failed on one check of the USB unit
bench, whose nextpnr run of the PLL design aborted in the static placer
(``Assertion failure: std::isfinite(init_dens_penalty)``) and wrote no configuration,
which the check reports as a failure. The same command passed 8 of 8 times alone. Commit
461d1c5 places that design of about 160 cells with the heap placer. The runs of
``make full`` and the netlist smoke test on 6b82429 and 6706bef were stopped and started
again on 461d1c5. The guide was followed in full on 6b82429 (section 3).

5 First release candidate, commit 472cb64
=========================================

Commit 472cb64 was the first release commit of release 3.0. Every release run passed on
it from clean clones with an empty HOME, with the figures below, but its ``.ci/run`` took
30.5 minutes, its bring-up guide deviated from the board in eleven readings and times,
two weaknesses of the host were open, and ``rtl/shell/mac_port.sv`` had 89.0 percent line
coverage. Commit 461d1c5 replaced it as the release.

================================  ==========  ========================================================
Target                            Time        Result on 472cb64
================================  ==========  ========================================================
``.ci/run`` (``make ci``)         30.5 min    pass, host-test 5 of 5 groups in 988 s, top level 123
                                              passed, units 1,960,387 checks, planted bugs 5 of 5,
                                              beside four place-and-route seeds and the netlist build
``make full``                     92 min      every seed meets every clock, hold and 112 crossings
                                              pass on each (the report of all four seeds from
                                              ``make full`` run again later in the same clone, whose
                                              stages found every seed up to date)
``make -C tests/top full``        23.5 min    pass, 20 of 20 full-length cases
``make -C tests/top coverage``    10.3 min    pass, 97.3 percent of 3,624 lines over the 41 passing
                                              runs, ``rtl/shell/mac_port.sv`` 89.0 percent
``make -C tests/top fourstate``   7.5 min     pass, 33 of 33 outputs defined after reset
``make -C tests/top netlist``     90.2 min    pass, ``top_ci_short_stalls`` on the synthesized
                                              netlist in 33.6 s of simulation
``make model``                    14.3 min    pass, four runs and eleven broken-rule variants
================================  ==========  ========================================================

The guide was followed in full on 472cb64 in 110 minutes, with every command exiting as
the guide says and eleven deviations of readings and times (run record "Release 3.0
bring-up guide on the simulated board"). The release runs were first started on commit
0bcb4bb, whose ``.ci/run`` failed on ``test_refusal_exit_status`` of the capture test and
whose ``make model`` ran out of its 300 s limit under a load average of 26; 472cb64 fixed
the first.

6 What was not run
==================

Nothing ran on hardware, and the lab kit has run only against the simulated board and
stand-ins. The full-length cases ran in the model view only, one seed each, and were not
tabulated case by case here. ``make host-sweep`` and ``make host-test-full`` were run on
commit 1b7a162, whose sweep and bring-up code equal the release's, and whose board lacks
only the testbench PHY model's PAUSE source window, and not on the release commit (run record "Receive-sweep matrix on the simulated board" and Verification,
section 8).
