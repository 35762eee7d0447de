# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 42,000 logic cells (42,335 in the build of 0ce7487) at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed, repaired and mended design of 0ce7487 (release 1.0.2), filler cells left out: pad ring, the three macro rows, the logic between and south of them](runs/route_0ce7487.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

Release 1.0.2 is recorded on the build of 0ce7487 ([runs/release_1.0.2.rst](runs/release_1.0.2.rst)). It is
release 1.0.1 with three faults of its RTL mended (review entries 94 to 96): the receive FIFO holds four cells, so
user cells that follow a command cell at line rate are no longer lost; the clk domain has one synchronizer of
`rst_n`, with the queue reset derived from it, so the initialization sweep always writes address 0; and the line
reset is asserted and released on rx_clk, so a lost line clock can no longer cut a commit into the FIFO's write
pointer. Each fault has a test that fails on the RTL of e8bdd5c and passes on that of 0ce7487 and on both netlists
of its build (`+test=command_load`, and `make hazards` with reset_skew and line_gap). The build was made from an
empty build folder by `make signoff FLOW_CORES=8` at 0ce7487 in 3 h 42 min. Its command
run failed crossings on one unlisted Gray bit, which the configuration names from e84d9a8 (crossings then 31 of
31 alone), and passed every other check but the routing 'tool:' row; drc 3 of 3, lvs 27 of 27; every own check
passed. The release run at 9fc33ef (`signoff run signoff/barnacle_qm.toml --release`) printed `SIGNOFF FAIL barnacle_qm (not signed off): 30 passed; failed: routing; not applicable: frozen, levels, faults`, the routing row being its only failure. A first release run at 72ee891 had also failed record, since runs/signoff.csv, written by make signoff's bench before command_load existed, lacked that run's figure; `--record --only bench` renewed it at aacb876.
The design is **not signed off**: only SIGNOFF PASS is, and the routing row keeps the command's verdict open.

| release | build | `make signoff` | release run | finished GDS, SHA-256 |
|---|---|---|---|---|
| 1.0 | 5a68751 | every check but the routing 'tool:' row ([runs/signoff_5a68751.rst](runs/signoff_5a68751.rst)) | SIGNOFF FAIL on that row alone, at caab2e2 ([runs/release_1.0.rst](runs/release_1.0.rst)) | d89da67b..., which a clean rebuild did not give again |
| 1.0.1 | 3760986 | status 0 at 01c9ab4, every check but that row | SIGNOFF FAIL on that row alone, at 1948749 ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)) | 40568a1d..., given by two builds |
| 1.0.2 | 0ce7487 | at 0ce7487, every check but that row and crossings (one Gray bit, listed at e84d9a8) | SIGNOFF FAIL on that row alone, at 9fc33ef ([runs/release_1.0.2.rst](runs/release_1.0.2.rst)) | f95a1029..., one build |
| 1.1 (revision 2) | not built | not run | not run | none |

Releases 1.0 and 1.0.1 carry the three faults. Release 1.0.1 was the build of 3760986, whose flow repeats: two
clones built it from empty folders and were equal at every stage and in the finished GDS (`make compare-builds`,
[runs/repeat_769f103.rst](runs/repeat_769f103.rst)). Release 1.0.2's build was made once, and its repeatability
was not measured again.

Revision 2, congestion marking on the cell bus ([Revision 2](doc/revision_2.rst)), is open. Its RTL and bench
patches in `eco/efci/` apply to the RTL of 0ce7487, its function checks pass on the patched copy in CI, and `make
efci-sim` passes its 19 runs. Its layout stages in `mk/efci.mk` and `eco/efci/` are an ECO on the final database of release
1.0.1 (the build of 3760986) and run at e8bdd5c; they are outside the build and CI, and the route stage was the
last to end there ([runs/efci_route_1.0.1.rst](runs/efci_route_1.0.1.rst)). An ECO on release 1.0.1's database
would lack the three mends, so revision 2's layout has to start again from release 1.0.2's database; that has not
been tried.

Figures name their run. Layout and sign-off figures are those of `make signoff` at 0ce7487 on its build, unless a
row names another. Local CI (`.ci/run`, clean clone, empty HOME) passed at 98405b2 in 26 minutes, with the
function checks of both configurations and the hazard bench on the RTL; the commits after it change records and
documents.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: every register path meets, +0.445 ns at the slow corner (the receive FIFO's read); the bus outputs +0.018 ns | [1.0.2](runs/release_1.0.2.rst) |
| global-route overflow | 0 | 0 on every layer | `make signoff`, 0ce7487 |
| utilization | 53% within two points, placed | 54.46% | `make signoff`, 0ce7487 |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, 0ce7487 |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.75 | sign-off bench check, 0ce7487 |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass on the RTL, the synthesized and the final netlist; a planted stuck bit is reported for its macro alone on the RTL and on the final netlist (bist_fail run, `make bist-fail-final`) | sign-off bench and gatesim checks and `make signoff`, 0ce7487 |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches by the design's own bench | release run, 0ce7487 |
| mutants | 85% of all, 70% of control | 90.0% of all (27 of 30), 90.0% of control (18 of 20) by the design's own bench; the survivors are listed in the verification plan | release run, 0ce7487 |
| gate-level simulation | every run, synthesized and final netlists | 24 of 24 items pass (twelve runs on each netlist) | release run, 0ce7487 |
| equivalence, structure, crossings | clean | equiv, rtl and structure pass; crossings 31 of 31 with the entry of e84d9a8 | sign-off, 0ce7487 |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,530 to 1,532 registers, 8 lockups, 12,250 of 12,250 registers on a chain; the flush passes on all eight chains of the final netlist, 0 mismatches | `make signoff`, 0ce7487 |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | every bus output passes in sign-off: setup +0.018 ns (fb_data[2]) at the slow corner, hold +0.056 ns (fb_data[1]) at the fast corner; fb_data[2] and fb_data[3] are under the balance's 0.03 ns aim (entry 93) | [1.0.2](runs/release_1.0.2.rst) |
| macro clocks | lead over the memory's own pin registers within 1.11 to 5.45 ns (slow) and 0.54 to 1.97 ns (fast), specification section Clocks and modes | 1.392 to 2.074 ns and 0.589 to 0.939 ns, every pin inside at both corners; every memory path passes sign-off; slew 0.044 ns | own check, 0ce7487 |
| clock trees | slew 150 ps, port skew | slew 141.1 ps (typical); port skew passes in every mode, in shift 0.666 ns against 1.2; rx_clk 1.319 ns from its pad against 2.64 | [1.0.2](runs/release_1.0.2.rst) |
| hold buffers | under 10% of cell area | 3.34% (2,925 cells) | `make signoff`, 0ce7487 |
| test-mode hold | every mode | every mode passes: +0.082 ns between registers at the fast corner in shift and capture, and the bus outputs' +0.056 ns in func, bist and jtag | [1.0.2](runs/release_1.0.2.rst) |
| transitions | 1.0 ns inside the pad ring (specification, section Clocks and modes) | 0 pins over (own slew check); every pin within its Liberty limit | `make signoff`, 0ce7487 |
| routing | no router violation, no antenna, no open, signals on Metal1 to Metal5 | 0 router violations, 0 opens, antenna check passes, no routed signal wire above Metal5 (69,231 nets; the top-layer item stays with the command, see below) | [1.0.2](runs/release_1.0.2.rst) |
| electrical | Liberty and SDC slew, capacitance, fanout | all 46 items pass at every corner (tdo and lcd_alarm at 5 pF) | [1.0.2](runs/release_1.0.2.rst) |
| power | BIST window at typical | 164.8 mW, power check passes | sign-off power check, 0ce7487 |
| IR drop | 1.6% | VDD 1.37%, VSS 0.83% | sign-off ir check, 0ce7487 |
| LVS, DRC, density | clean | LVS 27 of 27; every DRC item passes (3 of 3); the extra rules left out as at a release | `make signoff`, 0ce7487 |

Closed: the specification, interface and review table (entries 1 to 75 and 89 to 96, of which 39, 41, 73, 74
and 93 stay open with their figures; entries 76 to 88, of revision 2, are planned or run on the patched RTL), both
Murphi models, the reference model and its hash placement test, the RTL at full size, the testbench (twelve runs,
all passing on the RTL and on both netlists but the bist_fail run, which runs on the RTL and the final netlist),
the hazard bench on the RTL and both netlists, coverage and mutants, the floorplan, scan stitching with its chain
check and shift simulation, the own checks and their bad inputs (utilization, hold buffers, clock trees,
four-state run, pad order, signal layers, transitions, scan chains and flush, bus timing), the crossing list,
setup and hold in every mode and at every corner, the bus outputs, every sign-off electrical item, port skew in
shift, the memory clock leads at both corners, the design's 1.0 ns transition, routing opens, clock slew, jtag
output timing, reset recovery, the IR drop, LVS and DRC, the hand-off views (`make views`), the BIST
fail-detection run on the final netlist, and release 1.0.2: `make signoff` and its release run, whose only
failure is the routing row.

Open: the command's routing row ('tool:', below), so no run of the command gives SIGNOFF PASS, and releases 1.0,
1.0.1 and 1.0.2 are recorded and not signed off. Revision 2 is open: its layout on release 1.0.2's database, its
sign-off, its release run and its record. The Murphi models (`make model`) were not run on the RTL of 0ce7487.

Weaknesses that the builds pass with and that are listed, not fixed: the routed repair inserts its bus output trim
buffers before its incremental route starts (entry 74; the slew mending stage routes what it leaves); its halfway
split still reads the routed graph without the T-junction joins of the slew mending stage (entry 73); the nets
between rows B and C are long because more of them cross the rows than the central channel holds (entry 73, the
cause not touched); the bus outputs' balance never tries a shorter stage together with a buffer, so fb_data[2]
keeps +0.018 ns of setup (entry 93); utilization stands at 54.46%, inside the target's two points with 0.54 to
spare.

The kit's extra DRC rules are left out of the sign-off runs (`[decks] extra_rules = false`, as a release
of over 10,000 cells does; the command prints it on every run): on the 8638626 GDS two of their six decks,
run flat on one thread, had not ended after 4 h 11 min and were stopped. Their other four decks read no
item on that GDS.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5; it was tried again on the build of 0ce7487 (signoff 1.6d) and is unchanged.
`make check-signal-layers` stands in; on the final database of 0ce7487 it finds no routed signal wire above Metal5
(69,231 routed nets), and it rejects its bad input (a TopMetal1 wire on `cb_data[0]`). The change's configuration
has the same row under its own name.

The design is flat: the `levels` check has no hardened block to judge, and the flat timing is the level's own.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants,coverage`, then the same on revision 2's patched copy with
`signoff/barnacle_qm_efci.toml`) beside the rest: the model's own tests, synthesis, floorplan and global
placement, the early sign-off run on the placed database, the floorplan, utilization, scan and four-state checks,
the jtag run on wrong BSDL copies, the hazard bench on the RTL (`make hazards`), and each check's bad input, which it must reject, the build comparison's among
them, and the check of both BSDL files against their generator. A clean clone with an empty HOME passed it at
98405b2 in 26 minutes.

Other targets: `make sim` (every bench run on the RTL, Verilator), `make hazards-synth` and `make hazards-final` (the hazard bench's reset_skew and line_gap on the synthesized and final netlists, about half an hour each with its build; `make signoff` runs both), `make bist-fail-final` (the BIST fail run on the final netlist, about half an hour with its build), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`, `make cts`,
`make route`, `make final`, `make eco` (timing repair on the routed database, then the final report and GDS again), `make mend` (the slew mending stage: repeaters along the routed wires of every net over 0.9 ns or its Liberty limit on the repaired database, in passes until none is over, then the bus outputs' last balance, then the final report and GDS again), `make finish` (seal ring and fill), `make signoff` (the whole flow, the sign-off
command in two parts, every check but the decks with `--record` and then DRC and LVS beside the own checks on the repaired database, hours; on a machine of 48 GB a single run of the command was stopped by the out-of-memory killer), `make signoff-checks` (the same command and checks on the build as it stands, no stage rebuilt), `make flow-view` (the final database in func as the flow times it, one corner a session, for the flow-to-sign-off difference), `make check-slew` (the design's 1.0 ns transition inside the pad ring on the final database), `make pinout` (regenerates the pin order document), `make compare-builds COMPARE_B=folder` (the stage results of build/ and another build folder, stage by stage through the finished GDS), `make efci-sim` and `make efci-bench-rev1` (revision 2's bench on its patched RTL, and its efci run on the release RTL, which must fail), `make efci` (revision 2's layout stages on the release's final database: efci-synth, efci-patch, efci-sweep, efci-place, efci-route, efci-repair, efci-finish, each with a database of its own), `make efci-except` (the frozen table's except list from the change's record), `make efci-signoff` (the change's build, views, sign-off and own checks), `make efci-checks` (the own checks on the change's final database), `make efci-views` and `make efci-picture` (the change's hand-off views, and pictures of what it added, removed and moved).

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
| tb/ | the self-checking top-level testbench, and the hazard bench, which forces and probes inside the design |
| model/ | the Python reference model, the hash and CRC helpers and the Murphi models |
| tests/cases/ | generated line streams and expected bus bytes, and the bad inputs of the own checks; revision 2's cases in tests/cases/revision_2 |
| tests/scan/ | the scan shift testbench |
| constraints/ | one SDC per mode (func, shift, capture, bist, jtag), their shared file, and the flow's own set |
| flow/ | flow settings and Tcl steps on OpenROAD-flow-scripts |
| scripts/ | the project's own checks and generators (floorplan, utilization, hold buffers, clock trees, bus outputs, scan chains and shift simulation, four-state run, pin order, BSDL) |
| signoff/ | the sign-off configurations of release 1.0.1 and of revision 2, the locked limits and the pending list |
| eco/efci/ | revision 2: RTL and bench patches, its design file, and the ECO's stage scripts |
| views/ | hand-off views: the BSDL files of both revisions |
| doc/ | specification, interface, unit documents, verification plan, review table |
| runs/ | run records and the run table |
