Placement at fe8368f
====================

``make place`` on a clean clone at commit fe8368f, on which all eleven bench runs pass, with the place report's
global route bounded to ten congestion rounds. Synthesis 83 s, floorplan 53 s, placement 351 s, report 141 s,
early sign-off 46 s (partial, passed). The picture is ``rtl_place.png``. From ``3_place_floorplan.rpt``, func mode,
ideal clocks, placement parasitics::

   max_delay/setup group clk     (slow)
   u_core.u_qm.u_queue.desc_wmask[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.25   19.30  -10.04 (VIOLATED)
   max_delay/setup group fb_clk  (slow)
   fb_data[6] (output)                     5.20    8.71   -3.51 (VIOLATED)
   min_delay/hold group cb_clk   (fast)
   cb_data[0] (output)                    51.05   51.87    0.82 (MET)
   min_delay/hold group clk      (fast)
   u_core.u_mem_desc/u_macro/A_BM[24] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    0.43    0.11   -0.32 (VIOLATED)
   tns max -2237.24
   global route: 8106 overflowing gcells

The worst clk path has moved from the cell serializer to the queue manager's descriptor write mask: the enqueue
modify stage (forward select, count compare, action decode) fans out to the 64 mask and data bits of the descriptor
write through long placement wires, since the descriptor macro's pins lie in row B and the queue manager spreads over
channel Q. The serializer byte select is close behind. Both need RTL work: a registered action decode ahead of the
fan-out, and a shifting serializer.

Bus outputs (design-review finding 9), ideal clocks: setup misses by 3.2 to 3.5 ns at the slow corner; hold is met
at both corners, with 1.39 to 1.50 ns at the slow corner and 0.71 to 0.82 ns at the fast corner, against the
forwarded clocks through the same pad type. The figures change once the trees exist. Macro mask-pin hold misses by
0.77 ns (slow) and 0.32 ns (fast) with ideal clocks, as design-review finding 10 predicts without the early macro
clock.

==========================  ==================  ==================
figure                      0ac6e75             fe8368f
==========================  ==================  ==================
setup WNS, clk (slow)       -9.90 ns            -10.04 ns
setup TNS                   -1849.78 ns         -2237.24 ns
bus output hold (fast)      not read            +0.71 ns
macro pin hold (fast)       not read            -0.32 ns
global-route overflow       3,627 (unbounded)   8,106 (ten rounds)
crossing nets / tracks      445 / 588           428 / 588
design area, utilization    3,897,655 um2, 53%  3,898,856 um2, 53%
==========================  ==================  ==================

The two overflow figures are not comparable: the bounded route stops after ten rounds. Not run: clock tree and
anything after it.
