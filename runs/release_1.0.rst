.. ============================================================================
.. release_1.0.rst
.. Release runs of release 1.0 from a clean checkout
.. ============================================================================

========================
Release 1.0 release runs
========================

1 Runs
======

Release 1.0 is commit f5a9098. The tree was cloned into an empty folder, checked out at
that commit with an empty build folder, and the targets below were run there. ``.ci/run``
ran first with an empty HOME, and the other targets then ran side by side, reusing the
synthesis that ``make ci`` had made.

The results are listed below.

================================  ==========  ========================================================
Target                            Time        Result
================================  ==========  ========================================================
``.ci/run`` (``make ci``)         4.1 min     pass. Pins 169 checked, lint 0 messages, units
                                              1,771,015 checks passed and 0 failed, top level 81
                                              passed and 0 failed (27 cases in both views, 27 traces
                                              identical), synthesis and pack check within the device,
                                              planted bugs 3 of 3 caught
``make full``                     16.1 min    pass. Every seed meets every clock (table below), hold
                                              and 94 crossings pass on each seed, bitstream packed
``make -C tests/top full``        0.4 min     pass. 10 of 10 line-rate cases meet the rate criterion
``make -C tests/top coverage``    1.0 min     pass. 98.1 percent of 3,223 lines over the 27 passing
                                              runs, every file at 89.9 percent or more
``make -C tests/top fourstate``   1.0 min     pass. 33 of 33 outputs defined after reset
``make -C tests/top netlist``     31.9 min    pass. ``ci_short_stalls`` on the synthesized netlist
                                              with the ECP5 cell models, 1 passed and 0 failed
``make model``                    4.8 min     pass. Both models pass (messages 4,881,984 states,
                                              pipeline 1,726,128 states) and the three variants
                                              fail as they must
================================  ==========  ========================================================

The clocks of ``make full`` reached the frequencies below (MHz, from ``tools/report.py``).
The figures equal those of run 6 (``runs/full_size``), because the netlist and the seeds
are the same and nextpnr is deterministic. The committed seed's configuration file is
identical to that of run 6.

=====  ========  ========  ========  ========  ========  =========  ==========
Seed   clk_core  clk_sys   eth0_rxc  eth1_rxc  usb_clk   Routing    Worst hold
=====  ========  ========  ========  ========  ========  =========  ==========
1      61.79     135.52    167.84    143.62    121.71    7.1 min    0.359 ns
2      56.30     127.80    146.91    155.84    106.89    6.9 min    0.317 ns
3      60.55     128.01    148.92    156.59    117.48    7.0 min    0.317 ns
4      64.35     145.73    152.91    149.75    114.06    7.9 min    0.317 ns
=====  ========  ========  ========  ========  ========  =========  ==========

Seed 4 is the committed seed. Targets are 50 MHz for clk_core, 125 MHz for clk_sys and
the RX clocks and 60 MHz for usb_clk.

2 What was not run
==================

Nothing ran on hardware. The full-length cases ran in the model view only. The planted
faults of ``doc/verification.rst`` that are kept as records of earlier runs were not run
again. The models of ``make model`` at this commit leave out the uncorrectable-ECC
outcomes of Specification, section 4.9. The models that include them landed after the
release, and ``make model`` on commit e2bd853 passes their three runs and fails the seven
variants as it must (``runs/model/README.md``). That run was made in the working tree,
not in a clean checkout.
