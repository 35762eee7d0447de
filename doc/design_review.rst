Design review
=============

Before design work the plan was reviewed against the requirements: concrete cases were worked through it and its
budgets recomputed, and only faults that a failing case shows were kept. The plan was corrected for every finding. A second review of the plan later gave five
more cases, listed after the first review's 23.

The covering runs are the testbench runs, named by their plusargs (``+test=workload``, ``overload``,
``delineation``, ``frames``, ``exhaust``, ``mgmt``, ``xoff``, ``resets``, ``rxclk``, ``bist``, ``jtag``), the
Murphi models of ``make model``, the model's hash placement test, and the flow and sign-off runs. The status column
says whether the covering run has passed on the design as it stands; "planned" means that it has not yet been run.
The statuses are those of the testbench on commit 5c7f720 and later, on which all eleven runs pass on the RTL, and
of the flow runs named in the run table.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A cell on an idle circuit was enqueued when its header hit, before payload words 4 and 5 arrived, so a
       dequeue in the next round read stale banks, and an end-of-frame splice needed its trailer 55 cycles early.
     - serious
     - The receive FIFO publishes a cell only when it is complete. The core writes all six words into the banks
       before the cell is enqueued.
     - frames (one-cell frames alone in the chip); exhaust (a lone cell on an idle circuit and a lone end-of-frame
       cell compared byte for byte)
     - frames and exhaust runs pass
   * - 2
     - One 1,100-cell frame, or six interleaved 192-cell frames, took every buffer. The end-of-frame cell then found
       no buffer, nothing was ever freed and the chip stopped, and the free list's tail pointed at a cell in use.
     - serious
     - The free list is a stack. Unfinished frames are capped, two cells are kept for replies, a capped or unbuffered
       frame is freed at once and its circuit discards to the end of the frame, and close-circuit and an idle-frame
       timeout free partial frames.
     - exhaust (long frames over the cap and the buffer, then a cell-mode circuit and a management read served,
       counters read back); list model, ownership with an empty free list
     - list model passed (4,759,650 states); exhaust run passes
   * - 3
     - With frames of circuits 5 and 9 on the frame queue, no memory indexed by cell held the circuit, so the
       frame streamer could not send the frame's label.
     - serious
     - The end-of-frame enqueue writes the outgoing label into the last cell's stored trailer in place of the
       checked CRC. The streamer reads that slice anyway for the length, and each frame ends with its label.
     - frames (two circuits' frames back to back with a reply between them, labels checked per frame)
     - frames run passes
   * - 4
     - (a) With only frame {A, B} queued, the look-ahead read link[B] before the next splice wrote it, so the
       streamer followed an old pointer and freed a cell twice. (b) A one-cell queue enqueued and dequeued in one
       round lost the new cell when the dequeue read the link first.
     - serious
     - The streamer never follows the look-ahead copy of the frame queue's tail and takes the next head from the
       register that the splice sets. The enqueue's link write precedes the dequeue's link read in the round.
     - pipeline model with those slots; frames (a frame spliced while the streamer holds the queue's last frame
       behind ``fb_xoff``); xoff
     - pipeline model passed (19,435,910 states); frames and xoff runs pass
   * - 5
     - The buses take one full cell per 25.2 cycles together (53 and 48 cycles per cell), so a backlog of full cells
       measured the buses and the dequeue figure could not reach 24.
     - serious
     - The drain runs the frame bus on one-cell frames of at most 20 bytes, and the bus-limited rates are printed as
       separate figures.
     - workload, ``FIGURE dequeue_cycles`` at most 24
     - workload run passes, dequeue_cycles 23.82
   * - 6
     - With one 9-bit index for all four ways, 1,024 random labels spilled 38 entries on average, 17 to 61 over
       2,000 label sets, into a CAM of at most 32.
     - serious
     - Each way has its own hash, so that the same label sets spill 2 entries on average and at most 9.
     - hash placement test of the model (1,024 circuits from several seeds, four ways and the chip's CAM entries,
       16 until entry 65 and 8 since); mgmt (a circuit that needs the CAM)
     - model test passed with per-way steps of 1, 3, 5 and 7 (mean 2.45, at most 6 over 20 seeds); it failed with
       one step for all ways (26 to 48); lookup RTL on the new columns and mgmt planned
   * - 7
     - At power-up the link memory was random, so the free list could hand out cell 0 twice. After BIST every word
       was 0 while the list registers pointed into old lists, and BIST entered during traffic could touch a macro
       in the idle cycle around ``A_BIST_EN``.
     - serious
     - An initialization sweep of 1,024 cycles runs after ``rst_n`` and after BIST, with cells dropped and counted
       meanwhile. MBIST_RUN stops traffic and keeps the macros idle around ``A_BIST_EN``. BIST destroys the
       configuration.
     - gate-level runs from random starts with memories filled at random (sign-off); resets; bist (BIST during
       traffic, traffic after it)
     - resets and bist runs pass; gate-level runs planned
   * - 8
     - Each cell held its seven words in the 16-word receive FIFO until its enqueue slot, so only two cells fitted
       and the overload run capped enqueues at about 28.8 cycles.
     - serious
     - The words are drained into the banks at once at a prefetched pointer, and the cell waits in a
       pending-enqueue register.
     - overload, ``FIGURE enqueue_cycles`` at most 24
     - overload run passes, enqueue_cycles 23.95
   * - 9
     - At 10 pF the bus pads' delays (fast 1.81 ns rise, slow 4.24 ns) with 5% OCV left data 0.02 ns (fast) and
       0.52 ns (slow) after the forwarded clock edge, against the 1.05 ns of hold needed.
     - serious
     - A fixed delay after each bus output register, about 1.1 to 1.5 ns at the fast corner, keeps the lag within
       1.05 to 5.2 ns at both corners. The pad type is chosen from its Liberty, and the pads' output pins are listed
       as macro pins.
     - output setup and hold of ``fb_*`` and ``cb_*`` at slow and fast in the placed-design timing and in every
       sign-off run
     - planned
   * - 10
     - A macro clock 0.7 ns early missed the SRAM data and mask hold (1.06 ns slow, 0.41 ns fast, against a register
       clock-to-output of 0.33 and 0.15 ns) by about 0.1 ns, and repair would touch 3,480 inputs, 4 to 8% of the
       cell area.
     - serious
     - The macro clock is about 1.0 ns early at slow (0.45 ns at fast), with a slew of at most 0.2 ns.
     - hold at the macro pins after clock tree synthesis at both corners; the hold-buffer area script (under 10%)
     - planned
   * - 11
     - The south row fixes a 4.00 mm die and a 3.28 mm core, so four macros in a row leave 142 um, and the three
       planned 70 um channels became 47 um each for about 430 crossing nets.
     - serious
     - The die is derived from the row, 4.006 mm with the supply pads' filler gaps. Rows B and C are two pairs flush
       with the core edges around one central channel of about 140 um, and wide buses stay out of the crossing.
     - the floorplan script's count of crossing nets against channel tracks; zero global-route overflow at the first
       placement
     - floorplan check passes: 445 crossing nets on 588 tracks; global-route overflow not yet zero
   * - 12
     - The frame streamer's look-ahead had no slot in the round.
     - minor
     - One link read and one bank 5 read in every round.
     - pipeline model; frames
     - pipeline model passed; frames run passes
   * - 13
     - In the overload run, replies could wait for ever behind received cells.
     - minor
     - Replies take the enqueue slot ahead of received cells.
     - overload with management cells; mgmt
     - overload and mgmt runs pass
   * - 14
     - A partial frame on a circuit that went quiet held its cells for ever.
     - minor
     - An idle-frame timeout sweep frees it.
     - exhaust (an unfinished frame freed by the timeout sweep)
     - exhaust run passes
   * - 15
     - A stopped rx_clk froze ``lcd_alarm`` low.
     - minor
     - A core-clock monitor raises ``lcd_alarm`` and restarts the hunt when the clock returns.
     - rxclk (rx_clk stopped in SYNC)
     - rxclk run passes
   * - 16
     - A synchronized ``trst_n`` did nothing while tck was stopped.
     - minor
     - ``trst_n`` resets the TAP asynchronously.
     - jtag (``trst_n`` pulse with tck stopped)
     - jtag run passes
   * - 17
     - ``rst_n`` in the middle of a cell could move bus outputs outside their timing window.
     - minor
     - Output registers change only on clock edges, and the specification describes the cut cell.
     - resets
     - resets run passes
   * - 18
     - A full-word descriptor write-back could undo a management write.
     - minor
     - Fields are written under their own bit masks and forwarded per field.
     - mgmt (label write to a circuit in mid-traffic); pipeline model
     - pipeline model passed; mgmt run passes
   * - 19
     - The rx inputs need about 0.2 to 0.3 ns of hold delay if the rx_clk tree reaches 1 ns.
     - minor
     - The rx_clk domain is kept compact over its pads.
     - rx input hold at the fast corner in sign-off timing; the insertion delay script
     - planned
   * - 20
     - With the 512-word macros idle for half of every March element, the BIST window drew about 11% less than all
       macros at once.
     - minor
     - The 512-word macros run the test twice in the same time, so the 1.6% drop limit on the BIST window stands.
     - workload BIST window, static IR drop in sign-off
     - planned
   * - 21
     - The cell estimate was 3,000 to 4,000 low (backlog bitmap about 5,400, receive FIFO about 3,400).
     - minor
     - The size table totals about 34,000 after scan and repair, and the first synthesis sets the number of CAM
       entries.
     - cell count of the first synthesis
     - done: 36,580 logic cells; planned size corrected to about 37,000
   * - 22
     - A rotated link macro did not fit a 320 um channel Q and turned its supply pins parallel to the Metal5 straps.
     - minor
     - Channel Q is about 420 um and the link macro is unrotated.
     - floorplan check script (macro orientation); power grid connection in sign-off
     - floorplan check passes (macro orientation); grid connection planned
   * - 23
     - The overload run drives rx_clk 3.2 times faster than its constraint.
     - minor
     - None needed: it is a zero-delay simulation only, and rx_clk is timed at 12.86 ns.
     - overload on RTL and zero-delay netlists
     - overload run passes on RTL; zero-delay netlist runs planned


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 24
     - Circuit 5 has three cells queued under ``cb_xoff`` when BIST runs. The sweep erases the lists, but the
       backlog bitmap, frame queue registers and prefetched pointer keep their values, so after xoff falls a count
       of 0 wraps to 2,047, a BIST pattern is sent and cell 0 is freed twice.
     - serious
     - After BIST the queue reset clears ingress, lookup pipeline, queue manager, scheduler, reassembly and
       management command state as ``rst_n`` does, before the sweep. BIST empties both serializers before it.
     - bist (BIST with a backlog, then traffic)
     - bist run passes
   * - 25
     - An F5 OAM cell (PTI 101) on a frame-mode circuit in the middle of a three-cell frame entered the CRC and cell
       count, so a good frame was freed as bad.
     - serious
     - On a frame-mode circuit only PTI 0xx is AAL5 data. PTI 1xx cells are dropped and counted before they change
       the frame.
     - frames (OAM cell in mid-frame)
     - frames run passes
   * - 26
     - A cell-mode circuit with 100 cells queued under ``cb_xoff`` is closed and reused with a new label. Close freed
       only a partial frame, so the old cells left under the new label.
     - serious
     - Close-circuit frees a cell-mode circuit's whole queue and clears its backlog bit before the reply.
     - mgmt (close with a backlog, immediate reuse)
     - mgmt run passes
   * - 27
     - The plan did not say where xoff stops a bus. Pausing within a byte or two, at the end of the cell or at the
       end of the frame (over 800 bytes) are all readings of it, and the reused board's receiver overflows on the
       wrong one. If xoff held a frame, BIST would never start.
     - serious
     - Each bus stops at the next byte, at most 2 bytes after the xoff edge (3 when the edge falls in the
       synchronizer's setup window), and resumes with the next byte. BIST aborts a transfer that xoff holds.
     - xoff (mid-cell and mid-frame); bist (BIST under xoff)
     - xoff and bist runs pass
   * - 28
     - With a synchronized ``trst_n`` release the TAP stays in reset for two tck edges after ``trst_n`` rises, so a
       tester sending 0, 1, 0, 0 on ``tms`` ends in Run-Test/Idle and cannot read IDCODE.
     - serious
     - ``trst_n`` resets the TAP asynchronously and its release is not synchronized. ``tms`` must be high while
       ``trst_n`` rises.
     - jtag (IDCODE read from the first tck edge after release)
     - jtag run passes


Found while specifying
----------------------

These cases were found while the specification was written from the corrected plan and checked against the unit
designs.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 29
     - The first hash columns took every way's columns from one LFSR, way w starting 64w steps later. Each way's
       index is then a fixed permutation of way 0's, the four hashes have rank 9 together, and 1,024 random labels
       spill 26 to 48 entries into the 16-entry CAM, as with one shared hash.
     - serious
     - Each way steps the LFSR by its own stride (1, 3, 5 and 7), which gives rank 28.
     - hash placement test of the model; mgmt (a circuit that needs the CAM)
     - model test passed; lookup RTL and bench on the new columns; mgmt run passes
   * - 30
     - A frame-mode cell that finds no buffer is dropped by ingress before it reaches the queue manager, so its
       partial frame is neither freed nor put into discard. The frame later fails its check as a CRC or length error
       and holds its cells until then, where the rule frees it at once and counts a buffer drop.
     - minor
     - Ingress offers such a cell to the queue manager without a buffer (``enq_nobuf``), which applies the frame-mode
       rule.
     - exhaust (counters read back after long frames overrun the buffer)
     - fixed; exhaust run passes
   * - 31
     - A management write that changes a circuit's mode can run while an earlier cell of that circuit still waits
       in a pending-enqueue register. The queue is empty, so the write is accepted, and the earlier cell is then
       enqueued under the new mode, out of line order.
     - minor
     - Management commands run only after every earlier cell has been enqueued or dropped.
     - mgmt (mode change right behind a cell of the same circuit)
     - fixed; mgmt run passes
   * - 32
     - A frame cut by BIST under ``fb_xoff`` owes its aborting byte, but the queue reset after BIST would clear the
       serializer and lose the byte, leaving the frame open on the bus.
     - minor
     - The serializers are on the chip reset, not the queue reset, and BIST empties them before the queue reset.
     - bist (BIST under ``fb_xoff``, then xoff released)
     - bist run passes
   * - 33
     - An xoff edge inside the first synchronizer flop's setup window is taken one clock later, so 3 bytes, not 2,
       can follow it.
     - minor
     - None in the design: the limit is specified as 2 bytes when xoff is set up to a clk edge and 3 otherwise, and
       the board allows for 3.
     - xoff (bytes after xoff counted at every edge)
     - xoff run passes
   * - 34
     - Command cells sent back to back at line rate: a cell with five circuit commands takes about 150 cycles (one
       queue manager round a command) while cells arrive every 71 cycles and the receive FIFO holds two cells, so
       the third command cell is dropped at the FIFO and its reply never comes.
     - minor
     - The interface asks the host to leave six cell times after each command cell or to wait for its reply; cells
       sent closer are counted in fifo_drops. The management rate is not raised.
     - workload and mgmt (the host keeps the spacing); overload (command cells inside the burst, drops counted)
     - workload, mgmt and overload runs pass
   * - 35
     - The free list refilled its one prefetched pointer once per round, so after any drain only one pending-enqueue
       register refilled and the overload figure rose to 24.02 on a clean burst.
     - minor
     - A spare pointer register behind ``buf_ptr``; the pop of each round fills whichever is empty.
     - overload, ``FIGURE enqueue_cycles``
     - overload run passes, 23.95


Found in the flow
-----------------

These cases were found in the placement and clock-tree runs of the run table.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 36
     - The flow's removal of synthesis buffers after the floorplan also took the 115 delay cells after the bus
       output registers, so every placed design so far had bus outputs without their hold delay.
     - serious
     - ``flow/keep.tcl`` sets the delay cells dont-touch before that step, which holds them against every later
       repair too.
     - count of ``sg13g2_dlygate4sd3_1`` in each stage's database; bus output hold in ``scripts/bus_timing.tcl``
       and sign-off
     - planned
   * - 37
     - With the slow and fast corners in one session, the forwarded clocks take the other corner's latency: a
       trial tree read -4.84 ns of hold on ``fb_data[5]`` at the fast corner with the slow pad delay on the clock
       side, and the flow would have repaired that with delay on every bus output.
     - serious
     - The flow's constraints leave the bus outputs to sign-off; ``scripts/bus_timing.tcl`` times them with one
       corner loaded.
     - ``scripts/bus_timing.tcl`` at slow and fast after the tree
     - planned
   * - 38
     - At a buffer distance of 100 um the clock tree of ``clk`` reached the register leaves after 4.25 ns (slow),
       which puts the bus data 3.8 ns behind forwarded clocks taken from the root and leaves no setup window at
       the pins.
     - serious
     - A buffer distance of 250 um (leaves at 3.57 ns), and the bus output registers clocked from a branch about
       0.5 ns after the forwarded clocks leave the root; the macros' clock pins join the tree about 1.0 ns ahead
       of the leaves through a buffer of their own (finding 10).
     - ``flow/macro_clock.tcl`` messages; sign-off clocks and output timing
     - planned
   * - 39
     - The shifting serializers load the shift register while ``load_select`` is set, which holds only because a
       move never coincides with a cut. A change that let both happen in one cycle would corrupt the next cell
       without any test failing but a cycle comparison against the previous design.
     - minor
     - None in the design; the condition is stated in the egress unit document.
     - the bench runs (indirectly); no assertion is built in the bench
     - open
   * - 40
     - A management reply reads no descriptor, yet its splice took the frame-queue first cell from the descriptor
       read register, which still held the previous round's sweep or management read. A reply after a sweep step
       that read a circuit with queued cells linked that circuit's cells into the frame queue: frames that no
       circuit sends appeared on the frame bus and later replies were lost. The eleven runs missed it because all
       257 of their replies saw a count of 0.
     - serious
     - The reply is spliced with its own cell as first cell, as the Murphi list model already has it.
     - mgmt (a final phase reads 182 busy circuits through 64 command cells while ``cb_xoff`` holds 492 cells)
     - mgmt run passes; it fails with 31 to 35 errors on the queue manager of a576d01
   * - 41
     - The queue manager latches the ``enq_*`` fields at every slot 23 and compares the enqueue circuit for
       forwarding without the enqueue's valid bit. This is safe only because the forward mask also needs a
       descriptor write, which only the enqueue write-back makes in slot 4; another write in that slot would
       forward a descriptor on a stale circuit number.
     - minor
     - None in the design; the condition is stated in the queue manager's unit document.
     - the bench runs (forwarding in workload, overload and mgmt)
     - open
   * - 42
     - ``global_connect`` passes over dont-touch instances, so the held output delay cells had no supply in the
       routed design of 915563e: 234 pins on no net, and the IR check could not run.
     - serious
     - The held cells are released for ``global_connect`` at the grid and after the tree (``flow/connect.tcl``).
     - sign-off grid and ir checks
     - planned
   * - 43
     - ``lcd_alarm`` leaves through a 4 mA pad, which takes 14.2 ns to slew into the board's 10 pF, outside the
       pad's Liberty tables; the sign-off electrical check fails it.
     - minor
     - ``lcd_alarm`` leaves through the 16 mA pad of the buses, which the pad's tables cover at 10 pF.
     - sign-off electrical check
     - fixed, to be judged by the next sign-off run
   * - 44
     - The scan stitching paired a synchronizer's first stage with its second by name (``stage2``), but
       synthesis names a ``sync2`` second stage after its output (``q``). In the placements up to 1bf1493,
       16 of 18 first stages of the xoff, acknowledge, clock-monitor and receive FIFO pointer synchronizers
       drove the scan input of an unrelated register, which loads a node that can go metastable. The
       chain check compared names too and passed.
     - minor
     - Both the stitching and the chain check find the second stage as the one register whose D the first
       stage drives.
     - ``make check-scan``; the new check fails four chains of the 1bf1493 placement
     - fixed at 23e7636
   * - 45
     - The EXTEST select was decoded from the four instruction flops without a register. An instruction
       change whose bits pass through EXTEST (0001 to 1000, the load of MBIST_RUN) could pulse the select and
       so the output pad muxes, the forwarded clock muxes included, while the buses still carry traffic.
     - minor
     - The select has its own falling-edge register, loaded at Update-IR and cleared in Test-Logic-Reset.
     - jtag run (EXTEST and SAMPLE/PRELOAD through the boundary register); the glitch itself is not visible in
       a zero-delay simulation
     - fixed at d4bec5c
   * - 46
     - The bus output registers stayed in the core, up to 1.8 mm from their pads: the move beside the pads
       skipped every register whose output had three loads (its own hold mux, the next scan input and the
       path), and the early clock search stopped after eight cells, so that repair buffers hid ``cb_data[3]``,
       ``cb_data[6]`` and ``cb_data[7]`` and they stayed on the register tree. Per bit, the lag at the pins
       spread by 1.8 ns at the slow corner.
     - serious
     - Registers and their hold muxes are moved whatever their other loads, the forwarded clock muxes stand
       beside their pads, and the clock search follows sixteen cells.
     - ``scripts/bus_timing.tcl`` after the tree: slow setup from -1.61 to -1.14 ns, fast hold from -0.64 to
       -0.29 ns (1bf1493 against the same RTL with the fix)
     - fixed at ebb9b12
   * - 47
     - Memories at the ends of channel Q took their early clock from a tree branch that also fed other
       memories over long wires, so pay0, pay3, reas and the link memory were clocked as late as the register
       leaves (3.35 to 3.69 ns against 3.63 ns) instead of about 1.0 ns ahead.
     - minor
     - Each memory takes a branch of its own, loaded leaf buffers count 0.4 ns more, and a repeater trunk from
       beside the clock pad offers taps to the far memories.
     - memory clock arrivals in the tree step's log and the hold-buffer area script
     - fixed at ebb9b12: 0.87 to 1.22 ns ahead after the tree at ae6770e
   * - 48
     - The repair after the tree, run with a maximum wire length of 500 um, put repeaters of long nets on
       the far side of macro rows B and C. Global routing then found no upright track over the macros for
       about 440 nets and did not converge in 87 extra rounds (0aa65b1, ab084c2).
     - serious
     - No maximum wire length after the tree; global routing converged in 19 extra rounds.
     - global routing of the tree step's database
     - fixed at ae6770e
   * - 49
     - Routed setup misses by up to 9.93 ns at the slow corner on 140 endpoints: weak cells of the queue
       manager's address selects drive routed nets of 0.5 pF. The flow skips the repair after global
       routing, and the repair on the routed database can size cells but not buffer (RSZ-0075), since it
       has no estimate for the nets a buffer would make.
     - serious
     - The flow's repair on global-route parasitics is back (59482af); at global routing setup then reads
       -1.50 ns, a reset recovery path, instead of the routed -11.99 ns. Detailed routing and sign-off of
       that run were not reached.
     - sign-off slack and electrical checks
     - open: routed setup -2.73 ns on 90 endpoints at the slow corner (build of 8638626, sign-off at
       f9474ae), against -9.93 ns on 140 at ae6770e; the worst paths run through buffers of the repair on
       the routed database (entry 58)
   * - 50
     - The plan sized the bus output delay from the pads alone. On the layout the delay cells grow from
       1.34 to 3.29 ns between the corners, the output registers' tree branch grows about twice as much as
       the forwarded clock's repeaters, and 5% OCV applies to both 4 ns pads, so that for every bit the
       slow-corner setup and fast-corner hold slacks sum to less than zero and no register clock closes
       the window.
     - serious
     - The flow times the bus outputs for setup against clk at the required time of sign-off's slow strobe,
       with the delay cells dont_touch (b3e58f2), so that repair shortens the wires and sizes the gates
       between register and delay cells. The window is wider than the sum of the two slacks suggests: a
       delay cell's slow-corner delay is about 2.6 times its fast-corner delay under the derates, so
       fast-corner delay taken out of an output's chain buys 2.6 times as much setup. Each round of the
       repair on the routed database first steps every output's five delay stages within the delay cell
       family while that raises the worse of the two slacks (``flow/bus_trim.tcl``, 2dc78eb). With the 28
       chosen stages swapped in place on the routed 5f5acf5 database and its extraction, not routed again,
       ``scripts/bus_timing.tcl`` read setup +0.066 ns (slow) and hold +0.006 ns (fast), from -0.845 and
       +0.032 ns.
     - ``scripts/bus_timing.tcl`` and sign-off slack (output setup and hold)
     - fixed at 2dc78eb and aa61a90: on the build of aa61a90 output setup and hold pass in every mode and
       corner (make signoff-checks at 457dfce); ``scripts/bus_timing.tcl`` reads setup +0.106 ns (slow,
       cb_data[0]) and hold +0.013 ns (fast). The margins are thin: the balance spends the window on both
       sides (5f5acf5: -0.93 ns on 19 of 25 bits)
   * - 51
     - Rows B and C block the upright layers over 0.8 mm of the core's height, so every net between
       channel Q and the south strip crosses in the central channel or round the rows' ends. At ae6770e
       the routes of 150 signal nets and 29 clock nets went round the ends, up to 2.2 mm longer than
       their placement estimate, and the tree builder put buffers in the gap between the rows whose sinks
       lay south of row C.
     - serious
     - Hard blockages in the gap west and east of the central channel, Metal2 derated 0.35 instead of 0.5
       for global routing, and the repair on global-route parasitics (59482af). The route guides of that
       run send 118 nets round the ends (the routed ae6770e layout sent 179), with 408 crossing nets
       against 356.
     - route guides and sign-off slack
     - routed at 8638626 with 0 global-route overflow and 0 router violations; setup -2.73 ns against -9.93
       ns (sign-off at f9474ae); the nets round the rows' ends were not counted on that build
   * - 52
     - The tree builder knows nothing of rows B and C. At 59482af its leaf nets ran from channel Q to the
       south strip and back (a net of 12 sinks spanning 1,406 um, another of 4 sinks from 1,225 to 1,856
       um), and clock pins saw up to 1.11 ns of slew after global routing, against 0.15 ns in the sign-off
       clocks check. Before the tree only two clock nets have sinks on both sides of the rows: the clk
       pad's net (3,010 sinks north, 3,950 south) and the bank-5 gate of the ingress (53 north, 11 south).
     - serious
     - Each such net is split before the tree: the driver's side keeps a root buffer of its own at its
       mouth of the central channel, and the far side's sinks hang on a pair of buffers at the channel's
       two mouths, fed by repeaters every 400 um (``flow/clock_regions.tcl``, 28a4b59). The memories'
       early clock taps are taken on the macro's own side only. Row C's memories then took their clock
       from the south tree, 0.04 to 0.93 ns ahead of the leaves (look3 and look0 the least, c1e7fdd), so
       a trunk of repeaters from the channel's south mouth, fed ahead of the south root, offers them
       earlier taps (``flow/macro_clock.tcl``): after the tree every memory is 0.88 to 1.44 ns ahead and
       the tree's hold buffers fall from 3,638 to 3,319 (tree step of the same placement). Tried on a copy of
       the routed 5f5acf5 database and not kept: a chain of delay cells in front of each early memory's clock
       pins, chosen on the timer, put every memory 0.94 to 1.07 ns ahead at the slow corner and 0.37 to 0.50
       ns at the fast one, but left about 700 memory input pins under 0.1 ns of hold (worst -0.34 ns slow,
       -0.18 ns fast; none before), since the registers that feed a memory are clocked earlier than the mean
       leaf. The lead that the finding's hold needs is to those registers; the mean leaf is the own check's
       measure.
     - sign-off clocks check (slew) and the tree report of ``scripts/check_clock_trees.tcl``
     - open: at 5f5acf5 clock slew passes (105.6 ps at typical, 162 ps at 8638626) and port skew passes in
       every mode (make signoff at 733d20a); the memories stand 0.94 to 1.85 ns ahead at the slow corner and
       18 of 26 clock pins miss the own check's 1.0 +/- 0.1 ns (14 of 26 at 8638626), although the tree's
       estimate of the register leaves (3.08 ns) now lies within 0.15 ns of the routed mean (3.23 ns); at
       aa61a90 0.92 to 1.80 ns, 18 of 26, and hold into every memory passes (make signoff-checks at 457dfce)
   * - 53
     - The reset trees after each synchronizer's test mux were built by the repair of buf_1 and buf_2
       cells, eight stages of about 1 ns on the worst path (recovery -1.10 ns in func at the slow corner,
       ae6770e).
     - minor
     - Buffers and inverters downstream of the reset synchronizers' test muxes are sized to x8 after the
       tree's repair (``flow/reset_trees.tcl``, 28a4b59; 278 cells on the global-routed database of
       59482af).
     - sign-off slack check (recovery)
     - fixed at 28a4b59: recovery +4.65 ns in func at the slow corner (build of 8638626, sign-off at
       f9474ae)
   * - 54
     - The DRC deck found 78 TV1.a and TV1.b items in the ae6770e GDS: the supply grid's rail stacks under
       the TopMetal1 strap at x = 3,400 to 3,410 um put TopVia1 arrays over and beside the larger arrays of
       the link memory's Metal5 straps.
     - minor
     - After the grid stage and again before the final database, TopVia1 arrays of a supply net that
       overlap a larger one are removed (``flow/supply_cuts.tcl``, e98238e and 28a4b59; 11 arrays).
     - sign-off drc check
     - fixed at e98238e and 28a4b59: the kit's main deck reads no TopVia1 item on the GDS of 8638626 (deck
       part of the sign-off at f9474ae)
   * - 55
     - The two macros of each east pair stood 1.76 um apart, and the deck's NW.b1 wants 1.8 um between
       their n-wells (6 items, ae6770e).
     - minor
     - A pair gap of 2.4 um in ``flow/macros.tcl``, 2.24 um on the placement grid (28a4b59).
     - sign-off drc check
     - fixed at 28a4b59: the well deck reads 0 items on the GDS of 8638626 (deck part of the sign-off at
       f9474ae)
   * - 56
     - One fill pitch over the whole die left the south strip's 800 um windows at 23.6 to 25.2% on Metal1
       and Metal3 to Metal5 against the deck's 25% (8 windows, ae6770e): the strip has few wires and the
       pitch was set by the die's mean.
     - minor
     - ``flow/fill.py`` sets the pitch of each tile of 200 um from that tile's own shortfall against 45%
       (2350aa2); on the ae6770e GDS every window then reads 26.6% or more on Metal1 to Metal5.
     - sign-off drc check (density)
     - fixed at 2350aa2: the density deck reads 0 items on the GDS of 8638626 (deck part of the sign-off
       at f9474ae)
   * - 57
     - In shift and capture the scan-in pads (rx_data) and scan_en have a tester budget of 0 ns minimum
       input delay, and the first register of each chain is clocked 3 to 4 ns after the clk pin: hold
       misses by 2.67 ns at the slow corner and 1.30 ns at the fast one (rx_data[4] to u_mem_look0
       wdata_q[23]/SCD, 118 to 342 endpoints, build of 8638626). The flow repairs hold under func mode's
       constraints, where these pads are line inputs against rx_clk and their paths to clk registers are
       crossings with no hold check. The jtag mode's boundary capture of rx_parity and nine more inputs
       misses hold by 0.65 ns at the slow corner for the same reason: under func's constraints those paths
       end at tck registers and carry no hold check.
     - serious
     - The flow's constraints give the scan-in pads the shift budget and the boundary inputs jtag's (b3e58f2).
       On the layout of 5f5acf5 that left the scan-in hold at -0.64 ns in the flow's view, since a chain head
       on the clk tree needs about 2.7 ns of delay after its pad at the slow corner while func's 10 ns bound
       from rx_clk leaves 2.6 ns. Every chain now starts on rx_clk registers, whose tree is 1.2 ns deep
       (7f48dbb): at the tree step of a copy the flow then read no hold miss (+0.10 ns); not routed. The
       chain ends' D stays on its scan-in pad, and capture asks for hold delay there against clk, whose
       leaves lie 3.5 ns down the tree; in func, bist and jtag that D feeds nothing (its one reader, the
       scan-out mux, is closed by test_mode), so the path from the line inputs to clk registers keeps a bound
       of 20 ns in place of the fifo's 10 ns (3de4416; written against the chain ends' D pins in the next change to the constraints,
       since the command's exceptions check found no path for it in the form from rx_clk through the line
       inputs to clk, although the timer applied it). On the 5f5acf5 layout the path then reads +9.36 ns in
       func, and it is the only path from the line inputs to clk registers apart from the chain heads that
       7f48dbb moves to rx_clk.
     - sign-off slack check (hold in shift and capture)
     - fixed at 7f48dbb and 3de4416: on the build of aa61a90 no scan-in path misses in shift or capture,
       capture hold passes (+0.060 ns fast), and the chain ends' D paths meet their bound in func (make
       signoff-checks at 457dfce); shift hold still misses on scan_en (entry 64)
   * - 58
     - The repair on the routed database reads the routed SPEF and estimates nothing, so the nets that its
       repair_design makes carry no wire parasitics while it sizes their drivers (``flow/eco.tcl``). At
       8638626 it put sg13g2_buf_1 buffers on nets of 632 and 823 fF: the worst setup path (-2.73 ns)
       runs through one of them, and the slow corner's slew and capacitance items are its buffers.
       Before the repair the routed design read -1.69 ns in the flow's view, after it -1.78 ns. The
       stage's own report after its extraction read +0.04 ns on the same layout, so its timing view is not
       that of the repaired layout (the SPEF read at the start may still stand in it; not checked).
     - serious
     - None yet. Tried on a copy of the routed database of 8638626: setting the estimator's source to global
       routing after the incremental global route, so that only the nets the repair touches would be
       estimated, stops the repair at its first net (RSZ-0074: no tree from the global routes, which the
       detailed routing left with one pin of two); the change was not kept. Sizing the drivers of the new
       nets from the extracted layout in a second pass is the next change to try. The repair now runs in
       three rounds, each in a session of its own on the extraction of the round before, and each reads its
       own extraction back for its report (5f5acf5). Its repair_design now works at a margin of 40% on
       slew and capacitance, since after the third round at 20% the extraction still read a buffer's load
       at 432 fF against 300 (wire19247), and runs in two rounds (3de4416). A second repair_design on
       placement estimates follows the timing repair in each round, so that the nets that the first made
       are sized on an estimate of their wire rather than on none (03b3fe2).
     - sign-off slack and electrical checks
     - open: at 5f5acf5 the rounds changed 265, 93 and 18 cells, the flow's view stayed at -0.88 ns (the bus
       outputs), and pins over their slew limit outside the pads fell from 125 after the first round to 13
       after the third; sign-off read 14 slew and 29 capacitance items at the slow corner (make signoff
       at 733d20a). At aa61a90 the two rounds changed 903 and 99 cells, and sign-off reads 2 slew items
       (fanout19819/A 2.66 ns against 2.51, u_mem_pay4 A_BM[32] 0.64 against 0.60) and no capacitance item
       outside the tdo pad (entry 62; make signoff-checks at 457dfce). At 11699ca, with the flow's 1.0 ns
       limit (entry 67), the rounds changed 1,502 and 214 cells; round 1 left new nets at 5.2 ns, round 2
       brought them to 2.6 ns, and sign-off reads 13 memory mask pins over their 0.595 ns limit at the slow
       corner (u_mem_reas A_BM[19] 0.805 ns); the own slew check reads 97 pins over 1.0 ns (make signoff at
       11699ca). At adbb899, with each round's slew mending (entry 73) and a third round, the rounds changed
       1,672, 214 and 55 cells and sign-off reads no electrical item; the own slew check reads 90 pins over
       1.0 ns, worst 1.899 ns, every pin within its Liberty limit (make signoff at 76a5fe3)
   * - 59
     - The platform's wire values (a correlation over five small designs) read Metal5 at 0.086 fF/um
       and the wire resistance at 0.63 to 2.5 ohm/um, where the extraction of the routed 8638626 layout
       gives 0.184 fF/um on Metal5 and 0.44 ohm/um on Metal2 to Metal5. Nets that go round the macro rows
       run long on Metal5 (net11219: 1,788 um routed for a span of 624 um, 0.384 pF extracted against
       0.109 pF estimated at placement), so global routing read +0.02 ns where the routed layout read
       -1.69 ns in the flow's view, and the tree's insertion was estimated 0.33 ns above the routed one.
     - serious
     - ``scripts/rc_fit.py`` fits each layer's capacitance and resistance to the extraction of a routed
       layout of this design (11,843 signal and 402 clock nets of 50 um and more, median error 11% on
       capacitance), and every estimate in the flow reads the result, ``flow/rc.tcl`` (b3e58f2).
     - sign-off slack check; the flow's timing at global routing against the routed report
     - fixed at b3e58f2: on the layout of 5f5acf5 global routing read -1.53 ns and the routed layout -0.88 ns
       in the flow's view, both the bus outputs; sign-off's func setup is -0.83 ns on 13 endpoints, against
       -2.73 ns on 90 at 8638626, and the register leaves stood at 3.08 ns at the tree and 3.23 ns at
       sign-off (make signoff at 733d20a)
   * - 60
     - In shift and capture the tester drives clk and rx_clk in phase, so the crossings between them are
       timed as synchronous paths, and the clk tree is about 2 ns deeper than the rx_clk tree at the slow
       corner. Hold misses by 1.86 ns at the slow corner from rx_clk registers to the first stage of their
       clk synchronizers (u_rx_fifo write_gray[1] to u_write_pointer_sync, 148 endpoints in shift, 103 in
       capture, build of 5f5acf5). The flow repairs hold under func's constraints, where the crossings have
       no hold check. In shift the D paths are not loaded, but capture loads them.
     - serious
     - The flow's own constraints keep hold on the rx_clk and clk crossings (``crossing_hold`` in
       ``constraints/flow.sdc``; the sign-off modes still leave it out in func, bist and jtag), so that its
       repair puts in the delay that shift and capture need (3de4416). At the tree step of the build of
       3de4416 the repair found 2,297 hold endpoints (worst -1.64 ns, write_gray to its synchronizer) and
       closed them with 2,503 hold buffers (+0.10 ns), against 1,619 buffers at 5f5acf5.
     - sign-off slack check (hold in shift and capture)
     - fixed at 3de4416: on the build of aa61a90 capture hold passes (+0.060 ns fast, +0.218 ns slow) and no
       crossing misses hold in shift (make signoff-checks at 457dfce); 3,000 hold cells in all, 3.64% of
       the cell area
   * - 61
     - The jtag mode timed the boundary outputs against tck's rising edge with the 40 ns board budget,
       while the update stage launches them on the falling edge (Update-DR): 10 ns for a path through the
       extest select's fanout, the delay cells and a 4.6 ns pad, which missed by 3.41 ns at the slow corner
       (u_tap.extest to cb_data[2], build of 5f5acf5).
     - serious
     - The boundary outputs' budget counts from the falling edge that launches them, valid 40 ns before
       the next falling edge (``constraints/jtag.sdc``, 3de4416): no device reads them before the rising
       edge in Capture-DR, two and a half periods after Update-DR. tdo keeps its budget before the next
       rising edge, at which the next device reads it. On the 5f5acf5 layout the path reads +46.9 ns.
     - sign-off slack check (setup in jtag)
     - fixed at 3de4416: on the build of aa61a90 setup in jtag passes but for the func path of entry 63
       (make signoff-checks at 457dfce)
   * - 62
     - The tdo pad (sg13g2_IOPadTriOut16mA, tristate as IEEE 1149.1 asks) has tables that end at 10 pF,
       and its own pad pin adds 0.25 pF to the 10 pF board load, so the electrical check read 10.25 pF at
       every corner (build of 5f5acf5).
     - minor
     - The sign-off limits now hold the buses and forwarded clocks to 10 pF and every other output to at
       least 5 pF. tdo and lcd_alarm drive one board input and its trace, 5 pF in the specification
       (section Pads) and in the constraints, inside the tristate pad's tables with its own 0.25 pF.
     - sign-off electrical check
     - fixed: every capacitance item passes at every corner on the build of 11699ca (make signoff at
       11699ca); 10.25 pF at aa61a90
   * - 63
     - The repair on the routed database times on the extraction rules' nominal values, while sign-off's
       slow corner takes their capacitance times 1.12. On the build of aa61a90 the flow's view after the
       repair met every path between registers, and sign-off read -0.45 ns on 9 endpoints in func at the
       slow corner (u_qm.u_queue forward_queue to link_req, through a fanout tree of buf_1 cells from a
       318 fF net and a chain of 15 gates).
     - serious
     - Every stage of the flow now times each corner at sign-off's extraction factor: placement, the tree
       and global route take the fitted layer values with their capacitance times 1.12 (slow) and 0.88
       (fast), and the routed repair, the bus output balance and the own timing checks read each
       extraction at each corner with the same factor, as sign-off writes its corner files
       (flow/rc_corners.tcl). Read on the routed and repaired database of aa61a90, the flow's view with the
       factors gives the slack that sign-off gave (see runs/). The path itself is restructured in the RTL
       (entry 66), and a design maximum transition holds the slews behind it (entry 67).
     - sign-off slack check (setup in func, bist and jtag)
     - fixed: on the routed database of 11699ca before its repair the flow's func view at slow read the
       register paths at +0.84 ns, and sign-off reads them at +0.83 ns after the repair (make signoff at
       11699ca); the bus outputs are entry 69
   * - 64
     - The flow leaves scan_en free and gives it no input delay, so its repair never sees the hold of the
       enable tree's paths, which shift times from the scan_en pad at 0 ns after clk: -0.95 ns at the slow
       corner on 247 SCE pins (scan_en to u_qm.u_queue pay5_label[8], clocked 3.66 ns down the clk tree),
       855 at typical and 2,009 at fast (build of aa61a90, make signoff-checks at 457dfce). At 5f5acf5 the
       crossings of entry 60 led the list.
     - serious
     - The scan stitch puts five delay stages (sg13g2_dlygate4sd3_1) between the scan_en pad and the net
       that every SCE pin takes, 3.0, 1.9 and 1.3 ns at the slow, typical and fast corners, sized from the
       shortfall at each corner with at least 0.3 ns to spare (specification, section Scan test). The
       flow's constraints give scan_en the shift mode's minimum, 0 ns after clk and rx_clk, without a
       maximum, so that hold repair sees these paths and adds nothing where the root delay suffices.
     - sign-off slack check (hold in shift); scan chain check (enable tree fanout); scan flush on the final
       netlist
     - fixed: hold in shift passes at every corner on the build of 11699ca, +0.077 ns at fast and +0.229 ns at
       slow, and the scan flush of the final netlist passes (make signoff at 11699ca); the repair holds the
       root delay's nets (RSZ-3009 on them otherwise, flow/eco.tcl)
   * - 65
     - The CAM size was left at 16 entries after the first synthesis, although the requirements ask for the
       count from 8 to 32 that brings the logic nearest its planned 32,000 cells, and 16 entries gave 36,580
       logic cells.
     - minor
     - 8 entries (about 1,000 cells fewer). The hash placement test now draws 2,000 label sets of 1,024
       random labels and fails when any needs more entries than the chip has: 1.96 on average, at most 8.
       A CAM write at or above entry 8 is refused with the failure bit, and the ID register reads 0x0B0C0108.
     - hash placement test of the model; mgmt bench run (ID, the refused write to 0x0808, the read of
       0x081F); exhaust bench run (ID under a full buffer)
     - fixed: model test and all eleven bench runs pass on the RTL with 8 entries
   * - 66
     - The worst setup path of the build of aa61a90 started at u_qm.u_queue forward_queue, which selects
       the forwarded write data over the descriptor read for all 31 queue bits: 318.6 fF through five
       buf_1 fanout stages, then the count's zero test and 15 gate levels to link_req, with 1.0 to 1.3 ns
       slews (-0.45 ns at the slow corner).
     - serious
     - The empty decision of a forwarded read is taken a cycle earlier: two flops of their own, forwarded
       and empty, forwarded and not empty, are loaded from the write data as desc_wdata is, so that the
       queue's empty test reads the descriptor read's zero test and two lightly loaded flops. An assertion
       in the RTL (forward_decision) checks in every simulated cycle that they agree with forward_queue and
       the forwarded count.
     - every bench run on the RTL and both netlists (the assertion); sign-off slack check
     - fixed: setup between registers at the slow corner is +0.83 ns on the build of 11699ca (u_rx_fifo
       read_data), and link_req is off the list of worst paths (make signoff at 11699ca)
   * - 67
     - Data slews of 1.0 to 1.3 ns on the worst path of the aa61a90 build, and 2.66 ns into fanout19819/A,
       in a 10 ns design: the flow repaired only to the Liberty limits (2.5 ns at the slow corner), and the
       repair on the routed database left two pins over them (entry 58).
     - serious
     - A design maximum transition of 1.0 ns, a tenth of the clk period (specification, section Clocks
       and modes), in the flow's constraints, so that repair meets it from placement on. In a sign-off mode
       the same limit also holds the 29 board-facing ports (2.8 ns at 10 pF), which sign-off does not take
       as pad pins, so the sign-off modes keep the Liberty limits and the own slew check
       (scripts/check_slew.tcl) holds every pin inside the pad ring to 1.0 ns at the slow corner. It fails on
       the aa61a90 layout with 3,268 pins over (worst fanout19819/A, 2.664 ns).
     - own slew check on the final database; sign-off electrical check
     - passed on the build of 5a68751 (at the end). Before: on the build of 11699ca the check reads 97 pins over
       1.0 ns, worst _63054_/A 2.592 ns, all on
       nets that the routed repair made or rerouted (entry 58); on the build of adbb899 90 pins, worst
       place19667/A 1.899 ns, on nets routed round the macro rows (entry 73); on the build of b354eac 27
       pins, worst slew_split_3_1832349/A 2.492 ns, every pin within its Liberty limit. Passed on the build of
       5a68751 (make signoff): 0 pins inside the pad ring over 1.0 ns, the bad input rejected; sign-off's
       electrical check passes, 46 of 46 items
   * - 68
     - The clock-tree check's bands for the memory clock offset (1.0 ns ahead of the mean register leaf at the
       slow corner and 0.45 ns at the fast corner, each within 0.1 ns) and its 1.0 ns limit on the rx_clk
       insertion were first estimates, not requirements. On the build of aa61a90 the check failed 18 of 26
       memory clock pins (0.921 to 1.801 ns at slow, 0.356 to 0.800 ns at fast) and rx_clk at 1.204 ns from its
       pad, while sign-off passed setup and hold into and out of every memory and hold on every line input. The
       check also read the extraction at its nominal capacitance, which sign-off's corners scale by 1.12 and 0.88.
       A window derived against the mean register leaf still failed 14 (slow) and 16 (fast) of 26 pins, because
       a memory's paths follow its own pin registers, which lay up to 0.39 ns from that mean.
     - minor
     - The offset is taken from the mean clock of the memory's own pin registers, those that drive its inputs
       and those that capture A_DOUT. The specification derives its window from the macros' and registers'
       Liberty, the derates, the clk uncertainties and the measured data and clock terms of aa61a90, each at its
       worst over the 13 memories, and the check holds each memory clock pin to 1.11 to 5.45 ns at the slow
       corner and 0.54 to 1.97 ns at the fast corner, keeping 0.1 ns. rx_clk may reach 2.64 ns (slow) and
       1.51 ns (fast) from its pad, which the line inputs' hold allows with the delay cells that shift's 0 ns
       minimum puts on them. The check reads each corner at sign-off's extraction factor
       (``flow/rc_corners.tcl``). On the final database of adbb899 the trunk from the clk pad brought the
       far memories their clock through five buf_16 repeaters at 0.15 to 0.23 ns each (slow), with 0.04 to
       0.07 ns of wire between them, so no tap reaches them earlier. Since 67436db the tree step delays the
       pin registers instead: where a memory leads the mean of its own pin registers by less than 1.40 ns at
       the slow corner (flow estimate), each leaf net's share of those registers takes an sg13g2_buf_2, up to
       three rounds (``flow/macro_clock.tcl``); 1.40 ns at slow keeps the fast lead above 0.54 ns at the
       ratio of fast to slow lead that the far memories showed routed on adbb899 (0.40 to 0.46).
     - clock tree check at both corners and its bad case (memory clock pins on register leaves, 26 of 26
       below the window)
     - passed on the build of 5a68751 (at the end). Before: on the final database of aa61a90, 18 of 26 memory
       clock pins lie inside the window at slow and 14
       at fast. The descriptor memory and payload banks 1, 2 and 5, and at fast also lookup ways 0 and 3, lead
       their own registers by 0.84 to 1.08 ns (slow) and 0.37 to 0.52 ns (fast), below the window, though
       sign-off passed hold into them with 0.11 to 0.28 ns. rx_clk passes at 1.231 and 0.549 ns. On the tree
       of 379ee41 (the aim of ac7bedd) the check reads 2 of 26 pins outside at slow (the link memory, 0.993
       ns) and 10 at fast (link 0.383, lookup ways 0 and 1, payload bank 3 and reassembly 0.438 to 0.537 ns).
       An aim counted from each memory's own pin registers, tried on that tree's placement, gave every memory
       the same tap (the candidates within reach bind, not the aim) and was not kept. The build of adbb899
       read 2 of 26 outside at slow (link 1.107 ns) and 10 at fast (link 0.437 ns; payload bank 3, reassembly
       and lookup ways 0 and 3, 0.492 to 0.531 ns). At the tree step of 67436db (placement of 40045cb) the
       pin register delays took 182 buffers and the check reads every pin inside: 1.358 to 1.948 ns at slow
       and 0.559 to 0.834 ns at fast, with setup and hold in the flow as before (-0.85 / -0.26 ns). The build
       of 67436db (242 buffers at 8 threads) reads every pin inside at slow (1.223 to 2.000 ns) and 24 of 26
       at fast (0.524 to 0.883 ns): lookup way 3 at 0.524 ns, 16 ps under, which the flow had estimated at
       1.435 ns slow lead. The aim is 1.55 ns since 510dc41: at the tree step on the same placement the
       check reads 0.601 to 0.834 ns at fast (430 buffers). Passed on the build of 5a68751 (aim 1.55 ns, 501
       buffers at 8 threads): every memory clock pin inside at both corners, 1.348 to 1.999 ns at slow and
       0.576 to 0.883 ns at fast; rx_clk 1.257 and 0.555 ns from its pad.
   * - 69
     - The bus output balance (flow/bus_trim.tcl) reads the extraction at sign-off's corner factors since
       314930f, so its setup aim of 0.06 ns was taken out, and it balances setup against hold with no margin.
       A delay stage step is 0.1 to 0.35 ns, so the balance can end a few picoseconds short on either side.
     - minor
     - The balance aims at 0.03 ns on both sides (adbb899). A trial on the final database of 11699ca showed
       why cb_soc and fb_valid took no step: the longer first stage adds 0.113 ns at the fast corner and
       takes 0.29 ns of setup at the slow corner, which their setup (+0.275 and +0.282 ns) cannot give, and
       five stages of the family near the top of its range lie 0.113 ns apart while those outputs' window
       (slow setup / 2.6 + fast hold) is 0.101 ns wide. Where the swaps leave an output short of its aims and
       it needs more delay, the balance now tries a small buffer after the first stage (sg13g2_buf_1 or
       sg13g2_buf_2, 0.04 ns at the fast corner), which the round of repair inserts and holds; on that
       database it took cb_soc and fb_valid to hold +0.036 ns with setup about +0.17 ns.
     - sign-off slack check (output setup and hold); own bus timing check
     - passed: on the build of adbb899 every bus output passes, setup +0.047 ns (fb_data[5]) at slow and hold
       +0.055 ns (fb_data[4]) at fast (make signoff at 76a5fe3; fb_eop -0.0095 ns and cb_soc -0.0048 ns at
       11699ca)
   * - 70
     - The tree builder gave the first buffer of four ingress bank clocks and five management word clocks a
       fanout of 16 against the kit's limit of 8, on the build of 11699ca (already at its tree step); at
       aa61a90 the same buffers drove 8.
     - minor
     - After the tree, every clock net whose driver is a buffer and that has more than 8 loads gets copies
       of that buffer on the same input net, with the loads dealt out in bands of at most 8, so that the
       tree keeps its depth (flow/clock_fanout.tcl, 379ee41); on the tree of 379ee41 it split the same nine
       nets, 16 loads into two buffers each. The flow's constraints give the repairs the cells' fanout limit
       of 8 (set_max_fanout), which two data nets of 9 loads on 11699ca show they did not read from Liberty.
     - sign-off electrical check (fanout)
     - passed: no fanout item on the build of adbb899; every electrical item passes (make signoff at 76a5fe3)
   * - 71
     - In shift, scan_en reaches the SCE pin of every register, so the sign-off clock check takes every clk
       register as a port register and holds it within 3% of the 40 ns period (1.2 ns) of their mean
       arrival. On the build of 11699ca the clk tree spreads from 1.6 to 4.0 ns from its pad at the slow
       corner, and 49 of 9,517 registers lie over (u_cell_tx shift[310] at 4.494 ns against 3.267).
     - minor
     - Read on the final database of adbb899, one corner, shift constraints: every register later than the
       mean by more than 1.15 ns is on u_cell_tx shift_clk, whose gate stood south of the rows with 416 of its
       424 registers north of them, so their clock crossed the rows below the gate; the early end is six bus
       output registers on the south root (about 1.24 ns before the mean). Before the tree is built, a clock
       gate whose registers lie mostly across the rows now moves to them (flow/clock_gates.tcl, 40045cb): on
       the placement of 379ee41 the tree step then read the clk leaves from 1.978 to 3.849 ns, mean 3.207 (the
       late end 0.642 ns after the mean where it was 1.071; 1.263 ns routed at adbb899). The early end was
       not moved: an output lag of 0.75 ns in place of 0.6 ns, tried at the tree step, left the six registers
       on the south root, the only branch with room in reach, since the flow counts 0.3 ns of wire to them
       where about 0.08 ns is read. Since 67436db an output register whose clock arrives more than 0.9 ns
       before the mean leaf after the early sinks join the tree takes an sg13g2_buf_1 beside its clock pin,
       up to three rounds (``flow/macro_clock.tcl``); the flow's estimate read the early end of adbb899 0.11
       ns later than its routed extraction, so 0.9 ns leaves about 0.15 ns to the bar after routing. The
       bus outputs' balance then shortens their fixed delays by the added clock delay.
     - sign-off clocks check (port skew in shift)
     - passes: on the build of 67436db sign-off reads port skew in shift 0.751 ns at the slow corner against
       1.2 ns (u_cell_tx shift[285] at 3.896 ns, mean 3.145; no register over), every clocks item passing
       (record of b354eac). Before: 1.263 ns against 1.2 ns on the build of adbb899, u_cell_tx shift[310] at 4.439 ns against a mean of
       3.176 ns; the own check reads the clk tree from 1.965 to 4.465 ns from the port (make signoff at 76a5fe3).
       At the tree step of 67436db (gate move and output buffers, 13 of them, on the placement of 40045cb) the
       clock tree check reads the clk leaves from 2.172 to 3.849 ns, mean 3.245: the early end 1.073 ns before
       the mean and the late end 0.604 ns after it (1.259 and 0.642 ns with the gate move alone)
   * - 72
     - The fill script keeps Activ fill off every cell outline, filler cells included. On the build of 11699ca
       timing-driven placement clustered the logic south of the macro rows, and the 800 um window from (400,
       400) to (1,200, 1,200) um, 89% filler cells and 11% logic, read 24.07% Activ against the 25% floor of
       AFil.g2. The final fillers were sg13g2_fill_2 and sg13g2_fill_1, whose Activ covers 21% and 16% of
       their area.
     - minor
     - The final fillers are placed widest first, sg13g2_fill_8 and sg13g2_fill_4 (29% and 26% Activ) before
       fill_2 and fill_1 (mk/eco.mk, bf302dc). Placed again on the database of 11699ca, the window's fillers
       give it 25.3% Activ of their own where they gave 19.0%. Activ fill over filler cells does not fit:
       each filler holds a GatPoly bar and an Activ patch of its own.
     - sign-off drc check (AFil.g2)
     - passed: every drc item passes on the build of adbb899 (make signoff at 76a5fe3)
   * - 73
     - The repairs buffer and size nets on straight (Steiner) estimates, but a net whose ends lie on opposite
       sides of macro rows B and C can cross them only through the central channel or round a row's end,
       since the macros close Metal2 to Metal4 and Metal5 runs east and west. On the final database of
       11699ca net24287 ran about 4.3 mm round the west end of row B between ends 700 um apart (the channel
       had no vertical track left), and u_mem_reas A_BM[19] was driven from south of row B to a pin that
       faces channel q: the extraction read 2.59 and 0.80 ns where the estimate read 0.17 and 0.16 ns, so no
       repair_design round could see them.
     - serious
     - Each round of the routed repair first reads its own extraction and mends every pin over its slew limit
       (flow/routed_slew.tcl): a macro pin gets a buffer at the macro's edge beside it, a buffer or inverter
       driver takes the largest size (adbb899), and a net routed over 600 um to the pin gets a buffer at the
       place on its wire nearest the halfway point where a cell can stand (f70f580). One round of each on
       repaired databases of 11699ca took the pins inside the pad ring over 1.0 ns from 97 to 38 and then to
       10. Since d598946 the slew mending stage after the repair (flow/mend.tcl) puts a repeater every 600 um
       along the routed tree of each net over its limit, in up to two passes, on a routed graph that joins
       wires at T-junctions, at overlapping shapes and anywhere on a long pin (flow/routed_chain.tcl): the
       halfway split had found no way to most loads of the worst nets, whose wires join in those places, and
       left them unmended. On the repaired database of 67436db the stage took the pins inside the pad ring
       over their limit from 40 to 1 in its first pass and to 0 in its second. The cause, more vertical
       crossings of the rows than the central channel holds, stays: a wider channel or placement that keeps a
       net's ends on one side is the fix at the cause and was not tried.
     - own slew check and sign-off electrical check on the final database
     - passed on the build of 5a68751 (at the end). Before: on the build of adbb899 (the mending of adbb899,
       three rounds) sign-off's electrical check passes;
       the own check reads 90 pins over 1.0 ns, worst place19667/A 1.899 ns. One round with the halfway buffer
       on that database took them to 30 (record of adbb899). On the build of 67436db (halfway buffer in all
       three rounds) the third round's repair left one memory pin over its Liberty limit (u_mem_desc
       A_ADDR[5], 0.5968 ns against 0.5952 ns in sign-off) and 40 pins over 1.0 ns; the slew mending stage
       after the repair (flow/mend.tcl, 0431e5b) buffered that pin and split five more nets: on the build of
       b354eac sign-off's electrical check passes, 46 of 46 items, and the own check reads 27 pins over
       1.0 ns, worst slew_split_3_1832349/A 2.492 ns, drivers south of rows B and C with loads north of them.
       Passed on the build of 5a68751 (repeaters, d598946): the repaired database read 30 pins over their
       limit on 10 nets routed 1.8 to 4.2 mm; the first pass put 40 repeaters on them and the second 3 on the
       one net left; the own check reads 0 pins over 1.0 ns, and sign-off's electrical check passes. The cause
       named above stays, and the routed repair's rounds still split halfway on the graph without those joins
   * - 74
     - A net that a round of the routed repair makes before its incremental global route starts, and whose
       cells do not move after it, is never routed, and the router reports nothing. On the build of 0f1ec50
       the third round's bus output trim buffer (flow/eco.tcl) left u_delay_cb_data_7.u_stage1_trim_net32392
       without a wire; sign-off's routing check (opens) and parasitics check failed on it at every corner.
     - serious
     - The slew mending stage makes every signal net of two or more pins that has no wire anew once its
       incremental route has started, which hands it to the router (connecting its pins again gave it no
       guide), and stops if any such net is left after its last pass (flow/mend.tcl, 5a68751). The cause in
       the routed repair, whose trim buffers go in before ``global_route -start_incremental``, is not changed
       here: it changes the repair's inputs and every stage after it.
     - sign-off routing (opens) and parasitics checks on the final database
     - passed: on the build of 5a68751 the stage made that net anew and routed it in its first pass, none was
       left, and sign-off reads 0 of 64,389 signal nets open and parasitics on every loaded net at each corner
   * - 75
     - Sign-off holds clock slew to 150 ps at the typical corner, which no step of the flow times (the flow
       runs the slow and fast corners). On the build of 0f1ec50 the clock pin of u_core.u_frame_tx.staged_sop
       read 151.94 ps: the tree builder hung the register on the trunk net clknet_3_4_0, about 570 um from
       its buf_16 and beside six leaf buffers 800 um away. The slow corner does not rank clock pins alike:
       its 16 worst were memory pin registers' delay nets (0.22 to 0.24 ns).
     - minor
     - The slew mending stage reads the repaired database at the typical corner (flow/clock_slew.tcl) and puts
       an sg13g2_buf_2 beside each clock pin over 145 ps, which then drives that pin alone (5a68751). On the
       repaired database of 0f1ec50 it read five pins: staged_sop (151.9 ps) and four memory pin registers on
       delay buffer nets of u_mem_link and u_mem_reas (151.8 to 152.3 ps).
     - sign-off clocks check (slew)
     - passed: on the build of 5a68751 sign-off reads 139.0 ps at worst (u_mem_pay2 rdata[8]), 0 of 11,364 pins
       over, in every mode. The buffer on u_mem_link wdata_q[10] took hold into it from about +0.10 to +0.058 ns
       at the fast corner, now the design's worst register hold
