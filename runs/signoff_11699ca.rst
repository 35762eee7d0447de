Sign-off of the build of 11699ca
================================

``make signoff`` at 11699ca, 8 threads, build folder emptied at 314930f. Synthesis to the tree step were made at
314930f and global route to the final report at e9a34b4, whose inputs to those stages hash the same as 11699ca's;
synthesis was made again at 11699ca after its results were lost, and gave the same netlist (every sampled cell
name of the placed design found in it). The routed repair, the seal ring and fill, the views, the sign-off command
and the own checks ran at 11699ca. The layout carries the RTL of cf4dac7 (CAM of 8 entries, the forwarded empty
decision), the extraction factors in every stage, the scan enable's root delay, the 5 pF load of tdo and lcd_alarm,
the flow's 1.0 ns maximum transition and timing-driven placement. Main's head differs in flow inputs: the memory
clock aim of ac7bedd, the enable's net names of 05a750e, a comment in the constraints and the bench data folders in
design.json, so ``make signoff`` there rebuilds every stage.

.. image:: route_11699ca.png

Flow
----

=================  =========  ============================================================================
stage              time (s)   result
=================  =========  ============================================================================
synthesis          71         48,187 cells (49,927 at aa61a90), 11,356 flops
floorplan          65         50% at the floorplan
placement          756        timing driven (7.5 min in global placement, 1.5 before); utilization 53.17%
placement report   292        worst +0.88 ns with ideal clocks (bus outputs; +0.14 at a41f9b2)
clock tree         397        flow view -0.98 / -0.16 ns setup / hold (hold left on a few serializer inputs)
global route       1,257      0 overflow on every layer, 6.43 m of wire
detailed route     2,069      0 violations
final report       451        setup -0.64 ns in the flow's view (bus outputs)
routed repair      3,148      two rounds, below
seal ring, fill    724
=================  =========  ============================================================================

Repair on the routed database (``6_eco_1.log``, ``6_eco_2.log``, flow's view at the corner factors):

=====  ==========  ==========================  ============  =====  ===========  ==========  ==========
round  bus stages  repair_design (slew found)  hold buffers  cells  nets routed  setup (ns)  hold (ns)
=====  ==========  ==========================  ============  =====  ===========  ==========  ==========
1      25          991, then 448               224           1,502  3,202        -4.90       +0.03
2      2           250, then 90                56            214    446          -0.16       +0.08
=====  ==========  ==========================  ============  =====  ===========  ==========  ==========

The first attempt of round 1 stopped on ``RSZ-3009`` (insert_buffer failed on drvr_pin 'u_pad_scan_en/p2c', then
on 'scan_enable_delay_0/X'): the hold pass chose the nets of the enable's held root delay for a buffer that had no
load to take. eco.tcl now holds those nets (c435b34, 11699ca). Round 1 also renamed the five nets of the root delay,
which had the names of their cells and stopped Verilator in CI's scan flush (cf81423; the stitch names them apart
from 05a750e). Round 1 left new nets with 5.2 ns slews (wire32229/A), which round 2 repaired down to 2.6 ns.

The command, every check but the decks
--------------------------------------

``SIGNOFF FAIL barnacle_qm (not signed off): 23 passed; failed: clocks; open: routing, slack, electrical; not
applicable: lock, frozen, levels, faults, record; not run: drc, lvs`` (1,294 s; lock is not applicable because
the build's checkout had no locked limits beside it)

=====================================  ===========  ===================================================================
item                                   result       figure
=====================================  ===========  ===================================================================
setup between registers, slow          +0.83 ns     u_rx_fifo read_data[41] (aa61a90: -0.45 ns at link_req)
setup, func, bist, jtag, slow          -0.0095 ns   fb_eop, one of 25 bus outputs
hold between registers, fast           +0.077 ns    u_mgmt word_route (aa61a90: +0.013 ns)
output hold, func, bist, jtag, fast    -0.0048 ns   cb_soc and fb_valid (-0.0042), 2 of 25 bus outputs
hold, shift and capture                +0.077 ns    fast corner (aa61a90: -0.95 ns in shift on scan_en)
port skew, shift, slow                 1.226 ns     against 1.2 ns; u_cell_tx shift[310] at 4.494 ns, mean 3.267; 49 of
                                                    9,517 port registers over (scan_en reaches every register in shift)
clock slew, typical                    149.6 ps     limit 150 ps (aa61a90: 121.9 ps)
electrical, slow                       13 slew      memory mask pins, worst u_mem_reas A_BM[19] 0.805 ns against 0.595
electrical, every corner               9 fanout     the first buffer of four ingress bank clocks and five
                                                    management word clocks drives 16 buffers, limit 8
electrical, capacitance                pass         tdo and lcd_alarm at 5 pF (aa61a90: tdo 10.25 pF)
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's row)
IR drop, power                         1.42%, 165.1 mW
=====================================  ===========  ===================================================================

The SCE pins behind the scan enable's root delay are not among the 15 worst hold paths that sign-off reports in
shift. The flow's extraction at sign-off's factors, read with shift.sdc one corner a session on the final
database, gives them +0.291 ns at the fast corner and +1.086 ns at the slow corner (u_mem_pay4 wmask_q[20]).

Worst output setup, from ``timing/func/slow_1p08V_125C/setup.rpt``::

     2.1844 ^ u_core.u_frame_tx.fb_eop$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     6.2313 ^ u_delay_fb_eop.u_stage5/X (sg13g2_dlygate4sd3_1)   five delay stages
    10.8553 ^ fb_eop (out)                                       -0.0095 ns against fb_clk at the pin

The bus output balance (flow/bus_trim.tcl) now aims setup and hold evenly, since the extraction is read at
sign-off's factors. It left fb_eop 9.5 ps short of setup at slow and cb_soc 4.8 ps short of hold at fast: a
delay stage step is 0.1 to 0.35 ns, and the balance has no margin of its own.

Decks
-----

``SIGNOFF FAIL barnacle_qm (not signed off): 1 passed; failed: drc`` (``--only drc,lvs``). LVS passes, 27 of 27
items (2,731 s). drc fails one item of four (2,880 s)::

    fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]:
    25.00.' at (800.00, 800.00) in barnacle_qm

The window from (800, 800) to (1,600, 1,600) um lies south of the macro rows, where timing-driven placement left the
cells in clusters and filler cells cover the rest (the layout picture's white area at the west). The fill script
keeps Activ fill off every cell outline, filler cells included, so that window stayed under 25%. At aa61a90, with
the cells spread evenly, every drc item passed. The 875 Pad.fR markers inside the black boxes are noted and not
counted, as before; the extra rules were not run.

The project's own checks
------------------------

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.17% (target 53% within two points)
hold buffers                      pass     4.84% of the cell area, 3,954 cells (3.64% at aa61a90)
clock trees, slow                 fail     memories 0.944 to 1.981 ns ahead of the mean clk leaf, 16 of 26
                                           outside the window of 11699ca (1.42 to 5.94 ns); rx_clk 1.255 ns
                                           from its pad, limit 2.64 ns
clock trees, fast                 fail     0.392 to 0.840 ns, 18 of 26 outside 0.68 to 2.01 ns; rx_clk 0.554 ns
clock trees at main, slow         fail     lead over the memory's own pin registers 0.736 to 1.643 ns, 8 of
                                           26 outside 1.11 to 5.45 ns (the check of e53845f, run by hand)
clock trees at main, fast         fail     0.324 to 0.686 ns, 18 of 26 outside 0.54 to 1.97 ns
four-state run, final netlist     pass     no control output unknown after reset; IDCODE read
signal layers                     pass     no routed signal wire above Metal5 (and the bad input rejected)
slew, slow                        fail     97 pins inside the pad ring over 1.0 ns, worst _63054_/A 2.592 ns
scan chains, final database       pass     enable fanout 8; chains 1,400 to 1,402, 8 lockups, every register
scan flush, final netlist         pass     every chain's measured length equals its own
bus outputs, slow and fast        fail     setup -0.009 ns slow, hold -0.005 ns fast (as sign-off read)
================================  =======  ================================================================

Before and after
----------------

=====================================  =====================  ======================
item                                   aa61a90                11699ca
=====================================  =====================  ======================
setup between registers, slow          -0.45 ns (9 endpoints) +0.83 ns
shift hold                             -0.95 ns (2,009)       +0.077 ns
register hold, fast                    +0.013 ns              +0.077 ns
bus outputs, setup slow / hold fast    +0.106 / +0.013 ns     -0.009 / -0.005 ns
electrical                             2 slew, tdo 10.25 pF   13 slew (memory pins), 9 fanout (bank clocks)
port skew                              pass                   shift, slow: 1.226 ns against 1.2
hold buffers                           3.64%                  4.84%
synthesized cells                      49,927                 48,187
=====================================  =====================  ======================

Not done, and why
-----------------

- The memory mask pins' slews and the gated clocks' fanout of 16 were new on this build and were not diagnosed in
  this session; the gated clock roots already drive 16 buffers after the tree step, so the tree builder made them.
- The own slew check's 97 pins are nets that the last repair round made or rerouted, sized on placement estimates.
- The port skew in shift counts every clk register, since scan_en reaches them all; the clk tree's spread (1.6 to
  4.0 ns from the pad) was not compared with aa61a90's in this session.
- The memory clock aim of 1.8 ns (ac7bedd), tried at the tree step (record cts_lead_ac7bedd), is not in this build.
- Activ fill over filler cells, or placement that spreads the cells again, was not tried for AFil.g2.
