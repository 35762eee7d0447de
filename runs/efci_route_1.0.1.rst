Revision 2 on the release 1.0.1 database
========================================

The stages of ``make efci`` (mk/efci.mk, scripts in eco/efci) on a copy of the final database of release 1.0.1, the
build of 3760986 (6_final.odb, SHA-256 816df20b..., its SPEF and synthesized netlist), in a clone at the commits
named below, with ``EFCI_START_STAGE`` empty so that make took the copy as it stood. The layout stages ran at 8
threads beside the release's sign-off runs.

Patch, sweep and placement
--------------------------

Synthesis of the patched copy gave the 18 new registers. The comparison of the release's and the patched netlist
found the 20 changed inputs of the plan (result[10:0], failed, five word_route[4], staged_header[2] and
idcode_shift[29:28]) among 37,782 inputs of registers, memories and pads, and no register of the release gone.

======================================  ===================================================================
stage                                   figure
======================================  ===================================================================
patch                                   64,833 cells in the start database, 179 bus nets held; 18 registers,
                                        505 gates and 5 ties added (528 cells, 528 nets), 56 inputs joined
                                        to new cones, 20 nets cut; 7 loads joined a net beyond the fanout
                                        limit of 8 (FLW-0312), for the repair stage to buffer
sweep                                   141 gates removed, 149 nets lost a load, 1 antenna diode kept
                                        without a net
place                                   528 new cells legalized, the start's cells locked
======================================  ===================================================================

The first legalization (the stages before 0cb4d2e) put 125 of the new gates in the central channel, against the
floorplan's rule that only repeaters stand there: the channel's blockage is soft, so that repair may put repeaters
in it, and the detailed placer does not see it. Each new gate's estimate is the centre of its connections, and
the register read multiplexer that the change replaces joins registers above and below rows B and C. The floorplan
check in its change mode found them::

    FAIL channel keep-out: 125 cells other than repeaters in the central channel or the row c gap (of the 528
    cells that the change adds) {efci_68161 (sg13g2_mux2_1)} {efci_68160 (sg13g2_nand2_1)} ...

From 0cb4d2e the placement legalizes twice. The second pass holds the new repeaters in the channel, takes every
other new cell there out past the channel's end on the side of most of its pins, and legalizes with the soft
blockages made hard. Moving the cells first matters: with the blockage made hard alone, seven inverters in the
middle of the channel found no site within the placer's search of 100 rows (DPL-0033, site aligned check failed).
After the fix the check found 0 of 528 new cells in the channel.

First route try
---------------

The route stage (incremental global route with the tree's non-default rules off, the 926 nets of the patch and
the sweep made anew, detailed routing of at most 20 iterations) on that placement, where the moved gates stood two
rows past the channel's end. The router's violations after each iteration::

    11681  5472  4934  3225  3058  3002  2998

Each iteration took 4 to 10 minutes, most of it in a single-threaded tail, and the count stood at about 3,000 from
the fourth iteration on. The try was stopped after the seventh.

A probe repeated the stage's first two iterations on the same placement (4 threads, the same counts) and wrote the
router's report. Of its 5,472 violations, 4,285 were shorts and 1,186 spacing violations, 4,178 on Metal2; 3,549
lay in the 200 um square at x 1,800 to 2,000 um and y 1,800 to 2,000 um, the channel's north mouth above row B,
and 3,126 involved a net of the change. The shorts are between old nets as well as new ones, so the router was
ripping up the wires around the mouth. The old cones had stood there (the swept gates are drawn there in the
change's picture), and their 505 replacements and the gates moved out of the channel landed there too: on the
padded placement below, the 240 x 100 um box above the mouth still held 974 cells, 210 of them new.

Two placements were tried in the same probe, each for two iterations:

==============================================================  =============  ==============
placement                                                       first (viol.)  second (viol.)
==============================================================  =============  ==============
moved gates two rows past the channel's end                     11,681         5,472
moved gates to the centre of their pins on the chosen side      11,108         3,865
the same, and two sites of padding each side of every new cell  9,346          2,530
==============================================================  =============  ==============

The last is the stage as committed at 188cace. The route stage on a copy of the 5a68751 build, before these placement changes, had
read 9,750 and 2,552 and went on to 0 in its fifteenth iteration. In the padded probe the mouth still held 1,240 of the 2,530
violations.

Route, repair and finish on the padded placement
------------------------------------------------

The stages as committed at 188cace (padding, pin centre), from the patch stage on, with the release's sign-off
runs and CI beside them. The patch, sweep and placement gave the figures above; the placement took 129 new gates
out of the channel. The route stage's first detailed pass reached 0 violations in its twentieth iteration, the last
that EFCI_ROUTE_ITERATIONS allows, after 1 h 29 min::

    9346  2530  2328  608  509  508  503  420  415  414  239  45  43  43  3  3  1  1  1  0

From the fifth iteration on the router worked on one thread (its CPU time equal to the elapsed time), 2 to 12
minutes an iteration. The antenna
check then found 39 violations and the repair inserted 76 diodes, and the next detailed pass began at 2,057
violations (329 and 260 after its next two iterations).

Placement of the change at 188cace, the cells that it added in red, the start's cells that it removed in blue
outlines, the start's other cells grey, memories blue; the window around what changed:

.. image:: efci_place_1.0.1.png

Two-iteration probes of the stage with the channel's mouths closed as well (f4f5fa7: 60 um to each side of the
channel and 120 um beyond each end), on the same start:

===================================================  =============  ==============
placement                                            first (viol.)  second (viol.)
===================================================  =============  ==============
padding of two sites, 188cace                        9,346          2,530
padding of four sites                                9,038          2,207
padding of two sites and the mouths closed, f4f5fa7  7,107          1,399
===================================================  =============  ==============

With the mouths closed the placement moved cells up to 171.7 um, and the violations left after the second
iteration were spread over the area north of row B (at most 198 in a 100 um square, against 963 with padding
alone), 1,189 of them on Metal2 and 971 on a net of the change. The padded route above was stopped in its
antenna pass, at 93 violations.

Route and first repair round with the mouths closed
---------------------------------------------------

The stages at d8d9c22 (f4f5fa7's placement) from the patch stage on, on the same start. The route stage took
1,290 s. Its detailed passes read::

    first pass             7107  1399  1266  71  0
    after 134 diodes       3054  221  141  1  0
    after 1 more diode     22  0

and every held bus net was as in the start database (FLW-0352). The repair stage's first round read the route's
extraction with the flow's constraints before repairing::

    worst slack max -50.72
    worst slack min 0.04
    tns max -536.68

The worst path runs from u_core.u_mgmt.state[4] to u_core.u_mgmt.result[2] through the copied register read
cones, which the patch brings in at the patched synthesis's drive strengths and without its buffers: an
sg13g2_inv_1 drives 1.08 pF at a slew of 6.7 ns, an sg13g2_nor4_1 0.70 pF at 17.9 ns, and another inv_1 93 loads.
The round's first repair_design then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_mgmt.result\[9\]$_DFFE_PN0P_/D' is dont_touch.
    Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net efci_n39587

The repair stage held every cell of the start database dont-touch so that only new cells are sized, and the
resizer then cannot buffer a new net whose loads include a start cell's pin. From ba6c002 the
stage leaves a start cell free when it has an input on a net of the change and gives any such cell that the
repair resizes its own cell back. With that, the first round's repair_design found 166 slew, 15 fanout and 37
capacitance violations, resized 86 cells and inserted 258 buffers in 117 nets, and setup stood at -21.586 ns
(22 endpoints, all u_core.u_mgmt.result bits) when repair_timing began. Ten moves later repair_timing stopped::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place23827/X
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net23825

so one of its moves reaches a net that the stage holds. The read cones are still 21.6 ns too slow after
buffering: they come in at the patched synthesis's drive strengths, spread over the area north of row B, where
the release's flow had sized and placed its own cones with timing repair at every stage.

A probe of the same round with SKIP_BUFFER_REMOVAL, SKIP_PIN_SWAP and SKIP_GATE_CLONING set in the environment
(not committed) got through repair_timing: it left 22 endpoints at -20.451 ns of setup after resizing 47 cells,
and repaired hold to +0.069 ns with one buffer. The flow's settings hold its sizing to cells of the same footprint
(MATCH_CELL_FOOTPRINT); how far that held the copied gates at their sizes, and the cones' depth, were not looked
at. The repair, the finish and the change's sign-off have not been run.

Goals
-----

The change's goals were sized from the patched netlist before any sign-off run (signoff/barnacle_qm_efci.toml):
cells_added at most 2,253 and nets_rerouted at most 1,102. The route stage's repair of antennas alone added 76
diodes on the padded placement, where the rule allowed 53, within the total; the router ripped up and rerouted
old nets around the mouth (shorts between two old nets in its report), which the command may count among the
rerouted nets. Neither figure has been read from the command yet.
