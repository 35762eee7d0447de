Integration notes
=================

barnacle-qm is a standalone part of 68 pads in IHP SG13G2 for access line cards. It takes the framer's OC-12
byte stream on the west end of the south row, and sends cells on the cell bus at the east end and frames on the
frame bus in the centre. The host configures it with command cells on a reserved label and reads the replies on
the frame bus. The part is a pin-compatible successor to the previous part, so the line card is reused. The die is
4,006 x 2,957 um with its seal ring, and the bond pads are 70 x 70 um, 70 um inside the die edge. The ports and
formats are specified in :doc:`interface`, the chip in :doc:`specification` and every pad's position in
:doc:`pinout`.

The design is not signed off. Layout figures below come from the build of 5a68751, on which every check of the
sign-off command passes but its own routing row (a 'tool:' row, see the README) and the release run ended SIGNOFF
FAIL on that row alone; its records are runs/signoff_5a68751.rst and runs/release_1.0.rst. The RTL of that build
precedes the change of 0ce7487 (receive FIFO of 32 words, line and queue resets).


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - supply
     - nominal
     - timed at
     - pads (edge and position in :doc:`pinout`)
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 V to 1.32 V
     - four pairs: west 6 and 7, east 8 and 9, north 1 to 4
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 V to 3.6 V
     - six pairs: south 12 and 13, south 28 and 29, west 1 and 2, west 9 and 10, east 1 and 2, east 11 and 12

The corners are slow (1.08 V core, 3.0 V pad ring, 125 C), typical (1.2 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V,
-40 C). Every supply pad must be bonded and connected, because the static IR drop was judged with all four VDD and
four VSS pads feeding the core ring.


Pads and board loads
--------------------

.. list-table::
   :header-rows: 1
   :widths: 38 26 12 24

   * - pads
     - pad cell
     - drive
     - board load at most
   * - ``fb_data[7:0]``, ``fb_sop``, ``fb_eop``, ``fb_err``, ``fb_valid``, ``fb_clk``, ``cb_data[7:0]``,
       ``cb_soc``, ``cb_valid``, ``cb_parity``, ``cb_clk``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 10 pF
   * - ``lcd_alarm``
     - sg13g2_IOPadOut16mA
     - 16 mA
     - 5 pF
   * - ``tdo``
     - sg13g2_IOPadTriOut16mA
     - 16 mA, tristate
     - 5 pF
   * - every input
     - sg13g2_IOPadIn
     -
     -

Every signal pad is a 3.3 V CMOS pad on IOVDD. The loads are those of the specification, and the constraints time
every output at its load. At 10 pF the 16 mA pad rises in 1.8 ns at the fast corner and 4.2 ns at the slow corner.
``tdo`` and ``lcd_alarm`` each drive one board input and its trace, 5 pF. The tables of the tristate pad end at
10 pF, and its own pin adds 0.25 pF. ``tdo`` is driven only in Shift-IR and Shift-DR and is high impedance
otherwise. ``lcd_alarm`` is a status level that the host may sample at any time, valid 40 ns (4 clk cycles) after
it changes.

The board must tie ``test_mode`` and ``scan_en`` low in functional use. The tester drives them only in scan test.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - frequency
     - source and use
   * - ``clk``
     - 100 MHz
     - from the board, for the core, both buses and BIST. It must run whenever ``rst_n`` is released.
   * - ``rx_clk``
     - 77.76 MHz
     - forwarded by the framer with ``rx_data``, asynchronous to clk. It may stop, which ``lcd_alarm`` reports.
   * - ``tck``
     - up to 10 MHz
     - the board's JTAG controller or tester, asynchronous to both
   * - ``fb_clk``, ``cb_clk``
     - 100 MHz
     - ``clk`` forwarded from the root of its tree through the same pad type as the bus data

Line receive samples ``rx_data``, ``rx_valid`` and ``rx_parity`` on the rising edge of ``rx_clk``. They must settle
no later than 5.5 ns after that edge at the pins and hold until 1.0 ns after it.

Bus data changes between 1.0 and 5.5 ns after the rising edge of the bus's forwarded clock at the pins, at a board
load of 10 pF, so the receiver has 4.5 ns of setup and 1.0 ns of hold, less the board's own skew between the
clock and data traces. On the build of 5a68751 the project's bus output check read a worst setup margin of
+0.047 ns at the slow corner (cb_parity) and a worst hold margin of +0.053 ns at the fast corner (cb_data[3])
against that window. The
margins are thin by design, so the clock and data traces of one bus should be matched in length.

JTAG inputs settle within 40 ns of the rising edge of ``tck`` and are sampled at the next rising edge. ``tdo``
changes on the falling edge and is valid 40 ns before the next rising edge.


Reset and start-up
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - conditions and time to ready
   * - ``rst_n``
     - 40 ns low
     - asserted asynchronously, released through a synchronizer in each clock domain. The core accepts every
       cell, management cells included, whose last byte is sampled after clk cycle 1,002 after ``rst_n`` rises
       (10.0 us). Cells that end earlier may be dropped and counted in ``sweep_drops``.
   * - ``trst_n``
     - 50 ns low
     - resets the TAP alone, with IDCODE selected. ``tms`` must be high while ``trst_n`` rises. It works with
       ``tck`` stopped.

A start-up runs as follows:

1. Bring up IOVDD and VDD, and start ``clk``.
2. Hold ``rst_n`` low for at least 40 ns, and ``trst_n`` low for at least 50 ns with ``tms`` high. Until the TAP
   has been reset after power-up, by ``trst_n`` or by five ``tck`` cycles with ``tms`` high, it may be in EXTEST
   and drive the output pads from the boundary register, so ``trst_n`` should be low at power-up.
3. Release ``rst_n``. Both buses stay idle and ``lcd_alarm`` stays 1 until line receive reaches SYNC.
4. From clk cycle 1,002 after the release, send the lookup entries and the circuit configuration as command cells.
   The free cell count reads 1,023 on an idle chip.

Line receive uses ``rx_data`` from the fifth ``rx_clk`` edge after ``rst_n`` rises. If ``rx_clk`` is stopped
during reset, the core runs on, and a line clock that has shown no edge 64 clk cycles after the release is taken as
lost, so that line receive uses ``rx_data`` from its 15th or 16th edge. After the line clock starts, the first cell
passed on is the eighth counted from the first correct HEC, about 5.6 us at line rate, and about 15 cells are lost
in all after a reset at line rate. The bus outputs take their reset values as soon as ``rst_n`` falls, so a cell or
frame in progress is cut, and the receiver must discard it. ``rst_n`` does not reset the TAP, and ``trst_n`` does
not reset the core or stop BIST.


Configuration
-------------

The host configures the chip with command cells on the management label, VPI 0 and VCI 31, which is fixed and
needs no lookup entry. A command cell holds up to five 8-byte commands (write, read, close circuit), and every
command cell gets exactly one reply, a one-cell frame of 40 user bytes with the label bytes 0x00, 0x00, 0x01 and
0xF0, 44 bytes on the frame bus. The command and reply formats and the address map are given in :doc:`interface`.

A command cell whose commands touch circuits takes up to one queue manager round of 24 clk cycles for each such
command, while line cells arrive every 71 cycles and the receive FIFO holds four cells. The host must therefore
leave at least six cell times of idle or other traffic after each command cell, or wait for its reply. Command
cells sent closer together can be lost at the receive FIFO (counted in ``fifo_drops``). Two buffer cells are always
kept for replies, so a reply can be sent even when received traffic has filled the buffer.

The ID register (0x2000) reads 0x0B0C0108 in revision 1: part 0x0B0C, version 1 and an overflow CAM of 8 entries.
Revision 2 reads version 2 (section Revision 2). The host places every lookup entry itself, in one of the four ways
at that way's hash or in a CAM entry, so it knows when a label set does not fit. A write to a CAM entry at or above
8 fails.


Flow control
------------

``fb_xoff`` and ``cb_xoff`` are asynchronous and pass a two-flop synchronizer on clk. The bus stops at the next byte
boundary. At most 2 bytes follow the rising edge of xoff at the pin when it is set up to a clk edge, and at most 3
when the edge falls inside the first flop's setup and hold window, so the receiver must have room for 3 bytes after
it raises xoff. After xoff falls the bus resumes with the next byte after the same latency, with no byte lost or
repeated. An xoff pulse shorter than one clk period may be missed.

The bus receivers must discard a frame that ends with ``fb_err``, a frame followed by ``fb_sop`` before its
``fb_eop``, and a cell of fewer than 53 bytes. These occur only after a reset or a BIST start in mid-transfer.


Revision 2
----------

Revision 2, released as 1.1, adds congestion marking on the cell bus for the switch behind it. It has the same pads,
pin order, board loads and bus timing specification as revision 1, and everything above holds for it except where
this section says otherwise. Its layout is made as an engineering change on the database of release 1.0.1, and that
change has not yet been built, so every layout figure in this document is revision 1's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - revision 1 (1.0, 1.0.1)
     - revision 2 (1.1)
     - field
   * - ID register, 0x2000
     - 0x0B0C0108
     - 0x0B0C0208
     - version, bits 15:8
   * - JTAG IDCODE
     - 0x10B0C001
     - 0x20B0C001
     - version, bits 31:28
   * - register 0x2006
     - unknown, the command fails
     - congestion threshold, bits 10:0
     -
   * - BSDL file
     - ``views/barnacle_qm.bsd``
     - ``views/barnacle_qm_efci.bsd``
     - the IDCODE differs, nothing else

Host software tells the revisions apart by the version field of the ID register, and a tester or board test by
that of the IDCODE. Every other field is the same in both. A boundary-scan tool must be given the BSDL file of the
part's revision, because each file holds its own IDCODE and a tool that checks the IDCODE rejects the other
revision. The boundary register, the instructions and the pin map are the same in both files.

The congestion threshold T is written and read with command cells like the frame cap. It is compared with the number
of free buffer cells, which the free cells register (0x2003) follows, by the rule of :doc:`interface`, section
Congestion marking. T is 0 after ``rst_n``, which leaves marking off, so the host writes it after every reset
together with the rest of the configuration. BIST keeps it, like the frame cap. A new value may be written at any
time, in traffic too, and what it does to cells already dequeued is given in :doc:`interface`, section Requests
that meet.

The switch sees user-data cells (PTI 0xx) of cell-mode circuits arrive with PTI bit 1 set while few buffer cells
are free, with their HEC generated over the marked header and correct parity. OAM and resource management cells
(PTI 1xx) are never changed, and a cell that was received with PTI bit 1 set keeps it. The switch must therefore
accept PTI 010 and 011 from the chip, which revision 1 also passes on when the line sends them. The frame bus is
the same in both revisions, so the host's frames and replies do not change.

Scan test differs, because the new flip-flops lengthen some chains. What changes for the tester, and where the
chain lengths of revision 2 come from, is given in :doc:`test_procedures`.


Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - power, BIST window of the workload, typical corner
     - 166.3 mW
     - sign-off power check, build of 5a68751
   * - static IR drop, VDD
     - 1.43% (17.2 mV)
     - sign-off ir check, same run
   * - static IR drop, VSS
     - 0.94% (11.2 mV)
     - sign-off ir check, same run
   * - power in full-rate traffic
     - not measured
     -

The BIST window is the one in which all 13 macros are accessed in every cycle, the highest load that the
requirements foresee, so the VDD supply is sized from it. At 1.2 V, 166.3 mW is about 139 mA at the typical corner,
an estimate for the supply since the other corners were not measured. Traffic at full rate is taken to draw less,
as the requirements state, but no run has measured it.

The limit of 2% per rail at 1.25 times the BIST power is judged as 1.6% at the BIST power. It covers the die alone,
from its supply pads to the cells. The drop in the package, bond wires and board adds to it, and timing is signed
off at 1.08 V at the cells, so the board must hold VDD at the pads at least the on-chip drop above 1.08 V.


Memory BIST
-----------

BIST runs March C- on all 13 macros at once and is started and read through the TAP. Load MBIST_RUN (1000) into
the instruction register, and BIST starts at Update-IR. Wait at least 12,000 clk cycles (120 us), then load
MBIST_STATUS (1001), pass Capture-DR and shift out 14 bits, the fail bit of payload bank 0 first. The macros passed
when bit 13 (done) is 1 and bits 12 to 0 are 0. If done is 0, the status is read again.

BIST stops traffic, aborts a bus transfer that xoff holds, and erases every table and queue. It keeps the
counters, the frame cap and the frame timeout. Cells received while it runs are dropped at the receive FIFO, and
the host reloads the configuration afterwards. The procedure at the pads is given in
:doc:`test_procedures`, and the BIST itself in the memory BIST section of :doc:`specification`.


Scan
----

Scan uses 8 chains over every flop of the clk and rx_clk domains, balanced within 2% and stitched in placement
order, with lockup latches where a chain passes between the two clock trees. With ``test_mode`` high and ``rst_n``
held high, ``rx_data[k]`` is the scan-in and ``cb_data[k]`` the scan-out of chain k, ``scan_en`` selects shift, and
the tester drives ``clk`` and ``rx_clk`` in phase at 25 MHz. The TAP is not scanned and is tested through JTAG. The
chain lengths are given in the scan report of the flow. The pin settings, timing and chains are given in
:doc:`test_procedures`.



Hand-off views
--------------

``make views`` builds the views from the final database of the build in ``build/`` into ``build/views/``, and
``make signoff`` builds them after the seal ring and fill. ``make views VIEWS_BUILD=folder`` takes them from
another build folder. Each step stops if its input is missing, and ``make check-views`` reads the abstract with
OpenROAD and the timing models with OpenSTA and compares their pins with the netlist's ports.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file in ``build/views``
     - content
   * - GDS
     - ``barnacle_qm.gds``
     - the layout that sign-off judges, with pad ring, seal ring and fill
   * - LEF
     - ``barnacle_qm.lef``
     - abstract of the die: outline, bond pad pins on TopMetal2, obstructions on every layer
   * - Liberty
     - ``lib/barnacle_qm_slow.lib``, ``_typ``, ``_fast``
     - timing model of the chip at each corner, from the functional constraints without a driving cell and the
       extraction at that corner
   * - netlist
     - ``netlist/barnacle_qm.v``
     - the final netlist without physical-only cells, as the final stage writes it
   * - netlist
     - ``netlist/barnacle_qm_physical.v``
     - every instance, fill, antenna diodes, pad fillers and bond pads included, with supply connections
   * - SPEF
     - ``spef/barnacle_qm_slow.spef``, ``_typ``, ``_fast``
     - the extraction of the final layout, capacitance times 1.12 (slow), 1.0 and 0.88 (fast), as sign-off
       reads it
   * - SDC
     - ``sdc/func.sdc``, ``shift``, ``capture``, ``bist``, ``jtag``, ``common.sdc``
     - the constraints of each mode that sign-off times, with the shared file that each one reads
   * - BSDL
     - ``barnacle_qm.bsd``
     - the TAP instructions and the boundary register order, kept in ``views/``. The file of revision 2,
       ``views/barnacle_qm_efci.bsd``, is written into ``build/efci/views`` by ``make efci-bsdl``.
   * - pin order
     - ``pinout.rst``
     - every pad with its edge and position, kept as :doc:`pinout`

The BSDL file and the pin order are generated from the pad and boundary order of the scripts and are kept in the
repository. ``make update-views`` copies them in when they change, and the sign-off command checks that the kept
copies equal the built ones.

Three properties of the views need care. The Liberty models have no arc from ``clk`` to ``fb_clk`` and ``cb_clk``,
because the forwarded clocks are defined at those outputs and the model writer gives them arcs from themselves,
which OpenSTA drops with a warning, so the buses are timed at the board from the window above. The models hold the
functional mode only. In the LEF the supply pins carry the core ring and mesh as well as their bond pads, and the
obstructions cover the die from 70 um inside its edge on every layer, the bond pad pins included.


Against the previous part
-------------------------

The south row keeps the previous part's order, so the bus and line wiring of the board is reused. The requirements
describe the previous part by that row alone, so each of the following needs of this part must be checked on the
reused board:

- a 100 MHz clock on ``clk`` and a 3.3 V pad ring supply beside the 1.2 V core supply, with every supply pad of
  :doc:`pinout` connected
- ``test_mode`` and ``scan_en`` tied low, and a JTAG connection with ``trst_n`` and ``tms`` as above
- loads within 10 pF on the buses and forwarded clocks and within 5 pF on ``tdo`` and ``lcd_alarm``
- receive space for 3 bytes after xoff, and receivers that discard aborted frames and short cells
- a host that loads the configuration through the management label after every reset and every BIST run, paced
  as above, and that reads the CAM size from the ID register


Known limits
------------

- The sign-off command's routing row stays open ('tool:'), so no run gives SIGNOFF PASS; on the build of 5a68751
  every timing path passes, with +0.058 ns of register hold and +0.047 / +0.053 ns of bus output setup and hold as
  the thinnest margins. The README gives the state of sign-off.
- BIST destroys the configuration and drops the cells received while it runs.
- Received cells are dropped at 2 free cells, not 0, since two cells are kept for replies.
- A frame freed by the timeout sweep is not followed by discard, so cells of that frame that arrive later form a
  new partial frame, which fails its check at its end-of-frame cell.
