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

The latest full pass is the build of 5f5acf5: `make signoff` from an empty build folder (synthesis to a
routed, repaired, filled GDS with seal ring, 8 threads), with the bench of 733d20a for the command's
function checks. runs/signoff.csv holds its figures; the record is
[runs/signoff_5f5acf5.rst](runs/signoff_5f5acf5.rst). Of the command's checks outside the decks, 21 passed,
three are open (slack, electrical and the command's own routing row), and ir and clocks failed only
because their pending rows no longer matched a failing item: every ir and clocks item passed, and the
two rows are removed. In the deck part LVS passes (27 of 27) and every drc item passes; drc failed only
on its stale pending row, now removed.

Since that build, 7f48dbb starts every scan chain on rx_clk registers (review entry 57). It was built to
the tree step only, so the figures below are not of it.

Figures name their run. Bench figures are the sign-off command's at 733d20a, layout figures those of the
build of 5f5acf5 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: setup -0.83 ns in func at the slow corner on 13 of 25,136 endpoints (rx_data to the scan chain ends' D, review entry 57), +1.32 ns typical; global routing -1.53 ns and routed -0.88 ns in the flow's view, both the bus outputs | [5f5acf5](runs/signoff_5f5acf5.rst) |
| global-route overflow | 0 | 0 on every layer | [5f5acf5](runs/signoff_5f5acf5.rst) |
| utilization | 53% within two points, placed | 53.42% | `make signoff`, 5f5acf5 |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, 733d20a |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, 733d20a |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass on the RTL, the synthesized and the final netlist | sign-off bench and gatesim checks, 733d20a |
| coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches | sign-off coverage check, 733d20a and CI |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 18 of 20 in control (90%); the survivors are listed in the verification plan | sign-off mutants check, 733d20a |
| gate-level simulation | every run, synthesized and final netlists | 22 of 22 items pass | sign-off gatesim check, 733d20a |
| equivalence, structure, crossings | clean | equiv, rtl, structure and crossings pass | sign-off, 733d20a |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,440 to 1,441 registers, 2 lockups, every register on a chain; the flush passes on all eight chains of the final netlist (0 mismatches) | `make signoff`, 5f5acf5 |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | hold passes at every corner; setup -0.93 ns at the slow corner on 19 of 25 (-3.00 ns on 23 at 8638626); `scripts/bus_timing.tcl`: setup -0.85 ns slow, hold +0.03 ns fast | [5f5acf5](runs/signoff_5f5acf5.rst) |
| macro clocks | about 1.0 ns ahead of the register leaves (slow), slew at most 0.2 ns | routed: 0.94 to 1.85 ns ahead, 18 of 26 pins outside 1.0 +/- 0.1 ns; slew 0.051 ns | `make signoff`, 5f5acf5 |
| clock trees | slew 150 ps, port skew | slew 105.6 ps (typical); port skew passes in every mode; rx_clk insertion 1.21 ns from its pad against the own check's 1.0 ns | [5f5acf5](runs/signoff_5f5acf5.rst) |
| hold buffers | under 10% of cell area | 2.62% (2,115 delay cells) | `make signoff`, 5f5acf5 |
| test-mode hold | every mode | func, bist and jtag pass; shift and capture -1.86 ns slow at rx_clk to clk crossings (review entry 60) | [5f5acf5](runs/signoff_5f5acf5.rst) |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations, antenna check passes, no routed signal wire above Metal5 (the top-layer item stays with the command, see below) | [5f5acf5](runs/signoff_5f5acf5.rst) |
| power | BIST window at typical | 165.9 mW, power check passes | sign-off power check, 733d20a |
| IR drop | 1.6% | VDD 1.40%, VSS 0.86% (1.62% and 1.10% at 8638626, before the 14 um mesh) | sign-off ir check, 5f5acf5 |
| LVS, DRC, density | clean | LVS 27 of 27; DRC: every item passes (main deck only the 875 Pad.fR items that the command notes and does not count; front-end, well and density decks none), the extra rules left out as at a release | [5f5acf5](runs/signoff_5f5acf5.rst) |

Closed: the specification, interface and review table (60 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (eleven runs, all passing on the RTL and
both netlists), coverage and mutants in CI, the floorplan, scan stitching with its chain check and shift
simulation, the own checks (utilization, hold buffers, clock trees, four-state run, pad order, signal
layers, each failing on its bad input), the crossing list, bus output hold (finding 9), memory clock slew,
clock slew, port skew, reset recovery, the IR drop, the jtag hold paths, LVS and DRC (without the extra
rules), and a whole sign-off of a routed,
filled GDS from an empty build folder, recorded in runs/signoff.csv.

Open, each with its figure in the record and in [signoff/pending](signoff/pending): routed setup at the
slow corner, the rx_data paths to the chain ends that carry capture-mode hold delay (review entry 57);
bus output setup at the slow corner (entry 50); hold at the rx_clk to clk crossings in shift and capture
(entry 60); the slow corner's 14 slew and 29 capacitance items that the repair on the routed database
left (entry 58) and the tdo pad's load; the memory clock offsets after routing (entry 52) and the rx_clk
insertion against the own check's 1.0 ns.

The kit's extra DRC rules are left out of the sign-off runs (`[decks] extra_rules = false`, as a release
of over 10,000 cells does; the command prints it on every run): on the 8638626 GDS two of their six decks,
run flat on one thread, had not ended after 4 h 11 min and were stopped. Their other four decks read no
item on that GDS.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again at 733d20a and is unchanged. `make check-signal-layers`
stands in; on the final database of 5f5acf5 it finds no routed signal wire above Metal5, and it rejects its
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
command in two parts, every check but the decks with `--record` and then DRC and LVS beside the own checks on the repaired database, hours; on a machine of 48 GB a single run of the command was stopped by the out-of-memory killer), `make signoff-checks` (the same command and checks on the build as it stands, no stage rebuilt), `make pinout` (regenerates the pin order document).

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
