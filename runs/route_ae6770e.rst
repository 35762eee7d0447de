Routing, repair and sign-off at ae6770e
=======================================

``make eco`` on a worktree at ae6770e (8 threads), then ``make signoff`` at 3e9d34e on the same build
folder. Between the two commits only documents and run records changed, so every stage up to the repair
found its inputs unchanged (the stamps hold the hash of each stage's input files), and the finish and
the sign-off command ran fresh. The build folder was not made anew for ``make signoff``, which would have
taken about three more hours; the tree step of this run is described in the ae6770e clock tree record.

.. image:: route_ae6770e.png

The picture shows the repaired database without its filler cells: the three macro rows, channel Q
between the row pairs, the logic in the strips between the rows and south of them, and the bus output
cells in a line beside the south pads.

==============  ========  ============================================================================
stage           time (s)  result
==============  ========  ============================================================================
global routing  694       no overflow after 19 extra rounds; antenna repair inserted 16 jumpers, none left
detailed route  2221      0 violations, 0 antenna nets after the flow's repair
repair (eco)    2140      3,422 cells added or resized, 6,399 nets routed again, 0 violations, 0 antennas
==============  ========  ============================================================================

Timing after routing
--------------------

In the flow's view (both corners loaded, extracted parasitics) the routed design read setup -11.99 ns,
TNS -448.13 ns and hold -1.59 ns. With placement parasitics the same database reads +0.34 ns of setup,
so the misses come from routed wires: the worst path ends at ``u_core.u_qm.u_queue.reas_addr[6]``, where
an ``sg13g2_a221oi_1`` of the descriptor address select drives 0.52 pF of wire with a slew of 9.98 ns
(7.45 ns of delay at the slow corner)::

   _42850_/Y (sg13g2_a221oi_1)      0.518 pF   9.978   7.451   20.778 ^
   wire11190/X (sg13g2_buf_8)       0.487 pF   0.444   1.792   23.093 ^
   slack (VIOLATED)                                            -11.987

The repair on the routed database mended 253 slew and 186 capacitance violations (118 buffers, 163
cells resized), sized 42 cells for setup and inserted 3,117 hold buffers. It could not buffer for setup:
every buffering move failed (RSZ-0075), because with extracted parasitics loaded the repair has no
estimate for the nets that a buffer would make, and a placement estimate beside the loaded parasitics
stops the repair (EST-0104). After it, the flow's view read setup -6.82 ns, TNS -25.27 ns and hold
+0.10 ns, and the slow corner alone, in a session of its own::

   u_core.u_qm.u_queue.reas_addr[1]$_DFF_PN0_/D      -8.017
   u_core.u_qm.u_queue.reas_addr[6]$_DFF_PN0_/D      -7.778
   u_core.u_mgmt.result[15]$_DFFE_PN0P_/D            -5.507
   u_core.u_qm.u_queue.reas_addr[9]$_DFF_PN0_/D      -2.685
   tns max -75.61

The misses are few endpoints behind long routed nets of weak cells, which a repair with buffering
after global routing would reach. The flow skips that repair (about 4 minutes per 1,000 nets), and the
repair on the routed database cannot buffer, so routed setup stays open.

Bus outputs after routing
-------------------------

``scripts/bus_timing.tcl`` on the repaired database with its extracted parasitics, one corner a session
(``make signoff``): setup at the slow corner is missed by every bit, from -0.24 ns (``fb_data[7]``) to
-1.45 ns, and by -2.56 to -2.75 ns on ``fb_data[5]``, ``cb_valid`` and ``cb_soc``, whose registers stay
in the core behind a shared gate; hold at the fast corner is met by every bit, by +0.31 ns or more. The
routed wires and the repair moved the lag later than after the tree, where hold missed by up to 0.30 ns
and setup by 0.94 ns on the bits beside their pads. For every bit the sum of the two slacks is still
negative, as after the tree: no shift of the register clocks closes the window. Three causes were read
on the paths. The five delay cells grow from 1.34 ns at the fast corner to 3.29 ns at the slow one,
the output registers' branch of the tree grows by about twice as much as the forwarded clock's own
repeaters do, and 5% OCV is taken on both 4 ns pads. Clocking the output registers from the forwarded
clock's repeaters, so that the two paths grow alike, is the next change to try; the plan's sizing of the
delay (design-review finding 9) left out the muxes, the register branch and OCV on the delay cells.

Sign-off
--------

``make signoff`` at 3e9d34e ran the sign-off command with ``--record``. The kernel's out-of-memory
killer stopped it after 2,020 s, with 26.8 GB resident, while its DRC, LVS and density decks were
running beside it; the checks that had finished by then::

   PASS  design, size, bench, placement, coverage, mutants, parasitics, corners, power, macros,
         exceptions, constrained, sdc
   FAIL  structure, equiv, gatesim, antenna, grid, rtl     each only for its pending row: nothing
                                                           failed under it any more
   OPEN  crossings    the EXTEST select is named u_tap.extest in the netlist (fixed at 14dda9a,
                      where a run of crossings alone passes 31 of 32 items, the 32nd its pending row)
   OPEN  slack        setup -9.93 ns func slow (140 endpoints), recovery -1.10 ns, hold -0.07 ns
                      fast, shift hold -3.88 ns slow (1,444 endpoints), bus output setup -3.10 ns
   OPEN  electrical   222 pins over their slew, 100 over their capacitance at the slow corner
   OPEN  clocks       clock slew 1,107 ps at one leaf (typical), port skew 1.99 ns in shift

Gate-level simulation of all eleven runs passes on the synthesized and the final netlist, the BIST run
on the final netlist included, which is the requirements' proof of BIST; equivalence of the final
netlist to the synthesized one and to the RTL passes with ``scan_en`` at 0.

The project's own checks in the same ``make signoff``: utilization 53.45% at placement; hold buffers
7.11% of the cell area (6,043 cells); clock trees within the fanout limit, with the ``rx_clk`` insertion
at 1.20 ns against 1.0 ns, the memory pins 0.95 to 2.08 ns ahead of the repaired leaves against
1.0 +/- 0.1 ns, and the forwarded clocks failing because the check took the net after their own
repeaters for their tap (mended after the run: run again on the same database, both forwarded clocks
pass, tapping the root net ``boundary_capture[0]`` through three repeaters); the four-state run of the final netlist, no control output unknown and IDCODE read; signal
layers, none above Metal5, with the bad input rejected; the eight chains and their flush on the final
netlist; bus outputs pass at the fast corner and fail at the slow one.

Checks run on their own
-----------------------

After the stop, ``routing``, ``ir``, ``goals``, ``levels`` and ``faults`` ran in one run of their own
(``--only``, on the same build at 14dda9a)::

   FAIL  routing   rules: Min_Area 16,461 on Metal2, 2,338 on Metal3, 869 on Metal4; one Metal3 spacing
                   (_11619_ at 2390.1, 1929.5 um); top_layer: the bond pads' own TopMetal2 pins
   OPEN  ir        drop on VDD 1.95% (23.4 mV) at clkbuf_7_109_0_boundary_capture[0]_regs
                   (2515.9, 1470.9 um) against 1.6%; VSS passes
   ERROR goals     the bench figures are measured by the bench check, which this run left out
   N/A   levels    no hardened block

The routing check notes that no wire has a patch: the repair script extracted parasitics before it wrote
the database, and the extraction drops the router's minimum-area patches. The final report of the flow
writes its database first, and the routing check of 915563e found no rule violation. The script writes
the database first since 5140d39; the repaired database of this record still lacks the patches.

The decks ran in one more run of their own (``--only lvs,drc``, on the same build at 14dda9a), on the
finished GDS with seal ring and fill::

   PASS  lvs   27 of 27 items passed, 2,046 s (macros, pads and fillers as the kit's black boxes)

The DRC run had not finished when this record was written (two of the sign-off command's extra decks
were still running after 95 minutes), so the drc check has no verdict. Read from the report databases
that had been written by then (the kit's main deck among them):

============================  =======  ===================================================================
deck                          items    content
============================  =======  ===================================================================
density                       8        M1Fil.h (1), M3Fil.h (2), M4Fil.h (4), M5Fil.h (1): 800 um windows
                                       under 25% coverage
minimum area (extra5)         58,559   M2.d 47,720, M3.d 7,784, M4.d 3,055: the dropped patches
extra1 to extra3              0
front end (kit's deck)        0
back end (kit's deck)         960      Pad.fR on Metal2 to TopMetal2 (875, first at 3859, 1565 um beside
                                       an east pad), TopVia1 TV1.a and TV1.b (78, near 3401, 1950 to
                                       2041 um), M2.a and M2.b (6)
wells (kit's deck)            6        NW.b1
============================  =======  ===================================================================

The minimum-area counts agree with the routing check and have the same cause. The pad rules, the
TopVia1 shapes, the Metal2 and well items and the windows short of fill coverage were counted, not
diagnosed.

Repair again at e614824
-----------------------

The repair stage ran again on the same routed database with the script that writes the database before
extraction (``make eco`` and ``make finish`` at 26ad4dd; 2,173 s and 523 s, 8 threads). The flow's view
is unchanged (setup -6.82 ns, hold +0.10 ns). The routing check, in a run of its own, now passes its
rules (5 of 7 items; the two failing items are the stale minimum-area row, since removed, and the
top-layer row that stays with the command)::

   FAIL  routing      5 of 7 items passed, 364 s
         fail top_layer: 48 nets above Metal5: cb_clk on TopMetal2 at 3566.000 105.000 um, ...

``make signoff`` at e614824 on this build then ran the whole command again. The kernel's out-of-memory
killer stopped it after 24 checks and 1,817 s, at 27.2 GB resident in the command's own process, while a
detailed routing run (about 4 GB) and the project's own checks ran beside it; nothing was recorded. The
24 checks it finished gave the same figures as above: setup -9.9315 ns, recovery -1.0953 ns, output
setup -3.098 ns, fast hold -0.0719 ns, shift hold -3.8778 ns (slow) and -2.3644 ns (fast, 5,115
endpoints), clock slew 1,107.1 ps, port skew 1.9859 ns in shift; design, size, structure, equiv,
bench, placement, coverage, gatesim, mutants, antenna, grid, parasitics, power, macros, corners,
crossings, exceptions, constrained and sdc pass. The own checks that followed pass as before
(utilization 53.45%, hold buffers 7.11%, scan chains and flush, four-state run, signal layers), except
the clock tree script's rx_clk insertion (1.202 ns against 1.0 ns) and memory clock offsets (0.953 to
2.082 ns against 1.0 ns).
