# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed and repaired design of aa61a90, filler cells left out: pad ring, the three macro rows, the logic between and south of them](runs/route_aa61a90.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

The design is **not signed off**. The RTL was frozen at ab084c2 and changed at cf4dac7 for two review entries: the
CAM has 8 entries, the count nearest the planned size (entry 65), and the queue manager takes its forwarded empty
decision from two flops of its own, which took the worst setup path of the last build off the list (entry 66).

The latest full pass is `make signoff` at 11699ca, 8 threads, in a build folder emptied at 314930f: synthesis to
the tree step were made at 314930f and global route to the final report at e9a34b4, whose inputs to those stages
hash the same as 11699ca's, and the routed repair, seal ring and fill, views, the sign-off command and the own
checks at 11699ca. The record is [runs/signoff_11699ca.rst](runs/signoff_11699ca.rst); runs/signoff.csv holds
its figures. The command passed 23 checks outside the decks and failed one: it reads `SIGNOFF FAIL` on the clocks
check (port skew in shift), with slack, electrical and its own routing row open on their pending rows. In the
deck part LVS passes (27 of 27) and drc fails one Activ density window (AFil.g2). Every path between registers
passes at every corner and in every mode; what is left of the slack check is three bus outputs by 4 to 10 ps.

Main's head differs from 11699ca in flow inputs (the memory clock aim of ac7bedd, the scan enable's net names of
05a750e, a comment in the constraints and the bench's data folders), so `make signoff` at main's head rebuilds
every stage. It also has the BIST fail-detection run, the BSDL-driven jtag run and the test procedures, which the
layout of 11699ca was not judged with.

Figures name their run. Bench figures are those of CI at 05a750e, layout figures those of the build of 11699ca
unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: every register path meets, +0.83 ns at the slow corner (-0.45 ns at aa61a90); the bus outputs miss setup by 9.5 ps on fb_eop (review entry 69) | [11699ca](runs/signoff_11699ca.rst) |
| global-route overflow | 0 | 0 on every layer | [11699ca](runs/signoff_11699ca.rst) |
| utilization | 53% within two points, placed | 53.17% | `make signoff`, 11699ca |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, 11699ca |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, 11699ca |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass on the RTL, the synthesized and the final netlist; a planted stuck bit is reported for its macro alone on the RTL and on the final netlist (bist_fail run, `make bist-fail-final`) | sign-off bench and gatesim checks, 11699ca; CI at 05a750e |
| coverage | 90% of lines and branches | 98.9% of lines, 96.9% of branches (98.8% and 96.7% by the design's own bench) | CI at 05a750e |
| mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 in control (90%); the survivors are listed in the verification plan | CI at 05a750e |
| gate-level simulation | every run, synthesized and final netlists | 22 of 22 items pass | sign-off gatesim check, 11699ca |
| equivalence, structure, crossings | clean | equiv, rtl, structure and crossings pass | sign-off, 11699ca |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,400 to 1,402 registers, 8 lockups, every register on a chain, enable fanout 8; the flush passes on all eight chains of the final netlist | `make signoff`, 11699ca |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | setup -0.0095 ns on fb_eop at the slow corner, hold -0.0048 ns on cb_soc and -0.0042 ns on fb_valid at the fast corner; the other 22 pass | [11699ca](runs/signoff_11699ca.rst) |
| macro clocks | lead over the memory's own pin registers within 1.11 to 5.45 ns (slow) and 0.54 to 1.97 ns (fast), specification section Clocks and modes | 0.736 to 1.643 ns (8 of 26 pins outside) and 0.324 to 0.686 ns (18 outside), by the check of main's head; every memory path passes sign-off; slew 0.061 ns | own check at main, on 11699ca |
| clock trees | slew 150 ps, port skew | slew 149.6 ps (typical); port skew fails in shift at the slow corner, 1.226 ns against 1.2 (entry 71); rx_clk 1.255 ns from its pad against 2.64 | [11699ca](runs/signoff_11699ca.rst) |
| hold buffers | under 10% of cell area | 4.84% (3,954 delay cells) | `make signoff`, 11699ca |
| test-mode hold | every mode | every mode passes between registers: func +0.077 ns, shift and capture +0.077 ns at the fast corner (shift -0.95 ns at aa61a90, entry 64) | [11699ca](runs/signoff_11699ca.rst) |
| transitions | 1.0 ns inside the pad ring (specification, section Clocks and modes) | 97 pins over, worst 2.59 ns, on nets of the routed repair (own slew check, entry 67) | `make signoff`, 11699ca |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations, antenna check passes, no routed signal wire above Metal5 (the top-layer item stays with the command, see below) | [11699ca](runs/signoff_11699ca.rst) |
| electrical | Liberty and SDC slew, capacitance, fanout | every capacitance item passes (tdo and lcd_alarm at 5 pF); 13 memory mask pins over their slew at the slow corner and nine gated clock roots with fanout 16 (entries 58, 70) | [11699ca](runs/signoff_11699ca.rst) |
| power | BIST window at typical | 165.1 mW, power check passes | sign-off power check, 11699ca |
| IR drop | 1.6% | VDD 1.42% | sign-off ir check, 11699ca |
| LVS, DRC, density | clean | LVS 27 of 27; DRC fails AFil.g2 in one 800 um window of low Activ coverage (clustered placement, fill kept off filler cells), every other item passes; the extra rules left out as at a release | [11699ca](runs/signoff_11699ca.rst) |

Closed: the specification, interface and review table (72 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (twelve runs, all passing on the RTL; eleven on
both netlists), coverage and mutants in CI, the floorplan, scan stitching with its chain check and shift
simulation, the own checks (utilization, hold buffers, clock trees, four-state run, pad order, signal layers,
transitions, each failing on its bad input), the crossing list, setup between registers at every corner (entries
63 and 66), hold in every mode (entries 60 and 64), the board loads of tdo and lcd_alarm (entry 62), jtag output
timing, memory clock slew, clock slew, reset recovery, the IR drop, the hand-off views (`make views`), and whole
sign-off runs of a routed, filled GDS, recorded in runs/signoff.csv.

Open, each with its figure in the record and in [signoff/pending](signoff/pending): the bus outputs by a few
picoseconds (entry 69); 13 memory mask pins over their slew and nine gated clock roots over the fanout limit
(entries 58 and 70); port skew in shift (entry 71); the memory clock leads against the window of the
specification (entry 68; the aim of ac7bedd, tried at the tree step, takes the misses at slow from 8 to 2 and at
fast from 16 to 6); 97 pins over the design's 1.0 ns transition after the routed repair (entry 67); one Activ
density window in drc. The BIST
fail-detection run passes on the final netlist of 11699ca (`make bist-fail-final`, started by hand; sign-off's
gatesim does not run an extra bench).

The kit's extra DRC rules are left out of the sign-off runs (`[decks] extra_rules = false`, as a release
of over 10,000 cells does; the command prints it on every run): on the 8638626 GDS two of their six decks,
run flat on one thread, had not ended after 4 h 11 min and were stopped. Their other four decks read no
item on that GDS.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again at 11699ca and is unchanged. `make check-signal-layers`
stands in; on the final database of 11699ca it finds no routed signal wire above Metal5, and it rejects its
bad input (a TopMetal1 wire on `cb_data[0]`).

The design is flat: the `levels` check has no hardened block to judge, and the flat timing is the level's own.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`) beside the rest: the model's own tests, synthesis, floorplan and global
placement, the early sign-off run on the placed database, the floorplan, utilization, scan and four-state checks,
the jtag run on wrong BSDL copies, and each check's bad input, which it must reject. A clean clone with an empty
HOME passed it at 05a750e in 22.6 minutes.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make bist-fail-final` (the BIST fail run on the final netlist, about half an hour with its build), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make eco` (timing repair on the routed database, then the final report and GDS again), `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
command in two parts, every check but the decks with `--record` and then DRC and LVS beside the own checks on the repaired database, hours; on a machine of 48 GB a single run of the command was stopped by the out-of-memory killer), `make signoff-checks` (the same command and checks on the build as it stands, no stage rebuilt), `make flow-view` (the final database in func as the flow times it, one corner a session, for the flow-to-sign-off difference), `make check-slew` (the design's 1.0 ns transition inside the pad ring on the final database), `make pinout` (regenerates the pin order document).

Tools the project needs, used where they are installed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, KLayout with its
Python module (`$PYTHON_EXE`), rumur (for `make model`), Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

## Hand-off views

`make views` builds the views of the finished layout in `build/views/` (never committed), and `make signoff`
builds them after the seal ring and fill. `VIEWS_BUILD=folder` takes them from another build folder. Each step
stops if its input is missing. `make check-views` reads the LEF with OpenROAD and the Liberty with OpenSTA against
the netlist's ports, and `make check-views-bad` shows it rejecting a damaged copy of each.

| view | file in build/views |
|---|---|
| GDS with seal ring and fill, the one sign-off judges | barnacle_qm.gds |
| LEF abstract: outline, bond pad pins, obstructions | barnacle_qm.lef |
| Liberty timing models, slow, typical and fast | lib/barnacle_qm_{slow,typ,fast}.lib |
| netlist without and with physical-only cells | netlist/barnacle_qm.v, netlist/barnacle_qm_physical.v |
| SPEF at each corner's capacitance factor | spef/barnacle_qm_{slow,typ,fast}.spef |
| SDC of each sign-off mode, with the shared file | sdc/*.sdc |
| BSDL and pin order | barnacle_qm.bsd, pinout.rst |

`make bsdl` and `make pinout-view` write the last two, and `make update-views` copies them to `views/barnacle_qm.bsd`
and `doc/pinout.rst`, which the sign-off rebuilt check compares with the built ones. `make views` at 62e1e55
built every view from the layout of aa61a90 in 2 min 42 s (4 threads). The integration notes give their limits.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the Verilog, one module per file (`top`, `core`, `rx`, `ingress`, `lookup`, `mgmt`, `qm`, `egress`, `test`, `lib`) |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model, the hash and CRC helpers and the Murphi models |
| tests/cases/ | generated line streams and expected bus bytes, and the bad inputs of the own checks |
| tests/scan/ | the scan shift testbench |
| constraints/ | one SDC per mode (func, shift, capture, bist, jtag), their shared file, and the flow's own set |
| flow/ | flow settings and Tcl steps on OpenROAD-flow-scripts |
| scripts/ | the project's own checks and generators (floorplan, utilization, hold buffers, clock trees, bus outputs, scan chains and shift simulation, four-state run, pin order, BSDL) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | hand-off views: the BSDL file |
| doc/ | specification, interface, unit documents, verification plan, review table |
| runs/ | run records and the run table |
