Verification
============

The top-level testbench drives barnacle_qm only through its pins and checks everything that leaves the
cell bus, the frame bus, ``lcd_alarm`` and ``tdo``. It is written from the specification, and only its BIST fail
run reaches inside the design, to hold a macro's read data bit. A scoreboard predicts every cell, frame and
management reply from what the bench sends and from the configuration it has written through command cells. The
bench runs under Verilator with ``--binary --timing`` and is built and run by ``make sim`` (mk/sim.mk), once for
each plusargs entry of design.json and of the extra bench in signoff/barnacle_qm.toml, with ``+period_ns=10``
appended. A second bench, the hazard bench, forces and watches registers inside the design for the two cases that
the pins cannot show (see Hazard bench below).

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - tb/barnacle_tb_pkg.sv
     - constants, HEC, CRC-32, the lookup hashes, the line encoder with its x^43+1 scrambler, the state that
       the bench module and the runs share
   * - tb/barnacle_scoreboard_pkg.sv
     - the scoreboard: lookup, circuit modes, AAL5 reassembly with cap and drop counts, expected cells, frames
       and replies per circuit
   * - tb/barnacle_host_pkg.sv
     - the host as the bench plays it: label placement in the four ways and the CAM, command cells, AAL5 frame
       building, traffic mixes
   * - tb/barnacle_tests_pkg.sv
     - the runs
   * - tb/barnacle_line_driver.sv
     - the framer side of the line: one byte per rx_clk cycle, OC-12 overhead gaps with junk data and parity
   * - tb/barnacle_cell_monitor.sv, tb/barnacle_frame_monitor.sv
     - bus receivers: parity, start and end marks, bytes after xoff, cut cells, abort bytes
   * - tb/barnacle_jtag_driver.sv
     - TAP sequences at 10 MHz
   * - tb/barnacle_macro_fault.sv
     - a stuck read data bit at chosen macros, bound to the kit's macro models (BIST fail run only)
   * - tb/barnacle_qm_tb.sv
     - the top module ``barnacle_qm_tb``: clocks, pins, the design as ``dut``, watchdog

The buses are sampled in the middle of the clk period. A run passes when its last line is ``BENCH PASS``. Every
check that fails prints a line with ``ERROR`` and the run ends with ``BENCH FAIL``. Each run has a watchdog
on simulated time (1.5 ms, 2 ms for bist, bist_fail and resets, 3 ms for workload, exhaust and mgmt). A run may name
several tests separated by commas (``+test=rxclk,command_load``). They are played in turn, each from its own
power-up, under the sum of their watchdog times.

Scoreboard
----------

The scoreboard sees every cell that the line delivers in SYNC, in line order, and every command cell. It keeps
the lookup table and the circuit configuration as the commands leave them, so a cell is routed by the
table as it stood when the cell arrived.

- Cell-mode cells are expected on the cell bus in circuit order, with the outgoing label, PTI and CLP as
  received, the HEC recomputed and the payload unchanged. Order between circuits is free.
- Frame-mode cells with PTI 1xx are dropped (oam_drops). Other cells are reassembled. A frame is expected when
  the running CRC-32 ends at the residue 0xC704DD7B and the cell count equals ceil((length + 8) / 48), with its
  user bytes and then the four label bytes of the outgoing label taken at the end-of-frame cell.
- The cap is modelled exactly: a frame-mode cell that finds the cells held by unfinished frames equal to
  the cap frees its circuit's partial frame, counts one frame_cap_drops, and the circuit discards through its
  end-of-frame cell.
- Replies are compared word by word. Written data is compared, read data is checked by the run that asked.
- A label write to a cell-mode circuit with cells queued accepts either label for the queued cells until the
  first cell with the new label appears.
- Close of a cell-mode circuit drops its queue; at most two cells already handed to the serializer may still
  leave under the old label.
- In the runs that drop cells on purpose (overload, exhaustion, BIST during traffic) each circuit's output
  must be an ordered subsequence of what was sent, and the cells missing are counted against the drop
  counters.

Counters are read through command cells in snapshots of all twenty; each run compares their increase with
the scoreboard's count where the specification gives an exact value.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design-review finding
   * - ``+test=workload``
     - 320 cells at the OC-12 payload rate (one overhead byte in 27) over 45 cell-mode and 16 frame-mode
       circuits, one of them in the CAM, set up and read through command cells; exact counters. Then a backlog
       of full cells on each bus, printing ``FIGURE cell_bus_cycles_per_cell`` and
       ``FIGURE frame_bus_cycles_per_cell``. Then the drain of 80 cells and 200 one-cell frames of at most 20
       bytes with both xoff low, printing ``FIGURE dequeue_cycles`` (first byte of the first unit to first byte
       of the last, over the units less one), which must be at most 24. Then MBIST_RUN and MBIST_STATUS through
       the TAP, printing ``FIGURE bist_start_ns`` (Update-IR) and ``FIGURE bist_end_ns`` (Capture-DR of the
       first status with done), with every macro passing and under 12,000 cycles.
     - 5, 6
   * - ``+test=overload``
     - rx_clk at 4 ns, 400 cells back to back (cells and one-cell frames, four command cells among them).
       Cells missing at the buses equal fifo_drops plus buffer_drops; some cells must be dropped, none for
       buffers. ``FIGURE enqueue_cycles`` is the burst length in clk cycles over the cells accepted, at most 24.
     - 8, 13
   * - ``+test=delineation``
     - HEC errors in HUNT never reach SYNC; SYNC on the seventh correct header from HUNT, not before; single-bit
       correction in correction mode, discard in detection mode, back to correction on a clean header;
       multi-bit errors; six errored headers keep SYNC, seven lose it (delineation_losses); an error in PRESYNC
       restarts the count; idle cells, misses and parity errors counted exactly, bytes with rx_valid low ignored;
       payloads of zeros, ones and patterns descrambled.
     - (line receive)
   * - ``+test=frames``
     - one-cell frames alone in the chip; pad placements including pad spilling into the second-to-last cell;
       bad CRC and bad length freed and counted; F5 OAM cells in mid-frame dropped with the frame still good;
       the cap at exactly the cap and one over, alone and with two frames interleaved; two circuits completing
       back to back with a reply between them, in that order on the frame bus; a frame spliced while the
       streamer holds the last frame of the queue behind fb_xoff; free cells back to their value after the sweep.
     - 1, 2, 3, 4
   * - ``+test=exhaust``
     - a 130-cell frame over a cap of 100 with a cell-mode circuit beside it; a 1,100-cell frame with the cap at
       2,047 filling the buffer to the two reserved cells, a cell-mode cell dropped, an ID read answered, the
       long frame freed on its first cell without a buffer, a second frame and later cells served; drop counters
       read back; a lone cell on an idle circuit and a lone end-of-frame cell compared byte for byte; an
       unfinished frame freed by the timeout sweep.
     - 1, 2, 14
   * - ``+test=mgmt``
     - under traffic: ID, status, table and CAM entries written and read back, CAM index beyond the entries,
       read-only and unknown addresses, a bad opcode, frame cap and timeout, end of list, a circuit never
       configured, a label write in mid-traffic read back; a mode change refused while the queue or a partial
       frame holds cells; close of a cell-mode circuit with 100 cells behind cb_xoff and immediate reuse with a
       new label; a label that needs the CAM. Then every fourth circuit from 40 to 1,020 (246 cell-mode
       circuits) holds two cells behind cb_xoff while 64 command cells read five of these circuits each, with
       frames of circuits 20 and 21 between them on the frame bus. The timeout sweep reads one circuit per
       round, so many replies follow a round in which the sweep or a management read found a queue that is not
       empty. Every frame must be a reply or a frame of a frame-mode circuit, every command cell gets its reply,
       each read shows the circuit's mode and label and a count of two, less at most two cells in the serializer
       over all circuits, and after cb_xoff falls all 492 cells come out in circuit order, with exact counters
       and free cells afterwards.
     - 3, 6, 18, 40
   * - ``+test=xoff``
     - cb_xoff at ten byte positions of a cell and fb_xoff at fifteen positions of a 20-cell frame, including the
       label bytes; then random pauses and one-cycle pulses on both buses under traffic. Valid must be low from
       the third clk edge after the pin rises; nothing is lost or repeated.
     - 4
   * - ``+test=resets``
     - trst_n alone under traffic leaves the traffic untouched and selects IDCODE from the first tck edge;
       rst_n alone in mid-traffic: buses quiet in reset and through the sweep, cells in SYNC before the sweep
       ends counted as sweep_drops and a command cell among them not answered, the line driven from the first
       rx_clk cycle after release; rst_n of 40 ns at twelve offsets across the receive FIFO transfer of a cell;
       rst_n with trst_n; rst_n with rx_clk stopped in SYNC, lcd_alarm high from the release until rx_clk returns
       and line receive syncs again; after each, the tables reloaded and cells checked exactly.
     - 7, 17
   * - ``+test=rxclk``
     - rx_clk stopped for 400 ns in mid-cell changes nothing; ten cells with rx_clk at 200 ns, so that the core
       sees every step of the FIFO write pointer as it is published, all out intact; stopped in SYNC for 3 us,
       lcd_alarm rises between 600 ns and 1.1 us after the last edge, cells published before the stop come out and
       the cut cell does not; when it returns the hunt starts over.
     - 15
   * - ``+test=bist``
     - MBIST_RUN with cells of circuit 5 behind cb_xoff and a frame held by fb_xoff after 100 bytes: nothing
       from before comes out, the frame ends with one byte with fb_eop and fb_err and data 0; a backlog of 160
       cells after the tables are reloaded, every one out once and intact, free cells back to their value;
       BIST during traffic, with no transfer cut, then traffic checked exactly.
     - 7 (and the second review's case on queue state after BIST)
   * - ``+test=jtag``
     - IDCODE from the first tck edge after trst_n with tms high, rst_n low; IR capture 0001; BYPASS on every
       code that has no register; trst_n with tck stopped in Shift-DR; boundary register length 43; SAMPLE/PRELOAD
       leaves the pins alone; EXTEST drives each output pin from exactly one cell and each input pin is captured
       by exactly one cell; the order found is printed from tdo; three updates in a row, each output pin held
       through the next capture and shift and checked after each Update-DR. The boundary length, each cell's
       port, type (BC_1 for a cell that drives a pin, else BC_4) and function, and the IDCODE are read from
       ``views/barnacle_qm.bsd`` (``+bsdl=PATH`` for another file), and the chip must agree with them; the BSDL's
       IDCODE must also be the interface's 0x10B0C001. Then a scan shift in test mode, clk and
       rx_clk in phase from the pins at 40 ns: 2,048 shifts of 0, then a 1 and a 0 from every ``rx_data`` pad must
       reach its ``cb_data`` pad after the same number of shifts, at most 2,048. The count is printed as the chain
       length (1 in the RTL, whose chain ends are single flops, and 1,440 or 1,441 on the final netlist).
     - 16 (and the second review's case on trst_n release)
   * - ``+test=command_load``
     - Four cell-mode circuits, rx_clk at 12.86 ns with ``rx_valid`` high in every cycle. A command cell of five
       circuit reads (opcode 2 at 0x1000 + c) with four user cells right behind it, back to back. Then the same with
       five circuit writes that give the four circuits new labels, and with five closes of circuits that each hold
       48 cells behind ``cb_xoff``. Each time every user cell must come out, the reply must match (the reads give
       each circuit's mode and label), and the exact counters, ``fifo_drops`` among them, must not move. For each
       command cell the run prints the clk cycles from the rx_clk edge that takes its last byte to the clk edge of
       its reply's first byte, and how much later than a lone cell the first user cell behind it leaves the cell
       bus. Each command cell starts at a random phase of the queue manager round. The longest reply time is
       printed as ``FIGURE command_cell_cycles``.
     - 34

The BIST fail run is an extra bench of the sign-off configuration (``[[extra_bench]]`` in
signoff/barnacle_qm.toml), with the files of the main bench and tb/barnacle_macro_fault.sv:

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
     - design-review finding
   * - ``+test=bist_fail``
     - A_DOUT bit 37 of the reassembly memory held at 0 through a BIST, then bit 13 of the link memory held at 1,
       then bit 50 of lookup way 2 and bit 37 of payload bank 4 held at 1 together. After each run MBIST_STATUS
       must show done with exactly the faulty macros failing (bit 7, then bit 8, then bits 4 and 11), so each
       fail bit is cleared by the next run and no fault shows at another macro. With the faults released a fourth
       BIST must pass on every macro, and cells and frames on three circuits must then come out intact with the
       free cells back to their value.
     - (BIST fail detection)

tb/barnacle_macro_fault.sv binds a small module to each of the three macro models by module name. The instance
whose path names a macro in the run's list forces one bit of its own A_DOUT, so the read data register in the
wrapper and the collar see a stuck bit and the macro's contents stay as written. A plain hierarchical ``force``
cannot serve, because the macro instance is ``u_core.u_mem_reas.u_macro`` in the RTL, but
``\u_core.u_mem_reas.u_macro`` in the mutants check's flattened design, ``\u_u_core.u_mem_reas.u_macro`` in the
netlists as gatesim flattens them and ``\u_core.u_mem_reas/u_macro`` in the routed netlist as the flow writes it,
and all these builds define the same macros, so no conditional compilation can tell them apart. The bench
therefore accepts a dot or a slash after the macro's name. The sign-off command's design check rejects a bench of
design.json that reaches inside the design (``bench/inside``), which is why the run stands in the extra bench. The
command's help gives an extra bench to coverage and mutants, and not at a release, and names none for gatesim, so
the BIST fail run is not in the gatesim figures below.

``make bist-fail-final`` runs it on the final netlist instead (``6_final.v`` of the routed database, or the file
that ``BIST_FAIL_NETLIST`` names), built by Verilator with the kit's cell, pad and macro models, ``FUNCTIONAL``
and ``UNIT_DELAY`` defined, from a random start (``+verilator+rand+reset+2``). Its copy of the cell models names
the recovery checks as setup and hold checks, because Verilator drives the delayed signals of ``$setuphold`` only,
and delays every flip-flop and latch output by 100 ps, because in zero delay every macro failed BIST when a macro or
register on another clock leaf sampled a value that changed at the same edge. ``make bist-fail-final-bad`` adds
``+unexpected_fault=desc``, which also plants the stuck bit at the descriptor memory without expecting it, and
passes only when the run fails with ``bist: macro desc failed`` after each of its three faulty BIST runs.

.. list-table::
   :header-rows: 1

   * - netlist
     - commit
     - run
     - result
   * - final netlist of the build of aa61a90, as gatesim flattens it
     - f31ac6a
     - by hand
     - pass, 34 s
   * - final netlist of the build of aa61a90 (an RTL of 16 CAM entries)
     - c666fab
     - ``make bist-fail-final``
     - pass, 349 s after a build of 24 min
   * - final netlist of the build of aa61a90
     - c666fab
     - ``make bist-fail-final-bad``
     - fails as it must, desc failing in each faulty BIST, 368 s
   * - final netlist of the build of 11699ca (its routed repair's 6_final.v)
     - c666fab
     - ``make bist-fail-final``
     - pass, 367 s after a build of 24 min

The run on the kit's models takes ten times as long as the hand run, and the build took 24 min with three threads
on a loaded machine. ``make signoff-checks`` runs the target and its bad case beside the decks from 7db4cf9 on; the build of 11699ca was
judged before that, so its row above is the target started by hand.

``make jtag-bsdl-bad`` runs the jtag run on three wrong copies of the BSDL file in tests/cases: cells 35 and 36
(``cb_data(6)`` and ``cb_data(7)``) exchanged, IDCODE version 2, and a boundary register of 42 cells. Each must
fail with its own error line. ``make ci`` runs it.

A replay run, ``+test=replay +case=NAME``, plays tests/cases/NAME.rx.hex on the line 1,200 clk cycles after
rst_n is released and compares both buses byte by byte with NAME.cb.hex and NAME.fb.hex. A missing file fails
the run.

The sign-off command's gatesim check passes every run on the synthesized and the final netlist of the 8638626
build, from three random starts and from all ones, at commit 4c9d92d (22 of 22 items).

Findings 9, 10 and 11 are judged by timing and the floorplan, not by the bench. Finding 12 is covered by every
frame the runs send. Lookup latency is not visible at the pins and is not checked by the bench.

Hazard bench
------------

The hazard bench checks two cases that the pins cannot show: the order in which the resets of the clk domain are
released, and a line reset asserted while the line clock runs. Its top module ``barnacle_hazards_tb`` uses the
packages, bus models and JTAG driver of the main bench, and it forces and watches nets inside the design, which the
sign-off command does not allow a bench of design.json. Only make runs it.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - tb/barnacle_hazards_tb.sv
     - the top module: pins, the design as ``dut``, an rx_clk that stops after a whole period and starts again
       with a rising edge at any time, the line reset check, both runs, watchdog
   * - tb/barnacle_hazards_pkg.sv
     - the state that the top module and the probes share
   * - tb/barnacle_sweep_probe.sv
     - probes bound to the kit's 1024x64 and 1024x16 macro models by module name, which act at the link,
       descriptor and reassembly macros: the functional writes at the macro pins per address, random old contents,
       the walk of the free list
   * - scripts/hazard_nets.py
     - writes ``barnacle_hazard_nets.svh`` into the build folder, which names the places that the runs force and
       watch

The script reads the RTL of a design file and finds by structure every ``reset_sync`` instance whose ``clk`` and
``rst_n`` trace back through ports and input pads to the ``clk`` and ``rst_n`` pins, the ``rx_packer`` instance and
the ``reset_sync`` instance in ``rx_monitor``. For the RTL the include names the first stage (``stage1``) of each
synchronizer found, the packer's ``fifo_commit`` and the line reset synchronizer's ``rst_out_n``. For a netlist it
looks up the same registers, with the suffix that synthesis adds, and the line reset's test multiplexer by instance
name, and names the nets on their Q and X pins. A name that is not found stops the build. So one bench source
serves the RTL and each netlist, with as many synchronizers as the design has.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it checks
   * - ``+test=reset_skew``
     - After power-up, ``rst_n`` is asserted for 40 ns while the link, descriptor and reassembly macros take random
       contents, and released 3 ns after a clk edge. This is done first with no synchronizer held, then once for
       each synchronizer found, with its first stage held at 0 through the second clk edge after the release, so
       that it releases one edge after any other. The hold must move the first or the last sweep write at the link
       macro by one clk edge against the release without a hold, which shows that it reached the design. The
       sweep's functional writes at the three macros' pins must cover every address from 0 to 1,023, and the next
       pointers of the link memory from cell 0, the free list's head after the sweep, must reach 1,024 distinct
       cells. The tables are then reloaded, and 16 cells and a 200-byte frame must come out intact with the free
       cells at their value after power-up. The run prints the writes to address 0 of each memory.
   * - ``+test=line_gap``
     - With the line in SYNC, one cell is sent and rx_clk stops at the edge at which the packer raises that cell's
       commit, so that the commit is pending through the gap. The clock starts again with a rising edge after a
       gap of 600 to 700 ns, in steps of 1 ns. A check fails whenever the line reset falls while a commit is pending
       and rx_clk runs (a rising edge less than one period before or after the fall), unless the fall lies within
       1 ns after a rising edge, a register's clock-to-output. The cell held through the gap may come out or be
       discarded whole. After each gap, 12 idle cells must bring back SYNC and two cells follow, and every one of
       them must come out intact, which cells read from a shifted FIFO word boundary would not. The line reset
       must assert in some gaps and not in others, so that the steps straddle the detection threshold. The run
       prints in how many gaps the line reset asserted.

``make hazards`` (mk/hazards.mk) builds and runs the bench on the RTL in build/hazards/rtl. ``HAZARDS_ROOT`` names
another checkout whose design file and RTL it takes, and ``HAZARDS_DIR`` a build folder for it. ``make hazards-synth``
and ``make hazards-final`` run it on the synthesized netlist (``1_2_yosys.v`` of the flow's results) and on the final
netlist (``6_final.v`` of the ECO results), or on the files that ``HAZARDS_SYNTH_NETLIST`` and
``HAZARDS_FINAL_NETLIST`` name. They are built as ``make bist-fail-final`` is, with the kit's cell, pad and macro
models, the same copy of the cell models and a random start, and a missing netlist fails the target.

.. list-table::
   :header-rows: 1

   * - design
     - ``+test=reset_skew``
     - ``+test=line_gap``
   * - RTL of 0ce7487, ``make hazards``
     - pass, 0.2 s. One synchronizer found. With its first stage held, the link writes run from clk edge 5 to 1,028
       after the release, against 4 to 1,027 without.
     - pass, 1.4 s. The line reset asserted in 56 of 101 gaps, at 642 ns and from 646 ns on, never against a
       pending commit.
   * - synthesized netlist of the build of 0ce7487, ``make hazards-synth``
     - pass, 77 s, as on the RTL
     - pass, 654 s, as on the RTL
   * - final netlist of the build of 0ce7487, ``make hazards-final``
     - pass, 79 s, as on the RTL
     - pass, 685 s, as on the RTL

The command_load run also passes on the synthesized and the final netlist of the build of 0ce7487, each from all ones
and from three random starts, built by hand as ``make bist-fail-final`` builds its binary (165 and 176 s a run). The
sign-off command's gatesim check has not been run with it.

Assumptions
-----------

The bench holds the design to these readings where the interface leaves room:

- SYNC is reached on the seventh consecutive correct header counted from HUNT (the header found in HUNT and six
  confirmations in PRESYNC). A cell is passed on only once SYNC holds.
- The descrambler takes bit 7 of each byte first.
- hec_discards and hec_corrected count only in SYNC. Rx parity errors are counted on every byte with rx_valid
  high.
- A frame of exactly the cap is accepted. The cells discarded after a cap or buffer drop up to the
  end-of-frame cell are not counted again.
- A frame whose length field is 0 is a length error.
- Reply words of commands in error carry the opcode with bit 63 set and the address; their data field is not
  checked. The data field of a close reply is not checked.
- cb_parity is not checked while rst_n is low or during the initialization sweep.
- The buses and management are idle for 1,150 clk cycles after rst_n rises and after BIST reports done.
- The frame that fb_xoff holds when BIST starts owes the abort byte only if it has already sent its first byte.
- Free cells read the same value whenever the chip is idle.

Revision 2
----------

The bench of revision 2 (:doc:`revision_2`) is the release's bench with the patch eco/efci/tb/bench.patch, which
``make efci-source`` (mk/efci.mk) applies to a copy in build/efci/src after the patches in eco/efci/rtl. The copy is
made again only when the hash of rtl/, tb/ and the patches changes. The patch expects the ID 0x0B0C0208 and the
IDCODE 0x20B0C001, reads ``views/barnacle_qm_efci.bsd`` in the jtag run, moves the mgmt run's unknown address from
0x2006 to 0x2007, lets the replay run read its case from a folder below tests/cases (``+case_folder=revision_2``),
and adds the run ``+test=efci``. eco/efci/design.json names the copy's files and twelve plusargs entries, the most
that the sign-off command allows a bench. They are the release's runs and ``+test=efci``, with the command load test
played after the rxclk run in the entry ``+test=rxclk,command_load``. In the efci run the scoreboard matches cells
without PTI bit 1 and checks the bit on its own. A cell received with PTI bit 1 set or with PTI 1xx must leave
unchanged. A wrong bit counts against the section, which reports its first wrong cell once. The marks that the run
expects follow the marking rule of :doc:`interface`, section Congestion marking, and the decision point of the plan,
and the exact cases below are the two that the interface gives.

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
   * - identity
     - IDCODE 0x20B0C001 by the IDCODE instruction and in the BSDL file, ID 0x0B0C0208
   * - register
     - 0x2006 reads 0 after ``rst_n``; a write of all 44 data bits reads 0x7FF; writes of 0, 1, 1,022, 1,023,
       1,024, 1,025 and 2,047 read back; 0x2007 fails on write and read
   * - on and off
     - every PTI and CLP at thresholds 2,047 and 0
   * - line quiet
     - a lone cell at 1,022 (not marked) and at 1,023, 1,024 and 1,025 (marked); backlogs of 40 and 24 cells
       behind ``cb_xoff``, drained at 1,000 and 1,010, marked by the plan's drain rule, the two cells that the
       serializer holds decided alone
   * - mid-traffic
     - a 40-cell partial frame with a spaced cell-mode cell after each of its cells, marked from 23 held cells at
       1,000, and from 33 after a write of 990 at 30; no mark after the frame has left
   * - frame bus
     - frames and replies byte for byte at 2,047
   * - random traffic
     - 200 steps at line rate at thresholds 1,000 and 1,010. Each cell's dequeue lies between its arrival and its
       first byte, and after the first byte of the cell before it less 10 cycles. Each other cell holds a buffer from
       its arrival (taken within 60 cycles) to its own dequeue (freed 15 to 30 cycles around it), and a frame's cells
       from its last cell to its last byte on the bus. Where the resulting bounds of the free count lie on one side
       of T the mark is required, and the run prints how many cells it could not judge.
   * - empty buffer
     - 1,024 cells behind ``cb_xoff`` leave two cells free. Four replies behind ``fb_xoff`` read free cells 1, 1,
       1 and 0 (the frame serializer takes the first two), so no cell is free. A further command cell is then
       dropped, and ``mgmt_drops`` must rise by exactly one. The next cells dequeued see free counts 0, 1, 2 and
       on: none marked at threshold 0, the first two marked at threshold 1
   * - writes in flight
     - writes of 2,047 and 0 with the bus stopped in mid-cell, after which the two cells in the serializer keep
       their marks and all later cells follow; a write with the bus running, after which the marks change once,
       never before the command cell arrived, and for every cell but two after its reply
   * - BIST and reset
     - the threshold kept through BIST with marks after the tables are reloaded, cleared by ``rst_n``

Each case of tests/cases/revision_2 is replayed with ``+test=replay +case=NAME +case_folder=revision_2``. The design
file already holds the twelve runs that the sign-off command allows, so the replays are not part of the change's
sign-off bench check, nor of its gatesim, coverage and mutants checks. ``make efci-sim`` runs them on the patched RTL
after the design file's runs and the BIST fail run, and ``make efci-sim TEST="replay +case=efci
+case_folder=revision_2"`` runs one alone. ``make efci-jtag-bsdl-bad`` runs the jtag run of revision 2 on the three
bad BSDL files of tests/cases/revision_2 (cells 35 and 36 exchanged, IDCODE version 1, 42 boundary cells), each of
which must fail with its own error line.

``make efci-bench-rev1`` runs the efci run on a copy with the bench patch alone, that is on the 1.0 RTL, and
passes only if the run fails with marking, threshold-register and identity errors and no others.
``make efci-sim-release`` runs every run of the patched bench on the 1.0 RTL.

The run's expectations, as the bench patch of 78949a2 wrote them, were also held against the plan's rule applied to
the 1.0 RTL: a probe, not kept, took ``free_count`` in cycle 7 of every dequeue and the threshold at each management
write to 0x2006, and set the bit seen by the scoreboard from them. The efci run then reported no marking error. With
the rule changed to ``free_count`` < T, to ``free_count`` + 1 <= T, or to an 11-bit ``free_count`` - 1 < T (the wrap
of the free cells register, which never marks an empty buffer), it reported 6, 6 and 1 marking errors.

Runs of revision 2
~~~~~~~~~~~~~~~~~~

All of these were run on the patches and cases of commit 13f6121 (the sign-off runs at b6f8b26, whose patches and
cases are the same), with Verilator 5.046 and four threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make efci-sim`` (patched bench on the patched RTL)
     - pass, 19 of 19 runs: the eleven release runs with every figure as on the release's RTL (dequeue_cycles
       23.82, enqueue_cycles 23.95), efci (201,047 cycles), bist_fail and the replays of cells, delineation, efci,
       frames, hec and mgmt from tests/cases/revision_2
   * - ``make efci-bench-rev1`` (efci run on the 1.0 RTL)
     - pass: the run fails with 66 errors, all of the allowed kinds, among them ``efci identity: IDCODE reads
       10b0c001, expected 20b0c001``, ``efci identity: address 2000 reads 0000b0c0108, expected 0000b0c0208``,
       ``efci threshold after a write of all data bits: address 2006 reads 00000000000, expected 000000007ff`` and
       ``efci marks, backlog of 40 at threshold 1000: 17 of 42 cells wrong``
   * - replay of the efci case of revision 2 on the 1.0 RTL
     - fails, as it must, from the first reply that reads 0x2006
   * - ``make efci-jtag-bsdl-bad``
     - pass: each bad file rejected with its own line, the wrong IDCODE with ``IDCODE instruction reads 20b0c001,
       expected 10b0c001``
   * - ``make check-efci-bsdl``
     - pass: views/barnacle_qm.bsd from the generator's default and views/barnacle_qm_efci.bsd from
       ``--idcode 0x20B0C001`` equal the committed files
   * - ``signoff run signoff/barnacle_qm_efci.toml --only design,bench``
     - SIGNOFF PARTIAL with design 14 of 14 (12 runs, at most 12) and bench 17 of 17 items passed, figures as the
       release's. ``--only lock`` reads N/A in a clone that has no lock folder beside it.
   * - ``signoff run signoff/barnacle_qm_efci.toml --only coverage,mutants``
     - SIGNOFF PARTIAL with both passed. Coverage 99.1% of lines (1,883 of 1,901) and 97.0% of branches (776 of
       800), 98.9% and 96.9% by the design's own bench alone, with no uncovered line or branch in the revision-2
       logic. Mutants 29 of 30 over all modules (28 by the design's bench alone, the BIST fail run catching the
       reassembly collar's fail bit) and 18 of 20 in control logic. The three survivors are the release's, whose
       reasons are given under Mutants below: lookup ``table_read_stage`` without its reset, ingress
       ``reads_left`` bit 2 inverted and the queue manager's ``management_modify`` without its reset. The draw
       put no mutant in the revision-2 logic.
   * - ``make sim`` (release bench on the release RTL)
     - pass, 12 of 12 runs, figures unchanged
   * - ``make model-test``
     - pass, with both case folders checked at their own revisions


Coverage
--------

The sign-off command's coverage check (``--only coverage``) measures 98.9% of the RTL's lines (1,868 of 1,889) and
96.9% of its branches (770 of 795) over the eleven runs and the BIST fail run at commit b70b77b, and 98.8% and 96.7%
over the eleven runs alone, which is the figure that binds at a release (98.8% and 96.7% at 94212d3 and 4c9d92d,
98.8% and 96.3% at ddddb4a), against the bar of 90%. The uncovered items are listed in the check's
``coverage/uncovered.txt``. The largest group is the TAP's pause and exit-2 states, which no run enters; the rest are
single branches such as a cell waiting for a buffer under ``bist_hold`` and a line-counter read while the line clock
is lost. The collar's mismatch branch is reached by the BIST fail run only. CI runs the check with the bench and
mutants.

Mutants
-------

The sign-off command's mutants check (``--only mutants``) catches 29 of 30 mutants drawn over all modules and 18
of 20 in control logic in CI at 05a750e, against bars of 26 and 14. The design's own bench alone, which is what binds
at a release, catches 28 of 30 and 18 of 20. The BIST fail run catches the reassembly collar's fail bit held at 0,
which no other run can, and the resets run catches the CAM mutant below since 97dd79e: it reads every CAM entry
after the sweep that follows ``rst_n`` and fails on a valid bit (with the mutant planted by hand it reports all
eight entries valid). At f31ac6a and b70b77b the check caught 28 of 30 and 18 of 20, with the CAM mutant a
survivor. The figures were the same at 4c9d92d, with the collar mutant among the survivors
and the CAM mutant below not among them. The check caught 26 of 30 at fe8368f, and 26 of 30 and 16 of 20 at 94212d3,
after the timing changes to the queue manager, ingress, management and serializers. A first draw left the TAP's
bypass capture (``state == CAPTURE_DR`` read as Capture-IR) alive, because every bypass scan followed an instruction
scan, which had already cleared the register. The jtag run now makes two data scans in a row, the first ending with
a 1.

Four survivors of the 94212d3 draw are caught by the checks added since to the rxclk, resets and jtag runs:

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - mutant
     - run
     - what the run sees
   * - ``rx_fifo`` published write pointer, bit 2 held at 1 in its increment
     - rxclk
     - The Gray pointer runs up to four words ahead of the published one and then falls back. With rx_clk at
       200 ns ingress reads the cell while the pointer is ahead, sees a negative count when it falls back, and
       takes seven stale words as a cell. The run fails on a wrong payload and nine missing cells.
   * - placeholder chain end 1 stuck at 1
     - jtag
     - ``cb_data[1]`` still reads 1 after 2,048 shifts of 0 in test mode.
   * - boundary register update condition inverted on cell 33 (control)
     - jtag
     - ``cb_data[4]`` follows the shift stage during capture and shift, before Update-DR.
   * - line reset synchronizer without the reset of its second stage (control)
     - resets
     - With rx_clk stopped, rst_n leaves line receive in SYNC, so ``lcd_alarm`` falls after the release.

The mutants that survived at f31ac6a and b70b77b, with the reason no run caught them; all but the CAM mutant still
survive at 05a750e:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why it survives
   * - lookup ``table_read_stage`` without its reset
     - The register marks management reads of the lookup ways in flight. Its input is 0 while the queue reset is
       asserted, because the pending table request is on that reset, so the clock edges within the reset clear
       its four stages. A 40 ns ``rst_n`` gives at least five such edges with the two of the synchronizer. The
       queue reset after BIST gives two, but no management access has run since BIST started.
   * - lookup CAM ``entry_valid``, the value before the sweep's clear held at 1
     - Every CAM entry is then valid outside the sweep, written or not, and the entries that no run writes hold
       labels that no run sends. Caught since 97dd79e by the resets run, which reads the entries after the sweep.
   * - ingress ``reads_left`` bit 2 inverted (control)
     - The counter is used only for ``fifo_read``. With bit 2 inverted it runs 6, 1, 4, 7, 2, 5, 0 after a start
       and 4, 7, 2, 5, 0 while idle, so ``fifo_read`` is still high for seven cycles per cell. A k-induction run
       of the counter and ``fifo_read`` alone (SymbiYosys, not kept in the repository) found ``fifo_read``
       unchanged in every cycle.
   * - queue manager's ``management_modify`` stage without reset (control)
     - Its input, slot 13 of the round and ``management_go``, is cleared by the queue reset, so the first clock
       edge within any reset clears it. Every reset of the queue manager lasts at least two edges.

The check's own proof replaces a mutant only when it ends within about a minute, which it does not for the first,
third and fourth on the whole design. The CAM mutant changed what the chip does and is caught by the resets run.

The release runs of release 1.0.2 (72ee891 and 9fc33ef, on the RTL of 0ce7487) drew again, since the receive FIFO's
RTL changed, and the bench caught 27 of 30 over all modules and 18 of 20 in control logic. The survivors over all
modules are the reassembly collar's fail bit, which only the BIST fail run catches and a release run does not count,
lookup ``table_read_stage`` without its reset, and a new one: the scan enable of the clock gate of the receive
FIFO's word 24 held at 0 (``clock_gate.v``, pin SCE). No run of the bench raises ``scan_en``, so a clock gate's test
pin is exercised only by the scan flush on the final netlist, which is not part of the bench. No test answers it
yet. The control survivors are ``reads_left`` bit 2 and ``management_modify``, as above.
