# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed design at 915563e: pad ring, the three macro rows, filler cells over the core](runs/route_915563e.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

The design is **not signed off**. Placement closes at commit a41f9b2 (scan stitched, no global-route
overflow, register paths met in func and bist); the clock trees, routing and a partial sign-off have run
on an earlier netlist (915563e), and the bus output window, the routed timing, the macro clock offsets and
most layout checks are open. Bench figures come from the sign-off bench check at a41f9b2 (the RTL of
94212d3); layout figures name their run and commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | placed: worst setup slack +0.14 ns at registers and macros in func and bist (ideal clocks); routed at 915563e: -6.47 ns in the flow's view (reset fanout, no repair after global routing) | [a41f9b2](runs/place_a41f9b2.rst), [915563e](runs/cts_915563e.rst) |
| global-route overflow | 0 at placement | 0 after 30 rounds, 361 crossing nets on 588 tracks | [a41f9b2](runs/place_a41f9b2.rst) |
| utilization | 53% within two points, placed | 53.5% (55.7% after tree and repair at 915563e) | [a41f9b2](runs/place_a41f9b2.rst) |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | `+test=workload`, a41f9b2 |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | `+test=overload`, a41f9b2 |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass, 11,535 cycles (805,215 to 920,565 ns) on the RTL and the synthesized netlist | `+test=workload`; gate-level runs at 915563e |
| coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches, in CI | sign-off coverage check, 94212d3 |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30, control draw passed | sign-off mutants check, a41f9b2 |
| gate-level simulation | every run, synthesized and final netlists | synthesized: all eleven from four starts; final (915563e, unstitched scan): fails | [915563e](runs/route_915563e.rst) |
| scan | 8 chains within 2%, lockups | 1,440 to 1,441 registers, 2 lockups, flush passes | [a41f9b2](runs/place_a41f9b2.rst) |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | after the tree at e6a73fb: setup -1.47 ns slow, hold -0.41 ns fast | [a41f9b2](runs/place_a41f9b2.rst) |
| macro clocks | about 1.0 ns ahead of the register leaves (slow) | 0.31 to 1.80 ns ahead, 26 of 26 pins outside 1.0 +/- 0.1 ns; slew 0.07 ns | [915563e](runs/route_915563e.rst) |
| hold buffers | under 10% of cell area | 3.34% | [915563e](runs/route_915563e.rst) |
| size | 64,000 cells at most | 40,998 cells, buffers and ties aside | sign-off size check, 915563e |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations; 1 antenna net (ratio 204 against 200); no routed signal wire above Metal5 | [915563e](runs/route_915563e.rst) |
| power | BIST window at typical | 238.7 mW | [915563e](runs/route_915563e.rst) |
| LVS | clean | passed, 28 of 28 items, on the GDS of 915563e (no seal ring or fill) | [915563e](runs/route_915563e.rst) |
| static IR drop, DRC, density | 1.6%, clean | IR not measured (delay cells without supply, mended since); DRC and density not judged on a filled GDS | [915563e](runs/route_915563e.rst) |

Closed: the specification, interface and review table (41 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size with its timing fixes, the testbench (eleven runs, all
passing, including the reply-splice case of review entry 40), coverage and mutants in CI, the floorplan,
scan stitching with its chain check and shift simulation, the own checks (utilization, hold buffers, clock
trees, four-state run, pad order, each failing on its bad input), and placement closure at a41f9b2.

Open, each with its figure in the run records and in [signoff/pending](signoff/pending): the bus output
window (finding 9), the macro clock offsets of the memories at the ends of channel Q (finding 10), the
forwarded clocks' repeaters (fixed in the flow after 915563e, not yet judged), routed timing, the antenna
net, and the sign-off checks that need a stitched, routed and filled layout: equivalence, structure and
gate-level simulation of the final netlist, IR, DRC and density (LVS passed on the unfilled GDS of 915563e). No whole sign-off run of the
current commit has been made, so RTL freeze is not yet declared.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5. `make check-signal-layers` stands in; on the routed database of 915563e it
finds no routed signal wire above Metal5, and it rejects its bad input (a TopMetal1 wire on `cb_data[0]`).

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`), the model's own tests, synthesis, floorplan and global placement, the early sign-off
run on the placed database, the floorplan, utilization, scan and four-state checks, and each check's bad input,
which it must reject.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
command and the own checks on the final database, hours), `make pinout` (regenerates the pin order document).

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
