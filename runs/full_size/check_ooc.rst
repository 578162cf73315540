.. ============================================================================
.. check_ooc.rst
.. sfc_check timed out of context
.. ============================================================================

==============================
sfc_check timed out of context
==============================

1 Method
========

``make -C tests/ooc check`` synthesizes ``sfc_check`` with its sub-blocks in the ECP5
cell view with ``synth_ecp5 -nowidelut`` and runs ``nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer heap --freq 50`` on seeds 1 and 2 side by side. The
harness (``tests/ooc/check_timing_harness.sv``) passes every port of ``sfc_check``
through a flop, as the observation ports and the boundary signals come from flops in
``sfc_top``, so that every path into and out of the block is timed. The target fails a
seed that does not finish or whose maximum frequency is below 66.67 MHz, a third above
clk_core. Run with ``LIMIT=80`` on the same logs it failed seed 1 (79.92 MHz), as it must.

The RTL is that of commit 9a6099e, which the later commits of the block leave unchanged.

2 Results
=========

The two seeds are listed below with the cells of the harness. The harness adds about 670
flip-flops. It also keeps the payload and injection logic of the block, which the whole
design removes while those inputs are tied to zero in ``sfc_top``, so it holds 613 LUT4
and 34 CCU2C more than the instance ``u_check`` of the pack step.

======  =========  ==========  =====  =====  =======  =====  ======
Seed    Fmax, MHz  Target      LUT4   CCU2C  DPR16X4  FF     DP16KD
======  =========  ==========  =====  =====  =======  =====  ======
1       79.92      66.67 met   3,688  786    8        3,315  10
2       79.56      66.67 met   3,688  786    8        3,315  10
======  =========  ==========  =====  =====  =======  =====  ======

Both seeds also keep the 75 MHz that was preferred. The worst path of each seed runs from
the read port of a handle-map copy, which has no output register, through the word
forwarding of section 12.4 of the Specification and the bit decision into the
HANDLES_HELD count of a device, as given below.

======  =========  ======  =======  ===========================================================
Seed    Path (ns)  Levels  Routing  Start and end
======  =========  ======  =======  ===========================================================
1       12.51      20      46 %     ``u_alloc_array_a`` DOB0 to ``handles_held`` bit 12 of a
                                    device
2       12.57      19      46 %     ``u_free_array_a`` DOB0 to ``handles_held`` bit 1
======  =========  ======  =======  ===========================================================

The lines below are from the log of seed 1. The clock-to-output of a DP16KD without its
output register takes 4.26 ns of the 12.51 ns.

::

  clk-to-q  4.26   4.26 Source u_check.u_owner.u_alloc_array_a.u_sram.g_tile[0].u_tile.DOB0
  routing   1.52   5.78 Net u_check.u_owner.alloc_array_a[0] (13,22) -> (11,2)
  setup     0.00  12.51 Source u_check.u_owner.handles_held_TRELLIS_FF_Q_12.DI
  Info: Max frequency for clock 'clk_core': 79.92 MHz (PASS at 50.00 MHz)

3 Held counts a cycle after the map
===================================

Commit 292bba7 registers the increments of the held-handle counts, so that each count
moves one cycle after the handle map and its carry chain is off the map's read path. The
same target on that commit gives the figures below. The worst path of both seeds now ends
in the allocation stage's word register (``alloc_stage3``), read from ``u_free_array_a``
through the forwarding, 11.77 and 11.81 ns with 48 and 49 percent in routing.

======  =========  ==========  =====  =====  =======  =====  ======
Seed    Fmax, MHz  Target      LUT4   CCU2C  DPR16X4  FF     DP16KD
======  =========  ==========  =====  =====  =======  =====  ======
1       84.99      66.67 met   3,705  786    8        3,319  10
2       84.68      66.67 met   3,705  786    8        3,319  10
======  =========  ==========  =====  =====  =======  =====  ======

4 Step of four for OWNER_UNCHECKED
==================================

Commit 8209d1f lets the checker's saturating add take a three-bit step, so that a step of
four in OWNER_UNCHECKED counts four (DR-174). ``make -C tests/ooc check`` on commit 42ec86b
gives the figures below.

======  =========  ==========  =====  =====  =======  =====  ======
Seed    Fmax, MHz  Target      LUT4   CCU2C  DPR16X4  FF     DP16KD
======  =========  ==========  =====  =====  =======  =====  ======
1       86.08      66.67 met   3,679  770    8        3,319  10
2       91.96      66.67 met   3,679  770    8        3,319  10
======  =========  ==========  =====  =====  =======  =====  ======

5 Not checked
=============

The block was not placed inside the whole design, where the observation ports of
``sfc_core`` and the packet-buffer boundary lie further away, and no full-size run of
the design with ``sfc_check`` was made. The inputs from the payload check and the
injection are tied to zero in ``sfc_top`` of this commit, but they are registered at the
harness like every other input, so their paths inside the block are timed.
