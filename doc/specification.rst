barnacle-qm specification
=========================

barnacle-qm receives an OC-12 ATM cell stream from a SONET framer, finds the circuit of each cell, stores the cell
in a shared buffer of 1,024 cells and sends it out again. A cell-mode circuit sends each cell with a translated
header on the cell bus. An AAL5 circuit collects its cells into a frame, checks the frame and sends it whole on the
frame bus. The host configures the chip with cells on a reserved management label and reads the replies as frames.

The chip is built in IHP SG13G2 as one flat level, ``barnacle_qm``, with 68 pads, 13 SRAM macros and about 42,000
logic cells (see Size). The top module of the same name holds the pad ring, the TAP with its boundary register, the scan
multiplexers and the core ``u_core`` (module ``qm_core``). Everything seen at the ports is specified in
:doc:`interface`. The units are described in their own documents, listed in :doc:`index`.

The design is flat because the 13 macros and 42,000 cells fit one placement and routing run, and because the pad
ring, the boundary register and the bus timing are paths from pad to register that a partition would only split.
Flat timing across levels is therefore the level's own timing.


Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - clock
     - function
   * - line receive
     - rx_clk
     - parity check, HEC delineation (hunt, presync, sync), single-bit header correction, x^43+1 payload
       descrambling, idle-cell discard, packing of each cell into one header word and six 64-bit payload words
   * - receive FIFO
     - rx_clk to clk
     - 32 words of 64 bits (four cells of seven words and four spare) with 6-bit Gray pointers. A cell is written
       only if all seven words fit, and the write pointer is published once per complete cell
   * - ingress
     - clk
     - reads a whole cell from the FIFO, sends the header to the lookup, writes the six payload words into their
       banks at a prefetched buffer pointer, computes the per-cell CRC-32 and holds up to two cells for their
       enqueue slot
   * - lookup
     - clk
     - four 512-entry ways, each with its own hash of VPI/VCI and read in parallel, and an overflow CAM of 8
       entries. Hit or miss comes exactly 6 cycles after the request, within the 7 allowed.
   * - queue manager
     - clk
     - per-circuit linked lists, free-list stack, frame queue, descriptor read-modify-write with forwarding,
       backlog bitmap, the 24-cycle round, initialization and timeout sweeps
   * - reassembly
     - clk
     - running CRC-32 per circuit by a 384-bit advance matrix, cell count against the trailer length, splice of a
       good frame onto the frame queue, free of a bad one
   * - egress scheduler
     - clk
     - round robin over the backlogged cell-mode circuits (two levels, 32 groups of 32)
   * - cell egress
     - clk
     - header translation, HEC generation, 53 bytes per cell on the cell bus with odd parity, and in revision 2
       the congestion mark
   * - frame streamer
     - clk
     - walks the frame queue one link entry ahead, strips pad and trailer, ends each frame with its 4-byte
       outgoing label
   * - management
     - clk
     - command cells on the management label, table and register access, close-circuit, one-cell reply frames,
       event counters
   * - memory BIST
     - clk
     - one March C- sequencer driving a collar at each of the 13 macros, all at once
   * - TAP and boundary register
     - tck
     - IEEE 1149.1 TAP, boundary register on every signal pad except the JTAG pads

A cell travels as follows. Line receive finds the cell boundaries in the byte stream, corrects or discards
errored headers, descrambles the payload and writes the cell into the receive FIFO as seven 64-bit words. The core
takes a cell from the FIFO only when all seven words are present, so it never sees part of a cell. Ingress sends the
header to the lookup and writes the payload straight into the six payload banks at a buffer pointer taken from the
free list in advance, computing the cell's CRC-32 as the words pass. The cell then waits in one of two
pending-enqueue registers until its enqueue slot, where the queue manager reads the circuit's descriptor and links
the cell onto the circuit's queue. A missed or dropped cell is never enqueued, and its pointer is used for the next
cell.

A cell-mode circuit sets its bit in the backlog bitmap, and the egress scheduler picks backlogged circuits in
round robin. The cell egress takes the outgoing label from the descriptor and PTI and CLP from the link entry,
generates the HEC and sends 53 bytes. For an AAL5 circuit the reassembly combines each cell's CRC with the circuit's
running CRC. The end-of-frame cell checks CRC and length, then splices the whole frame onto the frame queue if it is
good, or pushes it onto the free list if it is bad. The frame streamer sends the frame's user data, strips pad and
trailer, and ends the frame with its outgoing label, which the splice wrote into the last cell's stored trailer.

A management cell is executed by the management unit between two received cells, so its table writes take effect
in line order. Its reply is a one-cell AAL5 frame that takes the next enqueue slot ahead of received cells and goes
out on the frame bus.

Revision 2, released as 1.1, adds congestion marking to this flow. The management unit gains a threshold register
and compares the queue manager's free cell count with it in every cycle. The cell egress takes the result with each
dequeued cell and sets the EFCI bit of user-data cells while few buffer cells are free. The register and the marking
seen at the cell bus are specified in :doc:`interface`, sections Address map and Congestion marking, and their
design in :doc:`revision_2`, sections Marking and Decision point.


Throughput
----------

The line carries an STS-12c payload of 599.04 Mb/s, one 53-byte cell per 707.8 ns, which is 70.8 core cycles. The
framer forwards bytes at 77.76 MHz and marks payload bytes with ``rx_valid``. Even with ``rx_valid`` high in every
cycle a cell takes 53 x 12.86 ns = 681.6 ns, or 68.2 core cycles.

The queue manager accepts one enqueue and one dequeue every 24 cycles, 2.95 times the line's cell rate, so the
buffer fills only when the buses are held off or unfinished frames hold it. The buses move one byte per cycle. A
full cell takes 53 cycles on the cell bus and at most 48 on the frame bus (pad, trailer and label change this
slightly), so the two buses together take one full cell per 1 / (1/53 + 1/48) = 25.2 cycles. The dequeue capacity
therefore shows only when the frame bus carries short frames. With one-cell frames of at most 20 user bytes, a frame
takes at most 24 bus cycles including its label, and the buses together could take one cell per 16.5 cycles, faster
than the queue manager.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rate
     - core cycles per cell
     - ratio to the round
   * - line, STS-12c payload
     - 70.8
     - 2.95 x
   * - line, ``rx_valid`` always high
     - 68.2
     - 2.84 x
   * - overload run, rx_clk at 4 ns
     - 21.2
     - 0.88 x
   * - cell bus, full cells
     - 53
     - 2.21 x
   * - frame bus, full cells
     - 48
     - 2.00 x
   * - both buses, full cells
     - 25.2
     - 1.05 x
   * - both buses, frames of 20 bytes
     - 16.5
     - 0.69 x

The overload run of the testbench drives rx_clk at 4 ns, faster than the enqueue slot, so that the enqueue rate
is measured (``FIGURE enqueue_cycles``). The workload run drains a backlog over both buses with one-cell frames of
at most 20 bytes and measures the dequeue rate (``FIGURE dequeue_cycles``). Both figures must be at most 24.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 18 22

   * - clock
     - source
     - period
     - uncertainty setup / hold
     - domain
   * - clk
     - pad ``clk``
     - 10 ns
     - 300 / 50 ps
     - core
   * - rx_clk
     - pad ``rx_clk``, from the framer, asynchronous to clk
     - 12.86 ns (77.76 MHz)
     - 350 / 50 ps
     - line receive, FIFO write side
   * - tck
     - pad ``tck``, asynchronous
     - 100 ns
     - 300 / 50 ps
     - TAP and boundary register
   * - fb_clk, cb_clk
     - clk forwarded through an output pad
     - 10 ns
     - 300 / 50 ps
     - frame and cell bus outputs

Every pin inside the pad ring is held to a transition of at most 1.0 ns at every corner, a tenth of the clk
period. At that slew a sg13g2 gate's delay grows by about 0.1 ns over its delay at 0.2 ns, so no stage of a 10 ns
path loses much to a weak driver, and repair sizes drivers from placement on rather than leaving 1 to 2.7 ns slews
to the routed database, as on the build of aa61a90. Clock pins keep the sign-off limit of 150 ps at the typical
corner. The limit is set in the flow's constraints, and the slew check of the final database holds every pin inside
the pad ring to it. The sign-off modes keep the Liberty limits, because a design limit there also holds the
board-facing ports, which reach 2.8 ns at 10 pF (section Pads).

The layout's last edits, the slew mending stage and the bus outputs' final balance, hold those pins to 0.9 ns on
their own extraction at sign-off's capacitance factor, and stop if one is over. The check reads the final report's
extraction of the written database with the same rules and factor, so the 0.1 ns covers what that extraction adds
over the stage's own, which drops the router's minimum-area patches, and leaves a pin that a repeater has just
brought under the limit a margin that a rerouted neighbour does not take away.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mode
     - clocks
     - settings
   * - func
     - clk 10 ns, rx_clk 12.86 ns, tck 100 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST idle
   * - shift
     - clk and rx_clk at 40 ns, in phase
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - clk and rx_clk at 40 ns, in phase
     - ``test_mode`` 1, ``scan_en`` 0
   * - bist
     - clk 10 ns, rx_clk 12.86 ns, tck 100 ns
     - ``test_mode`` 0, BIST running (macro BIST ports selected)
   * - jtag
     - as func
     - EXTEST, the boundary register drives the output pads

There is no clock multiplexer. In test mode the tester drives ``clk`` and ``rx_clk`` in phase, and the scan chains
pass between the two trees through lockup latches. The TCK domain is not scanned and is tested by its own JTAG test.
Each mode has its own constraint file.

Memory clock offset
~~~~~~~~~~~~~~~~~~~

The memories' clock pins are taken from the clk tree ahead of the register leaves, with a clock slew of at most
0.2 ns. Every memory path runs between the macro and its own pin registers, with no logic between them in the RTL.
These are the registers that drive the macro's inputs and those that capture its outputs:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - macro pins
     - registers
     - count
   * - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM
     - ``request_q``, ``write_enable_q``, ``read_enable_q``, ``address_q``, ``wdata_q``, ``wmask_q`` of the
       wrapper (``rtl/lib/sram_*.v``)
     - 141, 140 (512 words), 45 (link)
   * - A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN
     - ``enable_q``, ``request_q``, ``write_enable_q``, ``read_enable_q``, ``address_q``, ``data_q`` of the BIST
       collar (``rtl/lib/bist_collar.v``)
     - 15, 14 (512 words)
   * - A_DOUT, captured
     - ``rdata_q`` of the wrapper
     - 64, 16 (link)

The offset of a memory is the time by which the clock reaches its clock pins (A_CLK and A_BIST_CLK, on one net)
before the mean clock arrival of all of its pin registers, drivers and captures alike (220, 218 or 76 registers),
without derates and at the corner's extraction factor. A larger offset gives hold into the macro and setup of the
read path more time and takes it from setup into the macro and from hold of the read path.

The constraints derate early paths by 0.95 and late paths by 1.05, so that for hold the launch clock and data count
0.95 times and the capture clock 1.05 times their delay beyond the point where the two clocks part, and for setup
the reverse. A slack therefore moves by 1.05 ns (hold into the macro, setup of the read path) or 0.95 ns (the
other two) per ns of offset, and the part of the memory's clock path that its pin registers do not share, of
length b, costs 0.10 b. With the terms below, each check bounds the offset D:

* hold into the macro: D >= (h + 0.05 + 0.10 b) / 0.95 - E
* setup into the macro: D <= (10 - s - 0.3 - 0.10 b) / 1.05 - F
* setup of the read path: D >= (1.05 A2 + 0.10 b + r + 0.3 - 10) / 0.95 + c2
* hold of the read path: D <= (0.95 A1 - g - 0.05 - 0.10 b) / 1.05 - c1

The 0.3 and 0.05 ns are the clk setup and hold uncertainties. Each term is taken at its worst over the 13 memories
of the build of aa61a90, the Liberty figures at the slews of that build, so that no memory of that build fails
inside the window. A later build keeps to it only while its own terms stay within these. The measured terms come
from the final database of aa61a90 and its extraction at the corner's factor, as the clock tree check reads them.
On the earliest data paths the register drives the macro pin directly, with less than 1 ps of wire, as sign-off's
hold report of aa61a90 shows (0.4 ps from ``wmask_q[46]`` to A_BM[46] of ``u_mem_desc``, make signoff-checks at
457dfce).

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 10 26

   * - term
     - meaning
     - slow
     - fast
     - where
   * - h
     - largest hold of a macro input (Liberty, data and mask of the 64-bit macros)
     - 1.015 ns
     - 0.397 ns
     - ``u_mem_pay4`` A_BM[11]
   * - E
     - earliest data change at a macro input after the mean clock of the memory's pin registers: the register's
       own clock offset from that mean, its clock-to-output (sg13g2_sdfrbpq_1, 0.32 and 0.135 ns in its Liberty
       at about 6 fF) and the wire
     - 0.232 ns
     - 0.085 ns
     - ``u_mem_reas`` ``wdata_q[14]``, clocked 0.09 and 0.05 ns before the mean
   * - b
     - longest memory clock branch that its pin registers do not share
     - 1.130 ns
     - 0.521 ns
     - ``u_mem_link``, whose clock parts from its registers' at the clk pad output
   * - s
     - largest setup of a macro input (Liberty, at a data slew of 0.43 ns)
     - 0.714 ns
     - 0.292 ns
     - ``u_mem_link`` A_BIST_WEN
   * - F
     - latest data change at a macro input after the mean clock of the memory's pin registers
     - 2.894 ns
     - 1.185 ns
     - ``u_mem_desc`` ``wdata_q[51]``, clocked 0.69 and 0.33 ns after the mean and placed far from the macro,
       2.21 and 0.86 ns through two buffers to A_DIN[51]
   * - A1
     - earliest A_DOUT change at its register after the memory clock (Liberty 6.33 and 2.33 ns for 512 words)
     - 6.331 ns
     - 2.328 ns
     - ``u_mem_look2``
   * - A2
     - latest A_DOUT change at its register after the memory clock
     - 7.697 ns
     - 2.821 ns
     - ``u_mem_pay3`` A_DOUT[62]
   * - g, r
     - hold and setup of the capturing register (sg13g2_sdfrbpq, Liberty)
     - -0.231, 0.433 ns
     - -0.095, 0.150 ns
     - ``rdata_q``
   * - c1, c2
     - latest capturing register after the mean, earliest before it
     - 0.036, 0.095 ns
     - 0.028, 0.058 ns
     - ``u_mem_pay3``, ``u_mem_reas`` and ``u_mem_pay5``

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - check
     - edge
     - slow
     - fast
   * - hold into the macro
     - lower
     - 1.008 ns
     - 0.440 ns
   * - setup of the read path
     - lower
     - -1.034 ns
     - -6.822 ns
   * - setup into the macro
     - upper
     - 5.556 ns
     - 7.725 ns
   * - hold of the read path
     - upper
     - 5.757 ns
     - 2.072 ns

0.1 ns is kept at each edge, so every memory clock pin must lead the mean clock of its memory's pin registers by
1.11 to 5.45 ns at the slow corner and by 0.54 to 1.97 ns at the fast corner. Hold into the macro sets both lower
edges, setup into the macro the upper edge at the slow corner and hold of the read path that at the fast corner.
The Liberty holds are those at the measured memory clock slews of 0.06 ns (slow) and 0.03 ns (fast). At the
0.2 ns limit the data and mask hold is 0.045 ns (slow) and 0.034 ns (fast) higher, which the 0.1 ns at the lower
edge covers. Both upper edges lie beyond the clk pad's output, which precedes the mean clock of every memory's
pin registers by at most 3.06 ns (slow) and 1.38 ns (fast) on aa61a90, so a tree can only miss the lower edge.

Taken for each path of one memory with that path's own terms, the same four checks give the range in which every
path of that memory closes. At the offsets of aa61a90 they reproduce sign-off's worst hold slack into every
memory, in func mode at both corners, within 1 ps. The offsets below are those of the clock tree check on the final
database of aa61a90.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - memory
     - offset, slow
     - closes, slow
     - offset, fast
     - closes, fast
   * - ``u_mem_pay0``
     - 1.45 ns
     - 0.87 to 6.59 ns
     - 0.57 ns
     - 0.38 to 2.38 ns
   * - ``u_mem_pay1``
     - 1.08 ns
     - 0.80 to 6.65 ns
     - 0.47 ns
     - 0.34 to 2.41 ns
   * - ``u_mem_pay2``
     - 0.84 ns
     - 0.55 to 6.65 ns
     - 0.37 ns
     - 0.26 to 2.41 ns
   * - ``u_mem_pay3``
     - 1.42 ns
     - 0.89 to 6.55 ns
     - 0.60 ns
     - 0.39 to 2.37 ns
   * - ``u_mem_pay4``
     - 1.45 ns
     - 0.82 to 6.66 ns
     - 0.61 ns
     - 0.36 to 2.41 ns
   * - ``u_mem_pay5``
     - 0.98 ns
     - 0.72 to 6.68 ns
     - 0.44 ns
     - 0.32 to 2.43 ns
   * - ``u_mem_desc``
     - 1.07 ns
     - 0.84 to 5.99 ns
     - 0.47 ns
     - 0.36 to 2.45 ns
   * - ``u_mem_reas``
     - 1.50 ns
     - 0.95 to 6.65 ns
     - 0.64 ns
     - 0.42 to 2.42 ns
   * - ``u_mem_link``
     - 1.30 ns
     - 0.55 to 6.42 ns
     - 0.55 ns
     - 0.26 to 2.32 ns
   * - ``u_mem_look0``
     - 1.18 ns
     - 0.85 to 5.80 ns
     - 0.52 ns
     - 0.37 to 2.09 ns
   * - ``u_mem_look1``
     - 1.22 ns
     - 0.85 to 5.79 ns
     - 0.55 ns
     - 0.37 to 2.09 ns
   * - ``u_mem_look2``
     - 1.24 ns
     - 0.84 to 5.82 ns
     - 0.55 ns
     - 0.37 to 2.10 ns
   * - ``u_mem_look3``
     - 1.18 ns
     - 0.85 to 5.81 ns
     - 0.50 ns
     - 0.37 to 2.09 ns

Every memory closes across the whole window. The lower edges lie above each memory's own need, because they
combine the largest hold (payload bank 4), the earliest data (the reassembly memory) and the longest own clock
branch (the link memory). A memory whose own terms are better can close below the window, as payload banks 1, 2
and 5 and the descriptor memory do on aa61a90, but the window does not count on it.

Line clock insertion
~~~~~~~~~~~~~~~~~~~~

``rx_data``, ``rx_valid`` and ``rx_parity`` change between 1.0 and 5.5 ns after rx_clk at the pins and pass the same
pad type as rx_clk (sg13g2_IOPadIn) into rx_clk registers. The insertion of the rx_clk tree, from the rx_clk pad's
output to a register's clock pin, delays the capture, so hold bounds it from above and setup from below. With no
delay between pad and register the two pads cancel, and hold (register hold time -0.43 ns slow and -0.14 ns fast,
50 ps uncertainty, 5% derates) allows about 1.1 ns at the slow corner and 1.0 ns at the fast corner. The line inputs
are timed at 0 ns after rx_clk in shift and capture, however, so hold repair places two to four delay cells
(sg13g2_dlygate4sd3_1) in front of their registers at any real insertion, 1.68 ns (slow) and 0.65 ns (fast) on the
shortest line input path of aa61a90. With these cells the worst line input hold slack of aa61a90 in func is
1.974 ns (slow) and 1.262 ns (fast), both ``rx_parity``, at a register insertion of 0.86 and 0.41 ns, and the worst
setup slack is 2.742 ns (slow) and 5.429 ns (fast), both ``rx_data[7]``. Hold slack falls by 1.05 ns and setup
slack rises by 0.95 ns per ns of insertion, so hold allows an insertion of 2.74 ns at the slow corner and 1.61 ns at
the fast corner, and setup sets no lower bound. With 0.1 ns kept, the
latest rx_clk leaf must lie within 2.64 ns of the pad output at the slow corner and 1.51 ns at the fast corner.
The bound holds as long as the delay cells stay. At aa61a90 the latest leaf lay 1.23 ns (slow) and 0.55 ns (fast)
from the pad output.


Pads
----

The south row is fixed by the previous part, whose board is reused, and it sets the die width. From west to east,
with bit 0 westmost in each bus:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - slots
     - group
     - pads, west to east
     - pad cell
   * - 1 to 11
     - line receive
     - ``rx_data[0]`` to ``rx_data[7]``, ``rx_valid``, ``rx_parity``, ``rx_clk``
     - sg13g2_IOPadIn
   * - 12, 13
     - IO supply
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
   * - 14 to 27
     - frame bus
     - ``fb_data[0]`` to ``fb_data[7]``, ``fb_sop``, ``fb_eop``, ``fb_err``, ``fb_valid``, ``fb_clk``, ``fb_xoff``
     - sg13g2_IOPadOut16mA, ``fb_xoff`` sg13g2_IOPadIn
   * - 28, 29
     - IO supply
     - IOVDD, IOVSS
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
   * - 30 to 42
     - cell bus
     - ``cb_data[0]`` to ``cb_data[7]``, ``cb_soc``, ``cb_valid``, ``cb_parity``, ``cb_clk``, ``cb_xoff``
     - sg13g2_IOPadOut16mA, ``cb_xoff`` sg13g2_IOPadIn

The other 26 pads lie on the west, east and north edges:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pads, from the south end (north edge from the west)
     - purpose
   * - west
     - IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS, ``clk``, IOVDD, IOVSS
     - reset and test control beside the south strip, core clock beside channel Q, one core supply pair
   * - east
     - IOVDD, IOVSS, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, VDD, VSS, ``lcd_alarm``, IOVDD, IOVSS
     - JTAG beside the south strip, delineation alarm beside channel Q, one core supply pair
   * - north
     - VDD, VSS over payload bank 1, VDD, VSS over payload bank 3
     - two core supply pairs over the payload banks

Inputs use sg13g2_IOPadIn, ``tdo`` uses sg13g2_IOPadTriOut16mA and ``lcd_alarm`` uses sg13g2_IOPadOut16mA. The
core is fed by 4 VDD and 4 VSS pads, and the pad ring by six IOVDD and IOVSS pairs, two on the south row and one at
each end of the west and east edges. The IO pairs at the south end of the west and east edges lie next to the bus
groups. Control pads face the south strip or channel Q, never a macro row, so that their nets enter the core where
their logic is. Every pad with its position is listed in :doc:`pinout`, which is generated from the pad placement
script.

Bus outputs are timed against their forwarded clocks at the pins, with 4.5 ns setup and 1.0 ns hold at 10 pF, so
data must reach the pin between 1.0 and 5.5 ns after the forwarded clock edge at every corner, less uncertainty.
The 16 mA pad rises in 1.8 ns at the fast corner and 4.2 ns at the slow corner at 10 pF, and with 5% OCV on both
pads the data edge could arrive up to 0.5 ns before the clock edge. The forwarded clock is therefore taken from the
root of the clk tree through the same pad type as the data, and each bus output passes a fixed delay after its
output register, about 1.1 to 1.5 ns at the fast corner. This keeps the lag between 1.05 ns at the fast corner and
5.2 ns at the slow corner. The pads' output pins are listed as macro pins in the sign-off configuration, because
their Liberty capacitance limits lie below the board load.

The window left by the pads' spread is a few tenths of a nanosecond, so the fixed delays are balanced on the layout.
The routed repair balances them on each round's input, and the balance is taken again on the mended database as
the layout's last edit, with aims of 0.03 ns for setup at the slow corner and for hold at the fast corner. An aim
covers what lies between the balance's view and sign-off's. On one database the two agree to under 1 ps at each
corner, because the balance reads the extraction at sign-off's capacitance factors: on the build of 5a68751 the own
bus check read +0.047 ns setup and +0.053 ns hold, as sign-off did. A balance taken before the last round of repair
and the mending stage does not see their changes, and on that build every output's setup fell by 0.027 ns and its
hold rose by 0.018 ns after the third round's balance. Taken last, the balance leaves only the routing of the stages
that it changes, which it times before they are placed, and the spread between two builds of one commit, which is
zero once the flow repeats. The routing term is not small: on the final database of 5a68751, a trial balance with
aims of 0.09 ns changed six outputs, and the routed result read setup 0.014 to 0.025 ns under its estimate where a
buffer had been added and 0.044 ns under it where a stage had also been swapped. The last balance therefore acts only
on outputs outside an aim, and is taken again on its own routed result, up to three times, so that the routing term
of one pass is read and balanced by the next.

The bus outputs and the forwarded clocks drive 10 pF. ``tdo`` and ``lcd_alarm`` each drive one board input and its
trace, taken as 5 pF. The tristate pad of ``tdo`` (sg13g2_IOPadTriOut16mA) is characterized only up to 10 pF at its
pad pin, and its own pin adds 0.25 pF, so 10 pF on ``tdo`` lay outside its tables. ``tdo`` changes on the falling
edge of tck and is read at the next rising edge, 50 ns later, so the lower load is not needed for timing.


Die size and floorplan
----------------------

The south row holds 42 pads of 80 um, 3,360 um. The kit's supply pads break its layout rules where they abut
another pad, so each of the four supply pads in the row has a 1 um filler gap on both sides, six gaps in all, and
the row is 3,366 um long. Two corner cells of 180 um and two bond pad and seal ring margins of 140 um make the die
3,366 + 2 x 180 + 2 x 140 = 4,006 um wide. The pad ring is 180 um deep, and the core is set 40 um inside it, which
holds the core ring (two 14 um straps 2 um apart and 4.5 um from the core, 34.5 um) and the pad connections. The
core is therefore 4,006 - 2 x (140 + 180 + 40) = 3,286 um wide, or 3,285.6 um on the 0.48 um site grid
(6,845 sites) from x = 360 um.

The core height follows from the 53% utilization. The 13 macros cover 2.792 mm2. The standard cells of the first
placement of the RTL (4bce9ea) took 1.104 mm2 after scan replacement and repair, more than the 0.66 mm2 first
estimated, since the 11,385 scan flip-flops alone take 0.73 mm2. Together they need 3.896 / 0.53 = 7.35 mm2 of
core, or 2.237 mm at 3.2856 mm wide, which is 592 cell rows of 3.78 um (2,237.76 um). The core starts at
y = 362.88 um, the first row boundary beyond the 360 um of margin, pad ring and core ring gap, and the die is
2,237.76 + 2 x 360 = 2,957.8 um high, taken as 2,957 um, so the core ends 36.4 um below the north pads, more than
the 34.5 um that the core ring needs. The die is 4,006 x 2,957 um in all (``DIE_AREA`` 0 0 4006 2957, ``CORE_AREA``
360 362.88 3645.6 2600.64), and the height above the first estimate of 2.70 mm goes to the south strip. The
placed design of aa61a90 fills 53.43% of the core.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 20 20

   * - macro
     - count
     - size, um
     - area each, mm2
     - area, mm2
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 8
     - 784.48 x 336.46
     - 0.2639
     - 2.112
   * - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 1
     - 236.80 x 336.46
     - 0.0797
     - 0.080
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - 0.1501
     - 0.600
   * - total
     - 13
     -
     -
     - 2.792

Four 784 um macros side by side take 3,138 um and leave about 148 um of a row, of which the gaps inside the two
pairs take about 4 um. The macros are placed in three rows with their pin edges facing the logic that uses them, and
vertical routing on Metal2 and Metal4 cannot cross them.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - region, north to south
     - height, um
     - contents
   * - row A
     - 336
     - payload banks 0 to 3, flush with the north core edge, pins facing south
   * - channel Q
     - 440
     - queue manager, reassembly datapath, payload write and read registers, bus serializers, management, the
       collars of rows A and B. The link macro stands at its east end, unrotated, pins facing the queue manager.
   * - row B
     - 336
     - payload banks 4 and 5, descriptor, reassembly, mirrored so that their pins face north into channel Q
   * - gap
     - 60
     - routing between rows B and C
   * - row C
     - 191
     - lookup ways 0 to 3, pins facing south
   * - south strip
     - 870
     - line receive and receive FIFO over the rx pads, lookup pipeline and CAM below row C, bus output registers
       over their pads, BIST sequencer in the centre, TAP and boundary register along the pad ring

Rows B and C are each placed as two pairs flush with the east and west core edges, so that one aligned central
channel of about 143 um (142.9 um with the macros of a pair 2.24 um apart) carries every net that crosses them.
At the 0.48 um track pitch of Metal2 and Metal4 the channel holds about 298 vertical tracks per layer, and 586
beside the supply vias, for about 430 crossing nets: one 64-bit receive word bus, lookup requests
and results, byte streams from the serializers to the bus output registers, the management port to the lookup
tables, BIST, scan, resets and the clock trunks. The floorplan script counts these nets. Placement blockages keep
cells out of the channel except for its repeaters. The placement of macros, pads and pins is described in
:doc:`units/floorplan`.


Memory map
----------

Every macro stands behind its wrapper (``sram_1024x64``, ``sram_1024x16`` or ``sram_512x64``), which registers the
request and write data at the macro pins and registers the read data there too. A request in cycle t reaches the
macro at the end of cycle t+1, and its read data is valid in cycle t+3. A write in cycle t is seen by a read
requested in cycle t+1 or later. ``A_DLY`` is tied to 1. Functional and BIST ports are separate macro pins, selected
by ``A_BIST_EN``, which changes only with one idle cycle before and after.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - memory
     - instance in u_core
     - words
     - word
   * - payload
     - ``u_mem_pay0`` to ``u_mem_pay5``
     - 1024 x 64
     - bank k holds payload bytes 8k to 8k+7 of the cell at that address, the first byte in bits 63:56
   * - descriptor
     - ``u_mem_desc``
     - 1024 x 64
     - one word per circuit: head 9:0, tail 19:10, count 30:20, discard 31, outgoing VCI 47:32, outgoing VPI
       59:48, mode 61:60
   * - reassembly
     - ``u_mem_reas``
     - 1024 x 64
     - one word per circuit: running CRC 31:0 of the partial frame, sweep stamp 40:32
   * - link
     - ``u_mem_link``
     - 1024 x 16
     - one word per cell: next pointer 9:0, PTI 12:10, CLP 13. The next field can be written alone under its
       bit mask
   * - lookup
     - ``u_mem_look0`` to ``u_mem_look3``
     - 512 x 64
     - one way each: valid 38, VPI 37:26, VCI 25:10, circuit 9:0

Unlisted bits are zero. The descriptor's count is also the cell count of a partial frame, so the reassembly word
needs no count, and a partial frame exists while the count is not zero. The use of each field is described in
:doc:`units/qm`.

Each payload address is one cell buffer, so a cell's 48 bytes lie at the same address in all six banks. In the
last cell of an AAL5 frame bank 5 holds the trailer: byte 40 UU, byte 41 CPI, bytes 42 and 43 the length and bytes
44 to 47 the CRC. The end-of-frame enqueue rewrites bytes 44 to 47 with the circuit's outgoing label (header bytes 1
to 4 with PTI 0 and CLP 0), so the frame streamer finds the label in the slice that it reads anyway for the length.

The free list and the frame queue thread through the link memory. The free list is a stack: a freed cell or a
freed frame is pushed at its head, so it needs no tail pointer. The frame queue has head and tail registers, and a
good frame is spliced onto its tail with one masked link write.

The four lookup ways give 2,048 slots for 1,024 circuits. Each way has its own hash of the 28-bit label into a 9-bit
index, defined in :doc:`units/lookup_hash`, and the host places each entry in a way at its hashed index, or in the
overflow CAM. With one index shared by the four ways, 1,024 random labels leave 38 entries on average for the CAM,
more than it can hold, so each way has a hash of its own. Way w takes its columns from the LFSR with a step of
1, 3, 5 or 7, so the four hashes together have rank 28 and no two labels share their index in all four ways. The hash
placement test of the model places 1,024 random labels for each of 2,000 seeds with 1.96 CAM entries on average and
at most 8, and four runs of 1,024 consecutive VCIs with none (section Size).


Queue manager round
-------------------

The descriptor, link and reassembly memories are single-port, so the queue manager runs a fixed round of 24 cycles
in which every access has its own slot. Each round holds:

- one enqueue, of a received cell or a management reply, the reply first
- one dequeue, for the cell egress or the frame streamer, alternating when both are ready
- the free of the cell dequeued in the previous round
- one link read and one bank 5 read for the frame streamer's look-ahead
- one management access to the descriptor memory
- one step of the reassembly timeout sweep

The slot table, with the cycle of every memory access and its forwarding, is given in the Round and slot table
section of :doc:`units/qm`. Cycle 23 of each round accepts the enqueue and chooses the dequeue, the enqueue is
modified in cycle 3 and written back in cycle 4, the dequeue reads its cell in cycle 5, and the management access
is accepted in cycle 10 and written in cycle 15. Its ordering rules are these:

- The enqueue's link write comes before the dequeue's link read of the same round, so a one-cell queue that is
  enqueued and dequeued in one round does not lose the new cell.
- Enqueue and dequeue of one circuit meet in one round, and the dequeue's descriptor read of cycle 1 comes before
  the enqueue's write-back of cycle 4. The dequeue's modify stage in cycle 4 forwards the descriptor write issued in
  that same cycle, field by field, when the circuit numbers match. The 10-bit compare is registered in the cycle
  before, so the modify cycle holds only the select and the 11-bit count increment or decrement, registered on both
  sides. No other bypass exists.
- Queue operations write only the head, tail and count fields, and management writes only the label and mode
  fields, each under its own bit masks. Forwarding works per field, so neither undoes the other.
- The frame streamer never follows the look-ahead copy of the frame queue's tail cell. At that cell it takes the
  next frame's head from the frame queue's head register, which the splice sets.
- A cell goes back to the free list only after its last slice has been read.

The payload banks are accessed per bank. Reads for the cell egress and the frame streamer have fixed slots, and each
receive word is written to its bank in the next free cycle of that bank.


Accesses that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - accesses
     - outcome
   * - enqueue and dequeue of one circuit, descriptor
     - the dequeue sees the enqueued cell if the cell is in the queue at the dequeue's descriptor read, and forwarding
       gives the read the last written fields
   * - enqueue link write and dequeue link read of one cell
     - the write comes first in the round
   * - splice and frame streamer at the frame queue's tail
     - the streamer takes the next head from the head register, so the new frame follows the old one with no stale
       link read
   * - management write and queue write-back, one descriptor
     - both take effect, each on its own fields
   * - management table write and lookup of a later cell
     - line order: the management cell completes before the next cell is taken from the FIFO
   * - management reply and received cell, enqueue slot
     - the reply takes the slot, the received cell waits in its pending-enqueue register
   * - mode change and a non-empty queue or partial frame
     - the write is refused with the error bit and nothing changes
   * - close-circuit and cells in flight
     - queued cells and the partial frame are freed before the reply, and later cells of the circuit are dropped
       as closed
   * - freed cell and buffer prefetch
     - the free list is a stack, so a push and a pop are in separate slots and both hold
   * - cell dequeue and free of its buffer
     - the free comes in the round after the last slice has been read
   * - enqueue and timeout sweep, one circuit
     - the enqueue writes in cycle 4, before the sweep reads in cycles 9 and 10, so the sweep sees the new cell and
       its stamp
   * - dequeue and management read, one circuit
     - the management read of cycle 11 sees the dequeue's count and head
   * - close and a circuit chosen for the next dequeue
     - the close clears the backlog bit before the search, and a dequeue of an emptied circuit does nothing
   * - ingress payload write and a fixed bank read slot
     - the fixed slot wins, and the write waits for the next free cycle of that bank

Their outcomes at the ports are given in the section on requests that meet in :doc:`interface`. Two Murphi models
check these rules, one of the list operations as messages at two circuits and five cells (three for received cells
and the two-cell reserve), and one of the descriptor and link pipeline cycle by cycle with its slots at two circuits
and three cells. Both check ownership, order, frame boundaries and deadlock and passed. The Models section of
:doc:`units/qm` gives their sizes and what they leave out.


Resets
------

The chip has one reset pin for its functional logic, ``rst_n``, and one for the TAP, ``trst_n``. Each clock domain
releases ``rst_n`` through one synchronizer of its own, and two resets derived from these act on part of the chip:
the queue reset, which BIST also asserts, and the line reset, which the rx_clk monitor also asserts.

.. list-table::
   :header-rows: 1
   :widths: 16 18 26 40

   * - reset
     - minimum length
     - clears
     - time to ready after release
   * - ``rst_n``, clk domain
     - 40 ns
     - every clk register, BIST status, counters, management registers, the CAM
     - 2 clk cycles of synchronizer, then the 1,024-cycle initialization sweep, which ends at clk cycle 1,026
       after the rising edge of ``rst_n``
   * - ``rst_n``, rx_clk domain
     - 40 ns
     - line receive (to HUNT), both FIFO pointers, rx-domain counters
     - ``rst_rx_n`` at the second rx_clk edge and the line reset at the fourth, so that the first byte used is that
       of the fifth edge, then delineation: the first cell passed on is the eighth counted from the first correct
       HEC (about 5.6 us at line rate)
   * - queue reset after BIST
     - 2 clk cycles, internal
     - ingress (not the FIFO read pointer), lookup pipeline, queue manager, scheduler, reassembly, management
       command state
     - the 1,024-cycle initialization sweep
   * - rx_clk monitor
     - 64 clk cycles without an rx_clk edge
     - delineation and packing in line receive (not the FIFO write pointer)
     - asserted at the third rx_clk edge after the monitor's request, which is the third edge after rx_clk
       returns for a stop of more than 680 ns and up to the sixth for a shorter one, and released at the 12th or
       13th, so that the bytes of the first 12 or 13 edges are ignored, then delineation as after ``rst_n``
   * - ``trst_n``
     - 50 ns
     - TAP state machine and instruction register (to IDCODE)
     - the first rising edge of tck after release, with ``tms`` high while ``trst_n`` rises

rst_n
~~~~~

``rst_n`` is asserted asynchronously in every flop of the clk and rx_clk domains and released through a two-flop
reset synchronizer in each domain (``rst_clk_n`` and ``rst_rx_n``). Because assertion is asynchronous, the minimum
length only has to cover the pad, the reset tree and the recovery of every flop. It is set at 40 ns, three rx_clk
periods and four clk periods, so that a pulse of that length is seen in both domains at any phase of either clock.
In test mode the raw ``rst_n`` drives the flops' resets, bypassing the synchronizers.

In the clk domain the queue reset ``rst_queue_n`` is ``rst_clk_n`` gated by the two flops that BIST sets (section
Queue reset after BIST), so it is released at the same clk edge as ``rst_clk_n`` and the memory wrappers' pin
registers, and the first write of the initialization sweep that its release starts reaches address 0. The sweep
takes 1,024 cycles, during which ingress drops every cell whose header it reads (counted as ``sweep_drops``) and
both buses stay idle. With the two synchronizer cycles it ends at clk cycle 1,026 after the rising edge of ``rst_n``,
and every cell, management cells included, whose header ingress reads after that is accepted.

In the rx_clk domain the line reset synchronizer takes ``rst_rx_n`` as its asynchronous input, so the line reset
is released two rx_clk edges after ``rst_rx_n``, at the fourth edge after the rising edge of ``rst_n``, and line
receive uses the bytes from the fifth edge on. It starts in HUNT, so ``lcd_alarm`` is 1 until SYNC is reached. SYNC
follows the first correct HEC in HUNT and 6 more in PRESYNC, and the cells whose headers were checked before SYNC
are not passed on, so the first cell passed on is the eighth counted from the first correct HEC, about 5.6 us at
line rate. The first cells passed on after SYNC reach the core while the sweep is still running and are dropped. At
line rate about 15 cells are lost in all after a reset.

The two domains release independently. If rx_clk is stopped during reset, the rx_clk domain stays in reset until
rx_clk runs, while the clk domain runs on and sees an empty FIFO. A line clock that shows no edge in the 64 clk
cycles after the release of ``rst_clk_n`` is taken as lost by the rx_clk monitor, and line receive then starts as
after a lost clock, using the bytes from the 15th or 16th rx_clk edge on. A reset that falls in the middle of a FIFO
transfer clears both pointers at once, so no partial cell is seen after release. The bus outputs take their reset
values as soon as ``rst_n`` falls, so a cell or frame in progress is cut and is not completed after release.

Queue reset after BIST
~~~~~~~~~~~~~~~~~~~~~~

BIST overwrites every macro, so the lists, descriptors and tables are lost. At the end of BIST the BIST control
raises ``queue_clear`` for one cycle. It sets the two flops of the queue reset (``u_rst_queue``, module
``reset_follow``), so ``rst_queue_n`` is asserted at the clk edge that samples ``queue_clear`` and released two
edges later. The queue reset resets ingress (but not the FIFO read pointer), the lookup pipeline, the queue manager
with its frame queue and prefetched pointers, the scheduler with its backlog bitmap, the reassembly and the
management command state exactly as ``rst_n`` does. The management registers (the congestion threshold of revision 2
among them), the counters and the BIST status are kept. The two bus serializers are not on the queue reset. The BIST
control empties them before it clears the queue reset, and the frame serializer keeps the aborting byte that a frame
cut under ``fb_xoff`` still owes, so that the byte is sent when ``fb_xoff`` falls, even after BIST. The
initialization sweep then runs again, and the host must reload the lookup tables and the circuit configuration.

rx_clk monitor
~~~~~~~~~~~~~~

A toggle flop on rx_clk is watched from the clk domain through a synchronizer. When it shows no edge for 64 clk
cycles, the clock is taken as lost: a stop whose rising edges of rx_clk, the last before it and the first after it,
are more than 650 ns apart is always a lost clock, one of 640 ns or less never, and one in between depending on the
phase of the last edge to clk. ``clock_lost`` is set at the 66th clk edge after the first clk edge that follows the
last rx_clk edge, and at the next clk edge, 670 to 680 ns after the last rx_clk edge, ``lcd_alarm`` is set and the
monitor raises a line reset request (``line_hold``). The request is held until eight clk cycles after ``clock_lost``
clears, and while it is held the status register reads HUNT and ``lcd_alarm`` stays set. Two flops on rx_clk take
the request and clear the line reset synchronizer, so the line reset, which clears the delineation and packing logic
of line receive, is asserted and released on rx_clk. It is asserted at the third rx_clk edge after the request
rises, and line receive runs on until then. For a stop of more than 680 ns the request rises before the clock
returns, and the line reset is asserted at the third edge after the return. For a shorter stop the request can rise
after one to three edges of the returned clock, and the line reset then comes up to three edges later: at 77.76 MHz
at the fourth edge or later only for a stop of at most 680 ns, at the fifth or sixth only for at most 667.1 ns, and
at the sixth only for at most 654.3 ns. ``clock_lost`` clears two to three clk cycles after the first edge, and the
line reset is released at the fourth rx_clk edge after the request falls, which is the 12th or 13th edge after the
return at 77.76 MHz. The bytes of the first 12 or 13 edges are therefore ignored, except that the bytes sampled
before the line reset's edge, but for the one sampled at the edge just before it, are still checked for parity
(``rx_parity_errors``): the byte of the first edge for a stop of more than 680 ns, and those of up to the first four
edges for a shorter stop. Then the hunt starts again. ``lcd_alarm`` stays set until SYNC is reached again.

The FIFO write pointer is not on the line reset. Counted from the rx_clk edge that samples its last byte, a cell is
committed to the FIFO at the sixth edge and published over the seven edges after that. A cell whose commit edge is
not later than the line reset's edge is delivered, and a cell whose commit edge would come later is discarded. For
a stop of more than 680 ns, a cell whose last byte is sampled at the last edge before the clock stops or at one of
the two edges before it is discarded; with the line reset at the fourth edge after the return, one whose last byte
is sampled at the last edge or the one before it; at the fifth, one whose last byte is sampled at the last edge;
and at the sixth, none. A committed cell whose last byte is sampled up to 12 edges before the last edge is
delivered once the clock returns, and an earlier one at once.

trst_n
~~~~~~

``trst_n`` resets the TAP state machine and its instruction register asynchronously, with IDCODE selected. Its
release is not synchronized to tck, so the TAP follows ``tms`` from the first rising edge of tck after release, as
IEEE 1149.1 requires. ``tms`` must be high while ``trst_n`` rises, so that the TAP stays in Test-Logic-Reset at
that first edge whatever its timing. The minimum low time is 50 ns, half a TCK period. ``trst_n`` works with tck
stopped. It does not affect BIST, which runs in the clk domain, and ``rst_n`` does not reset the TAP.


Initialization sweep
--------------------

The sweep runs after every release of ``rst_queue_n``, that is after ``rst_n`` and after BIST. In each of its 1,024
cycles it writes one address of each of the queue manager's memories:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - memory
     - written
   * - link
     - the next pointer of every cell, threading all 1,024 cells onto the free list
   * - descriptor
     - every circuit cleared: empty queue, mode closed, label zero
   * - reassembly
     - every circuit cleared: no partial frame
   * - lookup ways
     - the valid bit of all 4 x 512 entries cleared

The valid bits of the CAM entries, which are flops, are cleared when the sweep starts. At its end the free list
holds 1,024 cells, the frame queue is empty, every circuit is closed and no lookup entry is valid. While the sweep
runs, ``init_busy`` is high and is shown in the status register, ingress drops cells (``sweep_drops``), the buses
stay idle and management cells are dropped like any other cell.


Memory BIST
-----------

BIST runs March C- on all 13 macros at once through their BIST ports:

    w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0

with solid backgrounds. That is 10 operations per word, 10,240 cycles for the 1,024-word macros. The 512-word
macros run the test twice in the same time, so every macro is accessed in every cycle and the BIST phase draws the
full power on which the power grid is judged. Each collar compares the read data locally and keeps a sticky fail bit.

BIST is started and read through the TAP:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - action
     - time
   * - 1
     - reset the TAP (``trst_n`` low, or five tck cycles with ``tms`` high)
     -
   * - 2
     - shift the instruction MBIST_RUN (1000) into the IR, which starts BIST at Update-IR
     - synchronized into clk within 3 clk cycles
   * - 3
     - the BIST control stops ingress and the queue manager after their current cell and round, aborts a bus
       transfer that its xoff holds, and raises ``A_BIST_EN`` with an idle cycle on each side
     - at least 64 clk cycles
   * - 4
     - March C- on all macros, one idle cycle after ``A_BIST_EN`` falls
     - 10,240 clk cycles
   * - 5
     - queue reset and initialization sweep, after which done rises
     - 1,024 clk cycles
   * - 6
     - after at least 12,000 clk cycles (120 us, 1,200 tck cycles at 10 MHz), shift the instruction MBIST_STATUS
       (1001), capture and shift out 14 bits
     -
   * - 7
     - the macros pass when done is 1 and all 13 fail bits are 0, and if done is 0, step 6 is repeated
     -

BIST takes about 11,400 clk cycles from Update-IR to done, under the 12,000 that the host waits and well within the
40,000 allowed. Done is 0 from the start of a run until the sweep after it has ended, and an MBIST_RUN issued during
a run is ignored. The status bits are described in :doc:`interface`. A transfer that its xoff holds when BIST starts
is aborted, so BIST never waits on a stopped bus. The unit is described in :doc:`units/test`.


Scan
----

Every flop of the clk and rx_clk domains is on one of 8 full-scan chains. The chains are stitched by the project's
own script after global placement, in placement order, with lengths within 2% of each other. A lockup latch
(sg13g2_dllrq_1) is inserted wherever a chain passes from one clock tree to the other, and no chain ends on the first
stage of a synchronizer. The TAP and boundary register are not scanned, and the macros are tested by BIST.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - in test mode
   * - ``test_mode``
     - 1 throughout, so that the raw ``rst_n`` drives the flops' resets and the pad scan multiplexers are selected
   * - ``scan_en``
     - 1 to shift, 0 to capture, and 1 enables every clock gate
   * - ``clk``, ``rx_clk``
     - driven in phase by the tester at 40 ns (25 MHz) in shift and capture
   * - ``rx_data[k]``
     - scan-in of chain k
   * - ``cb_data[k]``
     - scan-out of chain k
   * - ``rst_n``
     - held high, except to test the resets

A pattern is applied in this order. With ``test_mode`` 1 and ``rst_n`` high, ``scan_en`` is raised and the chains
are shifted, one bit per clock, for the length of the longest chain. ``scan_en`` is lowered and one capture clock is
applied to clk and rx_clk together. ``scan_en`` is raised again and the captured state is shifted out on
``cb_data`` while the next pattern is shifted in. Each chain begins at its ``rx_data`` pad and ends at a chain end
flop whose output drives the ``cb_data`` pad through the scan multiplexer.

In shift the tester drives ``scan_en`` with the clocks, so its tree must reach the SCE pins no earlier than the
clock trees reach the registers. On the build of aa61a90 the enable tree alone arrived up to 0.95 ns too early at
the slow corner, 0.77 ns at typical and 0.69 ns at fast (hold in shift, 247, 855 and 2,009 SCE pins). The scan
stitch therefore puts five sg13g2_dlygate4sd3_1 stages between the ``scan_en`` pad and the net of every SCE pin,
about 0.60, 0.38 and 0.25 ns a stage, which is 3.0, 1.9 and 1.3 ns at the slow, typical and fast corners. On the
build of 11699ca the SCE pins hold by 0.29 ns at the fast corner and 1.09 ns at the slow corner (u_mem_pay4
wmask_q[20], the flow's extraction at sign-off's factors in shift), and the shift period of 40 ns, with
``scan_en`` at 16 ns at most after the clock, leaves more than 15 ns for setup. The flow's hold repair sees these
paths too and adds delay only where a leaf still falls short. A change of ``scan_en`` reaches the registers up to 3.0 ns
after it reaches the pad, well inside the tester period. The scan shift simulation on the final
netlist shifts a flush pattern through every chain, which shows each chain's length, and a pattern that shows
every cell.


Power
-----

The core is fed from 4 VDD and 4 VSS pads through a core ring of 14 um TopMetal1 and TopMetal2 straps. A mesh of
14 um straps every 100 um per rail, upright on TopMetal1 and level on TopMetal2, covers the core with 14% of each
layer per rail. Level Metal5 straps, 4 um every 30 um, cross every macro row to reach the macros' Metal4 supply pins,
and Metal1 rails feed the standard cell rows. Signals are routed on Metal2 to Metal5, with Metal1 for cell pins. The
grid is described in :doc:`units/floorplan`.

The static IR drop is limited to 2% per rail at 1.25 times the power of BIST on all macros at once, which draws more
than traffic at full rate. Drop scales with current, so the limit is judged as 1.6% on the BIST window of the
workload run, between ``FIGURE bist_start_ns`` and ``FIGURE bist_end_ns``, in which every macro is accessed in every
cycle. That window draws about 160 mA at the typical corner, an estimate. The stock mesh of 2.2 um straps at 75.6 um
is too light for this. The mesh above, with about 10% of TopMetal1 and TopMetal2 per rail, gives an estimated drop
of 0.6%. The measured figures are recorded with the sign-off runs.

The flow's final report, the stock one of OpenROAD-flow-scripts, prints a static drop of its own, 2.57% on VDD at
248 mW on the routed database of the build of 5a68751. It takes the slow corner's Liberty and OpenSTA's default
toggle rates, since it reads no simulation activity, counts the pad cells' 72 mW in the current, and feeds the rail
at every shape of its block pin, which the grid stage makes of every TopMetal1 and TopMetal2 strap of the ring and
mesh, so that the ring and mesh carry no drop in that figure. Sign-off feeds each rail at its pads alone, leaves the
pads' own current out and draws the current of the BIST window at the typical corner, the case from which the limit
above is derived, so its figure of 1.43% on VDD at 166.3 mW on the same build is the one judged.


Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - unit
     - estimated cells
   * - line receive
     - 1,500
   * - receive FIFO
     - 3,400
   * - lookup with 16 CAM entries (8 built, see below)
     - 3,500
   * - queue manager and initialization
     - 3,200
   * - reassembly
     - 2,500
   * - egress scheduler
     - 5,400
   * - cell egress and frame streamer
     - 2,000
   * - management
     - 3,000
   * - BIST sequencer and collars
     - 3,000
   * - TAP and boundary register
     - 1,200
   * - synchronizers, pads, wrappers
     - 800
   * - total logic
     - about 29,500, about 34,000 after scan, clock tree and repair

Each CAM entry is about 130 cells. The number of entries (8 to 32, 16 planned) is the one that brings the total
nearest 32,000 cells. The first synthesis of the whole RTL gave 36,580 logic cells (buffers, inverters, ties and
delay cells aside) with 16 entries, and 11,403 flip-flops, so no legal entry count reaches 32,000, and the fewest
entries come nearest: the CAM has 8 entries, about 1,000 cells fewer (about 35,500 logic cells). The planned size
is corrected to about 36,000 logic cells with 8 entries. The estimate above was low mainly in flip-flops: the pin
registers of the 13 memory wrappers (about 2,900), the double-buffered bus serializers (about 1,600) and the
command and result words of management. The receive FIFO of four cells adds 1,024 flip-flops and a wider read
multiplexer: the sign-off command counts 42,335 logic cells in the build of 0ce7487, whose synthesized netlist has
51,512 cells against 48,187 with a FIFO of two cells.

With 8 entries the CAM holds the spill of a full table in every label set that the hash placement test draws: it
places 1,024 random labels for each of 2,000 seeds (label sets) and spills 1.96 entries on average, at most 8;
three label sets need all eight entries and none needs more (``python3 model/test_hash_placement.py``, which fails
when a set needs more entries than the CAM has). The host places every entry itself, so the chip never searches
for a free slot: when a label's four way slots are taken and every CAM entry is valid, the host has no place for
it. A write to a CAM address at or above the number of entries (0x0808 to 0x081F) is refused: its reply word has
the failure bit set and nothing changes, as for any failed command (the ``mgmt`` bench run writes 0x0808 and reads
0x081F). The ID register gives the number of entries in bits 7:0 (0x0B0C0108), so that the host knows the CAM's
size.

The version field of the ID register (bits 15:8) and that of the JTAG IDCODE (bits 31:28) read 1 in revision 1
and 2 in revision 2, and the host and the tester tell the revisions apart by them. Both values are given in
:doc:`interface`, sections Address map and JTAG, and the change behind them in :doc:`revision_2`, section Identity.
