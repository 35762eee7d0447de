Sign-off of the build of 67436db and its slew mending at b354eac
================================================================

``make place`` at dc10fc6 from an empty build folder, then ``make signoff`` at 67436db, which found synthesis to the
placement report unchanged (67436db changes only the tree step's inputs) and made the tree, routing, the routed
repair, the seal ring and fill, the views and the sign-off. 8 threads throughout. Then ``make signoff`` at b354eac
on the same folder: every stage up to the routed repair unchanged, the new slew mending stage (``make mend``,
0431e5b), the seal ring and fill, the views and the sign-off again. The layout carries the RTL of cf4dac7, the
clock gate move of 40045cb, the output register buffers and memory pin register delays of 67436db (memory lead
aim 1.40 ns), the halfway buffer of f70f580 in the routed repair, and the slew mending stage.

Main's head differs from this build in the tree step's memory lead aim (1.55 ns, 510dc41), so ``make signoff`` there
rebuilds from the tree step on.

.. image:: route_b354eac.png

Flow
----

=================  =========  ============================================================================
stage              time (s)   result
=================  =========  ============================================================================
synthesis          52         at dc10fc6, as at 11699ca
floorplan          43
placement          552        utilization 53.17%; the placement database is byte for byte that of 379ee41
placement report   200
clock tree         281        flow view -0.81 / -0.26 ns setup / hold before global route; the shift gate
                              moved to its registers (FLW-0099); 19 output register buffers in two rounds
                              (FLW-0068); 242 memory pin register buffers, the link memory in three rounds
                              (FLW-0114 to FLW-0117); nine clock nets of 16 loads split (FLW-0098)
global route       896        0 overflow on every layer, 6.41 m of wire
detailed route     2,032      0 violations
final report       338
routed repair      4,691      three rounds, below
slew mending       1,022      at b354eac, with the final report and GDS again; below
seal ring, fill    585        at 67436db; 577 at b354eac
=================  =========  ============================================================================

Repair on the routed database (``6_eco_1.log`` to ``6_eco_3.log``, the flow's view at the corner factors; the flow's
setup figure is the bus outputs under the flow's constraints).

=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====
round  bus stages  mended: pins read, macro pins,       repair        hold buffers  cells  nets routed  setup  hold
                   drivers sized, nets split            buffers
=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====
1      19          258: 15, 50, 22                      426           487           1,796  3,771        -0.19  -0.15
2      1           324: 4, 66, 47                       66            34            292    580          -0.21  +0.09
3      0           170: 1, 13, 24                       35            19            130    242          -0.21  +0.09
=====  ==========  ===================================  ============  ============  =====  ===========  =====  =====

Sign-off at 67436db
-------------------

Every check but the decks (``signoff run --record``): ``SIGNOFF FAIL barnacle_qm (not signed off): 24 passed;
failed: clocks, electrical; open: routing; not applicable: lock, frozen, levels, faults, record; not run: drc,
lvs``. Clocks failed only on its pending row ("nothing fails under the pending row barnacle_qm:clocks: remove the
row"): every clocks item passes, port skew in shift included. Electrical failed on one pin in five modes at the
slow corner: ``u_core.u_mem_desc/u_macro/A_ADDR[5] 0.5968 ns (at most 0.5952)``, left by the third round's repair.
Decks (``--only drc,lvs``): LVS 27 of 27 (1,988 s), drc 3 of 3 (2,140 s), the 875 Pad.fR markers inside the black
boxes noted and not counted as before.

=====================================  ===========  ===================================================================
item                                   result       figure
=====================================  ===========  ===================================================================
setup between registers, slow          +0.815 ns    u_rx_fifo read_pointer[2] to read_data[41]
output setup, slow                     +0.0048 ns   cb_data[7] (cb_data[1] +0.024 ns next)
hold between registers, fast           +0.090 ns    u_mem_pay5 collar compare_access to compare_ready, every mode (adbb899: +0.096 ns)
output hold, fast                      +0.044 ns    cb_data[3]
electrical                             1 pin        u_mem_desc A_ADDR[5] 0.5968 ns against 0.5952 ns, slow, five modes
port skew, shift, slow                 0.751 ns     against 1.2 ns; u_cell_tx shift[285] at 3.896 ns, mean 3.145; 0 of 9,517
                                                    over (adbb899: 1.263 ns)
clock slew, typical                    141.3 ps     limit 150 ps
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's 'tool:' row)
IR drop, power                         1.43%        power 165.7 mW
=====================================  ===========  ===================================================================

Own checks at 67436db (``make signoff``; make stopped the list after check-slew failed, so check-slew-bad did not
run there, 4c56a86 runs each check in a call of its own):

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.17%
hold buffers                      pass     3.69% of the cell area, 3,005 cells (adbb899: 4.64%)
clock trees, slow                 pass     memory leads 1.223 to 2.000 ns, every pin inside 1.11 to 5.45 ns;
                                           clk leaves 2.112 to 3.921 ns, mean 3.171; rx_clk 1.240 ns
clock trees, fast                 fail     0.524 to 0.883 ns; lookup way 3 at 0.524 ns, 16 ps under 0.54 ns
                                           (adbb899: 10 of 26 pins under, down to 0.437 ns)
four-state run, final netlist     pass     no output unknown in 2,000 clk cycles; IDCODE 10b0c001 read
signal layers                     pass     no routed signal wire above Metal5; bad input rejected
slew, slow                        fail     40 pins inside the pad ring over 1.0 ns, worst slew_split_3_1832349/A
                                           2.489 ns (adbb899: 90 pins, 1.899 ns); every pin within Liberty but
                                           A_ADDR[5] above
BIST fail run, final netlist      pass     each planted stuck bit reported for its macro alone (322 s); the bad
                                           expectation rejected
scan chains, final database       pass     enable fanout 8; chains 1,400 to 1,402, 8 lockups, every register
scan flush, final netlist         pass     every chain's measured length equals its own, 0 mismatches
bus outputs, slow and fast        pass     setup +0.005 ns slow (cb_data[7]), hold +0.044 ns fast (cb_data[3])
================================  =======  ================================================================

Slew mending at b354eac
-----------------------

``make mend`` (flow/mend.tcl, 0431e5b) on the repaired database and its third round's extraction: 121 pins over
their limit read (the 1.0 ns of the flow's constraints or a tighter Liberty limit); u_mem_desc A_ADDR[5] buffered
at the macro edge, four drivers set to the largest size, five nets routed over 600 um split halfway; 10 cells, 16
nets routed again, 0 router violations, 0 antenna violations; the flow's view -0.21 / +0.09 ns before and after.
The same stage on a frozen copy of the repaired database gave the same counts before the build ran it.

Sign-off at b354eac
-------------------

Every check but the decks (``signoff run --record``, 1,255 s): ``SIGNOFF PARTIAL barnacle_qm (not signed off): 26
passed; open: routing; not applicable: lock, frozen, levels, faults, record; not run: drc, lvs``. The only open
item is the command's own routing row ('tool:'). Electrical passes, 46 of 46; clocks 55 of 55; slack 99 of 99.
Decks (``--only drc,lvs`` beside the own checks): ``SIGNOFF PARTIAL barnacle_qm (not signed off): 2 passed``; LVS
27 of 27 (2,002 s), drc 3 of 3 (2,189 s), the 875 Pad.fR markers inside the black boxes noted and not counted; the
kit's extra rules were not run. So the command's only open item on this build is its routing row.

=====================================  ===========  ===================================================================
item                                   result       figure
=====================================  ===========  ===================================================================
setup between registers, slow          +0.815 ns    u_rx_fifo read_pointer[2] to read_data[41] (adbb899: +0.807 ns)
output setup, slow                     +0.0066 ns   cb_data[7] (adbb899: fb_data[5] +0.047 ns)
hold between registers, fast           +0.090 ns    u_mem_pay5 collar compare_access to compare_ready, every mode
output hold, fast                      +0.043 ns    cb_data[3] (adbb899: fb_data[4] +0.055 ns)
electrical                             pass         46 of 46 items at every corner
port skew, shift, slow                 0.752 ns     against 1.2 ns, 0 of 9,517 over (adbb899: 1.263 ns)
clock slew, typical                    146.5 ps     limit 150 ps (adbb899: 139.7 ps)
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's 'tool:' row)
IR drop, power                         1.43%        power 165.7 mW
utilization (command's figure)         56.02%       the command counts the mended cell area over the core; the own
                                                    check reads the placed database, 53.17%
=====================================  ===========  ===================================================================

The output setup margin is 6.6 ps: the bus balance in the routed repair aims at 0.03 ns on the flow's extraction
at sign-off's corner factors, and cb_data[7] took no step in rounds 2 and 3 (one step is 0.1 to 0.3 ns of setup).

Own checks at b354eac (``make signoff``, each check in a make call of its own since 4c56a86):

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.17%
hold buffers                      pass     3.69% of the cell area, 3,005 cells
clock trees, slow                 pass     memory leads 1.223 to 2.000 ns, every pin inside; clk leaves 2.110 to
                                           3.921 ns, mean 3.170; rx_clk 1.239 ns
clock trees, fast                 fail     0.524 to 0.883 ns; lookup way 3 at 0.524 ns, 16 ps under 0.54 ns
four-state run, final netlist     pass     no output unknown in 2,000 clk cycles; IDCODE read
signal layers                     pass     no routed signal wire above Metal5; bad input rejected
slew, slow                        fail     27 pins inside the pad ring over 1.0 ns, worst slew_split_3_1832349/A
                                           2.492 ns; every pin within its Liberty limit; the bad input (3 pF on
                                           link_req) rejected
BIST fail run, final netlist      pass     each planted stuck bit reported for its macro alone (320 s); the bad
                                           expectation rejected
scan chains, final database       pass     enable fanout 8; chains 1,400 to 1,402, 8 lockups, every register
scan flush, final netlist         pass     every chain's measured length equals its own, 0 mismatches
bus outputs, slow and fast        pass     setup +0.007 ns slow, hold +0.043 ns fast (as sign-off read)
================================  =======  ================================================================

Before and after
----------------

=====================================  ======================  ======================  ======================
item                                   adbb899                 67436db                 b354eac (mended)
=====================================  ======================  ======================  ======================
setup between registers, slow          +0.807 ns               +0.815 ns               +0.815 ns
register hold, fast                    +0.096 ns               +0.090 ns               +0.090 ns
bus outputs, setup slow / hold fast    +0.047 / +0.055 ns      +0.005 / +0.044 ns      +0.007 / +0.043 ns
electrical                             pass                    1 memory pin slew       pass
port skew, shift, slow                 1.263 ns                0.751 ns                0.752 ns
own slew check (1.0 ns)                90 pins, 1.899 ns       40 pins, 2.489 ns       27 pins, 2.492 ns
memory leads outside, slow / fast      2 / 10 of 26            0 / 2 of 26             0 / 2 of 26
hold buffers                           4.64%                   3.69%                   3.69%
=====================================  ======================  ======================  ======================

Not done, and why
-----------------

- Memory clock lead at the fast corner: lookup way 3 leads its pin registers by 0.524 ns routed, 16 ps under the
  specification's 0.54 ns, where the flow's estimate at the tree step read 1.435 ns slow lead against the aim of
  1.40 ns. Main's head aims at 1.55 ns (510dc41); at the tree step on this placement it reads 0.601 ns at the worst
  memory, fast. Not yet in a routed build (review entry 68).
- The own slew check: 27 pins over 1.0 ns, on nets whose driver stands south of rows B and C and whose loads lie
  north of them, routed round a row's end; each round of mending splits some and the repair makes others. The
  cause (more crossings of the rows than the central channel holds) is not touched (review entries 67 and 73).
- The bus outputs pass with 6.6 ps of setup and 43 ps of hold; the balance's aim of 0.03 ns was not reached on
  cb_data[7] (review entry 69).
