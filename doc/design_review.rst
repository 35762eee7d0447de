Design review
=============

Before design work the plan was reviewed against the requirements: concrete cases were worked through it and its
budgets recomputed, and only faults that a failing case shows were kept. The plan was corrected for every finding. A second review of the plan later gave five
more cases, listed after the first review's 23. The plan of revision 2 (:doc:`revision_2`) was reviewed in the same
way before its RTL was written and gave 13 more cases, entries 76 to 88, in a section of their own.

The covering runs are the testbench runs, named by their plusargs (``+test=workload``, ``overload``, ``delineation``,
``frames``, ``exhaust``, ``mgmt``, ``xoff``, ``resets``, ``rxclk``, ``bist``, ``jtag``, ``command_load``), the Murphi
models of ``make model``, the model's hash placement test, and the flow and sign-off runs. The status column gives
the latest run that ran the covering test in full, with its figure, and says "not run" for any part that no run has
made. The statuses are those of the build of 0ce7487 and of the runs on it. ``make signoff`` at 0ce7487 made every
stage from an empty build folder, wrote the hand-off views and ran the sign-off command in its two parts and the own
checks. It ended with status 2, because the command's crossings check failed 26 of 31 items on one unlisted crossing,
the Gray top bit of the receive FIFO's write pointer (``write_published[5]``). Every other check of the command
passed but the routing check's top-layer row, which is the 'tool:' row of the pending list, and every own check
passed. With the crossing entry of e84d9a8, which names that bit, crossings alone then passed 31 of 31 on the same
build. The release run at 72ee891 on that build passed 29 checks, crossings among them, and failed routing, on that
row, and record, since runs/signoff.csv held no figure of the command_load run; with that figure recorded at
aacb876, the release run at 9fc33ef passed 30 checks and failed only routing, on that row. A bench run that passed on that
build passed in the command's bench check on the RTL and in its gatesim check on the synthesized and the final
netlist, at zero delay from three random starts and from all ones with the memories filled. The eleven runs of
0ce7487's design file passed in both runs (16 of 16 and 22 of 22 items in ``make signoff``), and command_load, which
57cf4a0 adds as the twelfth, in the release run (17 of 17 and 24 of 24). The Murphi models are unchanged since
4bce9ea, and the hash placement test passed in CI at 877e62e. Neither was run on the build of 0ce7487, and a status
that names another build or commit rests on a run that was not repeated on it. The commits after 0ce7487 change no
RTL file, constraint or flow script: they change documents, records, the pending list, the crossing entry and the
testbench, which gains command_load and the hazard testbench.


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
     - passed on the build of 0ce7487: frames and exhaust, RTL and both netlists
   * - 2
     - One 1,100-cell frame, or six interleaved 192-cell frames, took every buffer. The end-of-frame cell then found
       no buffer, nothing was ever freed and the chip stopped, and the free list's tail pointed at a cell in use.
     - serious
     - The free list is a stack. Unfinished frames are capped, two cells are kept for replies, a capped or unbuffered
       frame is freed at once and its circuit discards to the end of the frame, and close-circuit and an idle-frame
       timeout free partial frames.
     - exhaust (long frames over the cap and the buffer, then a cell-mode circuit and a management read served,
       counters read back); list model, ownership with an empty free list
     - passed: list model, 4,759,650 states (make model on the models of 4bce9ea, unchanged since and not run on the
       build of 0ce7487); exhaust on the build of 0ce7487, RTL and both netlists
   * - 3
     - With frames of circuits 5 and 9 on the frame queue, no memory indexed by cell held the circuit, so the
       frame streamer could not send the frame's label.
     - serious
     - The end-of-frame enqueue writes the outgoing label into the last cell's stored trailer in place of the
       checked CRC. The streamer reads that slice anyway for the length, and each frame ends with its label.
     - frames (two circuits' frames back to back with a reply between them, labels checked per frame)
     - passed on the build of 0ce7487: frames, RTL and both netlists
   * - 4
     - (a) With only frame {A, B} queued, the look-ahead read link[B] before the next splice wrote it, so the
       streamer followed an old pointer and freed a cell twice. (b) A one-cell queue enqueued and dequeued in one
       round lost the new cell when the dequeue read the link first.
     - serious
     - The streamer never follows the look-ahead copy of the frame queue's tail and takes the next head from the
       register that the splice sets. The enqueue's link write precedes the dequeue's link read in the round.
     - pipeline model with those slots; frames (a frame spliced while the streamer holds the queue's last frame
       behind ``fb_xoff``); xoff
     - passed: pipeline model, 19,435,910 states (models of 4bce9ea, not run on the build of 0ce7487); frames and xoff
       on the build of 0ce7487, RTL and both netlists
   * - 5
     - The buses take one full cell per 25.2 cycles together (53 and 48 cycles per cell), so a backlog of full cells
       measured the buses and the dequeue figure could not reach 24.
     - serious
     - The drain runs the frame bus on one-cell frames of at most 20 bytes, and the bus-limited rates are printed as
       separate figures.
     - workload, ``FIGURE dequeue_cycles`` at most 24
     - passed on the build of 0ce7487: dequeue_cycles 23.82 on the RTL against the goal of 24; workload also on both
       netlists
   * - 6
     - With one 9-bit index for all four ways, 1,024 random labels spilled 38 entries on average, 17 to 61 over
       2,000 label sets, into a CAM of at most 32.
     - serious
     - Each way has its own hash, so that the same label sets spill 2 entries on average and at most 9.
     - hash placement test of the model (1,024 circuits from several seeds, four ways and the chip's CAM entries,
       16 until entry 65 and 8 since); mgmt (a circuit that needs the CAM)
     - passed: model test in CI at 877e62e with the chip's 8 entries (2,000 label sets, mean 1.96, at most 8, figures
       of cf4dac7, the model unchanged since and the test not run on the build of 0ce7487); mgmt on the build of
       0ce7487, RTL and both netlists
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
     - passed on the build of 0ce7487: every run on both netlists from three random starts and from all ones, memories
       filled (gatesim, 24 of 24 in the release run); resets and bist on the RTL
   * - 8
     - Each cell held its seven words in the 16-word receive FIFO until its enqueue slot, so only two cells fitted
       and the overload run capped enqueues at about 28.8 cycles.
     - serious
     - The words are drained into the banks at once at a prefetched pointer, and the cell waits in a
       pending-enqueue register.
     - overload, ``FIGURE enqueue_cycles`` at most 24
     - passed on the build of 0ce7487: enqueue_cycles 23.75 on the RTL against the goal of 24, where the 16-word FIFO
       of 3760986 gave 23.95; overload also on both netlists
   * - 9
     - At 10 pF the bus pads' delays (fast 1.81 ns rise, slow 4.24 ns) with 5% OCV left data 0.02 ns (fast) and
       0.52 ns (slow) after the forwarded clock edge, against the 1.05 ns of hold needed.
     - serious
     - A fixed delay after each bus output register, about 1.1 to 1.5 ns at the fast corner, keeps the lag within
       1.05 to 5.2 ns at both corners. The pad type is chosen from its Liberty, and the pads' output pins are listed
       as macro pins.
     - output setup and hold of ``fb_*`` and ``cb_*`` at slow and fast in the placed-design timing and in every
       sign-off run
     - passed on the build of 0ce7487: output setup +0.018 ns (fb_data[2], slow) and hold +0.056 ns (fb_data[1], fast)
       in every mode, sign-off slack (99 of 99) and the own bus timing check alike, with fb_data[2] under the
       balance's 0.03 ns aim (entry 93); not judged at placement, where the forwarded clocks are ideal
   * - 10
     - A macro clock 0.7 ns early missed the SRAM data and mask hold (1.06 ns slow, 0.41 ns fast, against a register
       clock-to-output of 0.33 and 0.15 ns) by about 0.1 ns, and repair would touch 3,480 inputs, 4 to 8% of the
       cell area.
     - serious
     - The macro clock is about 1.0 ns early at slow (0.45 ns at fast), with a slew of at most 0.2 ns.
     - hold at the macro pins after clock tree synthesis at both corners; the hold-buffer area script (under 10%)
     - passed on the build of 0ce7487: hold into every macro at both corners (slack 99 of 99); memory leads 1.392 to
       2.074 ns (slow) and 0.589 to 0.939 ns (fast), memory clock slew 0.044 ns; hold buffers 3.34% of the cell area
   * - 11
     - The south row fixes a 4.00 mm die and a 3.28 mm core, so four macros in a row leave 142 um, and the three
       planned 70 um channels became 47 um each for about 430 crossing nets.
     - serious
     - The die is derived from the row, 4.006 mm with the supply pads' filler gaps. Rows B and C are two pairs flush
       with the core edges around one central channel of about 140 um, and wide buses stay out of the crossing.
     - the floorplan script's count of crossing nets against channel tracks; zero global-route overflow at the first
       placement
     - passed on the build of 0ce7487: 389 crossing nets on 586 channel tracks (placement report), 0 global-route
       overflow on every layer, floorplan check passes
   * - 12
     - The frame streamer's look-ahead had no slot in the round.
     - minor
     - One link read and one bank 5 read in every round.
     - pipeline model; frames
     - passed: pipeline model (models of 4bce9ea, not run on the build of 0ce7487); frames on the build of 0ce7487,
       RTL and both netlists
   * - 13
     - In the overload run, replies could wait for ever behind received cells.
     - minor
     - Replies take the enqueue slot ahead of received cells.
     - overload with management cells; mgmt
     - passed on the build of 0ce7487: overload and mgmt, RTL and both netlists
   * - 14
     - A partial frame on a circuit that went quiet held its cells for ever.
     - minor
     - An idle-frame timeout sweep frees it.
     - exhaust (an unfinished frame freed by the timeout sweep)
     - passed on the build of 0ce7487: exhaust, RTL and both netlists
   * - 15
     - A stopped rx_clk froze ``lcd_alarm`` low.
     - minor
     - A core-clock monitor raises ``lcd_alarm`` and restarts the hunt when the clock returns.
     - rxclk (rx_clk stopped in SYNC)
     - passed on the build of 0ce7487: rxclk, RTL and both netlists
   * - 16
     - A synchronized ``trst_n`` did nothing while tck was stopped.
     - minor
     - ``trst_n`` resets the TAP asynchronously.
     - jtag (``trst_n`` pulse with tck stopped)
     - passed on the build of 0ce7487: jtag, RTL and both netlists
   * - 17
     - ``rst_n`` in the middle of a cell could move bus outputs outside their timing window.
     - minor
     - The specification describes the cut cell: the bus outputs take their reset values as soon as ``rst_n``
       falls, and the cut cell or frame is not completed after release.
     - resets
     - passed on the build of 0ce7487: resets, RTL and both netlists
   * - 18
     - A full-word descriptor write-back could undo a management write.
     - minor
     - Fields are written under their own bit masks and forwarded per field.
     - mgmt (label write to a circuit in mid-traffic); pipeline model
     - passed: pipeline model (models of 4bce9ea, not run on the build of 0ce7487); mgmt on the build of 0ce7487, RTL
       and both netlists
   * - 19
     - The rx inputs need about 0.2 to 0.3 ns of hold delay if the rx_clk tree reaches 1 ns.
     - minor
     - The rx_clk domain is kept compact over its pads.
     - rx input hold at the fast corner in sign-off timing; the insertion delay script
     - passed on the build of 0ce7487: hold on every line input at both corners (slack 99 of 99); rx_clk 1.319 ns
       (slow) and 0.578 ns (fast) from its pad against 2.64 and 1.51 ns (own clock tree check)
   * - 20
     - With the 512-word macros idle for half of every March element, the BIST window drew about 11% less than all
       macros at once.
     - minor
     - The 512-word macros run the test twice in the same time, so the 1.6% drop limit on the BIST window stands.
     - workload BIST window, static IR drop in sign-off
     - passed on the build of 0ce7487: VDD 1.37% and VSS 0.83% against 1.6%, at 164.8 mW over the workload's BIST
       window (805,215 to 920,565 ns, typical corner)
   * - 21
     - The cell estimate was 3,000 to 4,000 low (backlog bitmap about 5,400, receive FIFO about 3,400).
     - minor
     - The size table totals about 34,000 after scan and repair, and the first synthesis sets the number of CAM
       entries.
     - cell count of the first synthesis
     - done at 3a9993d: 36,580 logic cells with 16 entries, planned size corrected; 8 entries since cf4dac7 (entry
       65); the build of 0ce7487, with its 32-word receive FIFO, synthesizes 51,512 cells in all (3760986: 48,187),
       within the size check, and fills 54.46% of the core against 53% within 2 points (3760986: 53.17%)
   * - 22
     - A rotated link macro did not fit a 320 um channel Q and turned its supply pins parallel to the Metal5 straps.
     - minor
     - Channel Q is about 420 um and the link macro is unrotated.
     - floorplan check script (macro orientation); power grid connection in sign-off
     - passed on the build of 0ce7487: floorplan check (macro orientation); sign-off grid and macros checks, every
       macro supply pin on the grid
   * - 23
     - The overload run drives rx_clk 3.2 times faster than its constraint.
     - minor
     - None needed: it is a zero-delay simulation only, and rx_clk is timed at 12.86 ns.
     - overload on RTL and zero-delay netlists
     - passed on the build of 0ce7487: overload on the RTL and on both zero-delay netlists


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
     - passed on the build of 0ce7487: bist, RTL and both netlists
   * - 25
     - An F5 OAM cell (PTI 101) on a frame-mode circuit in the middle of a three-cell frame entered the CRC and cell
       count, so a good frame was freed as bad.
     - serious
     - On a frame-mode circuit only PTI 0xx is AAL5 data. PTI 1xx cells are dropped and counted before they change
       the frame.
     - frames (OAM cell in mid-frame)
     - passed on the build of 0ce7487: frames, RTL and both netlists
   * - 26
     - A cell-mode circuit with 100 cells queued under ``cb_xoff`` is closed and reused with a new label. Close freed
       only a partial frame, so the old cells left under the new label.
     - serious
     - Close-circuit frees a cell-mode circuit's whole queue and clears its backlog bit before the reply.
     - mgmt (close with a backlog, immediate reuse)
     - passed on the build of 0ce7487: mgmt, RTL and both netlists
   * - 27
     - The plan did not say where xoff stops a bus. Pausing within a byte or two, at the end of the cell or at the
       end of the frame (over 800 bytes) are all readings of it, and the reused board's receiver overflows on the
       wrong one. If xoff held a frame, BIST would never start.
     - serious
     - Each bus stops at the next byte, at most 2 bytes after the xoff edge (3 when the edge falls in the
       synchronizer's setup window), and resumes with the next byte. BIST aborts a transfer that xoff holds.
     - xoff (mid-cell and mid-frame); bist (BIST under xoff)
     - passed on the build of 0ce7487: xoff and bist, RTL and both netlists
   * - 28
     - With a synchronized ``trst_n`` release the TAP stays in reset for two tck edges after ``trst_n`` rises, so a
       tester sending 0, 1, 0, 0 on ``tms`` ends in Run-Test/Idle and cannot read IDCODE.
     - serious
     - ``trst_n`` resets the TAP asynchronously and its release is not synchronized. ``tms`` must be high while
       ``trst_n`` rises.
     - jtag (IDCODE read from the first tck edge after release)
     - passed on the build of 0ce7487: jtag, RTL and both netlists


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
     - passed: model test in CI at 877e62e (strides 1, 3, 5 and 7, at most 8 entries over 2,000 label sets), not run
       on the build of 0ce7487; mgmt on the build of 0ce7487, RTL and both netlists
   * - 30
     - A frame-mode cell that finds no buffer is dropped by ingress before it reaches the queue manager, so its
       partial frame is neither freed nor put into discard. The frame later fails its check as a CRC or length error
       and holds its cells until then, where the rule frees it at once and counts a buffer drop.
     - minor
     - Ingress offers such a cell to the queue manager without a buffer (``enq_nobuf``), which applies the frame-mode
       rule.
     - exhaust (counters read back after long frames overrun the buffer)
     - passed on the build of 0ce7487: exhaust, RTL and both netlists
   * - 31
     - A management write that changes a circuit's mode can run while an earlier cell of that circuit still waits
       in a pending-enqueue register. The queue is empty, so the write is accepted, and the earlier cell is then
       enqueued under the new mode, out of line order.
     - minor
     - Management commands run only after every earlier cell has been enqueued or dropped.
     - mgmt (mode change right behind a cell of the same circuit)
     - passed on the build of 0ce7487: mgmt, RTL and both netlists
   * - 32
     - A frame cut by BIST under ``fb_xoff`` owes its aborting byte, but the queue reset after BIST would clear the
       serializer and lose the byte, leaving the frame open on the bus.
     - minor
     - The serializers are on the chip reset, not the queue reset, and BIST empties them before the queue reset.
     - bist (BIST under ``fb_xoff``, then xoff released)
     - passed on the build of 0ce7487: bist, RTL and both netlists
   * - 33
     - An xoff edge inside the first synchronizer flop's setup window is taken one clock later, so 3 bytes, not 2,
       can follow it.
     - minor
     - None in the design: the limit is specified as 2 bytes when xoff is set up to a clk edge and 3 otherwise, and
       the board allows for 3.
     - xoff (bytes after xoff counted at every edge)
     - passed on the build of 0ce7487: xoff, RTL and both netlists
   * - 34
     - Command cells sent back to back at line rate: a cell with five circuit commands takes about 150 cycles (one
       queue manager round a command) while cells arrive every 71 cycles and the receive FIFO holds two cells, so
       the third command cell is dropped at the FIFO and its reply never comes.
     - minor
     - The interface asks the host to leave six cell times after each command cell or to wait for its reply; cells
       sent closer are counted in fifo_drops. The management rate is not raised. The fix did not cover the user
       cells behind a command cell, which entry 94 adds.
     - workload and mgmt (the host keeps the spacing); overload (command cells inside the burst, drops counted);
       command_load (entry 94)
     - passed on the build of 0ce7487: workload, mgmt and overload for the host's spacing, and command_load for the
       user cells behind a command cell (entry 94, reply after 195 clk cycles), RTL and both netlists
   * - 35
     - The free list refilled its one prefetched pointer once per round, so after any drain only one pending-enqueue
       register refilled and the overload figure rose to 24.02 on a clean burst.
     - minor
     - A spare pointer register behind ``buf_ptr``; the pop of each round fills whichever is empty.
     - overload, ``FIGURE enqueue_cycles``
     - passed on the build of 0ce7487: enqueue_cycles 23.75 on the RTL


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
     - in part: bus output hold passed on the build of 0ce7487, +0.056 ns at fast (fb_data[1]) in sign-off and the own
       bus timing check, and the own hold buffer check counts 118 cells of the output delay wrappers in the final
       database; not run: a count of the delay cells in each stage's database
   * - 37
     - With the slow and fast corners in one session, the forwarded clocks take the other corner's latency: a
       trial tree read -4.84 ns of hold on ``fb_data[5]`` at the fast corner with the slow pad delay on the clock
       side, and the flow would have repaired that with delay on every bus output.
     - serious
     - The flow's constraints leave the bus outputs to sign-off; ``scripts/bus_timing.tcl`` times them with one
       corner loaded.
     - ``scripts/bus_timing.tcl`` at slow and fast after the tree
     - passed on the build of 0ce7487 on the final database, one corner a session: setup +0.018 ns (slow) and hold
       +0.056 ns (fast), as sign-off read; not run after the tree since ae6770e
   * - 38
     - At a buffer distance of 100 um the clock tree of ``clk`` reached the register leaves after 4.25 ns (slow),
       which puts the bus data 3.8 ns behind forwarded clocks taken from the root and leaves no setup window at
       the pins.
     - serious
     - A buffer distance of 250 um (leaves at 3.57 ns), and the bus output registers clocked from a branch about
       0.5 ns after the forwarded clocks leave the root; the macros' clock pins join the tree about 1.0 ns ahead
       of the leaves through a buffer of their own (finding 10).
     - ``flow/macro_clock.tcl`` messages; sign-off clocks and output timing
     - passed on the build of 0ce7487: tree step FLW-0061, register leaves at 3.111 ns and forwarded clocks at 1.464
       ns, output registers aimed at 2.064 ns; sign-off clocks 55 of 55, output setup +0.018 ns and hold +0.056 ns
   * - 39
     - The shifting serializers load the shift register while ``load_select`` is set, which holds only because a
       move never coincides with a cut. A change that let both happen in one cycle would corrupt the next cell
       without any test failing but a cycle comparison against the previous design.
     - minor
     - None in the design; the condition is stated in the egress unit document.
     - the bench runs (indirectly); no assertion is built in the bench
     - open: no assertion; the bench runs, which reach the condition only indirectly, pass on the build of 0ce7487
   * - 40
     - A management reply reads no descriptor, yet its splice took the frame-queue first cell from the descriptor
       read register, which still held the previous round's sweep or management read. A reply after a sweep step
       that read a circuit with queued cells linked that circuit's cells into the frame queue: frames that no
       circuit sends appeared on the frame bus and later replies were lost. The eleven runs missed it because all
       257 of their replies saw a count of 0.
     - serious
     - The reply is spliced with its own cell as first cell, as the Murphi list model already has it.
     - mgmt (a final phase reads 182 busy circuits through 64 command cells while ``cb_xoff`` holds 492 cells)
     - passed on the build of 0ce7487: mgmt, RTL and both netlists; it fails with 31 to 35 errors on the queue manager
       of a576d01
   * - 41
     - The queue manager latches the ``enq_*`` fields at every slot 23 and compares the enqueue circuit for
       forwarding without the enqueue's valid bit. This is safe only because the forward mask also needs a
       descriptor write, which only the enqueue write-back makes in slot 4; another write in that slot would
       forward a descriptor on a stale circuit number.
     - minor
     - None in the design; the condition is stated in the queue manager's unit document.
     - the bench runs (forwarding in workload, overload and mgmt)
     - open: no assertion; workload, overload and mgmt, which forward, pass on the build of 0ce7487
   * - 42
     - ``global_connect`` passes over dont-touch instances, so the held output delay cells had no supply in the
       routed design of 915563e: 234 pins on no net, and the IR check could not run.
     - serious
     - The held cells are released for ``global_connect`` at the grid and after the tree (``flow/connect.tcl``).
     - sign-off grid and ir checks
     - passed on the build of 0ce7487: sign-off grid, and ir at VDD 1.37% and VSS 0.83%
   * - 43
     - ``lcd_alarm`` leaves through a 4 mA pad, which takes 14.2 ns to slew into the board's 10 pF, outside the
       pad's Liberty tables; the sign-off electrical check fails it.
     - minor
     - ``lcd_alarm`` leaves through the 16 mA pad of the buses, which the pad's tables cover at 10 pF.
     - sign-off electrical check
     - passed on the build of 0ce7487: electrical 46 of 46 at every corner, lcd_alarm on the 16 mA pad at 5 pF (entry
       62)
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
     - passed on the build of 0ce7487: chain check on the final database, 12,250 of 12,250 registers on 8 chains; its
       synchronizer bad case rejected in CI at 877e62e, not run on the build of 0ce7487
   * - 45
     - The EXTEST select was decoded from the four instruction flops without a register. An instruction
       change whose bits pass through EXTEST (0001 to 1000, the load of MBIST_RUN) could pulse the select and
       so the output pad muxes, the forwarded clock muxes included, while the buses still carry traffic.
     - minor
     - The select has its own falling-edge register, loaded at Update-IR and cleared in Test-Logic-Reset.
     - jtag run (EXTEST and SAMPLE/PRELOAD through the boundary register); the glitch itself is not visible in
       a zero-delay simulation
     - passed on the build of 0ce7487: jtag, RTL and both netlists; the glitch itself is not simulated, since every
       run is zero delay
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
     - passed on the build of 0ce7487: all 23 bus data and control outputs on the final database, setup +0.018 ns
       (slow) and hold +0.056 ns (fast); not run after the tree since ae6770e
   * - 47
     - Memories at the ends of channel Q took their early clock from a tree branch that also fed other
       memories over long wires, so pay0, pay3, reas and the link memory were clocked as late as the register
       leaves (3.35 to 3.69 ns against 3.63 ns) instead of about 1.0 ns ahead.
     - minor
     - Each memory takes a branch of its own, loaded leaf buffers count 0.4 ns more, and a repeater trunk from
       beside the clock pad offers taps to the far memories.
     - memory clock arrivals in the tree step's log and the hold-buffer area script
     - passed on the build of 0ce7487: every memory at or above its 1.55 ns aim in the tree step's log (1.555 to 2.058
       ns, FLW-0116), routed 1.392 to 2.074 ns ahead of its pin registers (slow); hold buffers 3.34%
   * - 48
     - The repair after the tree, run with a maximum wire length of 500 um, put repeaters of long nets on
       the far side of macro rows B and C. Global routing then found no upright track over the macros for
       about 440 nets and did not converge in 87 extra rounds (0aa65b1, ab084c2).
     - serious
     - No maximum wire length after the tree; global routing converged in 19 extra rounds.
     - global routing of the tree step's database
     - passed on the build of 0ce7487: 0 global-route overflow on every layer, 6.54 m of wire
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
     - passed on the build of 0ce7487: setup +0.445 ns between registers and +0.018 ns at the bus outputs (slow),
       slack 99 of 99, electrical 46 of 46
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
     - passed on the build of 0ce7487: setup +0.018 ns (fb_data[2], slow) and hold +0.056 ns (fb_data[1], fast) in
       every mode, sign-off and the own bus timing check alike; the margins stay thin, and fb_data[2] is under the
       balance's 0.03 ns aim (entry 93)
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
     - passed on the build of 0ce7487: 0 global-route overflow, 0 router violations, slack 99 of 99 (+0.445 ns between
       registers); the nets round the rows' ends not counted on that build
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
     - passed on the build of 0ce7487: clock slew 141.14 ps at typical, clocks 55 of 55; clock tree check at both
       corners (entry 68)
   * - 53
     - The reset trees after each synchronizer's test mux were built by the repair of buf_1 and buf_2
       cells, eight stages of about 1 ns on the worst path (recovery -1.10 ns in func at the slow corner,
       ae6770e).
     - minor
     - Buffers and inverters downstream of the reset synchronizers' test muxes are sized to x8 after the
       tree's repair (``flow/reset_trees.tcl``, 28a4b59; 278 cells on the global-routed database of
       59482af).
     - sign-off slack check (recovery)
     - passed on the build of 0ce7487: recovery +5.414 ns and removal +0.309 ns, every mode and corner
   * - 54
     - The DRC deck found 78 TV1.a and TV1.b items in the ae6770e GDS: the supply grid's rail stacks under
       the TopMetal1 strap at x = 3,400 to 3,410 um put TopVia1 arrays over and beside the larger arrays of
       the link memory's Metal5 straps.
     - minor
     - After the grid stage and again before the final database, TopVia1 arrays of a supply net that
       overlap a larger one are removed (``flow/supply_cuts.tcl``, e98238e and 28a4b59; 11 arrays).
     - sign-off drc check
     - passed on the build of 0ce7487: drc 3 of 3, no TopVia1 item; the kit's extra rules not run
   * - 55
     - The two macros of each east pair stood 1.76 um apart, and the deck's NW.b1 wants 1.8 um between
       their n-wells (6 items, ae6770e).
     - minor
     - A pair gap of 2.4 um in ``flow/macros.tcl``, 2.24 um on the placement grid (28a4b59).
     - sign-off drc check
     - passed on the build of 0ce7487: drc 3 of 3, no NW.b1 item; the kit's extra rules not run
   * - 56
     - One fill pitch over the whole die left the south strip's 800 um windows at 23.6 to 25.2% on Metal1
       and Metal3 to Metal5 against the deck's 25% (8 windows, ae6770e): the strip has few wires and the
       pitch was set by the die's mean.
     - minor
     - ``flow/fill.py`` sets the pitch of each tile of 200 um from that tile's own shortfall against 45%
       (2350aa2); on the ae6770e GDS every window then reads 26.6% or more on Metal1 to Metal5.
     - sign-off drc check (density)
     - passed on the build of 0ce7487: drc 3 of 3, no density item; the kit's extra rules not run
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
     - passed on the build of 0ce7487: hold in shift and capture at every corner, +0.082 ns between registers at worst
       (fast), and the chain ends' D paths within their bound (slack 99 of 99)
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
     - passed on the build of 0ce7487: slack 99 of 99 and electrical 46 of 46 after three rounds (1,453, 246 and 57
       cells) and the slew mending stage (entries 73 and 74)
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
     - passed on the build of 0ce7487: slack 99 of 99, +0.445 ns between registers; the flow's view read -1.35 ns at
       global routing and -0.80 ns routed, both on cb_parity, an output under the flow's constraints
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
     - passed on the build of 0ce7487: hold in shift and capture at every corner, +0.082 ns at worst (fast); 2,925
       hold cells, 3.34% of the cell area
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
     - passed on the build of 0ce7487: setup in jtag at every corner (slack 99 of 99)
   * - 62
     - The tdo pad (sg13g2_IOPadTriOut16mA, tristate as IEEE 1149.1 asks) has tables that end at 10 pF,
       and its own pad pin adds 0.25 pF to the 10 pF board load, so the electrical check read 10.25 pF at
       every corner (build of 5f5acf5).
     - minor
     - The sign-off limits now hold the buses and forwarded clocks to 10 pF and every other output to at
       least 5 pF. tdo and lcd_alarm drive one board input and its trace, 5 pF in the specification
       (section Pads) and in the constraints, inside the tristate pad's tables with its own 0.25 pF.
     - sign-off electrical check
     - passed on the build of 0ce7487: electrical 46 of 46 at every corner, tdo and lcd_alarm at 5 pF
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
     - passed on the build of 0ce7487: setup +0.445 ns between registers and +0.018 ns at the bus outputs (slow) in
       func, bist and jtag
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
     - passed on the build of 0ce7487: hold in shift at every corner (+0.082 ns at worst, fast); enable fanout 8
       through 2,191 buffers; scan flush of the final netlist, 0 mismatches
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
     - passed: model test in CI at 877e62e, not run on the build of 0ce7487; mgmt and exhaust on the build of 0ce7487,
       RTL and both netlists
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
     - passed on the build of 0ce7487: every run on the RTL, with the assertion, and on both netlists; setup between
       registers +0.445 ns (slow), worst u_rx_fifo read_pointer[0] to read_data[52], the receive FIFO's read select
       over its 32 words, where the 16 words of 3760986 left +0.766 ns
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
     - passed on the build of 0ce7487: own slew check, 0 pins inside the pad ring over 1.0 ns (b354eac: 27), bad input
       rejected; electrical 46 of 46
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
     - passed on the build of 0ce7487: every memory clock pin inside the window, 1.392 to 2.074 ns (slow) and 0.589 to
       0.939 ns (fast); rx_clk 1.319 and 0.578 ns; not run on that build: the bad case (rejected at 9438790 on the
       database of aa61a90, 26 of 26 pins)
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
     - passed on the build of 0ce7487: every bus output, setup +0.018 ns (fb_data[2], slow) and hold +0.056 ns
       (fb_data[1], fast), sign-off and the own check alike; fb_data[2] and fb_data[3] stay under the 0.03 ns aim
       (entry 93)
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
     - passed on the build of 0ce7487: no fanout item, electrical 46 of 46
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
     - passed on the build of 0ce7487: port skew in shift 0.666 ns against 1.2 ns (slow), 0 of 9,528 port registers
       over (b354eac: 0.752 ns)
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
     - passed on the build of 0ce7487: drc 3 of 3, AFil.g2 included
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
     - open: more row crossings than the central channel holds, and the repair rounds' halfway split
       (flow/routed_slew.tcl) still uses the routed graph without the new joins, so only the slew mending stage covers
       it. Passed on the build of 0ce7487: own slew check, 0 pins over 1.0 ns (b354eac: 27), and electrical 46 of 46,
       after the stage's one pass (30 repeaters on 9 nets, and 2 drivers set to the largest size)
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
     - open: the routed repair (flow/eco.tcl) still inserts its bus output trim buffers before
       ``global_route -start_incremental``, and only the slew mending stage covers it. On the build of 0ce7487 the
       stage's first pass made one such trim net anew for the router (u_delay_fb_valid, FLW-0147), and then 0 of
       69,279 signal nets were open, with parasitics on every loaded net at each corner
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
     - passed on the build of 0ce7487: 141.14 ps at worst (u_mem_pay2 wmask_q[46]), 0 of 12,406 pins over, every mode;
       the stage buffered 17 clock pins over 145 ps (worst u_frame_tx user_shift[254], 214.3 ps), u_mem_pay3 rdata[46]
       among them, into which the design's worst register hold reads +0.082 ns (fast)

   * - 89
     - The flow did not repeat. A clean rebuild of release 1.0's inputs at 309d545 gave another layout than the
       build of 5a68751: bus output setup +0.00045 ns (cb_data[7]) against +0.047 ns, and one pin over the own slew
       check at 1.186 ns. The tree step (flow/macro_clock.tcl) took the memories and the bus output registers in
       the order of ``lsort -unique`` over OpenDB handles, whose strings hold the objects' addresses, so the
       memories' branch choices followed the heap layout. Three runs of the tree step from one placement, one
       pinned to two CPUs and one with address space randomization off, gave two different databases.
     - serious
     - The tree step sorts by name (769f103), and so do the slew mending repeaters' loads. ``make compare-builds``
       compares two build folders stage by stage, and its bad case (a placed database with one cell moved) runs in
       CI. The finished GDS is written without dates.
     - ``make compare-builds`` on two builds of one commit from empty folders
     - passed: the two builds of 3760986 are equal at every stage from synthesis to the finished GDS, which is the
       same file in both (SHA-256 40568a1d...) and the one that the release run at 1948749 read; the three runs of the
       tree step give one database at 769f103; not run on the build of 0ce7487, which was made once
   * - 90
     - The slew mending stage judged its last pass on nothing: on the rebuild at 309d545 its second pass left
       u_core.u_mem_pay5/slew_mend_1_631027/A at 1.186 ns, which the own slew check failed on the final database.
     - serious
     - The stage mends to 0.9 ns, in up to four passes until no pin is over, and stops if the written layout's
       extraction has a pin over (57b99dd). A net with no place for a repeater and a logic gate for its driver
       takes a buffer beside the driver (3e0a776): at 3847970 two pins of such a net stopped the stage.
     - own slew check (1.0 ns) on the final database; the stage's own stop (FLW-0153)
     - passed on the build of 0ce7487: the stage read no pin over 0.9 ns after its first pass, and the own slew check
       0 pins over 1.0 ns
   * - 91
     - The bus outputs were balanced on each repair round's input, before that round's repair and the slew mending
       stage changed the layout: on the build of 5a68751 every output's setup fell by 0.027 ns and its hold rose by
       0.018 ns after the third round's balance, and the rebuild at 309d545 ended at +0.00045 ns. The balance also
       timed its trials against the extracted chain, although a swap drops the extraction of the stage's nets.
     - serious
     - The balance is taken again on the mended database as the layout's last edit, acts only on outputs outside
       an aim, and reads its own routed result again up to three times (57b99dd, 3847970); its trials are timed
       against a baseline with every stage swapped once and back (specification, section Pads).
     - sign-off slack check (output setup and hold); own bus timing check
     - passed on the build of 0ce7487: sign-off reads +0.018 ns setup (fb_data[2]) and +0.056 ns hold (fb_data[1]), as
       the balance read them; fb_data[2] is entry 93
   * - 92
     - The slew mending stage's last pass only read its extraction, found no pin over and wrote the database;
       the extraction had dropped the router's minimum-area patches, and sign-off's routing check read 16,327
       Min_Area items on Metal2, 2,211 on Metal3, 948 on Metal4 and 7 Metal2 spacing items on the build of 3e0a776.
     - serious
     - The stage writes its database after each pass's routing and before that pass's extraction (3760986).
     - sign-off routing check
     - passed on the build of 0ce7487: routing 5 of 6 items in make signoff at 0ce7487 and in the release run at
       9fc33ef, only the 'tool:' top-layer row open, which is the release run's one failure
   * - 93
     - The bus outputs' balance tries a buffer after the first stage only once its swaps are taken, and never a
       shorter stage together with a buffer. On the build of 3e0a776 fb_sop reads +0.018 ns of setup with +0.118 ns
       of hold, all five stages at sg13g2_dlygate4sd3_1, and the one step shorter (0.113 ns at the fast corner)
       would leave +0.005 ns of hold, although the output's window is 0.125 ns wide.
     - minor
     - None yet: the pair changes the routed repair's input (flow/bus_trim.tcl) and is left for the next build.
     - sign-off slack check (output setup)
     - open: on the build of 0ce7487 fb_data[2] and fb_data[3] read +0.018 and +0.027 ns of setup with +0.109 and
       +0.111 ns of hold, under the 0.03 ns aim, and the last balance changed no stage


Found after release 1.0.1
-------------------------

These cases were found in the RTL of release 1.0.1 after its release run. Each is mended at its cause in the RTL
of 0ce7487, and each test was run on the RTL of e8bdd5c, where it fails, and on that of 0ce7487, where it passes.
The runs reset_skew and line_gap belong to a second testbench (``make hazards``), which reaches inside the design
and is run on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 94
     - At line rate, a command cell of five circuit commands, followed by four user cells back to back, lost the
       third user cell at the receive FIFO (fifo_drops 1): ingress takes no cell while a management cell executes,
       the reply came 186 to 188 clk cycles after the command cell's last byte, and the FIFO held two cells.
     - serious
     - The receive FIFO holds 32 words, four cells, with 6-bit Gray pointers.
     - command_load (five circuit reads, five writes, five closes of long queues, each followed by four user
       cells)
     - passed on the RTL of 0ce7487 (40 seeds, reply 180 to 203.6 clk cycles) and on the synthesized and final
       netlists of its build; fails on the RTL of e8bdd5c in all three kinds (one cell lost, fifo_drops +1)
   * - 95
     - The clk domain had two synchronizers of ``rst_n`` (``u_rst_clk`` and ``u_rst_queue``). With the first
       stage of ``u_rst_clk`` one edge late, the queue manager's request registers left address 0 before the memory
       wrappers' pin registers were released, so the sweep never wrote address 0 of the link, descriptor and
       reassembly memories, and the free list held 60 distinct cells before it returned to cell 0.
     - serious
     - The queue reset is ``rst_clk_n`` gated by two flops that BIST's clear sets (``reset_follow``), so each
       clock domain has one synchronizer of ``rst_n``; the line reset synchronizer takes ``rst_rx_n``.
     - reset_skew (each clk-domain synchronizer of ``rst_n`` released one edge late in turn; every address of the
       three memories written, 1,024 distinct cells on the free list)
     - passed on the RTL of 0ce7487 and on the synthesized and final netlists of its build (sweep writes from clk
       edge 5 to 1,028 with the stage held); fails on the RTL of e8bdd5c with ``u_rst_clk`` late (address 0
       unwritten, 60 distinct cells on the free list)
   * - 96
     - The rx_clk monitor asserted the line reset from clk, so for a line clock gap of about 642 to 675 ns it fell
       while rx_clk ran again, up to 9.7 ns before the rx_clk edge that takes a pending commit into the FIFO's write
       pointer, which is outside the line reset; a hit in that edge's setup window can leave the pointer neither
       old nor advanced by seven.
     - serious
     - The monitor holds a request eight clk cycles past ``clock_lost``; two flops on rx_clk take it and clear the
       line reset synchronizer, so the line reset is asserted and released on rx_clk.
     - line_gap (the line clock stopped after a cell's last word for gaps of 600 to 700 ns; the line reset never
       falls between rx_clk edges while a commit is pending, and every later cell is delivered whole)
     - passed on the RTL of 0ce7487 and on the synthesized and final netlists of its build (the line reset
       asserted in 56 of 101 gaps, never between edges against a pending commit); fails on the RTL of e8bdd5c (9
       assertions, at gaps of 662 and 667 to 674 ns)


Review of revision 2
--------------------

These cases were found in the review of the plan of revision 2 (:doc:`revision_2`) against the requirements,
before its RTL was written. Its covering runs are the bench run ``+test=efci`` by its parts, the replay runs of
the revision-2 cases, the model's test, and the items of the change's sign-off configuration and own checks on
its final database.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 76
     - The plan had the BSDL generator take an IDCODE option and the reference model a revision option, and added the
       ``efci`` case and revision-2 bad BSDL files, but its bench patch held none of these and its copy held no
       script. It left open how the change's synthesis reads the patched copy. With the release's file list the
       new synthesis equals the old one and the patch stage finds none of the new registers.
     - serious
     - The model and the BSDL generator build no database, so they are edited in place, with defaults that keep
       every output of the release byte for byte. The revision-2 cases and bad BSDL files stand in the new folder
       ``tests/cases/revision_2``, and no file of ``tests/cases`` changes. The change's synthesis takes the copy's
       files by ``VERILOG_FILES`` and a ``WORK_HOME`` of its own, and stops if one of the 18 new registers is
       missing.
     - the release configuration's run in ``make signoff`` (``[[rebuilt]]`` of ``views/barnacle_qm.bsd``, bench,
       lock); the model test on ``tests/cases``; the change's ``[[rebuilt]]`` of ``views/barnacle_qm_efci.bsd``;
       the synthesis log's list of new registers
     - passed: the model test on ``tests/cases`` at 13f6121. The rest planned
   * - 77
     - Every release case is a revision-1 case: the mgmt case reads 0x2006 as an unknown address and the cases read
       the ID register at version 1. The model's revision defaulted to 1 and the plan did not say how the ``efci``
       case selects revision 2, so a replay of these cases on revision 2 fails. The replay run is not one of the
       eleven runs, so no sign-off run was shown failing, but the ``efci`` case's replay had no run at all.
     - serious
     - The model writes every case again at revision 2 into ``tests/cases/revision_2``, and a case's revision is
       the folder it stands in. ``make efci-sim`` replays each revision-2 case, outside the design file, whose
       twelve runs are the most that sign-off allows, and the model's test checks each folder at its own revision.
       The release's cases are not replayed on revision 2.
     - replay runs of the revision-2 cases on the patched RTL and both netlists; the model test at both revisions
     - passed on the patched RTL at 13f6121: the six replays of ``tests/cases/revision_2`` (``make efci-sim``) and
       the model test at both revisions. The replays on the netlists planned
   * - 78
     - Each chain that takes one of the 18 new flops grows by that many bits, so a tester program of revision 1
       compares every scan-out bit of that chain at the wrong cycle, while the plan claimed revision-1 behaviour at
       every port. The change's last stage wrote only the database and GDS, so the netlist, SPEF, Liberty, LEF and
       the final netlist on which the ``efci`` run must pass were never written.
     - serious
     - The plan states that scan test differs from revision 1, and the test procedures give revision 2's chain
       lengths beside those of revision 1. A views stage writes every hand-off view of revision 2 (GDS, LEF,
       Liberty, netlists, SPEF, SDC, pin order, BSDL) from the change's database.
     - scan chain check and flush on the change's final database; the BIST fail run and ``gatesim`` on its final
       netlist; ``check-views`` on the change's views
     - planned
   * - 79
     - With chains of 850 flops or fewer, the 17 new flops of the management unit on the one chain that crosses it
       would break the 2% spread, and the plan gave neither chain lengths nor a rule.
     - minor
     - Each new flop goes to the nearest link between two clk flops, and a chain more than 2% over the shortest
       takes no more. The chains of 5a68751 hold 1,400 to 1,402 registers, so the longest may reach 1,428, and all
       18 on one chain would give a spread of 1.43%.
     - scan chain check (balance) and flush on the change's final database
     - planned
   * - 80
     - (a) A comparator on T[9:0] with an 11-bit zero test passed every listed check: T = 2,047 still marks every
       cell, and no mark was checked at T = 1,024 or 1,025, where it would mark only at F = 0 or F <= 1. (b) A
       comparator without the test of T against 0 marks only at F = 0, which was checked only at T = 1.
     - minor
     - A lone cell is checked marked at T = 1,024 and 1,025, 1,025 is read back, and the empty-buffer set-up is
       run at T = 0, where nothing may be marked.
     - efci, parts registers, exact crossing and empty buffer; mutants on the change's configuration
     - passed: efci run on the patched RTL at 13f6121. Mutants on the change's configuration passed at b6f8b26
       (29 of 30, 18 of 20), but the draw put no mutant in the comparator
   * - 81
     - The ``[frozen]`` except names were read as glob patterns, in which ``word_route[8]`` is a character class,
       and new cells were to take the prefix ``efci_``, which would leave the new flops unmatched.
     - minor
     - The glob reading does not hold: the command's only wildcard is ``*`` and brackets stand for themselves. The
       prefix does: new flops keep the instance names of the patched synthesis, only new gates take the prefix,
       and the patterns are written for the instance name with its synthesis suffix.
     - ``frozen`` on the change's database, in whose first run every except entry must match a cell
     - planned
   * - 82
     - ``cells_added`` was bounded by the patched netlist's count, but the repair's buffers and delay cells, antenna
       diodes, a new clk leaf buffer and the fillers put back under new names are not in that netlist, so the goal
       fails on a correct change.
     - minor
     - ``cells_added`` and ``nets_rerouted`` are defined against the start database and sized from the patched
       netlist with a stated allowance for the flow's cells (two delay cells per new flop, one buffer per ten new
       gates, one diode per ten new nets, one leaf buffer, three fillers per new cell). How the command counts
       fillers is recorded from the first run.
     - the goals of the change's first sign-off run
     - planned
   * - 83
     - A new flop could join the clk leaf of a ``cb_parity`` or ``cb_data`` output register, whose wires the route
       then destroys and whose clock arrival the new sink moves, and a new cell on a filler site under a bus net's
       wire leaves a short that the router mends by moving the bus net. The bus outputs met by +0.047 ns of setup
       and +0.053 ns of hold on the build of 5a68751 and meet by +0.018 ns and +0.034 ns on that of 3760986.
     - minor
     - The leaves of the bus output registers are left out of the leaf choice and a placement blockage keeps new
       cells away from the bus nets. Their wires are compared with the start database after the route and each
       repair round, and held as special nets if they changed, since wire type FIXED holds nothing.
     - bus timing check on the change's final database; the route stage's comparison
     - planned
   * - 84
     - Removing gates that drive nothing until none is left took in the antenna diodes of the release's repair,
       which have no output. Their removal reopens antenna violations and ``frozen`` reports removed cells that the
       record does not list.
     - minor
     - The sweep walks only the fan-in of the disconnected D pins and never removes a cell without an output pin
       (diodes, fillers, tap cells), a tie cell or a clock tree cell. Removed cells are listed by name.
     - antenna check and ``frozen`` on the change's database
     - planned
   * - 85
     - The change's sign-off was a prerequisite of ``signoff`` and ran before the release's recipe, so a failing
       change stopped make before the release's sign-off and own checks ran.
     - minor
     - ``make signoff`` runs the release's build and checks first and then the change's build and checks. Each
       part keeps its status and the target fails at the end. The recipe stands in ``mk/signoff_efci.mk``, read
       after ``mk/finish.mk``, and calls the release's ``signoff-checks`` unchanged.
     - the ``make signoff`` record with both configurations' results
     - planned
   * - 86
     - The plan did not say whether release 1.0.1 carries an RTL patch of its own. If it did, the change's copy of
       the RTL would lack it, the change's synthesis would undo it in every copied cone and the equivalence check
       would fail at those registers.
     - minor
     - Release 1.0.1 is a flow fix with no RTL patch. Release 1.0.2 does patch the RTL (entries 94 to 96): the
       change's copy is now release 1.0.2's RTL with the change's patches, and its layout has to start from
       release 1.0.2's database, whose synthesized netlist is then the netlist compared.
     - ``equiv`` on the change's configuration; the list of changed registers in the change's record
     - planned; the change's stages have run only on the 1.0.1 database, at e8bdd5c
   * - 87
     - The plan gave the free cells register's value with no cell free as 0 in one place and as a wrap to 2,047 in
       another.
     - minor
     - Marking is defined by ``free_count`` <= T with T not 0 alone. 0x2003 reads ``free_count`` - 1 and is never
       read with no cell free, since a management cell runs only while a cell is free and takes the pointer for its
       reply only after its commands have run, which the interface states.
     - efci, empty buffer (a mark at no cell free, the management cell dropped there and counted); mgmt (0x2003
       reads)
     - passed: efci and mgmt runs on the patched RTL at 13f6121
   * - 88
     - 18 flops, 104 gates and the scan ties make about 128 cells, 0.4% of the planned 32,000, where the plan said
       0.3%.
     - minor
     - Corrected to about 127 cells, 0.34% of the 37,000 logic cells of 5a68751 or 0.40% of 32,000. Nothing else
       rests on the figure.
     - none needed; the synthesized size of the patched copy
     - synthesized at 59a3490: 140 cells more than the release (31,264 against 31,124, mapped before scan)
