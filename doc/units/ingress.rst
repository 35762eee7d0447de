Ingress
=======

Ingress moves cells from the receive FIFO into the payload banks and hands them to the queue manager. It takes one
cell at a time from the FIFO, sends its header to the lookup, stages the six payload words for their banks, computes
the cell's CRC-32, and after a hit writes the words at a buffer pointer and holds the cell in one of two
pending-enqueue registers until the queue manager takes it. Management cells go to the management unit instead, and
ingress builds their reply frames. All of it runs on ``clk`` and is reset by ``rst_queue_n``.

Cell flow
---------

Ingress starts a cell when it is idle, ``bist_hold`` is low and the FIFO's registered word count shows seven words.
It then reads the seven words in seven consecutive cycles. The FIFO registers the word it reads, and ingress
registers it again on arrival, because the FIFO sits in the south strip and ingress beside the payload banks. Word k
of a cell started in cycle t is therefore seen in cycle t+3+k.

.. table:: A received cell started in cycle t, with an immediate hit and banks that accept at once

   =========  ======================================================================================
   cycle      event
   =========  ======================================================================================
   t          start: the word count shows seven words
   t+1..t+7   ``fifo_read`` high, one word each cycle
   t+3        header arrives; the kind of cell is decided
   t+4        ``lk_req`` with VPI and VCI
   t+4..t+9   payload words 1 to 6 arrive, are staged in ``pw_data`` and enter the CRC
   t+10       ``lk_rsp``
   t+12       ``pw_valid`` all high at ``pw_ptr``, taken from ``buf_ptr``; the banks accept
   t+13       all banks done; the cell is pushed into a pending register
   t+14       ``buf_take`` and the pending entry are visible; idle again, the next cell may start
   =========  ======================================================================================

The CRC is the CRC-32 register of generator 0x04C11DB7, started from 0, advanced by the 384 payload bits most
significant bit first, with no final complement. Each bit of the next register value is one balanced XOR tree over
the current register and the arriving 64-bit word, with the taps computed by a constant function from the bit-serial
definition.

Kinds of cells and drops
------------------------

The header decides the kind of cell, in this order.

.. table:: Kinds of cells

   ====================================  ==================================================================
   header and state                      handling
   ====================================  ==================================================================
   ``init_busy`` high                    read and dropped, ``ev_sweep_drops``; management cells included
   VPI 0, VCI 31, a cell free            management cell, ``ev_mgmt_cells``, words 1 to 5 to the management unit
   VPI 0, VCI 31, ``free_count`` 0       read and dropped, ``ev_mgmt_drops``
   any other label                       looked up
   ====================================  ==================================================================

A looked-up cell waits, once all its words are staged, for its lookup response. A miss is dropped with
``ev_lookup_misses`` and nothing is written to the banks. A hit needs ``buf_ok`` and a free pending register. It
then writes its six words at ``buf_ptr``. If it lacks either, it waits. While ``free_count`` is 2 or less it
waits only for a pending register and is then pushed without a buffer (``enq_nobuf``), so that the queue manager
counts the drop in ``ev_buffer_drops`` and frees the circuit's partial frame. While ``bist_hold`` is high it is
dropped with ingress's own ``ev_buffer_drops``. The queue manager pops one pointer per round into ``buf_ptr`` or a spare
behind it, so ``buf_ok`` and ``reply_ok`` can be low for up to a round after a ``buf_take`` although cells are free. The
decision therefore rests on ``free_count``, registered in ingress, and the low ready signals only make the cell
wait.

A dropped cell or a cell without a buffer does not take a pointer, so the queue manager offers the same pointer to
the next cell. Its words never reach the banks.

Payload writes
--------------

``pw_data`` holds the six words, bank k in bits 64k+63 to 64k, each in a register behind its own ``clock_gate``,
loaded by its arriving word or by a reply. No payload word arrives while a management cell executes, so the state of
waiting for the result alone selects the reply words and ``result_valid`` only opens the six gates. Once the pointer
is known, ingress raises all six bits of ``pw_valid`` at once, and each bit falls in the cycle after its bank's
``pw_ready``. ``pw_ptr`` and ``pw_data`` hold until the last bank has accepted. The cell is pushed into a pending
register, and ``buf_take`` is pulsed, only after that, so a cell is never enqueued before its payload is in the
banks.

Enqueue
-------

The two pending registers form a queue, oldest first, and a third register holds one reply. ``enq_valid`` is high
while any of them is full, except in the cycle after an acceptance. A reply is offered ahead of the received cells,
and an entry is taken in the cycle in which ``enq_valid`` and ``enq_ready`` are both high.

``enq_ready`` is decoded from the queue manager's round at the other side of the chip, so it only sets a local
register (``cell_taken`` or ``reply_taken``), and the pending registers move in the next cycle. ``enq_valid`` is low
in that cycle, so the entry can never be taken twice. The round accepts only in cycle 23, never in the cycle after
it, so every transfer happens in the same cycle as with an immediate move. The room for a new cell and the wait of a
management cell count the taken entry as gone from the acceptance on, so the cell flow keeps its timing too.

.. table:: Enqueue fields

   ===============  ==========================================  ========================================
   field            received cell                               reply
   ===============  ==========================================  ========================================
   ``enq_circuit``  lookup result                               0
   ``enq_ptr``      pointer written                             pointer written
   ``enq_pti``      PTI of the (corrected) header               001, last cell of a frame
   ``enq_clp``      CLP of the header                           0
   ``enq_crc``      per-cell CRC-32                             0, not used for replies
   ``enq_reply``    0                                           1
   ``enq_nobuf``    1 without a buffer, pointer then ignored    0
   ===============  ==========================================  ========================================

Management cells and replies
----------------------------

A management cell is staged like any other cell, and words 1 to 5, the five command words, are then offered to the
management unit with a one-cycle ``command_valid``. Ingress takes no further cell until the reply is in the reply
register, so every cell behind the management cell is looked up after its commands have run.

When ``result_valid`` arrives, ingress loads the five result words into banks 0 to 4 of ``pw_data`` and the trailer
into bank 5: UU 0, CPI 0, length 40, and in the CRC field the management label as header bytes 1 to 4
(``64'h0000_0028_0000_01F0``). It waits for ``reply_ok``, writes the six words at ``buf_ptr`` as above, waits for
the reply register to be free, pulses ``buf_take`` and fills the reply register. A cell was free when the
management cell was taken, and only ingress takes pointers, so ``reply_ok`` comes within a round.

BIST hold
---------

While ``bist_hold`` is high no new cell is started. A cell in progress is finished: it is written and pushed, or
dropped, and a management cell runs to its reply. ``ingress_idle`` is then registered high, one cycle after ingress is
idle with no FIFO read in flight and no bank write open. Cells in the pending and reply registers may stay there, and
the queue reset after BIST clears them with their pointers.

Requirements on the queue manager
---------------------------------

- ``buf_ptr`` stays the same while ``buf_ok`` or ``reply_ok`` is high until ``buf_take``, and is not changed by a
  push onto the free list, because ingress may be writing at it.
- ``buf_ok``, ``reply_ok`` and ``buf_ptr`` reflect a ``buf_take`` from the next cycle on, and ``free_count``
  from the cycle after that. Ingress registers ``free_count`` and uses it no earlier than three cycles after the
  cycle of ``buf_take``, and looks at ``buf_ok`` no earlier than eleven.
- ``free_count`` counts every free cell, the prefetched one included, and ``buf_ok`` or ``reply_ok`` rises
  within a bounded time whenever ``free_count`` is above 2 or above 0.
- ``enq_ready`` is high in only one cycle of each round, because ingress offers nothing in the cycle after an
  acceptance.
- ``pw_ready`` comes for every bank within a bounded time, ``bist_hold`` included, and ``enq_ready`` at least once
  the hold has ended.

Ports
-----

.. table:: ingress

   ==================  ====  =====  ===============================================================================
   port                dir   width  function
   ==================  ====  =====  ===============================================================================
   clk                 in    1      core clock
   rst_n               in    1      ``rst_queue_n``
   scan_en             in    1      opens the bank word clock gates for scan shift
   fifo_count          in    6      ``read_count`` of the receive FIFO
   fifo_data           in    64     ``read_data`` of the receive FIFO
   fifo_read           out   1      registered, seven cycles per cell
   lk_req              out   1      lookup request, one cycle
   lk_vpi              out   12     VPI, valid with ``lk_req``
   lk_vci              out   16     VCI, valid with ``lk_req``
   lk_rsp              in    1      lookup response, LOOKUP_LATENCY cycles after ``lk_req``
   lk_hit              in    1      hit, with ``lk_rsp``
   lk_circuit          in    10     circuit, with ``lk_rsp``
   buf_ptr             in    10     prefetched buffer pointer
   buf_ok              in    1      ``buf_ptr`` may be used by a received cell
   reply_ok            in    1      ``buf_ptr`` may be used by a reply
   free_count          in    11     free cells, prefetched pointer included, from the queue manager
   buf_take            out   1      one cycle: ``buf_ptr`` has been used
   pw_valid            out   6      word for bank k waits
   pw_ptr              out   10     cell pointer of the words
   pw_data             out   384    bank k in bits 64k+63:64k, payload bytes 8k to 8k+7, first byte in the top bits
   pw_ready            in    6      bank k accepts its word in this cycle
   enq_valid           out   1      an enqueue is offered, low in the cycle after an acceptance
   enq_ready           in    1      the queue manager takes it in this cycle
   enq_circuit         out   10     see the enqueue fields
   enq_ptr             out   10
   enq_pti             out   3
   enq_clp             out   1
   enq_crc             out   32
   enq_reply           out   1
   enq_nobuf           out   1      the cell has no buffer, ``enq_ptr`` is ignored
   init_busy           in    1      initialization sweep running
   bist_hold           in    1      finish the current cell, start none
   ingress_idle        out   1      registered, ingress has stopped under ``bist_hold``
   command_valid       out   1      one cycle, ``command_words`` hold a management cell's five command words
   command_words       out   320    command word 0 in bits 319:256
   result_valid        in    1      one cycle, ``result_words`` hold the five reply words
   result_words        in    320    reply word 0 in bits 319:256, held until the next ``command_valid``
   ev_lookup_misses    out   1      event pulses, one cycle each
   ev_mgmt_cells       out   1
   ev_mgmt_drops       out   1
   ev_sweep_drops      out   1
   ev_buffer_drops     out   1
   ==================  ====  =====  ===============================================================================
