Sign-off of the build of adbb899
================================

``make final`` at 379ee41 from an empty build folder, then ``make signoff`` at adbb899 and again at 76a5fe3, 8
threads. 379ee41 and adbb899 differ only in the routed repair's inputs (``flow/eco.tcl``,
``flow/routed_slew.tcl``, ``flow/bus_trim.tcl``, ``mk/eco.mk``), so synthesis to the final report were made once
and the routed repair and the seal ring and fill at adbb899. ``make views`` stopped there on the timing views
(below); 76a5fe3 mends it and changes nothing else, so the second ``make signoff`` found every stage up to the fill
unchanged and built the views, ran the sign-off command and the own checks. The layout carries the RTL of cf4dac7,
the clock fanout split and the repairs' fanout limit (379ee41), the memory clock aim of ac7bedd, the final fillers
widest first (bf302dc) and the routed repair's slew mending, bus balance aims and third round (adbb899).

Main's head differs from this build in the routed repair (the halfway buffer of f70f580), in the tree step (message
numbers of 1429eb4, the clock gate move of 40045cb) and in mk/flow.mk, which every stage hashes, so ``make signoff``
there rebuilds every stage.

.. image:: route_adbb899.png

Flow
----

=================  =========  ============================================================================
stage              time (s)   result
=================  =========  ============================================================================
synthesis          58         48,187 cells, as at 11699ca
floorplan          50
placement          630        timing driven, utilization 53.17%
placement report   225
clock tree         299        flow view -0.83 / -0.26 ns setup / hold before global route; nine clock nets of
                              16 loads split into two buffers each (FLW-0095 in this build's log)
global route       672        0 overflow on every layer, 6.42 m of wire
detailed route     2,587      0 violations
final report       356
routed repair      3,573      three rounds, below
seal ring, fill    541
=================  =========  ============================================================================

Repair on the routed database (``6_eco_1.log`` to ``6_eco_3.log``, flow's view at the corner factors). "Mended"
is flow/routed_slew.tcl before each round's repair: pins over their slew limit on the round's extraction, macro
pins buffered at the macro edge, drivers set to the largest size.

=====  ==========  ==================  ==========================  ============  =====  ===========  =====  =====
round  bus stages  mended              repair_design (slew found)  hold buffers  cells  nets routed  setup  hold
=====  ==========  ==================  ==========================  ============  =====  ===========  =====  =====
1      18          225: 10 pins, 41    945, then 466               408           1,672  3,543        -1.64  +0.03
2      0           297: 5 pins, 57     247, then 93                32            214    442          -0.14  +0.06
3      1           196: 1 pin, 7       162, then 61                19            55     114          -0.14  +0.10
=====  ==========  ==================  ==========================  ============  =====  ===========  =====  =====

The flow's setup figure is the bus outputs under the flow's constraints, which time them for setup alone. The bus
balance's first round changed 18 delay stages and put a sg13g2_buf_2 after the first stage of fb_data[0], where a
swap alone would have left hold at +0.023 ns (``6_trim_1_fast.log``): setup -0.033 to about +0.161 ns at slow,
hold +0.136 to +0.061 ns at fast.

The command, every check but the decks
--------------------------------------

``SIGNOFF FAIL barnacle_qm (not signed off): 23 passed; failed: slack, electrical; open: routing, clocks; not
applicable: lock, frozen, levels, faults, record; not run: drc, lvs`` (1,206 s). Slack and electrical fail only on
their pending rows: "nothing fails under the pending row barnacle_qm:slack: remove the row", and the same for
electrical; every one of their items passes. The rows were removed (d836964).
Run again with the rows removed (``signoff run --only slack,electrical,clocks`` at d836964 on the same build,
307 s): ``SIGNOFF PARTIAL barnacle_qm (not signed off): 2 passed; open: clocks``, slack 99 of 99 and electrical 46
of 46 items passed.

=====================================  ===========  ===================================================================
item                                   result       figure
=====================================  ===========  ===================================================================
setup between registers, slow          +0.807 ns    u_rx_fifo read_pointer[2] to read_data[41] (11699ca: +0.83 ns)
output setup, func, bist, jtag, slow   +0.047 ns    fb_data[5] (11699ca: fb_eop -0.0095 ns)
hold between registers, fast           +0.096 ns    u_cell_tx staged_payload[311] to shift[311] (11699ca: +0.077 ns)
output hold, func, bist, jtag, fast    +0.055 ns    fb_data[4] (11699ca: cb_soc -0.0048 ns)
hold, shift and capture, fast          +0.096 ns    as func
electrical, every corner               pass         47 of 47 items: no slew, capacitance or fanout miss (11699ca: 13
                                                    memory pin slews, 9 clock roots with fanout 16)
port skew, shift, slow                 1.263 ns     against 1.2 ns; u_cell_tx shift[310] at 4.439 ns, mean 3.176; 42 of
                                                    9,517 port registers over (11699ca: 1.226 ns)
clock slew, typical                    139.7 ps     limit 150 ps (11699ca: 149.6 ps)
routing top_layer                      48 nets      the bond pads' own TopMetal2 pins (the command's row, unchanged)
IR drop, power                         1.42%, 165.0 mW
=====================================  ===========  ===================================================================

Worst output setup, from ``timing/func/slow_1p08V_125C/setup.rpt``: fb_data[5], +0.047 ns against fb_clk at the
pin. Worst output hold at the fast corner: fb_data[4], +0.055 ns.

Decks
-----

``SIGNOFF FAIL barnacle_qm (not signed off): 1 passed; failed: drc`` (``--only drc,lvs``). LVS passes, 27 of 27
items (1,778 s). drc fails only on its pending row (1,995 s): "nothing fails under the pending row barnacle_qm:drc:
remove the row"; every rule item passes, AFil.g2 included. The 875 Pad.fR markers inside the black boxes are noted
and not counted, as before; the extra rules were not run.

Run again with the row removed (``signoff run --only drc`` at d836964 on the same GDS, 1,602 s): ``PASS drc 3 of 3
items passed``, verdict ``SIGNOFF PARTIAL barnacle_qm (not signed off): 1 passed``.

The project's own checks
------------------------

================================  =======  ================================================================
check                             result   figure
================================  =======  ================================================================
utilization, placed               pass     53.17% (target 53% within two points)
hold buffers                      pass     4.64% of the cell area, 3,796 cells (11699ca: 4.84%)
clock trees, slow                 fail     memory leads over their own pin registers 1.107 to 2.015 ns, 2 of 26
                                           outside 1.11 to 5.45 ns (the link memory's two pins, 1.107 ns);
                                           rx_clk 1.254 ns from its pad, limit 2.64 ns
clock trees, fast                 fail     0.437 to 0.893 ns, 10 of 26 outside 0.54 to 1.97 ns (link 0.437,
                                           payload bank 3 0.492, lookup ways 0 and 3 and reassembly 0.526 to
                                           0.531 ns); rx_clk 0.549 ns
four-state run, final netlist     pass     no output unknown in 2,000 clk cycles after reset; IDCODE read
signal layers                     pass     no routed signal wire above Metal5 (and the bad input rejected)
slew, slow                        fail     90 pins inside the pad ring over 1.0 ns, worst place19667/A 1.899 ns
                                           (11699ca: 97, worst 2.592 ns); every pin within its Liberty limit
BIST fail run, final netlist      pass     each planted stuck bit reported for its macro alone (305 s), and
                                           the bad expectation rejected
scan chains, final database       pass     enable fanout 8; chains 1,400 to 1,402, 8 lockups, every register
scan flush, final netlist         pass     every chain's measured length equals its own
bus outputs, slow and fast        pass     setup +0.047 ns slow, hold +0.055 ns fast (as sign-off read)
================================  =======  ================================================================

The slew check's bad case (``make check-slew-bad``) did not run in this pass: make stops a target list at its first
failure, and check-slew failed. CI runs it.

Views
-----

The first ``make signoff`` stopped in ``make views`` after the GDS, LEF and netlists: ``mv: cannot stat
'.../barnacle_qm.slow.spef'``. From ac7bedd on, read_corner_spef deletes its scaled copy, which views-timing took as
the corner's SPEF. scripts/timing_model.tcl now writes it (76a5fe3), and the second pass built every view and passed
``views check``.

Trials beside the build
-----------------------

- Halfway buffer (f70f580), one round of the routed repair on this build's final database (4 threads): 21 nets
  routed 2.9 to 4.4 mm round the ends of rows B and C split halfway along their wire; pins inside the pad ring over
  1.0 ns in the flow's view went from 90 to 30, setup and hold unchanged (-0.14 / +0.10 ns), 0 router violations.
  It is on main and not in this build.
- Clock gate beside its registers (40045cb), at the tree step on this build's placement: the cell serializer's
  shift gate moved from south of the rows to the middle of its 416 northern registers; the clk leaves read 1.978 to
  3.849 ns, mean 3.207, where the same step read 1.955 to 4.290 ns, mean 3.219 (skew 2.336 to 1.871 ns), flow view
  -0.85 / -0.26 ns setup / hold as before. It is on main and not in this build.
- Output lag of 0.75 ns in place of 0.6 ns, with the gate move, at the tree step: the earliest output register
  stayed at 1.948 ns (six on the south root, the only branch with room in reach); not kept (review entry 71).
- Memory clock aim counted from each memory's own pin registers (2.0 ns), tried at the tree step on this build's
  placement: every memory took the same tap as with the aim of ac7bedd, since the taps within reach bind; not kept
  (review entry 68).

Before and after
----------------

=====================================  ======================  ======================
item                                   11699ca                 adbb899
=====================================  ======================  ======================
setup between registers, slow          +0.83 ns                +0.807 ns
register hold, fast                    +0.077 ns               +0.096 ns
bus outputs, setup slow / hold fast    -0.0095 / -0.0048 ns    +0.047 / +0.055 ns
electrical                             13 slew, 9 fanout       pass
port skew, shift, slow                 1.226 ns                1.263 ns
drc                                    AFil.g2, one window     pass
own slew check (1.0 ns)                97 pins, 2.592 ns       90 pins, 1.899 ns
memory clock leads outside (slow/fast) 8 / 18 of 26            2 / 10 of 26
hold buffers                           4.84%                   4.64%
=====================================  ======================  ======================

Not done, and why
-----------------

- Port skew in shift: the clk tree spreads 2.5 ns (1.97 to 4.47 ns from the port at slow); the early end is the bus
  output registers, placed on purpose about 0.6 ns after the forwarded clocks, and the late end the south region
  behind the row crossing, on the shift gate's registers. The gate move of 40045cb takes the late end in at the tree
  step; the early end (six output registers on the south root) was not moved (review entry 71).
- Memory clock leads: the link memory misses the slow window by 3 ps and five memories the fast window by up to
  0.10 ns; the taps that the trunk offers bind (review entry 68).
- The own slew check: the halfway buffer of f70f580 is the next build's.
