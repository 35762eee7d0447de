barnacle-qm interface
=====================

barnacle-qm has three byte buses on its south edge: the line receive bus from the framer, and the frame bus and
the cell bus towards the host and the switch. It is configured in-band by command cells on a reserved label and
answers with reply frames. JTAG gives access to the boundary register and to memory BIST. This document gives
everything that can be seen at the ports and registers, and the outcome wherever two requests meet on one address
or resource. The chip's organization is given in :doc:`specification`.

The chip exists in two revisions. Revision 2, released as 1.1, adds congestion marking on the cell bus, set by one
new register, and carries version 2 in the ID register and the IDCODE. Everything else is the same in both, and
where they differ this document gives both. The design of revision 2 is given in :doc:`revision_2`.

Bytes are numbered from 0 in the order in which they cross the pins, and bit 7 of a byte is its most significant
bit. Within a cell, bytes 0 to 3 are the header, byte 4 is the HEC and bytes 5 to 52 are payload bytes 0 to 47.


Ports
-----

Timing budgets are given at the pins. An input budget is the time after the clock edge at which the input settles
(maximum) and the time to which it holds (minimum). An output budget is the window after the forwarded clock's rising
edge in which the output may change. The bus outputs and their forwarded clocks drive a board
load of 10 pF, and ``tdo`` and ``lcd_alarm`` 5 pF. Reset values apply while ``rst_n``
is low, and for the JTAG pads while ``trst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 32 12 26

   * - port
     - dir
     - clock
     - timing budget
     - reset value
     - pad cell
   * - ``clk``
     - in
     -
     - 10 ns, 300 ps setup and 50 ps hold uncertainty
     -
     - sg13g2_IOPadIn
   * - ``rst_n``
     - in
     - async
     - asserted asynchronously, released through a synchronizer, low for at least 40 ns
     -
     - sg13g2_IOPadIn
   * - ``rx_clk``
     - in
     -
     - 12.86 ns (77.76 MHz), asynchronous to clk
     -
     - sg13g2_IOPadIn
   * - ``rx_data[7:0]``
     - in
     - rx_clk
     - settles 5.5 ns after the rising edge at most, holds 1.0 ns after it at least
     -
     - sg13g2_IOPadIn
   * - ``rx_valid``
     - in
     - rx_clk
     - as ``rx_data``
     -
     - sg13g2_IOPadIn
   * - ``rx_parity``
     - in
     - rx_clk
     - as ``rx_data``
     -
     - sg13g2_IOPadIn
   * - ``fb_data[7:0]``
     - out
     - fb_clk
     - changes between 1.0 and 5.5 ns after the rising edge of ``fb_clk`` (4.5 ns setup, 1.0 ns hold)
     - 0
     - sg13g2_IOPadOut16mA
   * - ``fb_sop``, ``fb_eop``, ``fb_err``, ``fb_valid``
     - out
     - fb_clk
     - as ``fb_data``
     - 0
     - sg13g2_IOPadOut16mA
   * - ``fb_clk``
     - out
     -
     - clk forwarded from the root of its tree
     - running
     - sg13g2_IOPadOut16mA
   * - ``fb_xoff``
     - in
     - async
     - synchronized by two flops on clk
     -
     - sg13g2_IOPadIn
   * - ``cb_data[7:0]``
     - out
     - cb_clk
     - changes between 1.0 and 5.5 ns after the rising edge of ``cb_clk`` (4.5 ns setup, 1.0 ns hold)
     - 0
     - sg13g2_IOPadOut16mA
   * - ``cb_soc``, ``cb_valid``
     - out
     - cb_clk
     - as ``cb_data``
     - 0
     - sg13g2_IOPadOut16mA
   * - ``cb_parity``
     - out
     - cb_clk
     - as ``cb_data``
     - 1
     - sg13g2_IOPadOut16mA
   * - ``cb_clk``
     - out
     -
     - clk forwarded from the root of its tree
     - running
     - sg13g2_IOPadOut16mA
   * - ``cb_xoff``
     - in
     - async
     - synchronized by two flops on clk
     -
     - sg13g2_IOPadIn
   * - ``test_mode``
     - in
     - static
     - 0 in functional use, 1 for scan
     -
     - sg13g2_IOPadIn
   * - ``scan_en``
     - in
     - clk
     - 0 in functional use, and in scan an input delay of up to 16 ns against clk and rx_clk at 40 ns
     -
     - sg13g2_IOPadIn
   * - ``tck``
     - in
     -
     - 100 ns, asynchronous
     -
     - sg13g2_IOPadIn
   * - ``tms``, ``tdi``
     - in
     - tck
     - input delay up to 40 ns after the rising edge of ``tck``, sampled on the next rising edge
     -
     - sg13g2_IOPadIn
   * - ``trst_n``
     - in
     - async
     - asserted and released asynchronously, low for at least 50 ns, with ``tms`` high while it rises
     -
     - sg13g2_IOPadIn
   * - ``tdo``
     - out
     - tck
     - launched on the falling edge, output delay 40 ns: valid 40 ns before the next rising edge
     - high impedance
     - sg13g2_IOPadTriOut16mA
   * - ``lcd_alarm``
     - out
     - clk
     - status level, valid 40 ns (4 clk cycles) after it changes
     - 1
     - sg13g2_IOPadOut16mA

In test mode ``rx_data[k]`` is the scan-in and ``cb_data[k]`` the scan-out of chain k. In shift and capture, with
clk and rx_clk at 40 ns, the scan inputs have an input delay of up to 16 ns and the bus outputs an output delay of
16 ns, both against clk. Under EXTEST the boundary register drives every output pad except ``tdo``; the pads change on the falling edge of ``tck`` in Update-DR and are valid 40 ns before the next falling edge.


Line receive
------------

The framer delivers the SONET payload as a byte stream on ``rx_data``, sampled on the rising edge of ``rx_clk``.
Only bytes with ``rx_valid`` high are used, and a byte with ``rx_valid`` low is ignored entirely. Cells may start at
any byte, and the chip finds the cell boundaries itself.

``rx_parity`` makes the nine bits of ``rx_data`` and ``rx_parity`` odd. A byte with bad parity is counted
(``rx_parity_errors``) and used as received.

Cell delineation follows ITU-T I.432 in byte mode. The HEC is the CRC-8 of header bytes 0 to 3 with generator
x^8 + x^2 + x + 1, exclusive-ored with 0x55.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - state
     - checks
     - leaves
   * - HUNT
     - the HEC at every byte position
     - to PRESYNC at the first correct HEC
   * - PRESYNC
     - the HEC at each following cell boundary
     - to SYNC after 6 consecutive correct HECs (DELTA), to HUNT at one incorrect HEC, the hunt going on from the
       byte after it
   * - SYNC
     - the HEC of every cell, with correction
     - to HUNT after 7 consecutive incorrect HECs (ALPHA), counted in ``delineation_losses``

Cells are passed on only in SYNC, and the cell whose header completes PRESYNC is not passed on, so the first cell
passed on is the eighth counted from the first correct HEC. No header is corrected in HUNT or PRESYNC. In SYNC the
receiver starts in correction mode, in which a header with a single-bit error is corrected and passed on
(``hec_corrected``) and a header with more errors is discarded. After any errored header it is in detection mode, in
which every errored cell is discarded. An error-free header returns it to correction mode. Every errored header
counts towards ALPHA, a corrected one included. Discarded cells count ``hec_discards``, including the seventh
errored cell that ends SYNC.

The payload is descrambled by the self-synchronizing x^43 + 1 descrambler: each payload bit is exclusive-ored with
the received bit 43 positions earlier, bits taken most significant first. Only the 48 payload bytes of each cell pass
through it, and header bytes do not advance it. It runs in PRESYNC and SYNC, so it is settled when SYNC is reached.

A cell with VPI 0 and VCI 0, whatever its PTI and CLP, is an idle or unassigned cell. It is discarded and counted
(``idle_cells``).

The header has the NNI format:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - VPI 11:4
   * - 1
     - VPI 3:0 in bits 7:4, VCI 15:12 in bits 3:0
   * - 2
     - VCI 11:4
   * - 3
     - VCI 3:0 in bits 7:4, PTI in bits 3:1, CLP in bit 0
   * - 4
     - HEC

``lcd_alarm`` is 1 while line receive is not in SYNC or rx_clk is lost, and 0 otherwise. It is registered on clk
and follows a change of the delineation state within 100 ns of the rx_clk edge that samples the HEC byte that
changes it: the state changes at the fourth rx_clk edge after that edge, then passes a synchronizer of two clk
cycles and the output register.

A line clock whose rising edges, the last before a stop and the first after it, are more than 650 ns apart is lost
(one of 640 ns or less never is, one in between may be), and ``lcd_alarm`` then rises 670 to 680 ns after the last
edge. When the clock returns, the bytes of the first 12 or 13 rx_clk edges (at 77.76 MHz) are ignored, and the
delineation starts again in HUNT, with ``lcd_alarm`` 1 until SYNC. Line receive runs on until its reset, which comes
at the third rx_clk edge after the clk edge 670 to 680 ns after the last edge, the one at which ``lcd_alarm`` rises:
at the third edge after the return for a stop of more than 680 ns, and up to the sixth for a shorter stop (the
fourth or later only for at most 680 ns, the fifth or sixth only for at most 667.1 ns, the sixth only for at most
654.3 ns). A parity error in a byte sampled before that edge, but for the one sampled at the edge just before it, is
still counted (``rx_parity_errors``): in the byte of the first edge for a stop of more than 680 ns. Counted from the
rx_clk edge that samples its last byte, a cell is committed to the receive FIFO at the sixth edge and published over
the seven edges after that. A cell committed not later than that reset's edge is delivered, and any other
is discarded: for a stop of more than 680 ns, a cell whose last byte is sampled at the last edge before the clock
stops or at one of the two edges before it; for a shorter stop fewer, and none when the reset comes at the sixth
edge after the return. Of the cells delivered, one whose last byte is sampled up to 12 edges before that last edge
comes out once the clock returns, and an earlier one at once.

The receive FIFO holds 32 words, four cells. A cell that finds fewer than seven free words in it at its header is
dropped whole (``fifo_drops``). This happens only when the core is held off, for instance during BIST or when
rx_clk runs faster than specified.


Cell bus
--------

Every cell of a cell-mode circuit leaves on the cell bus as 53 bytes, one per rising edge of ``cb_clk`` while
``cb_valid`` is high. ``cb_soc`` is high with byte 0 only. ``cb_parity`` makes ``cb_data`` and ``cb_parity`` odd in
every cycle, whether ``cb_valid`` is high or not. Cells may follow each other without a gap, and ``cb_valid`` may be
low between the bytes of a cell.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - outgoing VPI 11:4 (``cb_soc`` high)
   * - 1
     - outgoing VPI 3:0, outgoing VCI 15:12
   * - 2
     - outgoing VCI 11:4
   * - 3
     - outgoing VCI 3:0, PTI and CLP as received, with PTI bit 1 set on a cell marked in revision 2
   * - 4
     - HEC over bytes 0 to 3 as sent, CRC-8 exclusive-ored with 0x55
   * - 5 to 52
     - payload bytes 0 to 47, descrambled, as received

The outgoing VPI and VCI are read from the circuit's configuration when the cell is dequeued. PTI and CLP are those
of the received cell, after header correction, apart from the congestion mark of revision 2. Cells of one circuit
leave in the order in which they were received. Circuits with queued cells are served in round robin, one cell
each.

Congestion marking
~~~~~~~~~~~~~~~~~~

In revision 2 the chip marks congestion with the explicit forward congestion indication (EFCI) bit of the cell
header. A cell is marked when all of these hold:

- it belongs to a cell-mode circuit,
- its PTI bit 2 is 0 (a user-data cell),
- the congestion threshold T (register 0x2006) is not 0,
- F <= T, where F is the number of free buffer cells at the cell's dequeue.

F counts the cells of the 1,024-cell buffer that hold nothing. The cell being dequeued counts as held, and so do
the cells queued on every circuit, the cells of partial frames and of frames not yet dequeued by the frame streamer,
replies not yet dequeued, and received cells that ingress has already taken into the buffer. A cell that has been
dequeued for either bus counts as free, although it may still wait in a serializer or be on its way out. F is
therefore at most 1,023 at a dequeue. The free cells register (0x2003) reports one less than the free count, so a
cell is marked when that register, read at its dequeue, would show a value below T.

Threshold 0 never marks, and revision 1 never marks. Any threshold of 1,023 or more marks every user-data cell of a
cell-mode circuit. With no cell free (F = 0), every threshold other than 0 marks.

Each cell is judged once, in the queue manager round of its dequeue, before it reaches the cell serializer. It
keeps that decision whatever happens to T or to the free count afterwards, whether it is staged, on the bus or held
by ``cb_xoff``. Whether a buffer taken or freed in the dequeue's own round counts in F is given cycle by cycle in
section Decision point of :doc:`revision_2`. Two cases can be checked exactly at the ports:

- A lone cell on an idle chip is dequeued with F = 1,023. It is not marked at T = 1,022 and is marked at T = 1,023
  and above.
- When ``cb_xoff`` has held the cell bus until N cells of cell-mode circuits are queued behind the two that the
  serializer holds, with the line and the frame bus idle and no other cell held, the j-th cell dequeued from the
  queues after ``cb_xoff`` falls (j from 1) sees F = 1,023 - N + j. It is marked when 1,023 - N + j <= T.

A marked cell leaves with PTI bit 1 set, which is bit 2 of byte 3. PTI bits 2 and 0, CLP, the label and the
payload are unchanged. A cell received with PTI bit 1 set keeps it whatever T is. The HEC in byte 4 is generated
over the header as sent, marked or not, and ``cb_parity`` covers every byte as sent, the marked byte 3 included.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - PTI received
     - PTI sent, marked
     - PTI sent, not marked
     - cells
   * - 000, 001
     - 010, 011
     - 000, 001
     - user data, no congestion received
   * - 010, 011
     - 010, 011
     - 010, 011
     - user data, congestion received
   * - 100 to 111
     - as received
     - as received
     - OAM and resource management cells, never marked

For example, a cell with outgoing VPI 5, VCI 64, PTI 000 and CLP 0 leaves as 0x00 0x50 0x04 0x00 with HEC 0x25
when it is not marked, and as 0x00 0x50 0x04 0x04 with HEC 0x39 when it is.

The frame bus is not changed. Frames of frame-mode circuits, management replies and the four label bytes of every
frame leave it as in revision 1. A threshold write against cells already dequeued is given in section Requests that
meet.


Frame bus
---------

Every good AAL5 frame and every management reply leaves on the frame bus as its user data followed by its 4-byte
outgoing label, one byte per rising edge of ``fb_clk`` while ``fb_valid`` is high. Pad and trailer are not sent.
``fb_sop`` is high with the first byte and ``fb_eop`` with the last label byte. ``fb_valid`` may be low between the
bytes of a frame.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - byte
     - content
     - control
   * - 0
     - user data byte 0
     - ``fb_sop``
   * - 1 to L-1
     - user data bytes 1 to L-1, L from the trailer's length field
     -
   * - L
     - outgoing VPI 11:4
     -
   * - L+1
     - outgoing VPI 3:0, outgoing VCI 15:12
     -
   * - L+2
     - outgoing VCI 11:4
     -
   * - L+3
     - outgoing VCI 3:0, then 0000 (PTI 0, CLP 0)
     - ``fb_eop``

The label bytes are the circuit's outgoing label in header bytes 0 to 3, with PTI and CLP zero. The label is the one
configured when the frame's last cell was enqueued. Frames leave in the order in which their last cells were
enqueued, replies included.

A frame-mode circuit accepts cells with PTI 0xx as AAL5 data, and the frame ends at a cell with PTI bit 0 set. A
cell with PTI 1xx (OAM or resource management) on a frame-mode circuit is dropped before it changes the frame
(``oam_drops``). At the end of the frame the CRC-32 over the whole frame, trailer included, must leave the residue
0xC704DD7B, and the frame must have the smallest number of cells that holds its L user bytes and the 8-byte
trailer, with L from 1 to 65,535.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - CRC and length good
     - sent, ``frames_good``, then ``frames_sent`` when its last byte leaves
   * - CRC wrong
     - freed, ``frame_crc_errors`` only, whether or not the length is also wrong
   * - length 0 or cell count wrong
     - freed, ``frame_length_errors``
   * - a cell finds the cells of unfinished frames at the frame cap
     - the partial frame, if any, is freed, ``frame_cap_drops`` (counted also with no partial frame), and the
       circuit discards its cells up to and including the next end-of-frame cell
   * - a cell finds no free buffer
     - the partial frame is freed, ``buffer_drops``, and the circuit discards up to and including its end-of-frame
       cell
   * - a partial frame idle longer than the frame timeout
     - freed by the timeout sweep, ``frame_timeouts``

A frame-mode cell is judged in this order and counted once: PTI 1xx (``oam_drops``, also while the circuit
discards), no free buffer (``buffer_drops``), frame cap (``frame_cap_drops``).

``fb_err`` is 1 only with ``fb_eop``, and only on an aborted frame, which the receiver must discard. A frame is
aborted when memory BIST starts while it is on the bus: the bytes of the cell that the serializer holds are sent if
``fb_xoff`` is low, and the frame then ends with one byte of data 0 with ``fb_valid``, ``fb_eop`` and ``fb_err``
high. If ``fb_xoff`` is high when BIST starts, the transfer is cut where it stopped, and the aborting byte is sent
once ``fb_xoff`` is low again, before any later frame. A frame that has sent no byte owes nothing. A frame cut by
``rst_n`` is not completed and gets no aborting byte, so the receiver must also discard a frame that is followed by
``fb_sop`` before its ``fb_eop``.


Flow control
------------

``fb_xoff`` stops the frame bus and ``cb_xoff`` stops the cell bus. Each is asynchronous and passes a two-flop
synchronizer on clk. The bus stops at the next byte boundary, wherever it is in a cell or frame:

- ``*_valid`` is low from the third rising edge of clk after the first edge that samples xoff high. So at most 2
  bytes follow the rising edge of xoff at the pin when it is set up to a clk edge, and at most 3 when the edge falls
  inside the first flop's setup and hold window.
- While stopped, ``*_valid`` is low and the other outputs keep their values.
- After xoff falls, with the same latency, the bus resumes with the byte after the last one sent. No byte is lost
  or repeated.
- An xoff pulse shorter than one clk period may be missed.

xoff is ignored while ``rst_n`` is low. A transfer stopped by xoff when BIST starts is aborted, as above for the
frame bus, and on either bus a cell staged behind the one on the bus is dropped. On the cell bus the cut cell is not
completed, and the next cell starts with ``cb_soc``, so the receiver must discard a cell of fewer than 53 bytes.

The host must size its receive space for 3 bytes after it raises xoff. When a bus is held off long enough, the
buffer fills and received cells are dropped (``buffer_drops``).


Reset at the ports
------------------

While ``rst_n`` is low, and until the clk domain's synchronizer releases it, every bus output is at its reset value:
``*_valid``, ``*_sop``, ``*_eop``, ``fb_err``, ``cb_soc`` and the data are 0, and ``cb_parity`` is 1. The forwarded
clocks run. ``lcd_alarm`` is 1. The bus outputs take their reset values as soon as ``rst_n`` falls, so a cell or
frame in progress is cut and is not completed after release.

Line receive uses ``rx_data`` from the fifth rx_clk edge after ``rst_n`` rises. If rx_clk shows no edge in the 64
clk cycles after the clk domain's release, it is lost as in section Line receive, and line receive uses ``rx_data``
from the 15th or 16th rx_clk edge. The core accepts no cell until the initialization sweep has ended: a cell whose
last byte is sampled after clk cycle 1,002 after ``rst_n`` rises is accepted, and one that ends earlier may be
dropped (``sweep_drops``). Both buses stay idle until the sweep has ended.

``trst_n`` resets only the TAP. ``rst_n`` does not reset the TAP, and ``trst_n`` does not reset the core or stop
BIST. After BIST the queue logic is reset internally and the initialization sweep runs again. The ports behave as
after ``rst_n``, except that the counters, the frame cap, the frame timeout, the congestion threshold of revision 2
and the BIST status are kept.


Management
----------

The host sends command cells on the management label, VPI 0 and VCI 31, which is fixed. A management cell is
recognized before the lookup, so a table entry for that label has no effect. PTI and CLP of a management cell are
ignored. A management cell is executed completely before the next received cell is taken from the receive FIFO,
and after every earlier cell has been enqueued or dropped, so its commands act in line order with the cells around
it.

Ingress takes no cell from the receive FIFO while a command cell executes, so that the commands act in line order.
A command that touches a circuit takes up to one queue manager round. A command cell of five circuit commands sends
its reply 180 to 204 clk cycles after its last byte, as the phase of the round falls, and ingress takes the next
cell up to 168 cycles after that byte, while line cells arrive every 71 cycles. The receive FIFO holds four cells,
so user cells that follow a command cell at line rate are delivered. The host leaves at least six cell times of idle or other traffic after each command cell, or
waits for its reply, before it sends another command cell. Command cells sent closer together can overflow the
receive FIFO, and the cells lost are counted in fifo_drops.

A command cell carries up to five 8-byte command words in payload bytes 0 to 39, each sent most significant byte
first. Bytes 40 to 47 are ignored. The commands run in order, and the list ends at the first word with opcode 0 or
after five words. An error does not stop the list.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - content
   * - 63:60
     - opcode
     - 0 end of list, 1 write, 2 read, 3 close circuit, other values are an error
   * - 59:44
     - address
     - register or table address
   * - 43:0
     - data
     - write data, least significant bits used, ignored by read and close

The reply is a one-cell AAL5 frame on the frame bus with 40 bytes of user data and the label VPI 0, VCI 31. It holds
the five command words as executed, in the same positions:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - content
   * - 63
     - 1 if the command failed
   * - 62:60
     - opcode bits 2:0 as sent
   * - 59:44
     - address as sent
   * - 43:0
     - the data read, zero-extended, after a successful read, and otherwise the data as sent

The end-of-list word and the words after it are zero in the reply. Every management cell gets exactly one reply, an
empty list included. Its 44 bytes on the frame bus are the five reply words (bytes 0 to 39) and the label bytes
0x00, 0x00, 0x01 and 0xF0. A command fails, and changes nothing, for an unknown opcode, an unknown address, a write
to a read-only register, a CAM address at or beyond the number of CAM entries, a close outside the circuit range,
and a circuit write that changes the mode of a circuit whose queue or partial frame is not empty.

A reply needs one buffer cell. Received cells can only take a buffer while more than two cells are free, so two cells
are always left for replies. If no cell at all is free, the management cell is dropped without being executed
(``mgmt_drops``). Otherwise it is counted in ``mgmt_cells`` before its commands run, so a read of that counter
includes the cell itself.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - address
     - access
     - reset
     - content
   * - 0x0000 to 0x07FF
     - read, write
     - valid 0
     - lookup way entries: way = address bits 10:9, index = address bits 8:0
   * - 0x0800 to 0x081F
     - read, write
     - valid 0
     - CAM entries 0 to 31, where entries at or beyond the number of CAM entries fail
   * - 0x1000 to 0x13FF
     - read, write, close
     - closed, zero
     - circuit configuration of circuit 0 to 1,023
   * - 0x2000
     - read
     - 0x0B0C01nn, revision 2 0x0B0C02nn
     - ID: part 0x0B0C in bits 31:16, version in bits 15:8 (1 in revision 1, 2 in revision 2), number of CAM
       entries nn in bits 7:0
   * - 0x2001
     - read, write
     - 512
     - frame cap, bits 10:0
   * - 0x2002
     - read, write
     - 0 (off)
     - frame timeout, bits 7:0, in sweep periods of 24,576 clk cycles
   * - 0x2003
     - read
     -
     - free cells, bits 10:0
   * - 0x2004
     - read
     - 0
     - cells held by unfinished frames, bits 10:0
   * - 0x2005
     - read
     -
     - status: bits 1:0 delineation state (0 HUNT, 1 PRESYNC, 2 SYNC), bit 2 clock lost, bit 3 initialization
       running. Bits 1:0 read 0 from the cycle after bit 2 rises until eight clk cycles after it falls.
   * - 0x2006
     - read, write
     - 0
     - congestion threshold T, bits 10:0, revision 2 only. In revision 1 it is an unknown address and fails.
   * - 0x2100 to 0x2113
     - read
     - 0
     - counters 0 to 19, bits 31:0

Every other address fails. Data bits above a register's width are ignored on a write and read as 0.

Lookup entries
~~~~~~~~~~~~~~

A way entry and a CAM entry have the same format. The host places each circuit's label either in one of the four
ways, at the index given by that way's hash of the label, or in a CAM entry. The hashes are given in
:doc:`units/lookup_hash`. An entry written at another index never matches.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 38
     - valid
   * - 37:26
     - VPI
   * - 25:10
     - VCI
   * - 9:0
     - circuit
   * - 43:39
     - ignored on write, 0 on read

A received cell's label is looked up in ways 0 to 3 and then in CAM entries 0 upward, and the first valid entry
with the same VPI and VCI gives the circuit. A cell with no matching entry is dropped (``lookup_misses``). The way
and CAM entries are cleared by the initialization sweep after ``rst_n`` and after BIST.

Circuit configuration
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - content
   * - 40:30
     - count
     - read only, ignored on a write: cells queued on a cell-mode circuit, or cells of the partial frame of a
       frame-mode circuit
   * - 29:28
     - mode
     - 0 closed, 1 cell, 2 frame (AAL5), 3 reserved and treated as closed
   * - 27:16
     - VPI
     - outgoing VPI
   * - 15:0
     - VCI
     - outgoing VCI

Cells on a closed circuit are dropped (``closed_drops``). A write that keeps the mode changes the label at once,
and the new label applies to every cell dequeued after it, including cells already queued. A write that changes the
mode fails unless the circuit's queue and partial frame are empty. An accepted mode change clears the circuit's
reassembly state. Close keeps the outgoing label.

Close circuit (opcode 3 at 0x1000 + circuit) frees the circuit's queued cells (cell mode) or its partial frame
(frame mode), clears its discard state and sets its mode to closed, all before the reply is sent. To reuse a circuit
for another connection, the host removes the lookup entry, closes the circuit and then writes the new
configuration.

Registers
~~~~~~~~~

The frame cap limits the cells held by all unfinished frames together. A frame-mode cell that is not the last of its
frame and finds that many cells held frees its circuit's partial frame. The frame timeout, when not 0, frees a
partial frame that has received no cell for that many sweep periods. The timeout sweep visits one circuit per round,
so a sweep period is 1,024 rounds of 24 cycles, and a partial frame is freed more than T and less than T+2 periods
after its last cell. A partial frame already older than a newly written or lowered timeout is freed at the sweep's
next visit of its circuit, within one period of the write. The circuit does not then discard, so later cells of the
freed frame start a new partial frame, which fails its check at its end-of-frame cell. Free cells counts the cells
that are free when the command runs, not counting the cell that holds the reply, so it reads 1,023 on an idle chip.
Cells held by unfinished frames counts the cells in partial frames.

Free cells is never read with no cell free. A management cell is executed only while at least one cell is free,
and the cell that will hold its reply is taken only after its commands have run, so the register reads 0 at the
least and never wraps.

The congestion threshold of revision 2 sets the free count at which cells are marked, as section Congestion marking
gives, and section Requests that meet gives what a write does to cells already dequeued. Only ``rst_n`` clears it.

Counters
~~~~~~~~

Every counter has 32 bits, wraps, is read only and is cleared by ``rst_n`` alone. Counters 0 to 5 count in the
rx_clk domain and are read through a snapshot taken after the management cell has arrived, so a cell that arrives
before the snapshot may already be counted. A read of counters 0 to 5 fails while the line clock is lost.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - number
     - name
     - counts
   * - 0
     - ``rx_parity_errors``
     - bytes with ``rx_valid`` high and even parity
   * - 1
     - ``hec_corrected``
     - cells in SYNC whose header was corrected
   * - 2
     - ``hec_discards``
     - cells in SYNC discarded for a header error
   * - 3
     - ``delineation_losses``
     - changes from SYNC to HUNT
   * - 4
     - ``idle_cells``
     - cells with VPI 0 and VCI 0 discarded in SYNC, a corrected one also counted in ``hec_corrected``
   * - 5
     - ``fifo_drops``
     - cells dropped because the receive FIFO was full
   * - 6
     - ``lookup_misses``
     - cells with no matching lookup entry
   * - 7
     - ``closed_drops``
     - cells on a closed or reserved circuit
   * - 8
     - ``buffer_drops``
     - cells that found two or fewer free cells
   * - 9
     - ``oam_drops``
     - cells with PTI 1xx on a frame-mode circuit
   * - 10
     - ``frames_good``
     - frames that passed their CRC and length checks, replies not counted
   * - 11
     - ``frame_crc_errors``
     - frames freed for a wrong CRC
   * - 12
     - ``frame_length_errors``
     - frames freed for a wrong length or cell count
   * - 13
     - ``frame_cap_drops``
     - partial frames freed at the frame cap
   * - 14
     - ``frame_timeouts``
     - partial frames freed by the timeout
   * - 15
     - ``cells_sent``
     - cells completed on the cell bus
   * - 16
     - ``frames_sent``
     - frames completed on the frame bus, replies included, aborted frames not counted
   * - 17
     - ``mgmt_cells``
     - management cells executed
   * - 18
     - ``mgmt_drops``
     - management cells dropped for want of a buffer
   * - 19
     - ``sweep_drops``
     - cells dropped during the initialization sweep

The cells that a frame-mode circuit discards after a frame cap or buffer drop, up to its end-of-frame cell, are not
counted.


JTAG
----

The TAP follows IEEE 1149.1. ``tdo`` changes on the falling edge of ``tck`` and is driven only in Shift-IR and
Shift-DR. The instruction register has 4 bits and captures 0001. Until the TAP has been reset after power-up, by
``trst_n`` or by five tck cycles with ``tms`` high, it may be in EXTEST and drive the output pads from the boundary
register, so ``trst_n`` should be low at power-up.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 48

   * - instruction
     - code
     - data register
     - action
   * - EXTEST
     - 0000
     - boundary, 43 bits
     - the boundary register drives the output pads and captures the input pads
   * - IDCODE
     - 0001
     - IDCODE, 32 bits
     - selected after ``trst_n`` and in Test-Logic-Reset
   * - SAMPLE/PRELOAD
     - 0010
     - boundary, 43 bits
     - captures the pads without disturbing them, loads the update stage
   * - MBIST_RUN
     - 1000
     - bypass, 1 bit
     - starts memory BIST at Update-IR
   * - MBIST_STATUS
     - 1001
     - status, 14 bits
     - captures the BIST status at Capture-DR
   * - BYPASS
     - 1111 and every other code
     - bypass, 1 bit
     -

The IDCODE is 0x10B0C001 in revision 1 and 0x20B0C001 in revision 2: the version (1 or 2) in bits 31:28, part
number 0x0B0C in bits 27:12, manufacturer 0 in bits 11:1 and bit 0 set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - MBIST_STATUS bit
     - content
   * - 13
     - done: 1 when the last run and the initialization sweep after it have ended
   * - 0 to 5
     - fail of payload banks 0 to 5
   * - 6
     - fail of the descriptor memory
   * - 7
     - fail of the reassembly memory
   * - 8
     - fail of the link memory
   * - 9 to 12
     - fail of lookup ways 0 to 3

Bit 0 is shifted out first. A fail bit is 1 when a read of that macro differed from the expected value, and the fail
bits are valid while done is 1 and read 0 while done is 0. Done is 0 from the start of a run until it ends, and
after ``rst_n`` until the first run. An MBIST_RUN during a run is ignored. The BIST procedure is given in
:doc:`specification`.

The boundary register has one cell on every signal pad except the five JTAG pads, 43 in all. An input cell captures
its pad. An output cell captures the core's value and, under EXTEST, drives its pad from the update stage. The cell
order, from ``tdi`` to ``tdo``, is given in the BSDL file ``views/barnacle_qm.bsd`` of revision 1 and in
``views/barnacle_qm_efci.bsd`` of revision 2, which differs from it in the IDCODE alone.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - management write to a lookup entry against the lookup of a received cell
     - line order: cells before the management cell are looked up with the old entry, cells after it with the new
       one, because the management cell completes before the next cell is taken from the FIFO
   * - enqueue against dequeue of one circuit
     - the descriptor is forwarded between the two, and the dequeue sees the enqueued cell if the cell is in the
       queue at
       the dequeue's descriptor read, otherwise the cell leaves at the circuit's next turn
   * - splice of a good frame against the frame streamer at the frame queue's tail
     - the streamer takes the next head from the head register, so the new frame is sent right after the one in
       progress, and no frame is lost or sent twice
   * - management reply against received cell
     - the reply takes the enqueue slot first, and the received cell waits in its pending-enqueue register
   * - management circuit write against queue operations on that circuit
     - both take effect: queue operations change only head, tail and count, the write changes only label and mode
   * - mode change against a non-empty queue or partial frame
     - refused: the command fails and nothing changes
   * - label change against queued cells of a cell-mode circuit
     - the queued cells leave with the new label, except at most two cells already handed to the cell serializer
   * - congestion threshold write against cells already dequeued (revision 2)
     - The new threshold applies to every cell dequeued after the write, including cells received before the
       command cell and still queued. At most two cells decided before it are still to be sent, the cell on the bus
       and the one staged or on its way to the serializer, and they keep their marks. While ``cb_xoff`` holds the
       cell bus with cells queued, exactly the two cells that the serializer holds keep the old setting.
   * - close-circuit against cells in flight
     - Queued cells and the partial frame are freed before the reply. The cells already in the cell serializer, at
       most two, are sent.
       Cells of the circuit enqueued after the close are dropped as closed. Frames already spliced onto the frame
       queue are sent with the label that they were spliced with.
   * - timeout sweep against a new cell of the same partial frame
     - A cell enqueued in the round of the sweep step renews the frame's age first, so the frame is not freed. A
       cell arriving after the frame was freed starts a new partial frame, which fails its check.
   * - management read against a dequeue of the same circuit
     - the read returns the count after the dequeue of the same round
   * - frame cap reached by two circuits at once
     - each cell is judged in its own enqueue slot, in line order
   * - counter read against the event it counts
     - the order is free: the read returns the value before or after the event
   * - two commands of one cell on one address
     - in command order
   * - xoff against the start of a cell or frame
     - as for any other byte: the first byte is sent or held according to the latency above
   * - BIST start against traffic
     - Receive stops and cells are dropped at the receive FIFO (``fifo_drops``). The current round ends, transfers
       end or are aborted as above, and all queues and configuration are lost.
   * - MBIST_RUN against a running BIST
     - ignored
   * - ``trst_n`` against a running BIST
     - BIST runs on, and only the TAP is reset
