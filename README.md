# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed, repaired and mended design of b354eac, filler cells left out: pad ring, the three macro rows, the logic between and south of them](runs/route_b354eac.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

The design is **not signed off**. The RTL was frozen at ab084c2 and changed at cf4dac7 for two review entries: the
CAM has 8 entries, the count nearest the planned size (entry 65), and the queue manager takes its forwarded empty
decision from two flops of its own, which took the worst setup path of the last build off the list (entry 66).

The latest full pass is the build of b354eac: `make place` at dc10fc6 from an empty build folder, `make signoff`
at 67436db (tree, routing, routed repair, seal ring and fill, views, sign-off), then `make signoff` at b354eac on the
same folder, which found every stage up to the routed repair unchanged and ran the new slew mending stage, the seal
ring and fill, the views and the sign-off again; 8 threads. The record is
[runs/signoff_b354eac.rst](runs/signoff_b354eac.rst); runs/signoff.csv holds its figures. Every check of the
command passes but its own routing row ('tool:', below): every timing path at every corner and in every mode, the
bus outputs included (setup +0.0066 ns slow, hold +0.043 ns fast), every electrical item, every clocks item with
port skew in shift at 0.752 ns against 1.2 ns (entry 71), and drc and LVS (3 of 3 and 27 of 27). The verdict of the first part was `SIGNOFF
PARTIAL ... 26 passed; open: routing`. Two own checks fail: the memory clock lead of lookup way 3 at the fast corner
(0.524 ns against 0.54 ns, entry 68) and the design's 1.0 ns transition (27 pins over, every pin within its Liberty
limit, entries 67 and 73).

Main's head differs from that build in the tree step's memory lead aim (1.55 ns in place of 1.40 ns, 510dc41; at
the tree step on the build's placement the worst fast lead reads 0.601 ns), so `make signoff` at main's head rebuilds
from the tree step on (about four hours with the sign-off).

Figures name their run. Bench figures are those of CI at 05a750e and the sign-off bench check of the build of
b354eac, layout figures those of the build of b354eac unless a row says otherwise. Local CI (`.ci/run`, clean
clone, empty HOME) passed at 510dc41 in 21.6 minutes, beside a sign-off run, and at 59cb0a2 in 20.8 minutes; later
commits change the README only.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: every register path meets, +0.815 ns at the slow corner; the bus outputs +0.0066 ns | [b354eac](runs/signoff_b354eac.rst) |
| global-route overflow | 0 | 0 on every layer | [b354eac](runs/signoff_b354eac.rst) |
| utilization | 53% within two points, placed | 53.17% | `make signoff`, b354eac |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, b354eac |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, b354eac |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass on the RTL, the synthesized and the final netlist; a planted stuck bit is reported for its macro alone on the RTL and on the final netlist (bist_fail run, `make bist-fail-final`) | sign-off bench and gatesim checks and `make signoff`, b354eac; CI at 05a750e |
| coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches by the design's own bench | sign-off coverage check, b354eac |
| mutants | 85% of all, 70% of control | 93.3% of all, 90.0% of control by the design's own bench; the survivors are listed in the verification plan | sign-off mutants check, b354eac |
| gate-level simulation | every run, synthesized and final netlists | 22 of 22 items pass | sign-off gatesim check, b354eac |
| equivalence, structure, crossings | clean | equiv, rtl, structure and crossings pass | sign-off, b354eac |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,400 to 1,402 registers, 8 lockups, every register on a chain, enable fanout 8; the flush passes on all eight chains of the final netlist | `make signoff`, b354eac |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | all 25 pass: setup +0.0066 ns (cb_data[7]) at the slow corner, hold +0.043 ns (cb_data[3]) at the fast corner | [b354eac](runs/signoff_b354eac.rst) |
| macro clocks | lead over the memory's own pin registers within 1.11 to 5.45 ns (slow) and 0.54 to 1.97 ns (fast), specification section Clocks and modes | 1.223 to 2.000 ns, every pin inside; 0.524 to 0.883 ns, lookup way 3's two pins 16 ps under (entry 68); every memory path passes sign-off; slew 0.046 ns | own check, b354eac |
| clock trees | slew 150 ps, port skew | slew 146.5 ps (typical); port skew passes in every mode, in shift 0.752 ns against 1.2 (entry 71); rx_clk 1.239 ns from its pad against 2.64 | [b354eac](runs/signoff_b354eac.rst) |
| hold buffers | under 10% of cell area | 3.69% (3,005 cells) | `make signoff`, b354eac |
| test-mode hold | every mode | every mode passes: +0.090 ns between registers at the fast corner in func, bist, shift and capture | [b354eac](runs/signoff_b354eac.rst) |
| transitions | 1.0 ns inside the pad ring (specification, section Clocks and modes) | 27 pins over, worst 2.492 ns, on nets routed round the macro rows (own slew check, entries 67 and 73); every pin within its Liberty limit | `make signoff`, b354eac |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations, antenna check passes, no routed signal wire above Metal5 (the top-layer item stays with the command, see below) | [b354eac](runs/signoff_b354eac.rst) |
| electrical | Liberty and SDC slew, capacitance, fanout | all 46 items pass at every corner (tdo and lcd_alarm at 5 pF) | [b354eac](runs/signoff_b354eac.rst) |
| power | BIST window at typical | 165.7 mW, power check passes | sign-off power check, b354eac |
| IR drop | 1.6% | VDD 1.43% | sign-off ir check, b354eac |
| LVS, DRC, density | clean | LVS 27 of 27; every DRC item passes, AFil.g2 included (entry 72); the extra rules left out as at a release | [b354eac](runs/signoff_b354eac.rst) |

Closed: the specification, interface and review table (73 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (twelve runs, all passing on the RTL; eleven on
both netlists), coverage and mutants, the floorplan, scan stitching with its chain check and shift simulation,
the own checks' bad inputs (utilization, hold buffers, clock trees, four-state run, pad order, signal layers,
transitions), the crossing list, setup and hold in every mode and at every corner, the bus outputs (entry 69),
every sign-off electrical item (entries 62 and 70), port skew in shift (entry 71), the Activ density (entry 72), jtag output timing, memory clock
slew, clock slew, reset recovery, the IR drop, LVS and DRC, the hand-off views (`make views`), and whole sign-off
runs of a routed, filled GDS, recorded in runs/signoff.csv.

Open, each with its figure in the record and in [signoff/pending](signoff/pending) where the command judges it:
the memory clock lead of lookup way 3 at the fast corner, 16 ps under the specification's window (entry 68; the
aim of 1.55 ns on main reads 0.601 ns at the worst memory at the tree step, not yet in a routed build); 27 pins
over the design's 1.0 ns transition on nets routed round the macro rows (entries 67 and 73; the cause, more
crossings of the rows than the central channel holds, is not touched). The BIST fail-detection run passes on the
final netlist of b354eac (`make signoff` runs it; sign-off's gatesim does not run an extra bench). Release 1.0 is
not made: the own checks above fail, so the build does not close.

The kit's extra DRC rules are left out of the sign-off runs (`[decks] extra_rules = false`, as a release
of over 10,000 cells does; the command prints it on every run): on the 8638626 GDS two of their six decks,
run flat on one thread, had not ended after 4 h 11 min and were stopped. Their other four decks read no
item on that GDS.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again at b354eac (signoff 1.6d) and is unchanged. `make check-signal-layers`
stands in; on the final database of b354eac it finds no routed signal wire above Metal5, and it rejects its
bad input (a TopMetal1 wire on `cb_data[0]`).

The design is flat: the `levels` check has no hardened block to judge, and the flat timing is the level's own.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`) beside the rest: the model's own tests, synthesis, floorplan and global
placement, the early sign-off run on the placed database, the floorplan, utilization, scan and four-state checks,
the jtag run on wrong BSDL copies, and each check's bad input, which it must reject. A clean clone with an empty
HOME passed it at b5af30b in 19.2 minutes.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make bist-fail-final` (the BIST fail run on the final netlist, about half an hour with its build), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make eco` (timing repair on the routed database, then the final report and GDS again), `make mend` (the repair's slew mending once more on the repaired database, then the final report and GDS again), `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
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
