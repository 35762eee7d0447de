First clock trees at 915563e
============================

``make final`` on a worktree at 915563e (8 threads), the first run through the clock tree. It has the
shifting serializers but the queue manager, ingress and management of a576d01, and no scan chains.
Synthesis 90 s, floorplan 50 s, placement 298 s, placement report 212 s, clock tree 142 s.

Placement
---------

From ``3_place_floorplan.rpt`` and ``3_place_func.rpt`` (slow corner, ideal clocks)::

   crossing nets 358, channel tracks 588 (Metal2 and Metal4 over 143.4 um)
   max_delay/setup group clk
   u_core.u_qm.u_queue.desc_wdata[60]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.32    9.51   -0.18 (VIOLATED)
   global route: 0 overflowing gcells
   worst setup slack at registers and macros: -0.18

The bus outputs are left out here: with ideal clocks they read -6.5 ns, since the data path has its five
delay cells and the pads while the forwarded clocks have no latency.

Clock trees
-----------

``flow/macro_clock.tcl`` took 49 clock pins out of the tree (26 macro pins, 23 output registers). The
register leaves of ``clk`` arrive at 3.59 ns on average at the slow corner. After the tree, repair
inserted 2,665 hold buffers (3.35% of the cell area by ``scripts/check_hold_buffers.tcl``) and left setup
at -0.06 ns and hold at +0.10 ns in the flow's own view.

Macro clock pins, slow corner, against the 3.59 ns of the leaves: pay1 2.28, pay5 and desc 2.43, the
lookup ways 2.60 to 2.65, pay2 2.85, pay4 3.13, reas 3.19, pay0 3.37, link 3.58, pay3 3.61 ns. Ten of the
thirteen macros are 0.4 to 1.3 ns early; pay0, the link memory and pay3, at the north-west and
north-east ends of channel Q, are not, because no early branch lies near them and the buffer of their
own sits at the end of up to 1.6 mm of wire (0.8 ns). ``scripts/check_clock_trees.tcl`` counts 24 of
the 26 pins outside 1.0 +/- 0.1 ns. The forwarded clocks' muxes hung on a leaf of the tree, four buffers
below the root.

Bus outputs
-----------

``scripts/bus_timing.tcl``, one corner a session, placement parasitics::

   bus outputs slow: worst setup -1.851 ns, worst hold 1.793 ns
   bus outputs fast: worst setup 2.548 ns, worst hold -0.351 ns

At the slow corner ``fb_data[0]`` lags its forwarded clock by 5.8 ns at the pins against the 4.9 ns that
the 4.5 ns budget and the uncertainty allow; at the fast corner the worst output lags by 0.7 ns against
the 1.1 ns needed. The lag is made of the register's clock against the forwarded clock (0.8 ns slow),
clock-to-output (0.35), the test and extest muxes (0.9 ns slow, minimum-size cells, since the flow does
not repair these paths), the five delay cells (3.27 ns slow, 1.28 ns fast) and the difference of the two
pads' edges (+0.46 ns slow for a rising data edge, -0.58 ns fast for a falling one against the rising
clock). The delay cells alone grow by 2.0 ns from fast to slow, half of the 4.15 ns window, so the window
holds only if the rest is tight and equal across the 23 outputs; here the registers' clocks spread over
0.4 ns.

============================  ============  ==============
figure                        a576d01       915563e
============================  ============  ==============
placed setup WNS, registers   -9.90 ns      -0.18 ns
global-route overflow         8,114         0
crossing nets                 445           358
hold buffers                  not built     3.35% of area
bus output setup, slow        not judged    -1.85 ns
bus output hold, fast         not judged    -0.35 ns
============================  ============  ==============

The global route after the tree converged with no overflow; its repair then took about four minutes per
1,000 nets and was stopped after 17,000, and the flow now skips it. Detailed routing of this run is the
routing record's subject.
