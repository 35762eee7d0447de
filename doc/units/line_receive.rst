Line receive
============

Line receive turns the framer's byte stream into cells in the receive FIFO. It consists of three modules. ``rx_line``
runs on ``rx_clk`` and does the parity check, cell delineation, header correction, descrambling, idle-cell discard and
packing, and counts the line events. ``rx_fifo`` holds 32 words of 64 bits between ``rx_clk`` and ``clk``.
``rx_monitor`` runs on ``clk``, watches ``rx_clk`` and drives ``lcd_alarm``. The behaviour at the pins is given in
:doc:`../interface`. This page describes how it is built.

Byte pipeline
-------------

Every stage of ``rx_line`` advances on every ``rx_clk`` edge and carries a valid bit, so a byte with ``rx_valid`` low
simply leaves a gap. The delineation logic sees one event per received byte, in line order, at most one per cycle.

.. table:: rx_line stages

   =====  ====================  ==========================================================================
   stage  module                work
   =====  ====================  ==========================================================================
   0      ``rx_line``           input registers at the pads, then the odd parity check of the registered byte
   1      ``rx_hec``            five-byte window, shifted on each valid byte; the newest byte is the HEC candidate
   2      ``rx_hec``            syndrome: CRC-8 of the four older bytes, XOR the newest byte, XOR 0x55
   3      ``rx_hec``            40 single-bit syndrome compares, corrected header, ``hec_good`` and ``hec_single``
   4      ``rx_delineation``    HUNT, PRESYNC and SYNC, byte position in the cell, pass or discard at the HEC byte
   5      ``rx_packer``         x^43 + 1 descrambler, payload word assembly, FIFO write port
   =====  ====================  ==========================================================================

The 40 single-bit syndromes are computed in Verilog by a constant function from the CRC-8 generator, so no table is
typed in. A syndrome that equals one of them marks that bit, and the header is corrected by exclusive-oring the
marked bits. An error in the HEC byte marks no header bit, and the header passes unchanged.

Delineation
-----------

The state is held in two flops, ``line_presync`` and ``line_sync`` (HUNT when both are low). In HUNT every event is a
candidate, and a zero syndrome moves to PRESYNC with the next byte counted as payload byte 0. In PRESYNC and SYNC a
six-bit position counter runs from 0 to 52 and only the event at position 4 is checked.

.. table:: Decision at the HEC byte

   =======  =======================================  ===============================================================
   state    syndrome                                 action
   =======  =======================================  ===============================================================
   HUNT     zero                                     PRESYNC, run count 0
   PRESYNC  zero                                     run count + 1; at DELTA = 6 go to SYNC in correction mode
   PRESYNC  not zero                                 HUNT
   SYNC     zero                                     pass, correction mode, run count 0
   SYNC     single-bit pattern, correction mode      pass corrected, ``hec_corrected``, detection mode, run count + 1
   SYNC     other non-zero                           discard, ``hec_discards``, detection mode, run count + 1
   SYNC     non-zero with run count at ALPHA - 1     as above, then HUNT and ``delineation_losses``
   =======  =======================================  ===============================================================

A cell is passed on only when its HEC is checked in SYNC, so the cell that completes PRESYNC is not passed. A
corrected header counts as incorrect towards ALPHA = 7. A passed cell whose corrected VPI and VCI are both zero is
discarded and counted in ``idle_cells``. A passed cell that finds the FIFO's ``space`` low at its HEC byte is dropped
whole and counted in ``fifo_drops``. The other cells are accepted, and their payload bytes are packed.

The descrambler advances on every byte at positions 5 to 52 in PRESYNC and SYNC, whether the cell is accepted or
not, and never in HUNT. Its state is the last 43 received payload bits, and each output bit is the received bit
exclusive-ored with the received bit 43 positions earlier, most significant bit of each byte first. It is settled
after six payload bytes, long before the first passed cell.

Packing and the FIFO write
--------------------------

An accepted cell is written as word 0, the header ``{32'b0, VPI, VCI, PTI, CLP}``, and words 1 to 6, each holding
eight payload bytes with the first byte in bits 63:56. ``rx_packer`` presents each word with its index in the cell
(``fifo_index`` 0 to 6), and ``rx_fifo`` writes it at its committed write pointer plus the index. With word 6 the
packer pulses ``fifo_commit``, which moves the committed pointer on by seven.

The write pointer seen by the core does not jump by seven. A Gray-coded pointer may change by one step at a time, so
the published pointer follows the committed one by one word per ``rx_clk`` cycle after the commit, which takes seven
cycles, well within the 53 bytes of the next cell. The core takes a cell only when seven words are present, so it
never starts on a partly published cell. A cell cut by a delineation reset is never committed, and its words are
overwritten by the next cell.

``space`` is registered and high when at least seven words are free, counted against the committed pointer and the
synchronized read pointer. A commit reaches ``space`` two cycles later, while the next HEC byte is at least five bytes
away.

Receive FIFO
------------

``rx_fifo`` holds 32 words, four cells of seven words and four spare, in flops without reset, each word behind its
own ``clock_gate`` enabled by its write, in place of a hold multiplexer on every bit. Its pointers have six bits, so
a full FIFO is told apart from an empty one. The write pointer is synchronized into the ``clk`` domain and the read
pointer into the ``rx_clk`` domain, each through a ``sync2`` of six bits on a Gray-coded register.

On the read side, ``read`` in cycle t advances the read pointer and loads the word into the ``read_data`` register,
valid in cycle t+1. ``read_count`` is registered and gives the words present, counting every read up to the
previous cycle. The FIFO words and the read data register are a qualified crossing: a word is read only after the
synchronized write pointer shows it, and it is not written again until the synchronized read pointer has passed it.

The write side is reset by ``rx_rst_n`` and the read side by ``rst_n``, both taken from the chip reset alone, so the
queue reset after BIST and the rx_clk monitor leave the pointers alone.

Counters and snapshot
---------------------

``rx_counters`` keeps the six line counters (0 ``rx_parity_errors`` to 5 ``fifo_drops``) as 32-bit counters on
``rx_clk``, reset by the chip reset alone. The management unit reads one of them by a toggle handshake.

.. table:: Snapshot handshake

   ==========================  ===========  ========================================================================
   signal                      domain       meaning
   ==========================  ===========  ========================================================================
   ``snapshot_index``          clk          counter number 0 to 5, held from the request until the acknowledge
   ``snapshot_request``        clk          toggles to request one snapshot
   ``snapshot_acknowledge``    rx_clk       set equal to the synchronized request once ``snapshot_data`` is loaded
   ``snapshot_data``           rx_clk       the counter value, held until the next request
   ==========================  ===========  ========================================================================

The request passes a ``sync2`` into the ``rx_clk`` domain, and the acknowledge passes one back, so a read takes
about four ``rx_clk`` and three ``clk`` cycles. ``snapshot_data`` is a qualified crossing, stable from two ``clk``
cycles before the requester sees the acknowledge.

rx_clk monitor
--------------

``rx_monitor`` keeps a toggle flop on ``rx_clk`` and watches it through a ``sync2`` on ``clk``. A counter of ``clk``
cycles is cleared by every change of the synchronized toggle. When it reaches 63, ``clock_lost`` is set, 64 cycles
after the last edge seen, and the next edge clears it.

``line_rst_n`` resets the delineation, the descrambler, the packer and the input registers. It comes from a
``reset_sync`` on ``rx_clk`` (``u_line_reset``) whose asynchronous input is ``rx_rst_n``, so after the chip reset it
is released two ``rx_clk`` edges after ``rx_rst_n``. While ``clock_lost`` is set, and for eight ``clk`` cycles after
it clears, the monitor holds the request ``line_hold``. A ``sync2`` on ``rx_clk`` (``u_hold_sync``) takes it to the
clear input of ``u_line_reset``, so the line reset is asserted and released on ``rx_clk``: asserted at the third
edge after ``line_hold`` rises, which is the third edge after the clock returns for a stop of more than 680 ns
(between the rising edges before and after it) and up to the sixth at 77.76 MHz for a shorter stop, and released at
the fourth edge after ``line_hold`` falls, the 12th or 13th after the return. The reset is not asserted from
``clk``, because ``clock_lost`` can rise while ``rx_clk`` already runs again, and an assertion then could cut the
packer's commit to the write pointer, which is not on this reset. In test mode ``u_line_reset`` passes ``rx_rst_n``,
which is then the pad reset, so scan data in the monitor cannot reset the line logic. The counters and the FIFO
pointers are not on ``line_rst_n``.

``lcd_alarm`` is a register on ``clk``, set after reset, and is ``clock_lost``, ``line_hold`` or not SYNC, taken from
``line_sync`` through a ``sync2``. ``line_state`` gives the state for the status register (0 HUNT, 1 PRESYNC, 2 SYNC)
from the same synchronizer, and HUNT while ``line_hold`` is high. The line reset clears the state flops well before
``line_hold`` falls, so the status then goes on reading HUNT. The two state flops are synchronized separately, so in
the one cycle in which a change from SYNC to HUNT passes the synchronizer the status may read PRESYNC.

.. table:: Resets of line receive

   ================  =========================  =============================================================
   reset             source                     clears
   ================  =========================  =============================================================
   ``rst_n``         chip reset, on rx_clk      line counters, snapshot acknowledge, FIFO write pointers
   ``rst_n``         chip reset, on clk         FIFO read pointer, monitor, ``lcd_alarm`` (set to 1)
   ``line_rst_n``    rx_rst_n or line_hold      input registers, delineation, descrambler, packer
   ================  =========================  =============================================================

Ports
-----

.. table:: rx_line

   ========================  ====  =====  =======  ================================================================
   port                      dir   width  clock    function
   ========================  ====  =====  =======  ================================================================
   rx_clk                    in    1               line clock
   rst_n                     in    1      async    rx_clk domain reset (counters, snapshot)
   line_rst_n                in    1      async    line reset from ``rx_monitor``
   rx_data                   in    8      rx_clk   payload byte from the pad
   rx_valid                  in    1      rx_clk   byte valid
   rx_parity                 in    1      rx_clk   odd parity over ``rx_data``
   fifo_write                out   1      rx_clk   write ``fifo_data`` at the committed pointer plus ``fifo_index``
   fifo_index                out   3      rx_clk   word within the cell, 0 header, 1 to 6 payload
   fifo_data                 out   64     rx_clk   FIFO word
   fifo_commit               out   1      rx_clk   with word 6: the cell is complete
   fifo_space                in    1      rx_clk   at least seven words free
   line_presync              out   1      rx_clk   delineation in PRESYNC
   line_sync                 out   1      rx_clk   delineation in SYNC
   snapshot_request          in    1      clk      toggle, one snapshot each
   snapshot_index            in    3      clk      counter 0 to 5, stable while a request is open
   snapshot_acknowledge      out   1      rx_clk   toggle, equal to the request once served
   snapshot_data             out   32     rx_clk   counter value
   ========================  ====  =====  =======  ================================================================

.. table:: rx_fifo

   ============  ====  =====  =======  =====================================================================
   port          dir   width  clock    function
   ============  ====  =====  =======  =====================================================================
   rx_clk        in    1               write clock
   rx_rst_n      in    1      async    write side reset, chip reset only
   scan_en       in    1      static   opens the word clock gates for scan shift
   write         in    1      rx_clk   from ``fifo_write``
   write_index   in    3      rx_clk   from ``fifo_index``
   write_data    in    64     rx_clk   from ``fifo_data``
   commit        in    1      rx_clk   from ``fifo_commit``
   space         out   1      rx_clk   to ``fifo_space``
   clk           in    1               read clock
   rst_n         in    1      async    read side reset, chip reset only
   read          in    1      clk      read one word, registered at the reader
   read_data     out   64     clk      the word read in the previous cycle
   read_count    out   6      clk      words present, reads up to the previous cycle counted
   ============  ====  =====  =======  =====================================================================

.. table:: rx_monitor

   ============  ====  =====  =======  =====================================================================
   port          dir   width  clock    function
   ============  ====  =====  =======  =====================================================================
   clk           in    1               core clock
   rst_n         in    1      async    clk domain chip reset
   rx_clk        in    1               line clock
   rx_rst_n      in    1      async    rx_clk domain chip reset: toggle flop, ``u_hold_sync``, ``u_line_reset``
   test_mode     in    1      static   scan test mode
   line_presync  in    1      rx_clk   from ``rx_line``
   line_sync     in    1      rx_clk   from ``rx_line``
   clock_lost    out   1      clk      no rx_clk edge for 64 cycles
   lcd_alarm     out   1      clk      registered alarm, to the pad
   line_state    out   2      clk      0 HUNT, 1 PRESYNC, 2 SYNC, for the status register
   line_rst_n    out   1      rx_clk   line reset, to ``rx_line``
   ============  ====  =====  =======  =====================================================================
