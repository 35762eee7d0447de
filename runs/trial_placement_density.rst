Trial placement: density and control pads
=========================================

These runs were made before the RTL existed, on a trial netlist with the chip's ports, all 68 pad
cells, the 13 macros with their final instance names and about 31,000 cells of stand-in logic
(receive FIFO, hashes, a 1,024-bit bitmap search, counters, serializers). They judge the floorplan,
pad ring, grid and placement stages, not the design's timing. Commands: ``make place`` with the
trial netlist given as ``FLOW_VERILOG``, 8 threads. The figures come from
``3_place_floorplan.rpt`` and the global route that ``flow/place_report.tcl`` runs on the placed
design.

Density 0.60
------------

With ``PLACE_DENSITY = 0.60`` the placer packed the cells into two blobs, one in the middle of
channel Q and one in the middle of the south strip (``trial_density_060.png``), although the cells
fill only about a fifth of the free core. The global placer's own estimate ended with::

   [INFO GPL-0041] Total routing overflow: 818.2618
   [INFO GPL-0042] Number of overflowed tiles: 33788 (16.21%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The global router reached zero overflow only after 44 of its 50 extra iterations (4 minutes), so the
blobs were close to the limit, and the payload banks at the ends of rows A and B were served by
wires of up to 1.5 mm.

Density 0.35
------------

At 0.35 the cells spread over channel Q and the south strip (``trial_density_035.png``) and the
router needed no extra iterations. Twelve gcells still overflowed, all at the east core edge beside
rows B and C (x = 3629 to 3643 um, y = 994 to 1253 um). The nets there came from the JTAG pads,
which stood at y = 740 to 1600 um on the east edge, facing the descriptor, reassembly and lookup
macros that are flush with that edge. Their nets had to run up the 0.3 um strip between the
macros and the core ring to reach the 60 um gap between rows B and C.

Fix: the control pads were moved so that each faces the south strip or channel Q, never a macro
row (``flow/pads.tcl``): ``tck`` to ``trst_n`` at y = 500 to 980 um and ``lcd_alarm`` at 1740 um
on the east edge, ``rst_n``, ``test_mode`` and ``scan_en`` at 560 to 920 um and ``clk`` at 1740 um
on the west edge. Core supply pads now face the macro rows.

=================================  ===========  ===========  ==================
figure                             0.60         0.35         0.35, pads moved
=================================  ===========  ===========  ==================
overflowing gcells after routing   0            12           0
router extra iterations            44           0            0
crossing nets                      238          257          253
channel tracks                     474          474          588
=================================  ===========  ===========  ==================

The last column also has the supply via change of ``trial_supply_vias.rst``. The trial logic's
setup slack (-5 to -9 ns on a 48-way byte multiplexer of its own) says nothing about the design
and is not carried forward. Bus output hold was not judged: it needs the clock tree.
