# barnacle-qm

barnacle-qm is an OC-12 ATM cell demultiplexer and per-circuit queue manager in IHP SG13G2. It takes the byte
stream of a SONET framer, delineates and descrambles the cells, looks up each cell's circuit in a four-way hashed
table with an overflow CAM, and queues it in a shared buffer of 1,024 cells with one linked list per circuit.
Cell-mode circuits leave on the cell bus with a translated header; AAL5 circuits are reassembled, checked and sent
whole on the frame bus. The host configures the chip in band through command cells. The chip has 68 pads, 13 SRAM
macros and about 37,000 logic cells at 100 MHz, with full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![placed design](runs/rtl_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), and the review table [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. What exists is the RTL, the testbench, the models, the constraints and the flow
through global placement. Clock tree, routing, GDS and the full sign-off run have not been made. Bench figures come
from commit fe8368f, on which all eleven bench runs pass on the RTL; layout figures name their run and commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at the slow corner with 5% OCV | placed: worst setup slack on clk -10.04 ns, TNS -2,237 ns (func, slow, ideal clocks) | [placement](runs/rtl_place_fe8368f.rst), fe8368f |
| utilization | 53% | 53% | [placement](runs/rtl_place_fe8368f.rst), fe8368f |
| dequeue capacity | `FIGURE dequeue_cycles` at most 24 | 23.82 | `+test=workload`, sign-off bench check, fe8368f |
| enqueue capacity | `FIGURE enqueue_cycles` at most 24 | 23.95 | `+test=overload`, fe8368f |
| memory BIST | every macro passes, under 40,000 cycles | all 13 pass, 11,535 cycles (805,215 to 920,565 ns) | `+test=workload` on RTL, fe8368f; not yet on a netlist |
| coverage | 90% of lines and branches (from RTL freeze) | 98.8% of lines, 96.3% of branches | `signoff run --only coverage`, ddddb4a; not yet in CI |
| lookup latency | at most 7 cycles | 6, asserted in the lookup RTL | every bench run |
| overflow CAM | holds the spill of 1,024 circuits | 16 entries, spill at most 6 over 20 label sets | `make model-test` |
| size | 64,000 cells at most (planned 32,000) | 36,580 logic cells, 50,616 with buffers | [first synthesis](runs/synthesis_cell_count.rst) |
| channel crossings | within the central channel's tracks | 428 nets on 588 tracks | [placement](runs/rtl_place_fe8368f.rst), fe8368f |
| global-route overflow | 0 at placement | 3,627 overflowing gcells (unbounded route, 0ac6e75); 8,106 after ten rounds (fe8368f) | [0ac6e75](runs/rtl_place_0ac6e75.rst), [fe8368f](runs/rtl_place_fe8368f.rst) |
| bus output hold | met at slow and fast | met with ideal clocks: +0.71 ns fast, +1.39 ns slow; setup misses by 3.5 ns | [fe8368f](runs/rtl_place_fe8368f.rst) |
| hold buffers | under 10% of cell area | not run (no clock tree) | |
| static IR drop | 1.6% at BIST power | not run | |
| scan | 8 chains within 2%, lockup latches | scan flops placed; chains not stitched | |
| DRC, LVS, density | clean | not run | |

Closed: the specification and interface, the review table, both Murphi models (`make model`), the reference model
and its hash placement test, the full RTL, and a testbench whose eleven runs pass on the RTL in the sign-off
command's bench check. The mutants check passes (26 of 30 and the control draw); the survivors are listed in the
verification plan. Every check that CI runs passes, so [signoff/pending](signoff/pending) is empty.

Open: placed timing (the descriptor write decode and the serializers' byte select lead the worst paths, the boundary
capture of the clock pad is timed on the unbuffered clock net, and the bus outputs miss setup by 3.5 ns), placement
congestion, the clock trees, scan stitching, routing, GDS and every layout sign-off check. Gate-level simulation
has not been run.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the sign-off command's function checks (`signoff run signoff/barnacle_qm.toml --only
lock,design,bench,mutants`), the model's own tests, synthesis, floorplan and global placement, the early sign-off
run on the placed database, and the floorplan check (`make check-floorplan`, and `make check-floorplan-bad`, which
must see it reject a mirrored bank).

Other targets: `make sim` (every bench run on the RTL, Verilator), `make model` (the two Murphi models, about
eight minutes, outside CI), `make cases` (regenerates `tests/cases/` from the model), `make place`,
`make pinout` (regenerates the pin order document).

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
| tests/cases/ | generated line streams and expected bus bytes, and the floorplan check's bad input |
| constraints/ | one SDC per mode (func, shift, capture, bist, jtag) and their shared file |
| flow/ | flow settings and Tcl steps on OpenROAD-flow-scripts |
| scripts/ | the project's own checks and generators (floorplan check, pin order, BSDL) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | hand-off views: the BSDL file |
| doc/ | specification, interface, unit documents, verification plan, review table |
| runs/ | run records and the run table |
