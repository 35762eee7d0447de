First placement of the RTL
==========================

The first RTL was taken through ``make place`` (synthesis, floorplan, grid, global and detailed
placement with repair, 8 threads) on the floorplan that the trial netlist had settled
(``trial_placement_density.rst``). Synthesis gave 45,991 cells with 9,350 synthesis buffers,
which the floorplan step removes, and 8,586 flip-flops before the wrappers' and pads' logic was
joined. After scan replacement the placed design held 11,385 scan flip-flops.

Utilization
-----------

``make check-floorplan`` failed on the first run::

   FAIL utilization: 59.9% (cells 1103932 um2, macros 2791652 um2, core 6507854 um2), target 53%
   FAIL channel keep-out: 11 cells other than repeaters in the central channel or the row c gap

The core had been sized for about 0.7 mm2 of cells. The scan flip-flops alone take 0.73 mm2, and
the cells took 1.104 mm2 in all. The core height was raised from 1980.7 to 2237.8 um (592 rows),
and the die from 2700 to 2957 um, with the extra height in the south strip. The west and east
pads that face channel Q and the macro rows moved up with them. The second run measured 52.9%
(``rtl_place_2700.png`` shows the first, ``rtl_placement.png`` the third).

Cells in the channel
--------------------

The soft blockages kept the global placer out of the central channel and the gap between rows B
and C, but the legalizer still put five logic cells there in the second run (two nand2, a mux2, a
scan flip-flop and a tie cell). ``flow/keepout.tcl`` now runs after detailed placement: it holds
the repeaters that stand in the blockages, makes the blockages hard, legalizes again and restores
them. On the second run's database this kept 122 repeaters and moved the five cells out. The third
run, with the step in the flow and RTL a few edits newer, kept 144 repeaters and passed
``make check-floorplan`` in full.

==================================  ============  ============  ============
figure                              first         taller die    keep-out step
==================================  ============  ============  ============
die (um)                            4006 x 2700   4006 x 2957   4006 x 2957
utilization                         59.9%         52.9%         53.0%
crossing nets / channel tracks      382 / 588     426 / 588     445 / 588
logic cells in the channel          11            5             0
==================================  ============  ============  ============

Timing at placement
-------------------

Slow corner, func mode, placement parasitics, ideal clocks, second run:

============================================================  ===========
worst path                                                    slack (ns)
============================================================  ===========
clk: queue descriptor forwarding into ``desc_wdata``          -11.2
clk to tck: boundary capture of the ``clk`` pad               -16.9
cb_clk: ``cb_parity`` output, setup                           -3.5
fb_clk: ``fb_data[6]`` from the boundary register (EXTEST)    -3.9
clk: hold at SRAM data and mask pins (before the tree)        -0.77
============================================================  ===========

Total negative setup slack was -1787 ns. The descriptor forwarding path (10-bit compare, select,
11-bit increment) is the one that the plan calls out, and it is far from closing. The boundary
capture of the ``clk`` pad times the unbuffered clock net as data before the tree. The EXTEST
multiplexers are timed in func mode from tck into the forwarded clocks, because no case analysis
holds the tap's ``extest`` select at 0 there yet. Bus output
setup and hold, and the SRAM hold that the early macro clock is meant to cover, need the clock
tree and were not judged here.
