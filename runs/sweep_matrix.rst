.. ============================================================================
.. sweep_matrix.rst
.. Receive-sweep matrix on the simulated board
.. ============================================================================

===========================================
Receive-sweep matrix on the simulated board
===========================================

1 Run
=====

``make host-sweep JOBS=4`` ran on commit f508d19 on the 15-core build machine, which
other simulations and place-and-route runs shared at a load average of 12 to 18. Six
boards ran side by side, one for each tap step reading and corner of the window table of
the Specification, section 10.2, each with 8 frames of 64 bytes a tap. The target took
1,212 s of wall time and passed with no miss. A plain sweep of the whole 128 taps took 262
to 350 s.

Each board swept port 0 and then port 1 with ``python3 -m sfc_host sweep``, and then one
port again with a link loss at the center tap and the other with a stray frame a quarter
into the window. The results are given below. "Fault" names the sweep with a fault on that
port, and "same" means that its run and RX_DELAY equal those of the plain sweep.

======  =======  ====  ============  ============  ========  ========  ==========  ======
Step    Corner   Port  Table         Found         RX_DELAY  Time (s)  Fault       Result
======  =======  ====  ============  ============  ========  ========  ==========  ======
25 ps   late     0     0 to 72       0 to 72       36        350       stray same  pass
25 ps   late     1     0 to 72       0 to 72       36        273       loss same   pass
25 ps   nominal  0     0 to 108      0 to 108      54        321       loss same   pass
25 ps   nominal  1     0 to 108      0 to 108      54        270       stray same  pass
25 ps   early    0     6 to 127      6 to 127      66        332       loss same   pass
25 ps   early    1     6 to 127      6 to 127      66        262       stray same  pass
46 ps   late     0     0 to 39       0 to 39       19        329       loss same   pass
46 ps   late     1     0 to 39       0 to 39       19        264       stray same  pass
46 ps   nominal  0     0 to 59       0 to 59       29        330       stray same  pass
46 ps   nominal  1     0 to 59       0 to 59       29        264       loss same   pass
46 ps   early    0     3 to 78       3 to 78       40        335       stray same  pass
46 ps   early    1     3 to 78       3 to 78       40        267       loss same   pass
======  =======  ====  ============  ============  ========  ========  ==========  ======

Every run equals the table exactly, although one tap at each edge is allowed. The first
run of the target, on commit a470282 under a load average of 24 to 40, gave the same
windows and RX_DELAY values in 2,016 s.

The target ran again on commit 1b7a162, after the simulation models were made about four
times faster (run record "CI time and simulated-board speed", section 2), from a clean
clone at a load average of 4 to 8.
Every window and RX_DELAY equals the table above, each fault sweep equals its plain sweep,
and the six boards took 341 s, each port's plain sweep 77 to 87 s.

::

  46  nominal   0    0 to  59    0 to  59        29       80  stray same     pass
  46  early     1    3 to  78    3 to  78        40       87  loss same      pass
  host-sweep: 0 misses over 6 boards in 341 s

2 Faults
========

The link loss was made once ``rx_stats`` showed at least 4 of the 8 frames sent. In all six sweeps
the answer to ``link P down`` found 6 frames sent, one of them cut, and 2 still queued,
so the loss fell inside the burst. The link came back 2 us of board time later. The loss
never showed at a reading, so the center tap failed on its cut frame and was measured
again, as the lines below show for port 1 at 46 ps and the early corner.

::

  tap  39 pass good=8
  tap  40 fail good=7 rx_fcs_errors=1 rx_length_errors=1
  tap  41 pass good=8
  again tap  40 pass good=8

The stray frame made RX_FRAMES grow by 9 at its tap, which was void and measured again
after the 1 ms dwell, as below for port 0 at 46 ps and the early corner.

::

  tap  21 void: link kept, good=9

The edges of that plain sweep show the three kinds of failing tap. Below the window frames
fail their FCS or are not counted at all, and from tap 90 on the nibble-shifted capture
counts nothing.

::

  tap   0 fail good=0 rx_fcs_errors=2 rx_aborts=2
  tap   1 fail good=0
  tap   3 pass good=8
  tap  78 pass good=8
  tap  79 fail good=0 rx_fcs_errors=4 rx_aborts=3
  tap  90 fail good=0

3 Findings and open points
==========================

A sweep keeps its center for the configuration in ``sweep_P.conf`` beside the
configuration file, and the loader reads that file with the range of a delay given in a
configuration, taps 6 to 39, which every window passes. Centers of 54 and 66 (25 ps,
nominal and early corners) and 40 (46 ps, early corner) are therefore kept and then
refused. The next command on that configuration file, the sweep of the other port
included, stops with ``sweep_0.conf:1: taps=54 is out of range 6 to 39``. The target gives
each port its own configuration file for that reason. The Lab Kit Specification, section
9.2 puts the range only on a delay given by a configuration file, so the loader is at
fault, and it is not changed here.

At 46 ps and the early corner, the only entry with both edges inside taps 0 to 127, a run
one tap short at each edge (4 to 77, 74 taps) is within one tap of the table but below
the refusal limit of 75 taps, so the sweep refuses it. No sweep came near that case.

Not checked here: a link loss long enough to show in LINK_STATUS at a reading (the
stand-in eye of the CI group covers it), other frame counts and sizes, and a second seed of
the random bits that the IDDRX1F model takes inside the setup and hold window.
