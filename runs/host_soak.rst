.. ============================================================================
.. host_soak.rst
.. Release soak and injection campaign, simulated board
.. ============================================================================

===========================================================
Release Soak and Injection Campaign on the Simulated Board
===========================================================

1 Run
=====

``make host-soak`` ran on commit f804650 from a clean clone with an empty HOME
(``env -i PATH=$PATH HOME=$(mktemp -d) make host-soak HOST_SOAK_PORT=7720 CI_JOBS=2``) on
the shared 15-core machine, beside one other simulated board. It passed in 1,708 s of wall
time, of which the board build took about 60 s, the soak 412 s and the campaign 1,230 s. The
soak and its inputs are those of the Lab Kit Specification, section 12.3.

The soak carried 1,000,400 clk_core cycles of traffic in 10 interval reads and exited with
status 0. The first interval lines and the one with the flap are given below, with the
rates in frames a second.

::

   0.002008 s taken0=130229 taken1=130229 issued=173638 released=173638 skips=86819 sent0=0 sent1=86819 ...
   0.004009 s taken0=127426 taken1=127426 issued=169901 released=169901 skips=84951 sent0=0 sent1=84951 ...
   0.010008 s taken0=135084 taken1=92557 issued=150593 ... violations=0 port1:link_down

The audit at the end of the run is given below.

======  ===================================================  =====  =====  ======
Term    Equation                                             Left   Right  Result
======  ===================================================  =====  =====  ======
A1      FRAMES_TAKEN0 + FRAMES_TAKEN1 = ISSUED + drops       4,860  4,860  ok
A2      DESCRIPTORS_ISSUED = RP3_RELEASES                    3,239  3,239  ok
A3      RP3_RELEASES = RELEASED_SKIPS + PACKETS_QUEUEDq      3,239  3,239  ok
A4 q=0  PACKETS_QUEUED0 = FRAMES_SENT0 + DOWN_FREED0 + ...   0      0      ok
A4 q=1  PACKETS_QUEUED1 = FRAMES_SENT1 + DOWN_FREED1 + ...   1,587  1,587  ok
A5      FREE_COUNTd = 2,047 - ECC_UNFREEDd, d = 0 and 1      2,047  2,047  ok
A6      HANDLES_HELD.DEVICEd = 1 + ECC_UNFREEDd              1      1      ok
A7      TAG_FREE = 512 and TAGS_HELD = 0                     512/0  512/0  ok
A8      CHECK_STATUS[3:0] and the violation counts = 0       0      0      ok
A9      PAYLOAD_STORE_ERRORS of each MAC unchanged           0      0      ok
======  ===================================================  =====  =====  ======

The 4,860 frames taken comprised 840 and 780 no-flow drops, one error drop on port 1 (the
frame cut by the flap), 1,652 frames dropped by pools 1 and 2 and released as skips, and
1,587 frames sent on port 1, 779 of them of own1 back out of its own ingress port.
ORDER_UNCHECKED, OWNER_UNCHECKED, CHECK_TRACE_LOST, FLUSH_LOSSES0, FLUSH_LOSSES1,
UNORDERED_RELEASES and EXEMPT_RELEASES read 0.

The campaign ran all 76 runs of the Lab Kit Specification, section 12.2, and every run
matched its prediction, with exit status 0. The runs by case are given below.

==========  =============================  ====  =======
Cases       Runs                           Runs  Matched
==========  =============================  ====  =======
F1, F2      each device                    4     4
E1          each reorder point and device  8     8
E2          points 0 to 2, each device     6     6
E3          point 3, each device           2     2
D1 to D5    each reorder point and device  40    40
P1 to P8    each device                    16    16
==========  =============================  ====  =======

2 Deviations and fixes
======================

The first campaign ran on the kit of d2d191e with a board of the same RTL, 48 runs in
722 s. Every run matched but P5 on both devices.

::

  case P5 d=0: 1 deviations
    deviation: PBUF.WRITES0 moved +4, predicted +5
    note: 3 frames read after the clk_sys reset, taken from EGRESS.READ_ERRORS

The kit requested the clk_sys reset as soon as QUEUE_DEPTHq read above 0. With port q
paused, the frames ahead of the hit frame already wait in the egress queue, so the reset
came while the hit frame was still arriving. The packet buffer counts WRITESd when the write command
leaves with the frame's last word (``stat_write`` of ``pbuf_manager``), and a frame that a
clk_sys reset cuts is never written (Interface Specification, section 4.3), so the hit frame was
missing from WRITESd. Its read still failed, so the outcome of the row held by chance. The
kit now waits for QUEUEDq of the egress to grow by all five frames and then requires
QUEUE_DEPTHq above 0, and the table row of P5 says so, with the reason below the table.
The design agrees with its specification, and no RTL was changed.

The kit ran the E and D rows on device 0 only, although those rows name the device, so
ECC_UNFREED1 and FREE_COUNT1 after a lost word 0 were never taken. The rows now run with
each device, 28 runs more, and all 56 E and D runs matched on the first try. The stand-in
test of the campaign counts 70 runs in place of 42.

The first soak, with the kit before its flap change, passed its audit, but the target
failed with ``no interval saw port 1 down``. The flap of 1 ms fell between the
reads at 400,000 and 500,000 cycles, and the kit saw a link only as LINK_STATUS read it.
The kit now lists the host's own flap in the interval in which it went down, and a stand-in
test of a flap between two reads, seen failing before the change, covers it.

The campaign and soak before and after the fixes are compared below.

=====================  ====================  ======================
Item                   Before                After
=====================  ====================  ======================
Campaign runs          48, 46 match          76, 76 match
P5 WRITESd             +4, predicted +5      +5, predicted +5
Soak flap listed       no                    ``port1:link_down``
=====================  ====================  ======================

3 Failing input
===============

The target was run once more, beside the run of section 1, from a clean clone of f804650
with the P3 prediction changed to move DROPS of reorder point 1 in place of reorder point
0. The soak passed with the counts of section 1, and the campaign exited with status 1
after 1,278 s, so the target failed after 1,683 s with make's status 2.

::

  case P3 d=0: 2 deviations
    deviation: REORDER0.DROPS moved +1, predicted +0
    deviation: REORDER1.DROPS moved +0, predicted +1
  campaign: exit status 1 after 1278 s, 74 of 76 runs match, 76 expected
  host-soak: failed in 1683 s
    campaign exit status 1
    74 of 76 runs match, 76 expected
  make: *** [Makefile:194: host-soak] Error 1

The checks of the soak's outputs were each seen failing on the saved files of section 1,
with the board and the command replaced by those files and one item taken out at a time:
NO_FLOW_DROPS0 set to 0, RELEASED_SKIPS set to 0, the flap line removed from the audit,
the egress capture of port 0 in place of port 1 (no frame of own1) and the last interval
line removed (900,400 cycles, short of 1,000,000). The flap check also failed the first
soak of section 2.

4 Not run
=========

No part of this ran on a board. The soak is 20 ms of device time, against the one minute
that ``soak`` takes by default on a board, and it carried 4,860 frames with one flap of one
port and no core reset (``--core-reset`` was not used). The P5 prediction takes its
TX_FRAMES and FRAMES_SENTq from the egress counters. The run is not on a release commit,
and section 5 of the bring-up guide has not been followed.
