Release 1.0.2 run
=================

Release 1.0.2 is release 1.0.1 with three faults of its RTL mended at 0ce7487 (review entries 94 to 96), laid out
by a new run of the flow from an empty build folder and signed off again. Its flow, constraints and floorplan are
those of release 1.0.1.

The three faults
----------------

Each fault has a test that fails on the RTL of e8bdd5c, which is release 1.0.1's, and passes on that of 0ce7487.
command_load is the twelfth run of the design's bench; reset_skew and line_gap are runs of the hazard bench
(``make hazards``), which forces and probes inside the design. The tests were written after the mends and run on
both RTLs with the same bench.

=====  ========================================================  ======================================================
entry  fault and mend                                            test, on the RTL of e8bdd5c
=====  ========================================================  ======================================================
94     a command cell of five circuit commands at line rate      command_load: one user cell lost and fifo_drops +1
       kept ingress off the receive FIFO for up to 204 clk       after five reads, five writes and five closes alike
       cycles, and the FIFO held two cells; it now holds         (seeds 1 to 10)
       four (32 words, 6-bit Gray pointers)
95     two synchronizers of ``rst_n`` in the clk domain; the     reset_skew, ``u_rst_clk`` one edge late: address 0
       queue reset is now ``rst_clk_n`` gated by two flops       of the link, descriptor and reassembly memories
       that BIST sets                                            unwritten, 60 distinct cells on the free list
96     the line reset asserted from clk while rx_clk could       line_gap: 9 assertions, at gaps of 662 and 667 to
       run; it is now asserted and released on rx_clk            674 ns
=====  ========================================================  ======================================================

Some lines of those runs, as printed on the RTL of e8bdd5c::

    ERROR command load with five circuit reads: 1 cells, 0 frames and 0 replies never came out
    ERROR command load with five circuit reads: fifo_drops rose by 1, expected 0
    ERROR first stage of u_core.u_rst_clk one clk edge late: the sweep left 1 reassembly addresses unwritten: 0
    ERROR first stage of u_core.u_rst_clk one clk edge late: the free list holds 60 distinct cells from cell 0, then cell 0 again
    ERROR gap 662 ns: line reset asserted 0.32 ns before the rx_clk edge that takes the commit

On the RTL of 0ce7487 the three pass, command_load over 40 seeds (reply 180 to 203.6 clk cycles after the command
cell's last byte), and so do every other run of both benches and revision 2's bench on its patched copy (19 runs).
command_load passes on the synthesized and the final netlist of the build below from all ones and three random
starts, and reset_skew and line_gap pass on both netlists (``make hazards-synth``, ``make hazards-final``; line_gap
about 11 minutes each). With the stage held the sweep's link writes run from clk edge 5 to 1,028 after the release,
against 4 to 1,027 without, so the force reached the design on each netlist.

The mends cost area: the receive FIFO's 1,024 more word flops and the wider read multiplexer took the synthesized
cells from 48,187 to 51,512 and the placed utilization from 53.17% to 54.46% (target 53% within 2 points). The
FIFO's 32-to-1 read path is now the worst register path at the slow corner, +0.445 ns (release 1.0.1: +0.766 ns, on another path).

Build
-----

``make signoff FLOW_CORES=8`` at 0ce7487 in a clone with an empty build folder, on a machine of 15 cores and 47 GB
with a 32 GB swap file. The stages took:

==========  ======  ==========  ======  ===========  ======
stage       s       stage       s       stage        s
==========  ======  ==========  ======  ===========  ======
synth       50      cts         400     eco          4,288
floorplan   45      grt         439     mend         1,051
place       498     route       1,909   finish       513
report      229     final       337
==========  ======  ==========  ======  ===========  ======

Global routing ended with no overflow on any layer, the router at 0 violations, and the flow's final report at the
routed stage read -0.80 ns on the bus outputs alone (registers met), which the routed repair's three rounds took to
+0.13 ns (24, 2 and 0 bus output delay stages changed). The slew mending stage needed one pass and left no pin over
its Liberty limit or 0.9 ns.

make signoff
------------

The command's first part, every check but the decks, with ``--record``: every check passed but two. Routing
failed only on the top-layer row of the pending list ('tool:', read again with signoff 1.6d and unchanged: 48 nets
above Metal5, each a signal pad's bond pad pin). Crossings failed 26 of 31 items on one unlisted crossing in every
mode::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_rx_fifo.write_published[5] (rx_clk) to
    u_core.u_rx_fifo.u_write_pointer_sync.stage1[5] (clk).

A Gray code's top bit equals its binary count's, and with 6-bit pointers synthesis kept the write pointer's as
``write_published[5]``. The FIFO pointers' entry names it from e84d9a8, and the crossings check alone on the same
build (``--only crossings``, its own folder) then passed 31 of 31. Lock had nothing to compare in the clone's
folder. The figures went to runs/signoff.csv (72ee891). The second part read drc 3 of 3 and lvs 27 of 27 (the kit's
extra rules left out, 875 Pad.fR markers inside the black boxes not counted). make signoff ended with status 2
after its first part's crossings failure, every own check having passed.

The own checks on the final database, as printed:

======================  ==================================================================================
check                   result
======================  ==================================================================================
utilization             54.46% of the core (placed database), within 53% +- 2
floorplan and pads      passed; its two bad inputs (an unmirrored bank, two exchanged frame bus pads)
                        rejected
hold buffers            3.34% of the cell area (2,925 cells, 47,690 um2), limit 10%
clock trees             slow: clk 9,559 leaves, insertion 2.079 to 3.851 ns; rx_clk 1.319 ns from its pad
                        against 2.64; macro clock pins 1.392 to 2.074 ns ahead of their registers (window
                        1.11 to 5.45); fast: 0.589 to 0.939 ns (window 0.54 to 1.97); macro clock slew
                        0.044 ns
four-state run          2,000 clk cycles after reset, 0 outputs unknown, IDCODE 10b0c001 through tdo
signal layers           69,231 routed nets, none above Metal5; its bad input rejected
slew                    0 pins inside the pad ring over 1.0 ns; its bad input (3 pF on link_req) rejected
BIST fail run           passes on the final netlist (329 s); the unexpected descriptor fail reported three
                        times on its bad input
scan chains and flush   8 chains of 1,530 to 1,532 registers, 8 lockups, 12,250 of 12,250 registers; the
                        flush passes on all eight chains, 0 mismatches
bus timing              slow: setup +0.018 ns (fb_data[2]), hold +2.192 ns; fast: setup +3.012 ns, hold
                        +0.056 ns
hazard bench            reset_skew and line_gap pass on the synthesized and the final netlist, run by hand
                        with ``make hazards-synth`` and ``make hazards-final``, which make signoff runs from
                        98405b2
======================  ==================================================================================

Bus output setup on fb_data[2] (+0.018 ns) and fb_data[3] (+0.027 ns) is under the balance's 0.03 ns aim, which
the balance does not reach with a shorter stage and a buffer together (review entry 93).

Figures against release 1.0.1
-----------------------------

==============================  ========================  ========================
figure                          release 1.0.1 (3760986)   release 1.0.2 (0ce7487)
==============================  ========================  ========================
synthesized cells               48,187                    51,512
utilization, placed             53.17%                    54.46%
hold buffers                    3.78%, 3,087 cells        3.34%, 2,925 cells
wire length                     5.36157 m                 5.38586 m
routed signal nets              64,361                    69,231
register setup, slow            +0.766 ns                 +0.445 ns (receive FIFO read)
bus output setup, slow          +0.018 ns (fb_sop)        +0.018 ns (fb_data[2])
bus output hold, fast           +0.034 ns (fb_eop)        +0.056 ns (fb_data[1])
register hold, fast             +0.057 ns                 +0.082 ns
clock slew, port skew in shift  141.6 ps, 0.675 ns        141.1 ps, 0.666 ns
IR drop VDD, power              1.43%, 166.3 mW           1.37%, 164.8 mW
finished GDS, SHA-256           40568a1d...               f95a1029...
==============================  ========================  ========================

Release run
-----------

``signoff run signoff/barnacle_qm.toml --release -j 4 --out build/signoff/release`` in the main checkout at 72ee891
(runs/signoff.csv of make signoff above, with the bench of 57cf4a0, command_load among its runs), with the build
folder of 0ce7487 as build/, took about 57 minutes and printed::

    SIGNOFF FAIL barnacle_qm (not signed off): 29 passed; failed: routing, record; not applicable: frozen, levels, faults

Besides the routing row, record failed on one item::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_command_cell_cycles

The bench of make signoff's run, at 0ce7487, did not yet have command_load, whose figure this is (195). Every other
recorded figure equalled the release run's. ``signoff run ... --record --only bench`` renewed the bench figures at
aacb876 (the new figure added, the other seven unchanged), and the release run was made again at 9fc33ef with
``-j 8`` in 39 minutes, on the same build::

    SIGNOFF FAIL barnacle_qm (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

As at releases 1.0 and 1.0.1, the one failing item is the routing check's top_layer row, which at a release fails
although it stands on the pending list with a 'tool:' reason. Release 1.0.2 is therefore not signed off. Every other
check passed at the release bars (the run at 9fc33ef):

=============  ======  ====================================================================================
check          items   figure
=============  ======  ====================================================================================
lock           2/2     the project's copies equal the locked files
bench          17/17   twelve runs; dequeue 23.82 and enqueue 23.75 cycles a cell (at most 24)
coverage       3/3     98.8% of lines, 96.8% of branches by the design's own bench
mutants        2/2     90.0% of all (27 of 30), 90.0% of control (18 of 20) by the design's own bench; a new
                       survivor, the scan enable of a receive FIFO clock gate held at 0, is listed in the
                       verification plan
gatesim        24/24   every run on the synthesized and the final netlist
crossings      31/31   with the FIFO pointers' entry of e84d9a8
slack          99/99   setup +0.018 ns (bus outputs, fb_data[2]) and +0.445 ns between registers, hold
                       +0.056 ns (bus outputs, fb_data[1]) and +0.082 ns between registers, every mode and
                       corner
clocks         55/55   clock slew 141.1 ps (typical), port skew in shift 0.666 ns against 1.2 ns
electrical     46/46   every corner
drc, lvs       3/3,    the kit's extra rules not run (a release of over 10,000 cells); 875 Pad.fR markers
               27/27   inside the black boxes not counted
ir, power      2/2,    VDD 1.37%, VSS 0.83%, 164.8 mW
               5/5
routing        5/6     top_layer: 48 nets above Metal5 (the 'tool:' row); 0 router violations, 0 opens
record         24/24   the run's figures within 2% of runs/signoff.csv
goals          3/3     die area 11,845,742 um2 (at most 11,850,000)
=============  ======  ====================================================================================

The judged layout is build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_2_finished.gds of that build, SHA-256
f95a1029f44e6e7fd43b69e25613000d133dd06a3354822bdc4c003ae8dff8a0 (the command's list of inputs), with the final
database 82fbc9c884e0bf1aa788325b5d86d8d38668b24eb6fd9a6b947f276e071c917a.

Not run
-------

The build was made once: its repeatability was not measured again (``make compare-builds`` on a second build).
The kit's extra DRC rules were left out as at every release. The Murphi models (``make model``, outside CI) were not run
on this RTL.
