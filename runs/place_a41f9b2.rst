Stitched placement at e6a73fb and a41f9b2
=========================================

The RTL with the timing changes to every unit (94212d3) was placed with the scan chains stitched, first
at e6a73fb and then, with channel Q 20 um taller, at a41f9b2. The a41f9b2 figures come from ``.ci/run``
on a clean clone with an empty home folder, which passed in 26 min 54 s (synthesis 90 s, floorplan 39 s,
placement 537 s, placement report 385 s, early sign-off 47 s, then every check of ``make ci``).

Scan
----

From ``make check-scan`` at a41f9b2::

   registers: 11526 on clk and rx_clk, 147 on tck, 2 lockup latches
   PASS chain 0: 1441 registers from rx_data[0], ... ends on u_scan_end_0.q$_DFF_P_ to cb_data[0],
        lockups u_scan_lockup_0_0 (rx_clk to clk)
   PASS chain 2: 1440 registers from rx_data[2], ... ends on u_scan_end_2.q$_DFF_P_ to cb_data[2]

The eight chains hold 1,440 or 1,441 registers. ``make scan-flush`` shifted the flush and the
pseudo-random patterns through all eight on the placed netlist, and both bad inputs were rejected.

Congestion of the east end of channel Q
---------------------------------------

At e6a73fb the placement estimate left 288 overflowing gcells after 30 rounds, all outside the core at
its east edge, on six nets to the reassembly memory (``enqueue_crc``, ``address_q``, ``macro_bist_en``).
The global route after the clock tree of the same run failed with 2,198 overflowing gcells, again almost
all outside the core's east edge::

   Metal3         1246272        343974           27.60%             1 /  1 / 1817
   Total          5571776        865920           15.54%             3 /  4 / 2198
   [ERROR GRT-0116] Global routing finished with congestion.

The reassembly memory's pins under the link memory share a 43.5 um strip with the link memory's own, and
the router reached them round the east end of the core. Channel Q went from 420 to 440 um, which widens
that strip to 63.5 um (a41f9b2).

====================================  ===========  ===========
figure                                e6a73fb      a41f9b2
====================================  ===========  ===========
channel Q                             420 um       440 um
crossing nets / tracks                379 / 588    361 / 588
overflowing gcells, placement, 30     288          0
worst setup slack, registers, func    0.00 ns      +0.14 ns
worst setup slack, registers, bist    0.00 ns      +0.14 ns
utilization (macros and cells)        --           53.5%
====================================  ===========  ===========

Slow corner, ideal clocks, placement parasitics, from ``3_place_func.rpt`` and ``3_place_bist.rpt``. The
bus outputs read -6.43 ns there against ideal forwarded clocks and are judged after the tree.

Bus outputs after the tree (e6a73fb)
------------------------------------

``scripts/bus_timing.tcl`` on the clock-tree database of e6a73fb, one corner a session::

   bus outputs slow: worst setup -1.469 ns, worst hold 1.363 ns
   bus outputs fast: worst setup 2.337 ns, worst hold -0.409 ns

The lag window of design-review finding 9 is not met at either corner; the record of the first clock
trees (915563e) gives the make-up of the lag. Not run at a41f9b2: the clock tree and everything after it.
