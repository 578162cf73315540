.. ============================================================================
.. line_rate.rst
.. Line rate at every frame size against pool load
.. ============================================================================

=====================================
Line rate at every frame size
=====================================

1 Runs
======

``make -C tests/top full`` runs the full-length cases in the model view: 2 ms of traffic
on both ports at line rate, four-pass lists that name a different pool on each pass, and
every frame size of the table below. Each case carries the rate criterion of Verification,
section 2. Over the window from 100 us to the end of traffic, each egress must carry at
least 99 percent of what its partner offered, no XOFF PAUSE may leave the design during
traffic, no frame may be lost and everything must drain. 69 and 73 bytes are one byte past
a 64-bit word and past a 32-bit SDRAM beat of the 64-byte frame, and the mix draws sizes
from 64 to 1,518 bytes.

Before the change the pools took a descriptor only into an idle slot, and the slot setting
was service 44 with jitter mask 0x0F (55.5 cycles of mean occupancy). After it each pool
has a 16-entry input queue (Specification, section 4.5), and the runs use the bound itself,
service 46 with jitter mask 0x0E (57.0 cycles). The before figures were taken with the
same bench and criterion on the design of commit a0dcddb, and the after figures at commit
36233b0.

========  ===================  =====  ==================  =====  ======
Frame     Before, egress out   XOFF   After, egress out   XOFF   After
(bytes)   port 0 / port 1 (%)         port 0 / port 1 (%)
========  ===================  =====  ==================  =====  ======
64        97.39 / 97.63        0 / 3  99.9 / 99.9         0 / 0  pass
65        98.11 / 97.78        0 / 3  99.9 / 99.9         0 / 0  pass
69        99.68 / 99.79        0 / 0  99.9 / 99.9         0 / 0  pass
73        99.89 / 99.89        0 / 0  99.9 / 99.9         0 / 0  pass
128       99.95 / 99.95        0 / 0  99.9 / 100.0        0 / 0  pass
256       100.0 / 100.0        0 / 0  100.0 / 100.0       0 / 0  pass
512       100.0 / 100.0        0 / 0  100.0 / 100.0       0 / 0  pass
1,024     100.0 / 100.0        0 / 0  100.0 / 100.0       0 / 0  pass
1,518     100.0 / 100.0        0 / 0  100.0 / 100.0       0 / 0  pass
mix       100.5 / 99.6         0 / 0  99.5 / 99.2         0 / 0  pass
========  ===================  =====  ==================  =====  ======

The lines below are from ``top_full_rate_64`` after the change.

::

  frames out      5954 of 5954 expected (excused 0, missing 0, dropped as predicted 0)
  port 0          in 100.0% of line rate, out 99.9%, PAUSE from DUT 2 xoff / 1 xon, partner held 82.0 us
                  XOFF PAUSE frames during traffic: 0
  port 1          in 100.0% of line rate, out 99.9%, PAUSE from DUT 2 xoff / 1 xon, partner held 82.0 us
                  XOFF PAUSE frames during traffic: 0
  sdram a         5954 ACT, 47632 READ, 47632 WRITE, 280 REF, data on the bus 38.2% of clocks

The two XOFF and one XON outside traffic are the PAUSE frames at link-up and the XON after
the core's ready. A share a little above 100 percent comes from frames in flight at the
edges of the window.

2 Cause and fix
===============

Each crossbar source offers one head. While a pool took descriptors only into idle
slots, a head waiting for a busy pool held every descriptor behind it, also those bound
for pools with idle slots. The pool queue model (``tools/pool_queue_model.py``,
Specification, section 9.2) puts the saturation of that scheme at 78.8 percent slot
utilization, below the 84.8 percent of the 57-cycle bound, and the 64- and 65-byte runs
paused port 1's partner three times. An earlier record named the highest-pass-first
priority as the cause. The model shows that serving pass 0 first does not help, so that
diagnosis was wrong.

The input queue of 16 descriptors in front of each pool removes the blocking. A head now
waits only while its own pool's queue is full, and the model gives 97.1 percent
saturation at the bound with a largest fill of 9 entries.

3 Criterion seen to fail
========================

A copy of the design with the TX MAC throttled to 89 percent of line rate passes the old
criterion (``no_pause`` only) at 1,518 bytes and fails the new one with 88.96 and
89.61 percent carried. A copy throttled to 80 percent fails with 79.87 percent and a
drain past its time. Both copies were built outside the tree and run in the model view.

4 Not run
=========

The full-length cases run in the model view only, and their traces are not compared
with the ECP5 view. The pool-reuse flows (one pool on two passes) are run only in the CI
case ``top_ci_pool_reuse``, overloaded, where the design pauses both partners and loses
no frame. Line rate with pool reuse is bounded in Specification, section 9.2, and is not
run at full length.
