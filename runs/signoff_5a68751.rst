Sign-off of the build of 5a68751
================================

``make signoff`` at 0f1ec50 from an empty build folder, 8 threads: synthesis, floorplan, placement, the tree
(memory lead aim 1.55 ns, 510dc41), routing, the final report and the routed repair. It was stopped when the repair
ended, and ``make signoff`` ran at d598946 on the same folder (the slew mending stage with repeaters, the seal ring
and fill, the views and the first part of the sign-off), which failed on one unrouted net and one clock pin's slew
(below). ``make signoff`` at 5a68751 then ran on the same folder: every stage up to the routed repair found its
inputs unchanged (the stamps hold the hash of each stage's input files, and 5a68751 changes only the slew mending
stage), and the slew mending stage, the seal ring and fill, the views and the whole sign-off ran again. The build is
therefore the one that ``make signoff`` at 5a68751 makes from an empty folder, and every later commit of this record
changes documents only.

.. image:: route_5a68751.png

Flow
----

=================  =========  ============================================================================
stage              time (s)   result
=================  =========  ============================================================================
synthesis          62         at 0f1ec50
floorplan          48
placement          637        utilization 53.17%
placement report   247
clock tree         340        13 and 6 output register buffers in two rounds (FLW-0068); 501 memory pin
                              register buffers (FLW-0117); every memory at or above the 1.55 ns aim at
                              the slow corner by the flow's estimate (1.559 to 2.034 ns, FLW-0116)
global route       768        0 overflow on every layer, 6.43 m of wire
detailed route     1,948      0 violations
final report       347
routed repair      4,280      three rounds, below
slew mending       1,422      at 5a68751, two passes, below (1,056 s at d598946)
seal ring, fill    560        at 5a68751 (579 at d598946)
=================  =========  ============================================================================

Repair on the routed database (``6_eco_1.log`` to ``6_eco_3.log``, the flow's view at the corner factors; the flow's
setup figure is the bus outputs under the flow's constraints, read after each round).

=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====
round  bus stages  mended: pins read, macro pins,       repair        hold buffers  cells  nets routed  setup  hold
                   drivers sized, nets split            buffers
=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====
1      20          255: 11, 41, 14                      431           509           1,815  3,835        -0.67  -0.13
2      4           302: 4, 70, 43                       71            34            281    558          -0.20  +0.09
3      3           140: 0, 9, 12                        24            15            83     166          -0.21  +0.10
=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====

Slew mending
------------

``make mend`` (flow/mend.tcl) on the repaired database and its third round's extraction.

- At d598946 (repeaters, flow/routed_chain.tcl, d598946): 30 pins inside the pad ring over their limit (the 1.0 ns
  of the flow's constraints or a tighter Liberty limit) on 10 nets, routed 1.8 to 4.2 mm to their farthest loads;
  40 repeaters and two drivers set to the largest size, 42 cells, 52 nets routed again; the second pass read one
  pin over (u_core.u_mem_pay5/net31312, 3.9 mm) and added 3 repeaters; after it, none. The flow's view -0.21 /
  +0.10 ns before and after.
- Its sign-off, first part (``SIGNOFF FAIL ... failed: routing, parasitics, clocks``): ``opens: 1 of 64389 signal
  nets open: u_delay_cb_data_7.u_stage1_trim_net32392`` and ``1 of 64341 loaded nets have no or partial
  parasitics`` at each corner, a net that the third repair round had made before its incremental route started and
  never routed (review entry 74); and ``slew/func/typ_1p20V_25C: 151.94 ps (at most 150),
  u_core.u_frame_tx.staged_sop$_DFF_P_/CLK; 1 of 11364 pins over`` in every mode (entry 75). Everything else
  passed, slack 99 of 99 and electrical 46 of 46 among it. The run was stopped there.
- At 5a68751: flow/clock_slew.tcl read five clock pins over 145 ps at the typical corner (staged_sop 151.9 ps;
  u_mem_link collar data_q, wdata_q[10] and wdata_q[11] 151.8 ps; u_mem_reas wdata_q[8] 152.3 ps), each buffered
  beside its register; the unrouted net made anew and routed in the first pass; then the same repeaters as at
  d598946 (40 and 3). No signal net without a wire after the last pass. The flow's view -0.21 / +0.06 ns after
  (hold +0.10 ns before).

Sign-off at 5a68751
-------------------

Every check but the decks (``signoff run --record``, its last check done at 1,243 s): ``SIGNOFF PARTIAL
barnacle_qm (not signed off): 26 passed; open: routing; not applicable: lock, frozen, levels, faults, record; not
run: drc, lvs``. The only open
item is the command's own routing row ('tool:', tried again with signoff 1.6d on this build, unchanged): routing
opens and parasitics pass (entry 74), clocks 55 of 55 with clock slew 139.0 ps (entry 75), electrical 46 of 46,
slack 99 of 99. The lock reads N/A in the build's own worktree, which has no copy of the locked files beside it;
the release run below compares it.

Decks (``--only drc,lvs`` beside the own checks): ``SIGNOFF PARTIAL barnacle_qm (not signed off): 2 passed``; LVS
27 of 27 (2,052 s), drc 3 of 3 (2,181 s), the 875 Pad.fR markers inside the black boxes, where a bond pad meets its
I/O cell, noted and not counted as before; the kit's extra rules were not run (``decks.extra_rules`` false). So the
command's only open item on this build is its routing row, and every own check below passes: ``make signoff``
ended with status 0.

=====================================  ===========  ===================================================================
item                                   result       figure
=====================================  ===========  ===================================================================
setup between registers, slow          +0.808 ns    u_rx_fifo read_pointer[2] to read_data[41] (b354eac: +0.815 ns)
output setup, slow                     +0.047 ns    cb_parity (b354eac: cb_data[7] +0.0066 ns)
hold between registers, fast           +0.058 ns    u_qm.u_queue link_wdata[10] to u_mem_link wdata_q[10], every mode
                                                    (b354eac: +0.090 ns); the capturing register is one of the four memory
                                                    pin registers that the clock slew mending buffered
output hold, fast                      +0.053 ns    cb_data[3] (b354eac: +0.043 ns)
recovery, removal                      +5.762 /     every mode and corner
                                       +0.286 ns
electrical                             pass         46 of 46 items at every corner
clock slew, typical                    139.0 ps     limit 150 ps, u_mem_pay2 rdata[8] (d598946: 151.94 ps at staged_sop)
port skew, shift, slow                 0.694 ns     against 1.2 ns, 0 of 9,517 over (b354eac: 0.752 ns)
routing opens, parasitics              pass         0 of 64,389 nets open (d598946: 1)
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's 'tool:' row)
IR drop                                1.43% VDD    0.94% VSS
power                                  166.3 mW     workload run, bist mode, typical
die area                               11,845,742   goal at most 11,850,000 um2
                                       um2
=====================================  ===========  ===================================================================

Hand-off views: ``make signoff`` at 5a68751 built every view into build/views from this build's final database
(GDS with seal ring and fill, LEF abstract, Liberty at slow, typical and fast, the two netlists, SPEF at each corner,
the modes' SDC, BSDL and pin order) in about 1.5 minutes, and ``make check-views`` read the LEF and the three
Liberty files against the netlist's ports: pass. Sign-off's rebuilt check found the committed BSDL and pin order
equal to the built ones.

Own checks at 5a68751 (``make signoff``, each check and its bad case in a make call of its own):

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.17%
floorplan and pad order, placed   pass     macro rows, channels and keep-outs as planned; south pad order and
                                           sides; the exchanged frame bus pads rejected (``make check-floorplan
                                           check-floorplan-pads-bad`` at 5a68751 on the build, run after the
                                           sign-off, since ``make signoff`` does not run it)
hold buffers                      pass     3.74% of the cell area, 3,056 cells (b354eac: 3.69%)
clock trees, slow                 pass     memory leads 1.348 to 1.999 ns, every pin inside 1.11 to 5.45 ns;
                                           clk leaves 2.113 to 3.888 ns, mean 3.194; rx_clk 1.257 ns from its
                                           pad (limit 2.64)
clock trees, fast                 pass     memory leads 0.576 to 0.883 ns, every pin inside 0.54 to 1.97 ns
                                           (b354eac: lookup way 3 at 0.524 ns); rx_clk 0.555 ns (limit 1.51)
four-state run, final netlist     pass     no output unknown in 2,000 clk cycles; IDCODE 10b0c001 read
signal layers                     pass     64,346 routed nets, none above Metal5; bad input rejected
slew, slow                        pass     0 pins inside the pad ring over 1.0 ns or a tighter Liberty limit
                                           (b354eac: 27); the bad input (3 pF on link_req) rejected
BIST fail run, final netlist      pass     each planted stuck bit reported for its macro alone (334 s); the bad
                                           expectation rejected
scan chains, final database       pass     enable fanout 8 through 2,009 buffers; chains 1,400 to 1,402, spread
                                           0.14%, 8 lockups, 11,208 of 11,208 registers on chains
scan flush, final netlist         pass     every chain's measured length equals its own, 0 mismatches
bus outputs, slow and fast        pass     setup +0.047 ns slow (cb_parity), hold +0.053 ns fast (cb_data[3])
================================  =======  ================================================================

Before and after
----------------

=====================================  ======================  ======================  ======================
item                                   b354eac                 d598946 (first part)    5a68751
=====================================  ======================  ======================  ======================
setup between registers, slow          +0.815 ns               passed, not read        +0.808 ns
register hold, fast                    +0.090 ns               passed, not read        +0.058 ns
bus outputs, setup slow / hold fast    +0.007 / +0.043 ns      +0.047 / +0.053 ns      +0.047 / +0.053 ns
routing opens, parasitics              pass                    1 net open              pass
clock slew, typical                    146.5 ps                151.94 ps               139.0 ps
own slew check (1.0 ns)                27 pins, 2.492 ns       not run                 0 pins
memory leads outside, slow / fast      0 / 2 of 26             0 / 0 of 26             0 / 0 of 26
hold buffers                           3.69%                   3.74%                   3.74%
=====================================  ======================  ======================  ======================

The d598946 column is the first part of its sign-off and the clock-tree check run by hand on its final database
(the clock tree is the same at 5a68751 but for the five clock pin buffers); its register hold was not read apart
from the items' pass. Its own checks and decks were not run: the run was stopped once the first part had failed.

Not done, and why
-----------------

- The routed repair (flow/eco.tcl) still inserts its bus output trim buffers before its incremental route starts,
  so a trim buffer that does not move leaves its net unrouted; the slew mending stage routes such nets (entry 74).
  Changing the repair's order changes its inputs and every stage after it, and was left for the next build.
- The repair's rounds still split long nets halfway on the routed graph without the T-junction joins
  (flow/routed_slew.tcl); the slew mending stage's repeaters mend what they leave (entry 73). The cause, more
  crossings of rows B and C than the central channel holds, is not touched.
- The clock pin buffer on u_mem_link wdata_q[10] took register hold at the fast corner to +0.058 ns, the
  design's worst; the flow's view read +0.06 ns after the stage.
- The own slew check and the clock-tree check were run on the final database only; the flow's view after the
  stage was read from its log (``mend: after``).
