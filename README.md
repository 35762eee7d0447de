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

The design is **not signed off**. The RTL is frozen at ab084c2; a later RTL change needs a reason from a
report, a review entry or a failing test.

The latest full pass is the build of aa61a90 from an empty build folder (synthesis to a routed, repaired,
filled GDS with seal ring, 8 threads; its stages through the final report were made at 3de4416, whose
inputs to them hash the same), judged by `make signoff-checks` at 457dfce, whose constraints differ from
the layout's only in tdo's board load (10 pF, from 9.5) and in how one bound names its paths. The record
is [runs/signoff_aa61a90.rst](runs/signoff_aa61a90.rst); runs/signoff.csv holds its figures. Of the
command's checks outside the decks, 23 passed and three are open on their pending rows: slack, electrical
and the command's own routing row. In the deck part LVS passes (27 of 27) and
every drc item passes. The own checks fail on the clock trees (memory offsets, rx_clk insertion) and, at
that run, on the scan enable tree's fanout, which the check miscounted (see the scan row).

The layout of main's head is not built: main has the constraints of 457dfce and later the scan check's
fix (aa53d65), so `make signoff` at main rebuilds every stage.

Figures name their run. Bench figures are the sign-off command's at 457dfce, layout figures those of the
build of aa61a90 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: setup -0.45 ns in func at the slow corner on 9 of 25,144 endpoints (u_qm.u_queue forward_queue to link_req, review entry 63), +1.98 ns typical; the flow's view after the repair met every register path | [aa61a90](runs/signoff_aa61a90.rst) |
| global-route overflow | 0 | 0 on every layer | [aa61a90](runs/signoff_aa61a90.rst) |
| utilization | 53% within two points, placed | 53.43% | `make signoff-checks`, aa61a90 |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, 457dfce |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, 457dfce |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass on the RTL, the synthesized and the final netlist | sign-off bench and gatesim checks, 457dfce |
| coverage | 90% of lines and branches | 98.8% of lines, 96.7% of branches | sign-off coverage check, 457dfce and CI |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 18 of 20 in control (90%); the survivors are listed in the verification plan | sign-off mutants check, 457dfce |
| gate-level simulation | every run, synthesized and final netlists | 22 of 22 items pass | sign-off gatesim check, 457dfce |
| equivalence, structure, crossings | clean | equiv, rtl, structure and crossings pass | sign-off, 457dfce |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,440 to 1,441 registers, 8 lockups, every register on a chain; the flush passes on all eight chains of the final netlist (0 mismatches); the scan check failed on the enable tree's fanout (9, four of them antenna diodes) and passes on the same database since aa53d65, which leaves diodes out | `make signoff-checks`, aa61a90 |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | setup and hold pass in every mode and corner; `scripts/bus_timing.tcl`: setup +0.106 ns slow, hold +0.013 ns fast (-0.93 ns setup at 5f5acf5) | [aa61a90](runs/signoff_aa61a90.rst) |
| macro clocks | about 1.0 ns ahead of the register leaves (slow), slew at most 0.2 ns | routed: 0.92 to 1.80 ns ahead, 18 of 26 pins outside 1.0 +/- 0.1 ns; slew 0.054 ns; hold into every memory passes | `make signoff-checks`, aa61a90 |
| clock trees | slew 150 ps, port skew | slew 121.9 ps (typical); port skew passes in every mode; rx_clk insertion 1.20 ns from its pad against the own check's 1.0 ns | [aa61a90](runs/signoff_aa61a90.rst) |
| hold buffers | under 10% of cell area | 3.64% (3,000 delay cells) | `make signoff-checks`, aa61a90 |
| test-mode hold | every mode | func, bist, jtag and capture pass (+0.013 ns, +0.060 ns in capture, fast); shift -0.95 ns slow on 247 endpoints, scan_en to the SCE pins (review entry 64) | [aa61a90](runs/signoff_aa61a90.rst) |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations, antenna check passes, no routed signal wire above Metal5 (the top-layer item stays with the command, see below) | [aa61a90](runs/signoff_aa61a90.rst) |
| electrical | Liberty and SDC slew, capacitance, fanout | 2 slew items at the slow corner (entry 58) and the tdo pad's 10.25 pF against its 10 pF table (entry 62) | [aa61a90](runs/signoff_aa61a90.rst) |
| power | BIST window at typical | 165.8 mW, power check passes | sign-off power check, 457dfce |
| IR drop | 1.6% | VDD 1.36% | sign-off ir check, aa61a90 |
| LVS, DRC, density | clean | LVS 27 of 27; DRC: every item passes (main deck only the 875 Pad.fR items that the command notes and does not count), the extra rules left out as at a release | [aa61a90](runs/signoff_aa61a90.rst) |

Closed: the specification, interface and review table (64 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (eleven runs, all passing on the RTL and
both netlists), coverage and mutants in CI, the floorplan, scan stitching with its chain check and shift
simulation, the own checks (utilization, hold buffers, clock trees, four-state run, pad order, signal
layers, each failing on its bad input), the crossing list, bus output setup and hold (finding 9, entry 50),
jtag output timing (entry 61), capture and crossing hold (entries 57 and 60), memory clock slew, clock
slew, port skew, reset recovery, the IR drop, LVS and DRC (without the extra rules), and whole sign-off
runs of a routed, filled GDS from an empty build folder, recorded in runs/signoff.csv.

Open, each with its figure in the record and in [signoff/pending](signoff/pending): routed setup at the
slow corner on 9 endpoints, which the repair's nominal extraction did not see (entry 63); shift hold on
scan_en (entry 64); two slew items after the repair (entry 58); the tdo pad's load, a limit that loads
every output with 10 pF where the requirements give that load for the buses and the kit's tristate pads'
tables end at 10 pF (entry 62); the memory clock offsets against the own check's 1.0 +/- 0.1 ns (entry 52)
and the rx_clk insertion against its 1.0 ns.

The kit's extra DRC rules are left out of the sign-off runs (`[decks] extra_rules = false`, as a release
of over 10,000 cells does; the command prints it on every run): on the 8638626 GDS two of their six decks,
run flat on one thread, had not ended after 4 h 11 min and were stopped. Their other four decks read no
item on that GDS.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again at 457dfce and is unchanged. `make check-signal-layers`
stands in; on the final database of aa61a90 it finds no routed signal wire above Metal5, and it rejects its
bad input (a TopMetal1 wire on `cb_data[0]`).

The design is flat: the `levels` check has no hardened block to judge, and the flat timing is the level's own.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`), the model's own tests, synthesis, floorplan and global placement, the early sign-off
run on the placed database, the floorplan, utilization, scan and four-state checks, and each check's bad input,
which it must reject.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make bist-fail-final` (the BIST fail run on the final netlist, about half an hour with its build), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make eco` (timing repair on the routed database, then the final report and GDS again), `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
command in two parts, every check but the decks with `--record` and then DRC and LVS beside the own checks on the repaired database, hours; on a machine of 48 GB a single run of the command was stopped by the out-of-memory killer), `make signoff-checks` (the same command and checks on the build as it stands, no stage rebuilt), `make pinout` (regenerates the pin order document).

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
