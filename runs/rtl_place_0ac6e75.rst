Placement of the integrated RTL (0ac6e75)
=========================================

``make place`` on a clean clone at commit 0ac6e75 (8 threads), the RTL on which nine of the eleven bench runs
passed. The floorplan is that of ``rtl_first_placement.rst``: die 4006 x 2957 um, 53% utilization after repair
(design area 3,897,655 um2). The picture is ``rtl_place.png``.

Timing at placement
-------------------

Slow corner, func mode, ideal clocks, placement parasitics, from ``3_place_floorplan.rpt``::

   max_delay/setup group clk
   u_core.u_cell_tx.cb_data[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.27   19.17   -9.90 (VIOLATED)
   max_delay/setup group path delay
   u_bsr.shift_register[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.52   26.58  -17.07 (VIOLATED)
   max_delay/setup group fb_clk
   fb_eop (output)                         5.20    8.71   -3.51 (VIOLATED)
   tns max -1849.78

The worst clk path runs from the cell serializer's byte position counter through the 48-to-1 byte select into
``cb_data``. Of its 19.2 ns, about 11 ns are chains of ``sg13g2_buf_1`` fanout buffers that placement repair put on
the position decode (``fanout12326`` to ``fanout9563``, each 0.7 to 1.6 ns at the slow corner). The path is short in
logic but the select fans out to 384 data bits. The cure is in the RTL: the serializers should shift their cell
buffer by one byte each cycle, or decode the position one cycle ahead into registered one-hot selects, so that no
counter drives the whole buffer.

The ``path delay`` group is the boundary register's capture of the ``clk`` pad. Before the clock tree exists the
clock net to 6,730 sinks is timed as one unbuffered net (26.6 ns). The boundary cell of a clock pad should sample
the pad output ahead of the tree root; the constraint on it also needs its own exception.

The bus outputs miss by 3.5 ns because the output registers are not yet placed beside their pads (a fence is not
written yet) and the forwarded clocks have no tree. Hold is not judged before the tree: the fast-corner worst is
the macros' mask pins (``u_core.u_mem_pay5/u_macro/A_BM[35]``, -0.77 ns), which the 1.0 ns early macro clock of
design-review finding 10 is meant to cover.

Congestion
----------

The global placer ended at its routability limit::

   [INFO GPL-0041] Total routing overflow: 954.8258
   [INFO GPL-0042] Number of overflowed tiles: 35600 (15.62%)

and the global route of the place report (``global_route -allow_congestion``, unbounded) took 32 minutes of
congestion rounds and ended with::

   global route: 3627 overflowing gcells

The picture shows why: most cells sit in two dense clumps in the south strip (serializers, lookup, CAM and the
receive FIFO pulled toward the bus pads and row C), while channel Q is evenly filled. The place report now bounds the global route to
ten congestion rounds, so that CI reports an estimate in minutes. Zero overflow at placement is not reached.

==========================  ======================
figure                      0ac6e75
==========================  ======================
setup WNS, clk (slow)       -9.90 ns
setup WNS, all groups       -17.07 ns
setup TNS                   -1849.78 ns
hold WNS (fast, no tree)    -0.77 ns
placer overflowed tiles     15.62%
global-route overflow       3,627 gcells
crossing nets / tracks      445 / 588
utilization                 53%
==========================  ======================

Not run: clock tree, routing, and the bus output hold of finding 9 at both corners, which needs the forwarded
clocks' tree.
