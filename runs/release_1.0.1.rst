Release 1.0.1 run
=================

Release 1.0.1 is release 1.0's design with a flow that repeats and margins that survive a rebuild
(run record Repeatability of the flow). Its build is the one that two clones made from empty build folders at 8 threads: the
stages up to the final report at 57b99dd, the routed repair at 3847970, and the slew mending stage, the bus outputs'
last balance and the seal ring and fill at 3760986, whose inputs hash the same as main's at every stage. The two
builds were equal at every stage and gave one finished GDS, so the spread between builds is zero in every figure
below.

``make signoff``
----------------

``make signoff FLOW_CORES=8`` at 01c9ab4 in one of those clones, on its build folder, on a machine of 15 cores and
47 GB. Make found every stage's inputs unchanged (synth, floorplan, place, place_report, cts, grt, route, final,
eco, mend, finish), wrote the hand-off views and ran the sign-off command in its two parts and the own checks beside
its decks. It ended with **status 0 after 4,136 s** (69 minutes).

The command's first part, every check but the decks, with ``--record`` (``SIGNOFF PARTIAL`` since ``--only``
leaves the decks out): every check passed but routing, whose only failing item is the top-layer row on the pending
list ('tool:', unchanged with signoff 1.6d: 48 nets above Metal5, each a signal pad's bond pad pin). Lock had
nothing to compare in that clone's folder, and frozen, levels and faults had nothing to judge. The figures went to
runs/signoff.csv (committed at 1948749). The second part read drc 3 of 3 and lvs 27 of 27.

The own checks on the final database, as printed:

======================  ==================================================================================
check                   result
======================  ==================================================================================
utilization             53.17% of the core (placed database), within 53% +- 2
floorplan and pads      passed; its two bad inputs (an unmirrored bank, two exchanged frame bus pads)
                        rejected
hold buffers            3.78% of the cell area (3,087 cells, 50,328 um2), limit 10%
clock trees             slow: clk 9,548 leaves, insertion 2.162 to 3.913 ns; rx_clk 1.268 ns from its pad
                        against 2.64; macro clock pins 1.326 to 2.035 ns ahead of their registers (window
                        1.11 to 5.45); fast: 0.569 to 0.908 ns (window 0.54 to 1.97); macro clock slew
                        0.047 ns
four-state run          2,000 clk cycles after reset, 0 outputs unknown, IDCODE 10b0c001 through tdo
signal layers           64,361 routed nets, none above Metal5; its bad input rejected
slew                    0 pins inside the pad ring over 1.0 ns; its bad input (3 pF on link_req) rejected
BIST fail run           passes on the final netlist (366 s); the unexpected descriptor fail reported three
                        times on its bad input
scan chains and flush   8 chains of 1,400 to 1,402 registers, 8 lockups, 11,208 of 11,208 registers; the
                        flush passes on all eight chains, 0 mismatches
bus timing              slow: setup +0.018 ns, hold +2.106 ns; fast: setup +2.998 ns, hold +0.034 ns
======================  ==================================================================================

Figures against release 1.0
---------------------------

==============================  ======================  ========================  ==================
figure                          release 1.0 (5a68751)   clean rebuild, 309d545    release 1.0.1
==============================  ======================  ========================  ==================
synthesized cells               48,187                  48,187                    48,187
hold buffers                    3.74%, 3,056 cells      3.69%, 3,012 cells        3.78%, 3,087 cells
wire length                     5.38676 m               5.38338 m                 5.36157 m
routed signal nets              64,346                  64,314                    64,361
register setup, slow            +0.808 ns               +0.798 ns                 +0.766 ns
bus output setup, slow          +0.047 ns (cb_parity)   +0.00045 ns (cb_data[7])  +0.018 ns (fb_sop)
bus output hold, fast           +0.053 ns (cb_data[3])  +0.040 ns (fb_valid)      +0.034 ns (fb_eop)
register hold, fast             +0.058 ns               +0.046 ns                 +0.057 ns
own slew check                  0 pins                  1 pin at 1.186 ns         0 pins
clock slew, port skew in shift  139.0 ps, 0.694 ns      139.5 ps, 0.689 ns        141.6 ps, 0.675 ns
IR drop, power                  1.43%, 166.3 mW         1.43%, 166.3 mW           1.43%, 166.3 mW
finished GDS, SHA-256           d89da67b...             639bd9be...               40568a1d...
==============================  ======================  ========================  ==================

Bus output setup (fb_sop, +0.018 ns) is under the balance's 0.03 ns aim, and the balance read it exactly so: it
never tries a shorter stage together with a buffer (review entry 93). It passes sign-off, and a rebuild gives the
same figure, since the builds do not spread.

Release run
-----------

``signoff run signoff/barnacle_qm.toml --release -j 4`` in the main checkout at 1948749 (runs/signoff.csv of the
run above, and the pending row naming this build), with the build folder of 3760986 as build/. It took 3,398 s (57
minutes) with a 32 GB swap file on the machine, as release 1.0's did. Verdict, as printed::

    SIGNOFF FAIL barnacle_qm (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults

As at release 1.0, the one failing item is the routing check's top_layer row, which at a release fails although it
stands on the pending list with a 'tool:' reason: the command counts the bond pads' own TopMetal2 pins over the 48
signal pads as nets above Metal5. ``make check-signal-layers`` stands in and finds no routed signal wire above
Metal5 on this build's final database (64,361 routed nets). Release 1.0.1 is therefore not signed off; every other
check passes at the release bars:

=============  ======  ====================================================================================
check          items   figure
=============  ======  ====================================================================================
lock           2/2     the project's copies equal the locked files
bench          16/16   dequeue 23.82 and enqueue 23.95 cycles a cell (at most 24)
coverage       3/3     98.8% of lines, 96.7% of branches by the design's own bench
mutants        2/2     93.3% of all (28 of 30), 90.0% of control (18 of 20) by the design's own bench;
                       survivors as at release 1.0, the collar fail bit (bist_collar.v:89) among them, which
                       only the BIST fail run catches
gatesim        22/22   every run on the synthesized and the final netlist
slack          99/99   setup +0.018 ns (bus outputs, fb_sop) and +0.766 ns between registers, hold +0.034 ns
                       (bus outputs, fb_eop) and +0.057 ns between registers, every mode and corner
clocks         55/55   clock slew 141.6 ps (typical), port skew in shift 0.675 ns against 1.2 ns
electrical     46/46   every corner
drc, lvs       3/3,    the kit's extra rules not run (a release of over 10,000 cells); 875 Pad.fR markers
               27/27   inside the black boxes not counted
ir, power      2/2,    VDD 1.43%, 166.3 mW
               5/5
routing        5/6     top_layer: 48 nets above Metal5 (the 'tool:' row); 0 router violations, 0 opens
record         23/23   the run's figures within 2% of runs/signoff.csv
goals          3/3     die area 11,845,742 um2 (at most 11,850,000)
=============  ======  ====================================================================================

The judged layout is build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_2_finished.gds of that build, SHA-256
40568a1d27ec8eb6ae759e9f47ff3508ec0843bfb3ac72e5c8f5dacfb47033cd (the command's list of inputs), with the final
database 816df20b34a0b1f66b60873b9259ccd9f22b40b7ed5f9c3fa6dc63b6d93dea3a.
