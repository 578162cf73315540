.. ============================================================================
.. congestion.rst
.. Router congestion of sfc_top and the floorplan
.. ============================================================================

=====================================
Router congestion and the floorplan
=====================================

1 Where the router spends its time
==================================

Run 2 (run record "Full-size runs of sfc_top", section 2) needed 408,000 to 562,000
router1 iterations for 163,977 arcs on its four seeds, between 31 and 103 minutes of
routing. The table below is taken
from the router1 logs of that run. An iteration routes one arc, so the count measures
the rip-up work independently of the load on the machine, which the wall time does not.

======  ===================  ============  ===========
Seed    Router1 iterations   Ripped up     Router time
======  ===================  ============  ===========
1       509,870              181,653       3,517 s
2       407,770              134,505       3,178 s
3       561,530              207,905       6,165 s
4       464,545              157,161       1,847 s
======  ===================  ============  ===========

Seed 3 did finish and met every clock (clk_core 54.65 MHz, clk_sys 126.94 MHz).

To see where the demand is, the seed 3 placement was loaded from its routed JSON, every
net was ripped up by a ``--pre-route`` script and the design was routed again with
router2 and ``--router2-heatmap``, which writes the overused wires of each iteration by
tile and by net. The first iteration shows the raw demand of the placement, and later
iterations show what negotiation cannot clear.

::

  Info:     iter=1 wires=702817 overused=51510 overuse=62210 archfail=NA
  Info:     iter=8 wires=759868 overused=12612 overuse=13053 archfail=NA
  Info:     iter=14 wires=782109 overused=14411 overuse=14870 archfail=NA
  Info:     iter=23 wires=814353 overused=18888 overuse=19440 archfail=NA

router2 brought the overuse down to 13,053 in eight iterations and then lost ground for
15 iterations. It was stopped after 44 minutes, and router2 was not pursued on this
placement.

1.1 By location
---------------

The overuse of iteration 14 summed over blocks of 8 x 8 tiles is given below (X to the
right, Y downwards, the block named by its first tile). Every block outside the ones
listed stays below 150.

=======  ====  ====  ====  ====  ====  ====  ====
Y \\ X    8     16    24    32    40    48    56
=======  ====  ====  ====  ====  ====  ====  ====
40       145   526   673   494   240   84    16
48       174   922   1309  1073  548   110   36
56       292   1067  1501  1312  616   246   41
64       780   1710  2029  2045  1644  950   155
72       669   1245  1562  1261  1033  772   80
80       20    148   379   237   198   74    2
=======  ====  ====  ====  ====  ====  ====  ====

The hot area, X 8 to 63 and Y 40 to 87, is where the static placer put the four pools and
the four reorder points, interleaved. The LUT fill there is 60 to 80 percent, while the
whole device is at 42 percent and the quarter right of X 96 and below Y 56 is almost
empty. The static placer aims at a density of 70 percent, so a design at 42 percent is
packed into about 60 percent of the die. The placement also
pulls units away from their pins. The centre of each MAC lies at X 70 to 79 although its
RGMII pins are at X 0, and the crossbar sits at X 78 while the pools it feeds are at X 38
to 42.

1.2 By net
----------

The overuse of iterations 1 and 8, summed by unit, is listed below. Nets named at the
``u_core`` level run between units, most of them descriptor buses.

=====================================  ============  ============
Nets                                   Iteration 1   Iteration 8
=====================================  ============  ============
Reorder points                         22.9 %        29.7 %
Pools                                  18.7 %        32.5 %
Crossbar                               7.6 %         14.3 %
Nets between core units                8.1 %         15.9 %
MACs                                   9.4 %         2.1 %
Trace                                  6.7 %         1.2 %
Packet buffer                          8.1 %         1.2 %
Flow table                             4.8 %         0.8 %
=====================================  ============  ============

The MACs, the trace and the buffer manager clear early. What stays is the sequencer
core. Within it the largest groups are the registered arrival descriptor of each
reorder point and its store read data, the pool return-buffer read data (``fill_data``)
and slot descriptors, and the release descriptors (``rel_desc``). The single nets with
the most overused wires are the grant selects of the crossbar, each of which steers a
128-bit multiplexer across the whole core:

::

  u_core.g_pool[2].u_pool.return_pass_LUT4_Z_1_D[1],131
  u_core.u_xbar.arr_grant[16],120
  u_core.u_xbar.pool_grant[4],108
  u_core.u_xbar.arr_grant[7],107
  u_core.g_reorder[3].u_reorder.arrival,105

126 crossbar nets carry 14 percent of the remaining overuse. The congestion is therefore
the 128- and 144-bit descriptor paths of the core (16 pool heads into the crossbar, four
arrivals, three releases and four pool inputs) packed at high density into a quarter of
the die, with the crossbar's select lines spanning all of it.

2 Floorplan
===========

``flow/regions.py`` confines the units to the rectangles of Specification, section 11.3,
through the ``--pre-place`` hook. It was run on the run-2 netlist with the settings of
``flow/pnr.sh`` (``--placer static``, router1) and, once, with ``--placer heap``. Other
jobs kept the machine at a load of 10 to 50 during these runs, so their wall times are
longer than those of run 2 for the same work, and the router iteration count is the
figure to compare.

The first two attempts did not place. A region holding the named cells of a carry chain
left the cells that nextpnr adds at the ends of the chain outside it, and HeAP stopped:

::

  ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_454$CCU2_COMB0' of type
  'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

The static placer was still legalising the same netlist when it was stopped after 14
minutes. Since then a whole carry chain takes the region of its named cells, and a
flip-flop packed with a LUT follows that LUT.

The committed floorplan (A, Specification, section 11.3) and four variants were run as
listed below.

=========  ===============================================================================
Variant    Change against A
=========  ===============================================================================
A          none
B          MACs free, egress in the middle of the reorder band (X 60 to 85), trace over the
           whole band, SDRAM controllers in compact rectangles (X 64 to 100 and Y 2 to 12,
           X 110 to 124 and Y 30 to 70)
C          B with the pool band down to Y 55
D          A with the buffer manager at X 75 to 124 and the egress at X 72 to 110
E          A with the compact SDRAM rectangles of B
=========  ===============================================================================

The results of run 2, without regions, and of the floorplan runs are given below. Router
time is wall time under the load named above, and a clock below its target is marked
with an asterisk.

=======  ===========  ====  ==========  ==========  ===========  ==========  ==========
Run      Placer       Seed  Iterations  Ripped up   Router time  clk_core    clk_sys
=======  ===========  ====  ==========  ==========  ===========  ==========  ==========
run 2    static       1     509,870     181,653     3,517 s      60.15       121.05 *
run 2    static       2     407,770     134,505     3,178 s      64.00       123.79 *
run 2    static       3     561,530     207,905     6,165 s      54.65       126.94
run 2    static       4     464,545     157,161     1,847 s      62.56       125.16
A        static       1     408,712     123,317     3,416 s      51.83       119.88 *
A        static       3     417,887     129,719     3,622 s      55.55       119.82 *
A        static       4     417,295     127,766     3,863 s      51.63       124.44 *
A        heap         3     316,205     79,712      1,755 s      49.23 *     82.39 *
B        static       3     494,907     172,126     4,485 s      54.28       128.53
E        static       3     422,583     131,128     4,181 s      55.03       114.13 *
=======  ===========  ====  ==========  ==========  ===========  ==========  ==========

C (heap, seed 3) and D (heap, seed 3) were stopped once they fell behind. At 280,000
iterations C still had 71,579 arcs to route against 62,593 for run 2, and at 239,000 D
had 62,475 against 42,040 for A with HeAP. E on seed 1 was stopped after 65 minutes,
still legalising. B did not place with HeAP, which found no legal site for a flip-flop of
pool 3, and C gave the pools more rows for that reason. A trial that also moved the
buffer manager to the middle of the top band and let the flow-table region reach row 46
did not place either. HeAP found no legal site for a flip-flop of pool 0, whose rectangle
the larger flow-table region overlapped.

Floorplan A cuts the router iterations by 10 to 26 percent and the rip-ups by 19 to 38
percent against the same seed of run 2. Placed by HeAP, which takes the regions into
account while it spreads the cells, it routes in 316,205 iterations, 44 percent fewer
than run 2 on seed 3, and the whole run took 36 minutes under load. The static placer
ignores the regions in its analytic step and moves cells into them only while legalising,
which is why its gain is smaller and its legalising time varies.

The timing is worse. Every static run of A misses clk_sys by 0.6 to 5.2 MHz, on the path
family of the known clk_sys issue. It runs from the output stage of an SDRAM write-data
FIFO, which sits with the buffer manager, through the read-to-write, column and activate
decisions of its controller. On E the rectangle of controller B lies below the buffer
manager, and the same path crosses between them:

::

  clk-to-q  0.40  0.40 Source u_pbuf.u_manager.g_fifo[1].u_wdata.u_stage.stage_count_TRELLIS_FF_Q.Q
  routing   1.56  1.96 Net u_pbuf.u_manager.g_fifo[1].u_wdata.stage_count[0] (107,14) -> (110,30)
  ...
  routing   1.91  7.66 Net u_pbuf.u_manager.g_fifo[1].u_wdata.u_stage.pop_LUT4_Z_D[2] (115,31) -> (107,14)
  setup     0.00  8.76 Source u_pbuf.u_manager.g_fifo[1].u_wdata.u_stage.pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI

clk_core keeps 3 to 11 percent of margin on the static runs of A, against 9 to 28
percent in run 2. Its worst path runs from the egress state through the free request of
a reorder point, the free merge and the merge's ready back into the egress, a loop that
the regions stretch across the reorder band. With HeAP the clk_sys miss of A is a
different path. A reset-qualifying LUT that synthesis shares between the TX FIFO of
MAC 0 and the write-data FIFO of device 1 carries the MAC's name, so its region put it
at X 17, and the path through it to the buffer manager at X 114 spent 10.9 ns in
routing.

Variant B met every clock on seed 3, but it routed only 12 percent faster than run 2
there, and a single seed says little about timing.

3 Result and open points
========================

The congestion is real demand of the sequencer core, and separating the core units
over a larger area reduces the router's work. The floorplan is committed as
``flow/regions.py`` but ``flow/pnr.sh`` does not read it, because none of its static runs
met clk_sys. Two changes are expected to recover clk_sys under the floorplan. The planned
register before the column decision shortens the failing path in any placement, and
giving the write-data FIFO of each device a region with its controller keeps the path
inside one rectangle. The crossbar change of the pool inputs alters the core netlist, so
the floorplan has to be run again on the new netlist in any case. The regions are keyed
to instance prefixes and need no change for it.

Not checked: hold and the crossing bounds of the floorplan runs (``tools/report.py`` was
not run on them), router2 on a floorplanned placement, seed 2 with the floorplan, and any
run of variant E beyond seed 3.

4 After the pool input queues
=============================

The pool input queues (Specification, section 4.5) end every crossbar path in a queue
register, and the pool return buffers moved to LUT RAM. On that netlist the router needs
7.1 to 8.3 minutes a seed without any region, against 31 to 103 minutes for run 2, and
every seed meets every clock (run 6, ``runs/full_size``). The line below is the router's
summary of seed 4 of run 6.

::

  Info: Router1 time 495.50s

``flow/regions.py`` was run once on the netlist of run 6, seed 4, through
``--pre-place``. Its placement was worse than without regions, so the run was stopped
while routing. The placer's estimates before routing are given below.

=============  ===============  ===============  ================================
Run 6, seed 4  clk_core (MHz)   clk_sys (MHz)    Router after 330 s
=============  ===============  ===============  ================================
No regions     51.31            109.05           routed in 496 s
regions.py     31.98            116.46           135,213 arcs left
=============  ===============  ===============  ================================

The release image is therefore placed without regions, and the floorplan stays in the
flow as an option (``make full PRE_PLACE=flow/regions.py``). It was not redrawn for the
new netlist. Hold, crossings and router time were not measured with the regions on it.
