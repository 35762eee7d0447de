# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed and repaired design of 8638626, filler cells left out: pad ring, the three macro rows, the logic between and south of them](runs/route_8638626.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

The design is **not signed off**. The RTL is frozen at ab084c2; a later RTL change needs a reason from a
report, a review entry or a failing test.

The latest full pass is the build of 8638626: synthesis to a routed, repaired, filled GDS with seal ring,
then `make signoff` at f9474ae, which ran the sign-off command in two parts (every check but the decks with
`--record`, then DRC and LVS) and the project's own checks. runs/signoff.csv holds its figures; the record
is [runs/signoff_f9474ae.rst](runs/signoff_f9474ae.rst). Of the command's checks outside the decks, 22
pass and five are open: slack, electrical, clocks, ir and the command's own routing row. Of its deck part, LVS passes (27 of 27); the kit's main deck reads only the 875 Pad.fR items beside the
pads, which the command notes and does not count, and the density, well, front-end and four extra decks
read no item. Two extra decks were still running when this status was written, so the drc check has no
verdict on this build yet.

Figures name their run. Bench figures are the sign-off command's at f9474ae, layout figures those of the
build of 8638626 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: setup -2.73 ns in func at the slow corner on 90 of 25,136 endpoints (a buffer of the repair on the routed database on 632 fF), +2.51 ns typical; global routing +0.02 ns in the flow's view | [f9474ae](runs/signoff_f9474ae.rst) |
| global-route overflow | 0 | 0 on every layer | [f9474ae](runs/signoff_f9474ae.rst) |
| utilization | 53% within two points, placed | 53.47% | `make signoff`, f9474ae |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, f9474ae |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, f9474ae |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass, 11,535 cycles, on the RTL, the synthesized and the final netlist | sign-off bench and gatesim checks, f9474ae |
| coverage | 90% of lines and branches | 98.8% of lines (1,859 of 1,882), 96.7% of branches (767 of 793) | sign-off coverage check, f9474ae and CI |
| mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 16 of 20 in control (80%); the survivors are in the check's mutants.csv | sign-off mutants check, f9474ae |
| gate-level simulation | every run, synthesized and final netlists | 22 of 22 items pass | sign-off gatesim check, f9474ae |
| equivalence, structure, crossings | clean | equiv, rtl, structure and crossings pass | sign-off, f9474ae |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,440 to 1,441 registers, 2 lockups, every register on a chain, flush passes on all eight chains of the final netlist | `make signoff`, f9474ae |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | hold passes at both corners (+0.34 ns fast); setup -3.00 ns at the slow corner on 23 of 25 | [f9474ae](runs/signoff_f9474ae.rst) |
| macro clocks | about 1.0 ns ahead of the register leaves (slow), slew at most 0.2 ns | routed: 0.96 to 1.81 ns ahead, 14 of 26 pins outside 1.0 +/- 0.1 ns; slew 0.057 ns | `make signoff`, f9474ae |
| clock trees | slew 150 ps, port skew | slew 162 ps on 6 of 11,676 pins (typical); port skew passes in every mode | [f9474ae](runs/signoff_f9474ae.rst) |
| hold buffers | under 10% of cell area | 4.45% (3,685 delay cells) | `make signoff`, f9474ae |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations, antenna check passes, no routed signal wire above Metal5 (the top-layer item stays with the command, see below) | [f9474ae](runs/signoff_f9474ae.rst) |
| power | BIST window at typical | 166.1 mW, power check passes | sign-off power check, f9474ae |
| IR drop | 1.6% | VDD 1.62%, VSS 1.10% | sign-off ir check, f9474ae |
| LVS, DRC, density | clean | LVS 27 of 27; main deck only the 875 Pad.fR items the command does not count (78 TopVia1 and 7 notch items at ae6770e gone); density, well, front-end decks 0 items (8 windows, 6 NW.b1 at ae6770e); two extra decks still running, no drc verdict yet | [f9474ae](runs/signoff_f9474ae.rst) |

Closed: the specification, interface and review table (58 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (eleven runs, all passing on the RTL and
both netlists), coverage and mutants in CI, the floorplan, scan stitching with its chain check and shift
simulation, the own checks (utilization, hold buffers, clock trees, four-state run, pad order, signal
layers, each failing on its bad input), the crossing list, bus output hold (finding 9), memory clock slew,
port skew, reset recovery, and a whole sign-off of a routed, filled GDS recorded in runs/signoff.csv.

Open, each with its figure in the record and in [signoff/pending](signoff/pending): routed setup and the
slow-corner slew and capacitance items (review entries 49 and 58: the repair on the routed database sizes
its new nets without parasitics), bus output setup at the slow corner (entry 50), scan-in hold in shift and
capture and a jtag hold path (entry 57), clock slew on 6 clock pins (the worst a bus output register) and the memory clock
offsets after routing (entry 52), the VDD drop, and the drc verdict of this build (two extra decks still running).

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again at f9474ae and is unchanged. `make check-signal-layers`
stands in; on the final database of 8638626 it finds no routed signal wire above Metal5, and it rejects its
bad input (a TopMetal1 wire on `cb_data[0]`).

The design is flat: the `levels` check has no hardened block to judge, and the flat timing is the level's own.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`), the model's own tests, synthesis, floorplan and global placement, the early sign-off
run on the placed database, the floorplan, utilization, scan and four-state checks, and each check's bad input,
which it must reject.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make eco` (timing repair on the routed database, then the final report and GDS again), `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
command in two parts, every check but the decks with `--record` and then DRC and LVS beside the own checks on the repaired database, hours; on a machine of 48 GB a single run of the command was stopped by the out-of-memory killer), `make pinout` (regenerates the pin order document).

Tools the project needs, used where they are installed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, KLayout with its
Python module (`$PYTHON_EXE`), rumur (for `make model`), Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`.
`build/` holds every generated file and is never committed.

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
