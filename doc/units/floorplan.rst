Floorplan
=========

barnacle-qm is placed as one flat level inside a ring of 68 pads. The 13 macros stand in three rows
that span the core from edge to edge, with their pin edges turned to the logic that uses them. The
queue manager sits in a wide channel between the first two rows, and the line receive, lookup
pipeline, bus output registers and test logic fill the strip between the third row and the south
pads. Every figure below is set in ``flow/config.mk`` and the Tcl files of ``flow/``, and is held
to these targets by ``scripts/check_floorplan.tcl`` (``make check-floorplan``).

Die
---

The die is 4006 x 2957 um and the core 3285.6 x 2237.76 um from (360, 362.88) um, 6,845 sites by 592 rows
of 3.78 um. The south pad row sets the width and the utilization target of 53% the height, as derived in
the specification, section Die size and floorplan. ``flow/config.mk`` gives them as ``DIE_AREA`` and
``CORE_AREA``. The utilization is measured on the placed design and must lie within two points of 53%.

Macro rows
----------

Every SRAM has all its signal pins on one long edge in Metal2 and its supply pins as upright Metal4
straps, and routing on Metal1 to Metal4 cannot cross it. A 1024x64 macro is 784.48 um wide, so
four of them leave 142 um of the core width. Rows B and C are therefore placed as two pairs flush
with the west and east core edges, which leaves one aligned central channel through both rows.
Row A has the same pairs, so its own gap lines up with the channel.

=====  ==================================================  ===========  ============  ===========
row    macros, west to east                                orientation  pins          y (um)
=====  ==================================================  ===========  ============  ===========
A      payload banks 0, 1, 2, 3                            R0           south         2260.4
Q      link memory at the east end                         R0           south         1884.0
B      payload banks 4, 5, descriptor, reassembly          MX           north         1484.0
C      lookup ways 0, 1, 2, 3                              R0           south         1232.6
=====  ==================================================  ===========  ============  ===========

The y column gives the lower edge of each macro.

=================================  ========  ===================================================
region                             height    contents
=================================  ========  ===================================================
row A                              336.5 um  flush with the north core edge (within one row)
channel Q                          440.0 um  queue manager, reassembly, payload registers,
                                             serializers, management, collars of rows A and B
row B                              336.5 um  pins north into channel Q
gap between rows B and C           60.0 um   routing only
row C                              191.3 um  pins south into the lookup pipeline
south strip                        869.8 um  line receive and receive FIFO, lookup pipeline and
                                             CAM, bus output registers, BIST, TAP
=================================  ========  ===================================================

Channel Q is sized by the link memory (336.5 um high, 236.8 um wide), which stands unrotated at its
east end. It is placed 40 um below row A, so the pins of payload bank 3 above it still have a
routing strip, and its own pins face south into the 63.5 um that remain above the descriptor and
reassembly macros, whose pins face north. At 420 um the strip below it was 43.5 um, and the reassembly
memory's pins under the link memory could only be reached around the east end of the core (six nets,
288 overflowing gcells in the placement estimate of e6a73fb), so the channel takes 20 um from the south
strip. Turning the link memory would put its supply pins
parallel to the Metal5 straps.

The descriptor and reassembly memories form the east pair of row B, next to the link memory, so
the queue manager's three single-port memories lie within about 300 um of each other. Payload
banks 4 and 5 form the west pair. The two macros of each pair stand 2.24 um apart (``pair_gap`` of
2.4 um, snapped to the placement grid): the n-well rule NW.b1 of the DRC deck wants 1.8 um between
the macros' wells, and the east pairs at 1.76 um broke it at ae6770e. The centre gap is 142.88 um
(x = 1931.20 to 2074.08 um, floorplan of c1e7fdd).

Macros are found by their master and by the instance names ``*u_mem_<name>.u_macro`` in
``flow/macros.tcl``, which places them with ``place_macro -exact`` and fixes them. The flow's macro
placer then has nothing left to move.

Central channel and crossing nets
---------------------------------

Only narrow streams cross rows B and C: the receive words going north, lookup requests and results,
the byte streams to the bus output registers, the management port to the lookup tables, BIST,
scan, resets and the clock trunks. ``flow/channel.tcl`` counts every signal net with pins both
north of row B and south of row C, and compares the count with the upright tracks of the central
channel (Metal2 and Metal4 at a pitch of 0.48 um) less the columns taken by supply vias. The count
is written to ``3_place_floorplan.rpt`` at every placement.

The first figures are those of the first placement of the RTL, with pairs 1.8 to 2.2 um apart; the
second are those of the placement at c1e7fdd, with the pair gap of 2.4 um.

=========================================  ============  =============
figure                                     first         c1e7fdd
=========================================  ============  =============
channel width                              143.4 um      142.9 um
Metal2 and Metal4 tracks, no supply vias   596           not printed
tracks left beside the supply vias         588           586
crossing nets at placement                 445           416
=========================================  ============  =============

Keep-outs
---------

Rows are cut 4 um around every macro, so no cell stands within 4 um of a macro and its pins keep
their access. A soft placement blockage keeps the placer out of the central channel (from the bottom
of row C to the top of row B); repair may still put repeaters there, and the check allows buffers and
inverters only. The gap between rows B and C, west and east of the central channel, has hard
blockages: a cell there reaches the logic only round a macro row, and with a soft blockage the tree
builder put clock buffers there whose sinks lay south of row C (59482af). The legalizer can also move a few
logic cells in, so ``flow/keepout.tcl`` legalizes once more after detailed placement, with the
blockages made hard and the repeaters in them held.

Pads
----

The pad ring is placed by ``flow/pads.tcl``, whose tables name every pad instance (``u_pad_<port>``,
bit k of a bus as ``u_pad_<bus>_<k>``). The south row is abutted from the south-west corner. On the
other edges each pad has a fixed position. Control pads face the south strip or channel Q, never a
macro row, so their nets enter the core where their logic is. Core supply pads face the macro rows.

=====  =====================================================================================
edge   pads, from south to north or west to east
=====  =====================================================================================
south  rx_data[0..7], rx_valid, rx_parity, rx_clk, IOVDD, IOVSS, fb_data[0..7], fb_sop,
       fb_eop, fb_err, fb_valid, fb_clk, fb_xoff, IOVDD, IOVSS, cb_data[0..7], cb_soc,
       cb_valid, cb_parity, cb_clk, cb_xoff
west   IOVDD, IOVSS, rst_n, test_mode, scan_en, VDD, VSS, clk, IOVDD, IOVSS
east   IOVDD, IOVSS, tck, tms, tdi, tdo, trst_n, VDD, VSS, lcd_alarm, IOVDD, IOVSS
north  VDD, VSS over payload bank 1, VDD, VSS over payload bank 3
=====  =====================================================================================

The full table with positions is in the pin order document (``doc/pinout.rst``), which
``make pinout`` writes from the tables of ``flow/pads.tcl``.

Power grid
----------

``flow/pdn.tcl`` builds the grid after scan replacement.

============  ===========================================  ====================================
layer         shapes                                       purpose
============  ===========================================  ====================================
TopMetal1, 2  ring of 14 um straps, 2 um apart             joins the four VDD and four VSS pads
TopMetal1     upright straps, 14 um every 100 um per rail  mesh, 14% of the layer per rail
TopMetal2     level straps, 14 um every 100 um per rail    mesh, 14% of the layer per rail
Metal5        level straps, 4 um every 30 um, over macros  reach the SRAMs' Metal4 supply pins
Metal1        0.44 um rails on the cell rows               standard cells
============  ===========================================  ====================================

The mesh and ring were 10 um wide until the sign-off of the 8638626 layout read 1.62% of VDD drop
against 1.6%. The Metal1 rails' share of it is under 0.1 mV (50 um from a strap at about 70 nA per um
of row), so the drop is in the mesh and ring, which were widened to 14 um; TopMetal1 and TopMetal2
carry no signals.

The via stacks from the Metal1 rails to TopMetal1 hold two columns of cuts. A stack as wide as the
14 um strap would close a fifth of the Metal2 and Metal4 tracks (596 to 474 in the central
channel), while each stack carries only microamperes. Signals use Metal2 to Metal5, with Metal1 for
cell pins.

Placement
---------

The placer runs at a target density of 0.55. At 0.35 it could not keep the queue manager's side in
channel Q and spread the backlog bitmap and part of the queue into the south strip, which raised the
crossing nets from about 360 to 445. Placement ends with a setup repair on the legal placement
(``flow/place_opt.tcl``), so that placed timing is read after sizing and buffering.

The bus output registers, their hold muxes, their test and extest muxes and their five delay cells
are moved beside their pads after global placement (``flow/output_cells.tcl``), and detailed placement
legalizes them. Each register then drives its pad over a few tens of micrometres. A register is moved
whatever else its output feeds (its hold mux and the next scan input), while a gate that feeds more than
two pins is shared decode and stays. The forwarded clocks' muxes stand beside their own pads. Fences were not used, because the
global placer counts a fence as taken for every cell outside it. The delay cells look like buffers to
the flow, so ``flow/keep.tcl`` sets them dont-touch before the flow removes the synthesis buffers.

Placement derates Metal2 by 0.5, Metal3 by 0.4 and Metal4 and Metal5 by 0.1 (``flow/fastroute.tcl``).
The crossing nets need most of the central channel's upright tracks, and the stock 0.65 on Metal2 left
about 35 of them without a track. Global routing takes Metal2 down to 0.35 (``flow/grt.tcl``): at 0.5,
about 150 crossing nets went round the ends of rows B and C, up to 2.2 mm longer. A region adjustment
over the channel alone was tried and not used, since it underflows on the gcells at the macro edges
(GRT-0114), after which the router counted three times the layers' own resources on Metal2 and Metal4.

Clock trees
-----------

The trees are built with clusters of at most 8 sinks, the kit's fanout limit, and a buffer every
250 um on the trunks. At 100 um the tree of ``clk`` took 4.25 ns (slow corner) to its register
leaves, and at 250 um 3.57 ns. The forwarded clocks ``fb_clk`` and ``cb_clk`` leave from the root net,
ahead of the tree's first buffer, through three repeaters of their own along the core's west and south
edges to their muxes and pads. Joined straight to the root net, their 2 mm of wire had slowed the root
itself by 1.1 ns.

Two kinds of sinks are left out of the tree and joined to it afterwards by ``flow/macro_clock.tcl``:

==========================  ===================================================  ======================================
sinks                       joined at                                            reason
==========================  ===================================================  ======================================
memory clock pins           a buffer of their own beside the pin, fed from a     input hold of the SRAMs and their
                            branch that the flow aims 1.0 ns (slow corner)       read paths (design-review finding 10)
                            ahead of the mean register leaf, or from a
                            repeater trunk from the clock pad
bus output registers        a branch about 0.6 ns after the forwarded clocks     lag of the bus data at the pins
                            reach their muxes                                    (design-review finding 9)
==========================  ===================================================  ======================================

The clock tree check measures each memory's offset from the mean clock of that memory's own pin registers and
holds it to the window derived in the specification, section Memory clock offset. The flow's aim predates that
window. On the build of aa61a90 the pin registers of rows A and B and of the link memory were clocked 0.3 to
0.4 ns before the mean leaf, so the aim leads them by only 0.6 to 0.7 ns, below the window at the slow corner
(review entry 68).

Each memory takes a branch of its own, since three memories on one branch at 915563e arrived 0.8 ns
later than counted. The trunk runs from beside the clock pad along its row with a repeater about every
millimetre, and the memories at the far end of the core can tap it; repeaters that no memory takes are
removed.

The constraints are read again with propagated clocks after the tree, before timing repair. The flow's
own constraints (``constraints/flow.sdc``) leave ``test_mode`` and ``scan_en`` free, so that the shift
paths get hold repair. With both corners loaded in one session the forwarded clocks take the other
corner's latency, so the flow times the bus outputs against clk for setup alone, at the required time
that sign-off's slow-corner strobe gives (10.9 ns after clk), and their delay cells are set dont_touch.
``scripts/bus_timing.tcl`` times the bus outputs with one corner loaded. The scan-in pads take the shift
modes' 0 ns minimum against rx_clk, and the boundary inputs jtag's 0 ns against tck, so that repair puts
hold delay in front of their first registers.

Every estimate of wire parasitics in the flow uses ``flow/rc.tcl`` in place of the platform's values.
``scripts/rc_fit.py`` writes it from a routed layout of this design and its extraction. On the layout of
8638626 the platform's values read Metal5 at 0.086 fF/um, where the extraction gives 0.184 fF/um, and the
wire resistance at 0.63 to 2.5 ohm/um against 0.44 ohm/um. Nets that go round the macro rows run long on
Metal5, so global routing read +0.02 ns where the routed layout read -1.69 ns (review entry 59).

The fit is of the rules' nominal values, which sign-off scales per corner: its slow corner takes the
capacitance times 1.12 and its fast corner times 0.88. ``flow/rc_corners.tcl`` gives each of the flow's
corners rc.tcl's values with that factor, and reads every extraction of the routed repair, the bus output
balance and the own timing checks with it (``read_corner_spef``). On the aa61a90 layout the flow's slow
corner then read the worst path at -0.45 ns, as sign-off did, where the nominal view had met it (review
entry 63, record rc_factors_aa61a90).

The flow's constraints add a maximum transition of 1.0 ns to the sign-off modes' (specification, section
Clocks and modes), and global placement is timing driven, so that repair sizes the drivers of long nets
from placement on.

Routing and timing repair
-------------------------

Global routing runs on the tree step's database, and the flow's repair follows on the global routes'
parasitics: ``repair_design`` for slew and capacitance, then ``repair_timing`` for setup and hold, each
followed by legalization and an incremental route. Placement estimates cannot see a net that goes round
a macro row, and without this repair such nets reached 0.5 pF behind single-strength gates (review entry
49). Detailed routing repairs antennas, and filler cells go in before the
final report. Timing is then repaired on the routed database as an engineering change (``make eco``,
``flow/eco.tcl``), in two rounds. Each round loads the extraction of the layout before it. It first
balances each bus output's window (``flow/bus_trim.tcl``): in a session for each corner it reads the slow
corner's setup slack and the fast corner's hold slack at every bus pin, against the forwarded clock under
the func mode's constraints, and steps the output's five delay stages within the family of delay cells
(sg13g2_dlygate4sd3_1, sd2_1, sd1_1) while that raises the worse of the two, each step tried on the
timer (review entry 50). Then ``repair_design`` mends slew and capacitance with a margin of 40%, since the
extraction read its buffered nets up to 44% heavier than its estimate, ``repair_timing`` sizes cells for setup and inserts hold
buffers, and a second ``repair_design`` on placement estimates sizes the drivers of the nets that the
first made, which carry no wire until they are routed; the cells that the repair left alone are locked while the new and resized ones are legalized,
and only the nets on a new, resized or moved cell lose their wires and are routed again, with up to three
rounds of antenna repair. The round then extracts its own layout. The repair has no estimate for the nets
that it makes on a routed database, which is why the second pass reads placement estimates; the next
round sees them on their routed wires (review entry 58). Each round runs in a session of its own, so that a resized
cell's nets keep their extracted parasitics. The final report and the GDS are then made again from the
last round's database, which the finish, sign-off and the project's own checks read.

Scan
----

Every flip-flop is replaced by its scan equivalent (``sg13g2_sdfrbpq``) in the floorplan step, before
the grid, because ``scan_replace`` is known to stop on this kit once the grid exists. The chains are stitched
after global placement by the project's own script.
