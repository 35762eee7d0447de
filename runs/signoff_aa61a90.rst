Sign-off of the aa61a90 build: the layout of the constraint and repair changes after 5f5acf5
============================================================================================

The layout is the build of aa61a90 in a worktree whose ``build/`` was an empty folder: ``make final`` at
3de4416 (synthesis to the routed, filled final report, 8 threads), then ``make finish`` at aa61a90, whose
inputs to those stages hash the same, so that it reused them and built the repair on the routed database
and the seal ring and fill. The sign-off command and the project's own checks ran as ``make
signoff-checks`` in a second worktree at 457dfce on that build folder. 457dfce differs from aa61a90 in
``constraints/common.sdc`` (tdo's board load back to 10 pF from the 9.5 pF that the layout was built
with, and the chain ends' 20 ns bound written to their D pins in place of from rx_clk through the line
inputs, the same eight paths), in ``make signoff-checks`` and in documents. The worktree has no
``../shared``, so the command's ``lock`` item printed N/A.

.. image:: route_aa61a90.png

The picture (``flow/picture.tcl`` and ``flow/picture.py`` on the final database, filler cells left out)
shows the pad ring, rows A, B and C, the link memory at the east end of channel Q, and the blockages in the
gap between rows B and C and over the central channel.

What changed since the build of 5f5acf5
---------------------------------------

- 7f48dbb: every scan chain starts on its share of the rx_clk registers and changes clock once (eight
  lockups, review entry 57).
- 3de4416: the flow's constraints keep hold on the rx_clk and clk crossings, which shift and capture time
  as synchronous paths (entry 60); the path from the line inputs to the chain ends' D keeps a 20 ns bound
  (entry 57); jtag's boundary outputs are budgeted from the falling edge that launches them (entry 61);
  the repair on the routed database runs in two rounds at a 40% slew and capacitance margin (entry 58).
- 2dc78eb and aa61a90: each round of that repair first balances every bus output's window by stepping
  its delay stages within the delay cell family (``flow/bus_trim.tcl``, entry 50). aa61a90 changed the
  balance's aim after the first start of the repair stage, which was stopped in its first round: with
  aims of 0.1 ns setup and 0.03 ns hold, a step took fb_eop from setup +0.056 and hold +0.106 ns to +0.350
  and -0.007 ns.
- 03b3fe2: a second repair_design on placement estimates in each round, for the nets that the first pass
  made (entry 58).

Flow stages
-----------

========================  ========  ==============================================================
stage                     time (s)  result
========================  ========  ==============================================================
synthesis                 57
floorplan                 45
placement                 351       worst slack +0.02 ns after its setup repair (ideal clocks); chains
                                    1,440 and 1,441 registers, 8 lockups, 2,060 scan enable buffers
placement reports         252
clock trees               303       2,297 hold endpoints (worst -1.64 ns, write_gray to its
                                    synchronizer) closed with 2,503 hold buffers (1,619 at 5f5acf5);
                                    -1.09 ns in the flow's view
global routing            2,336     0 overflow, 6,897,528 um; 186 buffers, 285 hold buffers; -1.43 ns in
                                    the flow's view (a chain end to cb_data[6], a scan-out path that the
                                    flow, with test_mode free, times against the bus output budget)
detailed routing          3,120     0 violations, antenna check clean
final report              343       -0.88 ns, tns -7.92 ns (flow's view)
repair, routed database   3,795     two rounds, below; final report and GDS included
seal ring and fill        748
========================  ========  ==============================================================

Repair on the routed database (``6_trim_*.log``, ``6_eco_1.log`` and ``6_eco_2.log``, flow's view):

=====  ============  ===================================  ===========  ==============  ===================
round  bus stages    repair_design, first and second      cells, nets  after: setup    after: hold
       changed       pass (slew, capacitance found)                    (tns)
=====  ============  ===================================  ===========  ==============  ===================
1      31            376, 266 / 134, 83                   903, 2,056   -0.14 (-0.25)   -0.14 ns
2      8             71, 88 / 34, 4                       99, 196      -0.13 (-0.26)   +0.10 ns
=====  ============  ===================================  ===========  ==============  ===================

Round 1 took 39 minutes and round 2 16 minutes (8 threads). After round 1 one pin outside the pads stood
over its capacitance (wire19937, 0.30 pF), after round 2 none, in the flow's view. The flow's worst
setup after the repair is a scan-out path (u_scan_end_2 to cb_data[2]), which sign-off's func mode does
not time.

The command, every check but the decks
--------------------------------------

``SIGNOFF PARTIAL barnacle_qm (not signed off): 23 passed; open: routing, slack, electrical; not
applicable: lock, frozen, rebuilt, levels, faults, record; not run: drc, lvs``

Passed: design, size, structure, equiv, bench, coverage, antenna, placement, crossings, grid, power,
gatesim, macros, parasitics, corners, ir, rtl, mutants, exceptions, constrained, clocks, sdc, goals. The
three open checks are on their pending rows; their items are below.

Figures (runs/signoff.csv)::

    cell_area_um2=1.3471e+06 wire_length_um=5.642e+06 power_mw=165.8 period_ns=10 setup_slack_ns=-0.4506
    hold_slack_ns=-0.9525 ir_drop_pct=1.360 clock_slew_ps=121.9 port_skew_ns=0.579 mutants 28 of 30

=====================================  ===========  ===================================================================
item                                   figure       where
=====================================  ===========  ===================================================================
setup, func, bist, jtag, slow          -0.451 ns    u_qm.u_queue forward_queue to link_req; 9 of 25,144 endpoints, 1.92
                                                    ns in all; +1.98 ns typical, +3.00 ns fast (5f5acf5: -0.83 ns)
output setup and hold, every mode      pass         bus outputs (5f5acf5: -0.93 ns func, -3.41 ns jtag)
hold, func, bist, jtag                 +0.0126 ns   fast corner; +0.218 ns slow
hold, capture                          +0.060 ns    fast corner (5f5acf5: -1.86 ns slow)
hold, shift, slow                      -0.953 ns    scan_en to u_qm.u_queue pay5_label[8] SCE; 247 endpoints; 855 at
                                                    typical (-0.77 ns), 2,009 at fast (-0.69 ns)
electrical, slow                       2 slew       fanout19819/A 2.664 ns against 2.507; u_mem_pay4 A_BM[32] 0.641 ns
                                                    against 0.595 (5f5acf5: 14 slew and 29 capacitance items)
electrical, every corner               10.25 pF     the tdo pad's load against its 10 pF table
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's row)
=====================================  ===========  ===================================================================

Worst func setup, from ``timing/func/slow_1p08V_125C/setup.rpt`` (clock lines left out)::

     3.7115 ^ u_core.u_qm.u_queue.forward_queue$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     4.6861 ^ u_core.u_qm.u_queue.forward_queue$_DFF_PN0_/Q      318.6 fF, slew 1.016
     7.1638 ^ fanout14353/X (sg13g2_buf_1)                        after four more buf_1 fanout stages
    11.2099 v _36019_/Y (sg13g2_nor2_1)                           a chain of 15 nand, nor and inv gates
    12.3778 ^ _36020_/Y (sg13g2_nor4_2)                           98.4 fF, slew 1.330
    12.4040 ^ u_core.u_qm.u_queue.link_req$_DFF_PN1_/D
    11.9534   required (clk at 12.69, -0.3 uncertainty, +0.18 reconvergence, -0.61 setup); -0.4506 slack

In the flow's view after the repair this path met: the flow extracts with the rules' nominal values,
while sign-off's slow corner takes their capacitance times 1.12 (the command's note). Worst shift hold::

     0.0000   input external delay (scan_en, 0 ns after clk)
     0.3560 ^ u_pad_scan_en/p2c
     2.4812 ^ u_core.u_qm.u_queue.pay5_label[8]$_DFF_PN0_/SCE    through five enable tree buffers
     3.6628 ^ .../CLK (clk tree);  -0.2791 library hold time;  -0.9525 slack (VIOLATED)

The flow gives scan_en no input delay (it is free, so that the shift paths get hold repair), so no hold
repair sees the enable tree's paths; shift, which times scan_en as a port at 0 ns after clk, does. At
5f5acf5 these paths stood behind the crossings' -1.86 ns.

The project's own checks
------------------------

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.43% (target 53% within two points)
hold buffers                      pass     3.64% of the cell area, 3,000 cells (2.62% at 5f5acf5)
clock trees, slow                 fail     rx_clk 1.204 ns from its pad output to the latest leaf (under
                                           1.0 ns); memories 0.921 to 1.801 ns ahead of the mean clk leaf,
                                           18 of 26 pins outside 1.0 +/- 0.1 ns; memory clock slew 0.054 ns
clock trees, fast                 fail     memories 0.356 to 0.800 ns ahead, 18 of 26 outside 0.45 +/- 0.1 ns
four-state run, final netlist     pass     no control output unknown 2,000 cycles after reset; IDCODE read
signal layers                     pass     no routed signal wire above Metal5 (and the bad input rejected)
scan chains, final database       fail     enable: largest fanout 9 (limit 8), the only failing item;
                                           chains 1,440 to 1,441, 8 lockups, every register on a chain
scan flush, final netlist         pass     every chain's measured length equals its own, 0 mismatches
bus outputs, slow                 pass     setup +0.106 ns (cb_data[0]), hold +2.006 ns
bus outputs, fast                 pass     setup +2.991 ns, hold +0.013 ns
================================  =======  ================================================================

The scan check's fanout of 9 counted four antenna diodes on net20528 of the enable tree; the check now
leaves diodes out, as the sign-off electrical check does (aa53d65), and reads 8 on the same database. The
run was not repeated at aa53d65 as a whole; that check alone was run again.

Decks
-----

``SIGNOFF PARTIAL barnacle_qm (not signed off): 2 passed`` (``--only drc,lvs``). LVS passes, 27 of 27
items (2,894 s). drc passes, 3 of 3 items (2,914 s): the command counted no item, and noted 875 markers
inside black boxes where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2), which it does not
count. The extra rules were not run (``decks.extra_rules`` is false, as the command notes). ``make
signoff-checks`` ended with an error, since the own checks above (clock trees, scan) fail.

Not done, and why
-----------------

- The repair on the routed database times on the nominal extraction, so that paths within 0.45 ns at
  the slow corner met in its view (review entry 63); a repair on the slow corner's maximum-RC extraction
  was not tried.
- Hold on scan_en in shift (review entry 64) has no repair yet; the flow's constraints give scan_en no
  input delay.
- The own clock-tree check's rx_clk insertion and memory offsets stand as at 5f5acf5 (review entry 52).
- The kit's extra DRC rules were left out, as at 5f5acf5.
