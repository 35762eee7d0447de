# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![routed and repaired design at ae6770e, filler cells left out: pad ring, the three macro rows, the logic between and south of them](runs/route_ae6770e.png)

The reference documents are the specification, the interface (ports, commands and registers) and the design
review table, in `doc/`.

## Status

The design is **not signed off**. The RTL is frozen at ab084c2; a later RTL change needs a reason from a
report, a review entry or a failing test. The first full pass of the frozen RTL (ae6770e) ran through
scan, clock trees, routing, a timing repair on the routed database, seal ring and fill. Its repair ran
again at 26ad4dd with the database written before extraction, and the routing rules now pass. The whole
sign-off command was run on that build twice (3e9d34e, e614824) and was stopped both times by the
kernel's out-of-memory killer (about 27 GB in the command itself), so runs/signoff.csv has no row; the
checks it finished, and the decks in runs of their own, are in
[runs/route_ae6770e.rst](runs/route_ae6770e.rst). Routed setup, the bus output window, the clock
tree's slew and port skew, shift-mode hold and the IR drop are open.

The flow at 59482af adds the repair on global-route parasitics, Metal2 at 0.35 for global routing and
hard blockages in the gap between rows B and C (review entry 51). Its global routing reads setup -1.50
ns in the flow's view, against -11.99 ns after routing at ae6770e; it has not been routed or signed off
([runs/grt_59482af.rst](runs/grt_59482af.rst)). Figures name their run; bench and layout figures are from
the ae6770e build unless a row says otherwise, so the layout figures below do not come from the flow
at HEAD.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | routed, sign-off: setup -9.93 ns in func at the slow corner on 140 of 25,136 endpoints (queue manager address selects behind long routed nets), -1.66 ns typical; placed +0.13 ns, after the tree +0.34 ns (flow's view) | [ae6770e](runs/route_ae6770e.rst) |
| global-route overflow | 0 | 0 at placement (30 rounds) and after the tree (19 extra rounds); 0 after 16 extra rounds at 59482af | [ae6770e](runs/cts_ae6770e.rst), [59482af](runs/grt_59482af.rst) |
| utilization | 53% within two points, placed | 53.45% | `make signoff`, 3e9d34e |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | sign-off bench check, 3e9d34e |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | sign-off bench check, 3e9d34e |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass, 11,535 cycles, on the RTL, the synthesized and the final netlist | sign-off bench and gatesim checks, 3e9d34e |
| coverage | 90% of lines and branches | 98.8% of lines, 96.4% of branches (figures of 915563e; the check passes at 3e9d34e and in CI) | sign-off coverage check |
| mutants | 85% of all, 70% of control | 26 of 30, 17 of 20 in control | sign-off mutants check, 3e9d34e |
| gate-level simulation | every run, synthesized and final netlists | all eleven runs pass on both netlists | sign-off gatesim check, 3e9d34e |
| equivalence, structure, crossings | clean | equivalence and RTL comparison pass (scan_en 0), structure passes, every crossing listed (crossings passes at 14dda9a) | [ae6770e](runs/route_ae6770e.rst) |
| scan | 8 chains within 2%, lockups, flush on the final netlist | 1,440 to 1,441 registers, 2 lockups, synchronizer pairs kept, flush passes on all eight chains of the final netlist | `make signoff`, 3e9d34e |
| bus outputs | lag within 1.05 to 5.2 ns at both corners | routed: setup -0.24 to -2.75 ns at the slow corner on every bit, hold +0.31 ns or more at the fast corner | [ae6770e](runs/route_ae6770e.rst) |
| macro clocks | about 1.0 ns ahead of the register leaves (slow) | after the tree 0.87 to 1.22 ns ahead; routed 0.95 to 2.08 ns against the repaired leaves; slew 0.09 ns | [ae6770e](runs/cts_ae6770e.rst) |
| hold buffers | under 10% of cell area | 7.11% (6,043 delay cells: 2,926 from the tree step, 3,117 from the repair after routing) | `make signoff`, 3e9d34e |
| routing | no router violation, no antenna, signals on Metal1 to Metal5 | 0 router violations in the flow, antenna check passes, no routed signal wire above Metal5; the sign-off routing check's rules pass on the repair of 26ad4dd (the top-layer item stays with the command, see below) | [ae6770e](runs/route_ae6770e.rst) |
| power | BIST window at typical | power check passes | sign-off power check, 3e9d34e |
| LVS, DRC, density, IR | clean, 1.6% | LVS passes (27 of 27) on the finished GDS; static IR drop 1.95% on VDD; DRC and density see the record (runs of their own after the whole run was stopped) | [ae6770e](runs/route_ae6770e.rst) |

Closed: the specification, interface and review table (51 entries), both Murphi models, the reference model
and its hash placement test, the RTL at full size, the testbench (eleven runs, all passing on the RTL and
both netlists), coverage and mutants in CI, the floorplan, scan stitching with its chain check (now also
for synchronizer pairs) and shift simulation, the own checks (utilization, hold buffers, clock trees,
four-state run, pad order, signal layers, each failing on its bad input), the crossing list, and the memory
clock offsets after the tree (finding 10).

Open, each with its figure in the run records and in [signoff/pending](signoff/pending): routed setup
(the repair on the routed database sizes but cannot buffer; the flow at 59482af repairs before detailed
routing, not yet routed), nets round the ends of rows B and C (entry 51), the bus output window (finding
9), clock slew and port skew in the test modes, shift-mode hold, the IR drop, DRC, and a whole sign-off
run that completes on this machine and records runs/signoff.csv.

One pending row is the sign-off command's own: its routing check counts the bond pads' TopMetal2 pins over the
signal pads as nets above Metal5. `make check-signal-layers` stands in; on the repaired database of ae6770e it
finds no routed signal wire above Metal5, and it rejects its bad input (a TopMetal1 wire on `cb_data[0]`).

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
command with `--record` and the own checks on the repaired database, hours), `make pinout` (regenerates the pin order document).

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
