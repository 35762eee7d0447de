Sign-off of the 8638626 build, made by ``make signoff`` at f9474ae
===================================================================

The whole flow was built in a worktree at 8638626 (placement to the finished GDS, 8 threads), and ``make
signoff`` was then run in the checkout at f9474ae with ``build/`` linked to that build. Every stage's inputs
hash the same at both commits, so the target rebuilt nothing and went straight to the command and the
project's own checks. The command ran in two parts, as ``make signoff`` does since 6d28eec: every check but
the decks with ``--record`` (1,416 s, 6 cores), then ``drc`` and ``lvs`` beside the own checks (see
`Decks`_).

.. image:: route_8638626.png

The picture (``flow/picture.tcl`` and ``flow/picture.py`` on the final database, filler cells left out)
shows the pad ring, rows A, B and C, the link memory at the east end of channel Q, the hard blockages in
the gap between rows B and C and the soft one over the central channel. The logic fills channel Q and two
blocks of the south strip.

What changed since the last routed build (ae6770e)
-------------------------------------------------

- 59482af: repair on global-route parasitics, Metal2 at 0.35 for global routing, hard blockages in the gap
  between rows B and C (review entry 51).
- e98238e and 28a4b59: overlapping TopVia1 arrays of the grid removed (entry 54); pair gap 2.4 um (entry
  55); clock nets split at the macro rows (entry 52); reset trees sized up to x8 (entry 53).
- 2350aa2: fill pitch per 200 um tile (entry 56).
- 8638626: a clock trunk from the central channel's south mouth for row C's memories (entry 52).

Flow stages
-----------

Stage times on 8 threads: global routing 2,017 s, detailed routing 3,534 s, final report 401 s, repair on
the routed database 2,462 s, seal ring and fill 823 s. Synthesis, floorplan and placement had run in a
worktree at c1e7fdd, whose inputs to those stages are the same, and their results were copied and reused
by hash; the tree step ran at 8638626 (234 s).

Tree step (``4_1_cts.log``)::

    [INFO FLW-0090] clock net boundary_capture\[0\]: 2943 loads north of the rows on the driver's side, 3958 south through the central channel, 4 repeaters to the mouth
    [INFO FLW-0090] clock net u_core.u_ingress.g_bank\[5\].bank_clk: 12 loads south of the rows on the driver's side, 52 north through the central channel, 1 repeaters to the mouth
    [INFO FLW-0061] register leaves at 3.504 ns on average (9835 pins), forwarded clocks at 2.424 ns; targets: macros 2.504 ns, output registers 3.024 ns
    [INFO FLW-0067] 3 of 5 far-side trunk repeaters kept
    [INFO FLW-0095] 812 buffers and inverters of 5 reset trees sized up
    [INFO RSZ-0032] Inserted 3319 hold buffers.

Memory clock pins after the tree (estimate at placement parasitics): 2.07 to 2.62 ns, 0.88 to 1.44 ns ahead
of the leaves. Without the south trunk (the same placement at c1e7fdd) look0 and look3 arrived at 3.31 and
3.46 ns and the step inserted 3,638 hold buffers.

Global routing (``5_1_grt.log``): 0 overflow on every layer (Metal2 18.1%, Metal3 24.3%, Metal4 5.1%, Metal5
10.2% of resources used), 6,946,286 um; the repair on its parasitics inserted 106 buffers and 109 hold
buffers; worst slack +0.02 ns in the flow's view (func constraints, both corners loaded).

Detailed routing: 0 violations after the last iteration, antenna check 0 net and 0 pin violations.

Repair on the routed database (``6_eco.log``, flow's view)::

    before the repair
    worst slack max -1.69
    tns max -39.66
    [INFO RSZ-0038] Inserted 132 buffers in 181 nets.
    [INFO RSZ-0032] Inserted 117 hold buffers.
    [INFO FLW-0070] 339 cells added or resized by the repair
    [INFO FLW-0071] 768 nets routed again

and after extraction of the repaired layout: worst slack -1.78 ns, tns -76.86 ns. The repair made the
design worse: ``flow/eco.tcl`` reads the routed SPEF and estimates nothing, so the nets its repair_design
makes have no wire parasitics when their drivers are chosen. ``fanout20195`` (sg13g2_buf_1, on 632 fF after
routing) and ``wire20156`` (823 fF) are its cells; neither is in the netlist before the repair (review
entry 58). The stage's own report after its extraction (``after the repair`` in ``6_eco.log``) read +0.04
ns where the final report of the same database reads -1.78 ns, which suggests that the SPEF read at the
start of the stage still stands in its timing view; that was not checked further.

The command, every check but the decks
--------------------------------------

``SIGNOFF PARTIAL barnacle_qm (not signed off): 22 passed; open: routing, ir, slack, clocks, electrical; not
applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs``

``record`` is not applicable because this part wrote the figures (``21 figures were written to
runs/signoff.csv, not compared``). Passed: lock, design, size, structure, equiv, bench, coverage, placement,
gatesim, power, grid, antenna, crossings, macros, parasitics, corners, rtl, mutants, exceptions,
constrained, sdc, goals.

Figures::

    cell_area_um2=1.3526e+06 wire_length_um=5.67e+06 power_mw=166.1 period_ns=10 setup_slack_ns=-4.6906
    hold_slack_ns=-2.667 timed_endpoints=160541 excepted_endpoints=20888 exceptions=21 multicycles=7

(``setup_slack_ns`` is the worst over every mode, the jtag output path; func's worst is -2.73 ns.)

Open items, as the command gave them:

=====================================  ===========  ===================================================================
item                                   figure       where
=====================================  ===========  ===================================================================
setup, func, bist, jtag, slow          -2.7309 ns   u_mem_desc rdata[60] to u_queue.reas_req; 90 of 25,136 endpoints,
                                                    149.4 ns in all; +2.51 ns typical
output setup, func and bist, slow      -3.0038 ns   cb_valid; 23 of 25 endpoints (output hold passes, +0.34 ns fast)
output setup, jtag, slow               -4.6906 ns   u_tap.extest to cb_data[3]
hold, shift and capture                -2.667 ns    rx_data[4] to u_mem_look0 wdata_q[23]/SCD; -1.30 ns fast,
                                       slow         118 to 342 endpoints
hold, jtag                             -0.654 ns    rx_parity to u_bsr.shift_register[13]/D, 10 endpoints
clock slew, every mode, typical        162.34 ps    u_cell_tx.cb_data[6]/CLK; 6 of 11,676 pins over 150 ps
electrical, slow                       50 slew,     _45751_/B 5.571 ns; wire20156/X 823.4 fF
                                       45 cap
electrical, typical and fast           24 and 7     u_mem_reas A_BM[8] 1.913 ns typical; u_pad_tdo/pad 10.24 pF fast
IR drop, VDD                           1.6202%      19.4 mV at a clock buffer at 2343.1, 1833.8 um (VSS 1.10%)
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's row, tried again)
=====================================  ===========  ===================================================================

Passing items that were open at ae6770e: recovery (+4.65 ns slow), func hold at the fast corner (+0.087
ns), port skew in every mode (shift: clk 0.66 ns, rx_clk 0.34 ns against 1.2 ns), power 166.1 mW.

Worst func setup path, from ``timing/func/slow_1p08V_125C/setup.rpt`` (clock lines left out)::

    3.4656 ^ u_core.u_mem_desc/rdata[60]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    4.6486 ^ u_core.u_mem_desc/rdata[60]$_DFF_P_/Q (sg13g2_sdfrbpq_2)       457.99 fF
    5.2383 ^ load_slew15531/X (sg13g2_buf_8)                                 631.54 fF
    7.9965 ^ fanout20195/X (sg13g2_buf_1)                                    631.87 fF, slew 3.97 ns
    9.8364 v _35893_/Y (sg13g2_nor2_1)
    ...
   14.9930 ^ u_core.u_qm.u_queue.reas_req$_DFF_PN1_/D                       slack -2.7309

The project's own checks (same ``make signoff``)
------------------------------------------------

- Utilization (placed database): 53.47%, target 53% within 2 points: pass.
- Hold buffers: 4.45% of the standard-cell area (3,685 sg13g2_dlygate4sd3_1, 60,175 um2 of 1,352,637
  um2), under 10%: pass.
- Clock trees (``scripts/check_clock_trees.tcl``, final database and SPEF): fail, two items at the slow
  corner and one at the fast. Slow: clk 9,866 leaves, insertion from the port 2.323 to 3.793 ns (mean
  3.174), skew 1.470 ns; rx_clk 1,660 leaves, 1.188 to 1.702 ns, skew 0.513 ns, and 1.207 ns from the pad
  output to the latest leaf against the script's limit of 1.0 ns (fail); tck 148 leaves, skew 0.757 ns.
  Memory clock pins 0.955 to 1.805 ns ahead of the mean clk leaf, 14 of 26 outside 1.0 +/- 0.1 ns (fail;
  pay0 1.80, link memory 1.65); slew at the memory pins 0.057 ns (pass, at most 0.2). Fast: memories 0.399
  to 0.790 ns ahead, 12 of 26 outside 0.45 +/- 0.1 ns (fail). The frame and cell bus port registers lie
  2.323 to 2.946 ns, up to 0.851 ns from the mean leaf. Both forwarded clocks leave the root net.
- Four-state run on the final netlist: 0 outputs unknown in 2,000 cycles after reset, IDCODE 10b0c001 read
  through tdo: pass.
- Signal layers: 64,610 routed nets, none above Metal5: pass; its bad input (a TopMetal1 wire on
  cb_data[0]) is rejected.
- Scan chains on the final database: 8 chains of 1,440 to 1,441 registers (spread 0.07%), 2 lockup
  latches, 11,526 of 11,526 registers on chains, scan enable through 2,081 buffers with fanout at most 8:
  pass. Shift simulation of the final netlist: every chain's measured length equals its stitched length,
  0 mismatches, 5,797 shift cycles: pass.
- Bus outputs (``scripts/bus_timing.tcl``): slow, worst setup -2.706 ns and worst hold +2.886 ns (fail);
  fast, worst setup +1.864 ns and worst hold +0.362 ns (pass).

Review findings 9, 10 and 11 on the routed design
--------------------------------------------------

- Finding 9 (bus output hold): met at both corners (+0.34 ns at the fast corner in the command, +0.362 ns
  in the own script); the window now misses on setup at the slow corner (entry 50).
- Finding 10 (memory clock about 1.0 ns ahead, slew at most 0.2 ns): slew met (0.057 ns); the offset is
  0.96 to 1.81 ns after routing, 14 of 26 pins outside 1.0 +/- 0.1 ns, since the routed leaves average 3.17
  ns against the 3.50 ns that the tree step aimed at; memory input hold passes at every corner in func.
- Finding 11 (die and central channel): 0 global-route overflow, 416 crossing nets against 586 channel
  tracks at placement.

Decks
-----

The deck part (``--only drc,lvs``, 6 cores) started at the end of the first part and ran beside the own
checks. Its LVS verdict::

    PASS  lvs          27 of 27 items passed, 2297 s
        note: black boxes, not checked inside: the three SRAM macros, bond pads, corner, pad fillers and the
        signal and supply pads (the kit's)

The drc check had not ended when this record was written. Read from the report databases that its decks
had written by then (``drc/*.lyrdb``): density 0 items (the kit's density deck, 1,861 s), wells 0, front
end 0, extra1 0, extra2 0, extra3 0, extra5 (minimum area) 0; the kit's main deck (``tiled.drc``, run on
tiles) 875 items, all Pad.fR beside the pads (Metal2 505, TopMetal2 98, Metal3, Metal4, Metal5 and TopMetal1
68 each), which the command notes and does not count. The 78 TopVia1 items and the Metal2 and Metal3
notches of ae6770e are gone. Extra decks 0 and 4 were still running.

What was not done
-----------------

- The nets routed round the ends of rows B and C were not counted on this build.
- The flow's hold repair does not see the test modes' scan-in budgets (entry 57), and the repair on the
  routed database needs parasitics for its new nets (entry 58); neither is changed in this build.
