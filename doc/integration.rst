Integration notes
=================

barnacle-qm is a standalone part of 68 pads in IHP SG13G2, pin-compatible with the previous part, so the line card
is reused. It takes the framer's OC-12 byte stream on the south-west pads, and sends cells on the cell bus and frames
on the frame bus from the south-centre and south-east pads. It is configured in-band by command cells. This note
gives what chip and board integration need. The ports and formats are specified in :doc:`interface` and the chip in
:doc:`specification`.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the whole die with pad ring, seal ring and metal fill
   * - LEF
     - abstract of the die with its pads
   * - Liberty
     - timing model of the chip at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist, with scan chains and lockup latches
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - one constraint file per mode: func, shift, capture, bist and jtag
   * - BSDL
     - ``views/barnacle_qm.bsd``, the TAP instructions and the boundary register order
   * - pin order
     - :doc:`pinout`, every pad with its edge and position, written by ``make pinout`` from the pad placement
       script

The SDC files are kept in ``constraints/`` and the BSDL file in ``views/``. The GDS, LEF, Liberty, netlist and SPEF
are built from a clean checkout by the routed flow, which is not yet in place, and none of them is kept in the
repository.


Pin order and supplies
----------------------

The south row keeps the previous part's order, from west to east: line receive, an IO supply pair, the frame bus,
an IO supply pair and the cell bus, with bit 0 of each bus westmost. The full pad table, with the west, east and north
edges, is given in the pads section of :doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - supply
     - nominal
     - pads
     - placement
   * - VDD, VSS (core)
     - 1.2 V
     - 4 + 4
     - one pair on the west edge, one on the east edge, two on the north edge
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 6 + 6
     - two pairs on the south row between the bus groups, one pair at each end of the west and east edges

Every signal pad is a 3.3 V CMOS pad. The timing targets hold at the slow corner of 1.08 V core and 3.0 V IO
supply, 125 C.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - frequency
     - source and use
   * - ``clk``
     - 100 MHz
     - from the board, for the core, the buses and BIST, running whenever ``rst_n`` is released
   * - ``rx_clk``
     - 77.76 MHz
     - forwarded by the framer with ``rx_data``, asynchronous to clk, and may stop, which the chip reports on
       ``lcd_alarm``
   * - ``tck``
     - up to 10 MHz
     - from the board tester, asynchronous
   * - ``fb_clk``, ``cb_clk``
     - 100 MHz
     - ``clk`` forwarded with each bus, sampled by the receiver on the rising edge

The bus data changes between 1.0 and 5.5 ns after the forwarded clock's rising edge at the pins, at a board load of
10 pF. The receiver therefore needs at most 4.5 ns of setup and 1.0 ns of hold, less the board's own skew between
the clock and data traces.


Board rules
-----------

- Hold ``rst_n`` low for at least 40 ns with ``clk`` running. The core accepts cells 1,030 clk cycles after ``rst_n``
  rises, and line receive needs at least 7 cells to reach SYNC.
- Tie ``test_mode`` and ``scan_en`` low in functional use.
- Hold ``tms`` high while ``trst_n`` rises. ``trst_n`` must be low for at least 50 ns, and works with ``tck``
  stopped.
- After raising ``fb_xoff`` or ``cb_xoff`` the receiver must accept up to 3 more bytes.
- Discard a frame that ends with ``fb_err``, a frame followed by ``fb_sop`` before its ``fb_eop``, and a cell of
  fewer than 53 bytes.
- After reset and after BIST, load the lookup entries and the circuit configuration with management cells before
  traffic is expected.


BIST
----

Memory BIST is started and read through the TAP. Load MBIST_RUN (1000) into the instruction register, and BIST starts
at Update-IR. Wait at least 12,000 clk cycles (120 us), then load MBIST_STATUS (1001), pass Capture-DR and shift out
14 bits, fail bit of payload bank 0 first. The macros passed when bit 13 (done) is 1 and bits 12 to 0 are 0.

BIST stops traffic, aborts bus transfers that xoff holds, and erases every table and queue. It keeps the counters,
the frame cap and the frame timeout. The host reloads the configuration afterwards. The procedure at the pads is
given in :doc:`test_procedures`, and the BIST itself in the memory BIST section of :doc:`specification`.


Scan
----

Scan uses 8 chains over every flop of the clk and rx_clk domains, balanced within 2% and stitched in placement
order, with lockup latches where a chain passes between the two clock trees. With ``test_mode`` high and ``rst_n``
held high, ``rx_data[k]`` is the scan-in and ``cb_data[k]`` the scan-out of chain k, ``scan_en`` selects shift, and
the tester drives ``clk`` and ``rx_clk`` in phase at 25 MHz. The TAP is not scanned and is tested through JTAG. The
chain lengths are given in the scan report of the flow. The pin settings, timing and chains are given in
:doc:`test_procedures`.


Known limits
------------

- The xoff synchronizer lets up to 3 bytes follow the xoff edge when the edge falls inside its setup window, and 2
  otherwise.
- BIST destroys the configuration and drops the cells received while it runs.
- Command cells need six cell times between them, or the host waits for each reply. A command cell that touches
  circuits takes up to one queue manager round a command, and cells sent closer can be lost at the receive FIFO
  (counted in fifo_drops).
- Two buffer cells are always kept for management replies, so received cells are dropped at 2 free cells, not 0.
- A frame freed by the timeout sweep is not followed by discard, so cells of that frame that arrive later form a
  new partial frame, which fails its check at its end-of-frame cell.
- The overflow CAM holds 16 labels that the four ways cannot place. The host places every entry itself, so it
  knows when a label set does not fit.
- The power, IR drop and size figures in the specification are estimates until the sign-off runs measure them. The
  sign-off state of the design is given in the README.
