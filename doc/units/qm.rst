Queue manager
=============

The queue manager keeps 1,024 per-circuit queues and one frame queue as linked lists over the shared 1,024-cell
buffer, with the unused cells on a free-list stack. It reassembles AAL5 frames, splices good frames onto the frame
queue, returns bad and abandoned frames to the stack, and hands cells to the cell egress and the frame streamer. The
descriptor, reassembly and link memories are single-port, so all of this runs in a fixed round of 24 cycles in
which every memory access has its own cycle. The unit is the module ``qm`` in ``rtl/qm``, on ``clk``, reset by
``rst_queue_n``.

Memory words
------------

Every access goes through a memory wrapper of the Memories section of :doc:`../specification`. A request in cycle t
returns its read data during cycle t+3, and a write in cycle t is seen by a read requested in cycle t+1 or later.
A write mask bit of 1 writes that bit.

.. table:: Descriptor word, one per circuit

   =========  ========  ===========================================================================
   bits       field     meaning
   =========  ========  ===========================================================================
   9:0        head      first cell of the queue or of the partial frame
   19:10      tail      last cell
   30:20      count     cells in the queue (cell mode) or in the partial frame (frame mode)
   31         discard   frame mode: cells are dropped up to and including the next end-of-frame cell
   47:32      VCI       outgoing VCI
   59:48      VPI       outgoing VPI
   61:60      mode      0 closed, 1 cell mode, 2 frame mode, 3 treated as closed
   63:62                zero
   =========  ========  ===========================================================================

Head, tail, count and discard are the queue fields. VPI, VCI and mode are the management fields.

.. table:: Reassembly word, one per circuit

   =========  ========  ===========================================================================
   bits       field     meaning
   =========  ========  ===========================================================================
   31:0       CRC       running CRC-32 register of the partial frame
   40:32      stamp     sweep epoch of the last cell accepted into the partial frame
   63:41                zero
   =========  ========  ===========================================================================

The descriptor's count is the frame's cell count, so the reassembly word holds no count and no state. A partial
frame exists while the count is not zero.

.. table:: Link word, one per cell

   =========  ========  ===========================================================================
   bits       field     meaning
   =========  ========  ===========================================================================
   9:0        next      next cell of the circuit queue, partial frame, frame queue or free list
   12:10      PTI       as received; bit 10 marks the last cell of a frame
   13         CLP       as received
   15:14                zero
   =========  ========  ===========================================================================

Payload bank 5 holds bytes 40 to 47 of each cell, byte 40 in bits 63:56. In the last cell of a frame these are the
AAL5 trailer: the length field is bits 47:32, and the CRC field, bits 31:0, is rewritten with the outgoing label
when the frame is spliced. The label word is the header's bytes 1 to 4 with PTI and CLP zero, that is VPI, VCI
and four zero bits.

Round and slot table
--------------------

After the initialization sweep the round repeats every 24 cycles, numbered 0 to 23. Cycle 23 is the acceptance
cycle: ``enq_ready`` is high in it, the dequeue is chosen, and ``bist_hold`` has been sampled in cycle 22. The
management port is ready in cycle 10. Every access in the table has its cycle whether or not its operation runs.

The slot register is a one-hot ring that reaches every part of the unit. Selects that drive many bits or long wires
are therefore taken from flops of their own, set one cycle ahead: ``enq_ready`` (cycle 22 without ``bist_hold``, or
the last cycle of the sweep), the four modify stages (the slot before, with the operation's own valid bit), the bank
reservations of the payload port, the look-ahead request and the sweep's writes. The enqueue's modify stage has
three more copies, for the link port, the reassembly port and the label, and the management's one, for the
descriptor port. Each copy is qualified by what its port needs in any case: a buffer for the link write, a received
cell for the reassembly word, a splice for the label, a configuration write or a close for the descriptor. Every one
of these flops has an input of its own, so synthesis, which merges registers with equal inputs, keeps them apart
from the slot register and from each other. Registers whose value is used only in a later cycle that checks its own
valid bit (the CRC, the trailer length, the label of a cell dequeue, the management read data) are loaded in every
round or every cycle, without an enable.

.. table:: Slot table (R read, W write; the request is issued in the cycle shown)

   =====  ========================  =====================  =============================  ===============  ==========  ============================================
   cycle  descriptor                reassembly             link                           bank 5           banks 0-4   other
   =====  ========================  =====================  =============================  ===============  ==========  ============================================
   23                                                                                                                  enqueue accepted, dequeue chosen
   0      R enqueue                 R enqueue              W new cell's entry: PTI, CLP   R trailer
   1      R cell dequeue
   2                                                       W free of last round's cell                                 enqueue plan from the cell alone
   3                                                                                                                   enqueue modify stage
   4      W enqueue queue fields    W enqueue CRC, stamp   W tail's next = new cell                                    dequeue modify stage
   5      W dequeue count                                  R dequeued cell's entry        R dequeue        R dequeue
   6                                                                                                                   frame CRC and length decided
   7                                                       W splice, or push on stack     W label
   8                                                       R look-ahead                   R look-ahead                 ``ce_valid`` or ``fs_valid``
   9      W dequeue head            R sweep                R free-list pop
   10     R sweep                                                                                                      ``mq_ready``
   11     R management                                                                                                 look-ahead data back
   12                                                                                                                  popped pointer in ``buf_ptr``, sweep age compared
   13                                                                                                                  sweep modify stage
   14     W sweep                                          W push of a timed-out frame                                 management modify stage
   15     W management                                     W push of a closed queue                                    ``mq_done``
   16-22                                                                                                               round robin search
   22                                                                                                                  ``bist_hold`` sampled, search result
   =====  ========================  =====================  =============================  ===============  ==========  ============================================

The ordering rules of the Queue manager round section of :doc:`../specification` follow from the table:

- The enqueue's link write of cycle 4 comes before the dequeue's link read of cycle 5. A queue holding one cell that
  is enqueued and dequeued in one round therefore hands the dequeue the new cell as the next head.
- The dequeue reads its descriptor in cycle 1, before the enqueue's write-back of cycle 4 is visible. Its modify
  stage in cycle 4 takes the enqueue's fields from the write in flight (see Forwarding).
- The dequeued cell is read from all six banks in cycle 5 and pushed onto the stack in cycle 2 of the next round.
- Pushes (cycles 2, 7, 14 and 15) never fall between the pop's read in cycle 9 and its use of the read data in
  cycle 12, so the stack head read by the pop is still the head when the pop completes.
- The splice of cycle 7 comes before the look-ahead read of cycle 8, and the look-ahead's data is used in cycle 11,
  before the next splice.

Enqueue
-------

The enqueue reads the circuit's descriptor and reassembly word and bank 5 of the new cell in cycle 0, and writes the
new cell's link entry with its PTI and CLP at once. A management reply (``enq_reply``) reads neither word; it is a
one-cell frame and goes straight to the splice with its own cell as first and last cell. The decision follows this
table, in its order. What depends on the cell alone (reply, no buffer, OAM, end of frame, cap reached) is decided in
cycle 2 and registered, so the modify stage of cycle 3 only adds the mode, discard bit and count of the descriptor
as read. No write is in flight in cycle 3, so nothing is forwarded to it.

.. list-table:: Enqueue decisions
   :header-rows: 1
   :widths: 40 40 20

   * - condition
     - action
     - event
   * - mode closed (0 or 3)
     - cell pushed on the stack
     - ``ev_closed_drops``
   * - cell mode, no buffer (``enq_nobuf``)
     - nothing
     - ``ev_buffer_drops``
   * - cell mode
     - appended, backlog bit set
     -
   * - frame mode, PTI 1xx (OAM)
     - cell pushed on the stack, no reassembly state touched
     - ``ev_oam_drops``
   * - frame mode, discard set
     - cell pushed if it has a buffer; an end-of-frame cell clears discard
     - none, also without a buffer
   * - frame mode, no buffer
     - partial frame pushed; discard set unless end of frame
     - ``ev_buffer_drops``
   * - frame mode, not end of frame, unfinished-frame cells >= cap
     - partial frame and cell pushed, discard set
     - ``ev_frame_cap_drops``
   * - frame mode, end of frame
     - appended, then spliced (good) or pushed (bad)
     - see below
   * - frame mode, other
     - appended, CRC and stamp written
     -

Appending writes the queue fields in cycle 4 (head set to the new cell if the count was zero, tail to the new cell,
count plus one) and, if the count was not zero, the old tail's next pointer. Every frame-mode outcome other than an
append leaves the descriptor's count at zero, so a partial frame never outlives its end-of-frame cell.

The running CRC is combined in cycle 3: R' = A(R) xor C, where C is ``enq_crc`` and A is the fixed matrix that
advances a CRC-32 register over 384 zero bits. The first cell of a frame uses R = 0xFFFFFFFF, so its term is the
constant A(0xFFFFFFFF) = 0x5632EEB0. An end-of-frame cell is good when R' is the residue 0xC704DD7B and its trailer
length L (bank 5, bits 47:32) is not zero and fits the frame's n cells: 48(n-1) < L+8 <= 48n. A CRC error is
counted as ``ev_frame_crc_errors``, otherwise a length error as ``ev_frame_length_errors``, and the frame is pushed on
the stack in cycle 7. A good frame is counted as ``ev_frames_good``, spliced onto the frame queue in cycle 7, and its
last cell's CRC field is overwritten with the outgoing label in the same cycle. A reply gets the management label
(VPI 0, VCI 31) there.

The end-of-frame cell is always accepted, because it completes the frame. The cap is checked against every other
frame cell, so a frame alone in the chip is dropped from cap+2 cells on (a frame of cap+1 cells passes), and the
frames in progress never hold more than ``frame_cap`` cells between them.

Dequeue
-------

In cycle 23 the dequeue goes to the cell egress when the round robin has a circuit and ``ce_ready`` is high, or to
the frame streamer when the head of the frame queue is known and ``fs_ready`` is high. When both can go they
alternate.

A cell dequeue reads the descriptor in cycle 1. Its modify stage in cycle 4 checks that the circuit is in cell mode
with a non-zero count; otherwise the dequeue does nothing (a circuit closed after it was chosen). It writes the
count less one in cycle 5, reads the head's link entry and all six banks in cycle 5, and raises ``ce_valid`` in
cycle 8, when the data is on the banks' read registers. The next head comes from the link entry and is written in
cycle 9, only if cells remain. The head is written late on purpose: no other descriptor read of the circuit falls
between cycles 5 and 9, and if the count reached zero the head is never used again.

A frame dequeue takes the frame queue's head cell, which the look-ahead has already read, reads its six banks in
cycle 5, and raises ``fs_valid`` in cycle 8.

The serializer must keep its ready high from the acceptance cycle until the valid pulse. Data and the link fields
are valid only in the cycle of ``ce_valid`` or ``fs_valid``.

Frame queue and look-ahead
--------------------------

The frame queue is the chain of frames in splice order. The look-ahead walks it one cell per round, in cycle 8,
reading the cell's link entry and its bank 5 word, and keeps up to two cells whose size it knows. Its pointer is the
frame queue's head register. It parks at the tail: when the cell it reads is the frame queue's tail at that moment,
it does not follow that cell's next pointer, which the next splice has not written yet. The splice then sets the
pointer to the new frame's first cell. While the look-ahead has not reached the tail, the splice instead writes the
tail's next pointer, which the look-ahead reads later. A tail that has already been read is never written, because
it may already be on the free list.

The user bytes of a cell follow from the trailer length L of its frame's last cell. With r = (L + 8) mod 48:

.. table:: User bytes per cell (``fs_bytes``)

   ==============  ========================  ===============================
   r               last cell                 second-to-last cell
   ==============  ========================  ===============================
   0               40                        48
   1 to 7          0                         40 + r (the pad spills into it)
   8 to 47         r - 8                     48
   ==============  ========================  ===============================

All other cells carry 48 bytes. A cell is therefore sent only when the look-ahead has read the next cell as well,
unless it is the last cell of its frame. ``fs_label`` is bits 31:0 of the last cell's bank 5 word after the rewrite.

Forwarding
----------

Every descriptor write is masked to the fields that its operation owns: an enqueue, a sweep and a close write the
queue fields, a dequeue writes the count, the head fix-up writes the head, and a configuration write writes the
management fields (and discard on a mode change). In the slot table only two reads come before a write that they
must see, and in both the write is issued in the reader's modify cycle: the enqueue write of cycle 4 for the cell
dequeue, and the sweep write of cycle 14 for the management access. The modify stage therefore forwards exactly one
source, the descriptor write request in its own cycle, field by field under that write's mask. Both of these writes
cover all the queue fields, so one flop selects the queue fields of the write request in place of the read data, and
the mode and label fields come from the read data alone. The circuit compare is registered two cycles before the
modify stage (cycles 2 and 12) and the select, which adds the write's own condition, in the cycle before (cycles 3
and 13). The modify cycle then holds only the select and the 11-bit count increment or decrement, between the read
data register and the write request register. No other bypass exists.

Accesses that meet on one address
---------------------------------

.. table:: Outcomes

   ==================================================  =====================================================================
   accesses                                            outcome
   ==================================================  =====================================================================
   enqueue and cell dequeue of one circuit             the enqueue comes first; the dequeue sees its count, tail and head
   enqueue link write and dequeue link read, one cell  the write comes first (cycles 4 and 5)
   dequeue and management, one circuit                 management sees the dequeue's count and head (cycle 11 after 9)
   sweep and management, one circuit                   management sees the sweep's result by forwarding
   enqueue and sweep, one circuit                      the sweep sees the new cell and its stamp (cycles 9 and 10 after 4)
   configuration write and queue write-back            each writes its own fields; both take effect
   close and a cell chosen for the next dequeue        the close clears the backlog bit before the search; a dequeue of an
                                                       emptied circuit does nothing
   splice and look-ahead at the frame queue's tail     the look-ahead parks at the tail; the splice hands it the next head
   free of a cell and its last read                    the free is in the next round, after the bank reads of cycle 5
   push and free-list pop                              pushes never fall in the pop's cycles 9 to 12
   ingress payload write and a fixed bank slot         the slot wins; ``pw_ready`` is low for that bank in that cycle
   reply and received cell                             one enqueue port; the ingress offers the reply first
   ==================================================  =====================================================================

Free list, reserve and cap
--------------------------

The free list is a stack. Its head and its count are in flops and the next pointers in the link memory. A push of a
chain (first cell, last cell, n cells) writes the last cell's next pointer with the old head and makes the first
cell the head, so a whole frame or a whole queue goes back in one link write. The pop of cycle 9 prefetches the top
cell while the spare register behind ``buf_ptr`` is empty: into ``buf_ptr`` if that is empty, else into the spare,
which moves into ``buf_ptr`` at the next ``buf_take``. Ingress can so take two pointers in one round and refill both
pending registers after a drain. ``buf_ok`` is high while a pointer is prefetched and at least two more cells are on
the stack or in the spare, so two cells always remain for management replies; ``reply_ok`` is high whenever a
pointer is prefetched. ``buf_none`` is high when two or fewer cells are free, which tells the ingress that waiting
will not bring a pointer for a received cell. ``free_count`` counts the stack and both prefetched pointers.

``frame_cells`` counts the cells held by partial frames, and ``frame_cap`` limits it as the enqueue table shows.

Timeout sweep
-------------

One sweep step per round reads the reassembly word (cycle 9) and the descriptor (cycle 10) of the next circuit in
turn, so the
sweep visits every circuit once per 24,576 cycles (one sweep period). A 9-bit epoch counts sweep periods and every
accepted frame cell stamps it into the reassembly word. With ``frame_timeout`` T not zero, the sweep frees a partial
frame whose age (epoch minus stamp) exceeds T. That frees frames idle for more than T and less than T+2 sweep
periods. The circuit does not enter discard. The event is ``ev_frame_timeouts``.

Management
----------

``mq_ready`` is high in cycle 10. An operation accepted there reads the descriptor in cycle 11, is decided in cycle
14, writes in cycle 15 and answers with ``mq_done`` in cycle 15, together with ``mq_ok`` and ``mq_rdata`` (queue
count, mode, VPI and VCI as read, before the operation).

.. table:: Management operations

   ===  ================  =====================================================================================
   op   operation         effect
   ===  ================  =====================================================================================
   0    read              nothing written
   1    write config      VPI, VCI and mode written; a mode change clears discard and is refused (``mq_ok`` 0,
                          nothing written) unless the count is zero
   2    close             cell mode: the whole queue pushed, backlog bit cleared; frame mode: the partial frame
                          pushed, discard cleared; mode set to 0 in both
   3    none              refused
   ===  ================  =====================================================================================

Backlog and round robin
-----------------------

A 1,024-bit register holds one backlog bit per cell-mode circuit with cells queued. The enqueue sets it in cycle 4,
the dequeue clears it in cycle 5 when the count reaches zero, and a close clears it in cycle 15. In cycles 16 to 22
the search takes the next set bit after the last served circuit, circularly: first in the served circuit's group of
32 above it, else the lowest bit of the next group with any bit set. The result is used in cycle 23.

The served circuit changes in cycle 0, and its group as one-hot, the mask of the bits above it and the next group
are registered in the cycle after, long before the search needs them. A group's word is taken from the bitmap by a
one-hot group select in both steps that need one (cycles 16 and 21), never by a binary index into 1,024 bits.

Payload banks
-------------

The ingress writes payload words through ``pw_valid``, ``pw_ptr`` and ``pw_data``. ``pw_ready`` is high for a bank
in every cycle without a fixed slot on it: banks 0 to 4 are reserved in cycle 5, bank 5 in cycles 0, 5, 7 and 8. A
word is written in a cycle where its ``pw_valid`` and ``pw_ready`` are both high. The ingress must write all six
words before it offers the enqueue. The reservations come from flops set in the cycle before. Bank 5's data and mask
are selected by its reservation, because its trailer read, label write and look-ahead read fall only in reserved
cycles.

Initialization, reset and BIST hold
-----------------------------------

Every flop of the unit is reset by ``rst_queue_n``. After each release, ``init_start`` is high for one cycle and
``init_busy`` for 1,024 cycles, in which the sweep writes cycle by cycle descriptor and reassembly words of zero and
link entries that thread all cells onto the free list in order. The sweep's writes come from the unit's request
registers, which reset to the write of address 0 and then follow a flop that is high while another sweep write
follows, so no multiplexer after them selects the sweep. ``rst_queue_n`` follows ``rst_clk_n``, and after the chip
reset it is released at the same clk edge as the memory wrappers' pin registers, so that first write reaches the
macros. Rounds start in the cycle after ``init_busy`` falls, and the first pointer is in ``buf_ptr`` 14 cycles after
that. Nothing is accepted while ``init_busy`` is high.

With ``bist_hold`` high in cycle 22, the next round starts nothing: no enqueue, dequeue, management operation, sweep
step, pop or look-ahead. The operations of the previous round end in that round, and ``qm_idle`` rises at its end
and stays high while ``bist_hold`` is high.

Ports
-----

.. list-table:: Ports of ``qm``
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_queue_n``
     - in
     - 1
     - clock, asynchronous reset (released synchronously)
   * - ``buf_ptr``
     - out
     - 10
     - prefetched buffer pointer
   * - ``buf_ok``
     - out
     - 1
     - ``buf_ptr`` may be taken for a received cell
   * - ``buf_none``
     - out
     - 1
     - two or fewer cells free
   * - ``reply_ok``
     - out
     - 1
     - ``buf_ptr`` may be taken for a reply
   * - ``buf_take``
     - in
     - 1
     - pulse: ``buf_ptr`` consumed
   * - ``pw_valid``, ``pw_ready``
     - in/out 6
     - per bank: word offered, word written this cycle
     -
   * - ``pw_ptr``, ``pw_data``
     - in
     - 10/384
     - cell pointer, words (bank k in bits 64k+63:64k)
   * - ``enq_valid``, ``enq_ready``
     - in/out 1
     - transfer in a cycle with both high (cycle 23)
     -
   * - ``enq_circuit``, ``enq_ptr``
     - in
     - 10
     - circuit, cell pointer
   * - ``enq_pti``, ``enq_clp``
     - in
     - 3/1
     - header fields
   * - ``enq_crc``
     - in
     - 32
     - CRC-32 register of the 48 payload bytes, from 0
   * - ``enq_reply``
     - in
     - 1
     - management reply (one-cell frame, trailer in bank 5)
   * - ``enq_nobuf``
     - in
     - 1
     - cell without buffer; ``enq_ptr`` is ignored
   * - ``init_busy``, ``init_start``
     - out
     - 1
     - initialization sweep running, first cycle of it
   * - ``mq_valid``, ``mq_ready``
     - in/out 1
     - transfer in a cycle with both high (cycle 10)
     -
   * - ``mq_op``, ``mq_circuit``
     - in
     - 2/10
     - operation, circuit
   * - ``mq_wdata``
     - in
     - 30
     - mode 29:28, VPI 27:16, VCI 15:0
   * - ``mq_done``, ``mq_ok``
     - out
     - 1
     - pulse 5 cycles after the transfer, result
   * - ``mq_rdata``
     - out
     - 41
     - count 40:30, mode, VPI, VCI
   * - ``frame_cap``, ``frame_timeout``
     - in
     - 11/8
     - limits, static
   * - ``free_count``, ``frame_cells``
     - out
     - 11
     - status
   * - ``ce_valid``, ``ce_ready``
     - out/in 1
     - cell to the cell egress; pulse, sent only after ready
     -
   * - ``ce_data``
     - out
     - 384
     - payload, byte 0 in bits 383:376
   * - ``ce_vpi``, ``ce_vci``
     - out
     - 12/16
     - outgoing label
   * - ``ce_pti``, ``ce_clp``
     - out
     - 3/1
     - as received
   * - ``fs_valid``, ``fs_ready``
     - out/in 1
     - cell to the frame streamer; as for the cell egress
     -
   * - ``fs_data``
     - out
     - 384
     - payload
   * - ``fs_sop``, ``fs_eop``
     - out
     - 1
     - first and last cell of the frame
   * - ``fs_bytes``
     - out
     - 6
     - user bytes of this cell, 0 to 48
   * - ``fs_label``
     - out
     - 32
     - label bytes, valid with ``fs_eop``
   * - ``bist_hold``, ``qm_idle``
     - in/out 1
     - stop after the round, stopped
     -
   * - ``ev_*``
     - out
     - 1
     - one-cycle event pulses, see below
   * - ``desc_*``, ``reas_*``, ``link_*``
     - out/in
     - wrapper ports: req, write, addr, wdata, wmask, rdata
     -
   * - ``pay0_*`` to ``pay5_*``
     - out/in
     - wrapper ports of the payload banks
     -

The events are ``ev_buffer_drops``, ``ev_oam_drops``, ``ev_closed_drops``, ``ev_frames_good``,
``ev_frame_crc_errors``, ``ev_frame_length_errors``, ``ev_frame_cap_drops`` and ``ev_frame_timeouts``, one pulse
each per cell or frame as the enqueue table says.

Models
------

Two Murphi models are checked with ``make model`` (rumur, its C compiled with ``-O2 -mcx16``, four threads). Both
take two circuits and check ownership (every cell in exactly one list or in flight, by walking every list through
its pointers), per-circuit order and frame boundaries, and deadlock. Idle fields are undefined.

``model/murphi/qm_lists.m`` models the list operations as messages: enqueue of a received cell, a cell without a
buffer and a reply, cell and frame dequeue, the free of a dequeued cell, close-circuit in both modes, mode writes
and the timeout sweep. A message that finds a state it does not expect, such as an enqueue of a pointer the ingress
does not hold or a free of a cell that was not dequeued, is an error. It has five cells, three for received cells
and the two-cell reserve, a cap of two, and checks that every buffer can always return to the free list (a
liveness property that also covers an empty free list). It explored 4,759,650 states in 252 s with no error.

``model/murphi/qm_pipeline.m`` models the descriptor and link pipeline cycle by cycle with the slot table above:
memories with the wrapper's latency, the forwarding of the write in the modify cycle, the head fix-up, the pushes,
the pop, the splice and the look-ahead with its tail rule, three cells and a cap of two. It also checks that the
last cell of a frame is read only after its label is written. It explored 19,435,910 states in 182 to 197 s
with no error.

The models found no fault in the slot table. Each ordering rule was also removed from a copy of the pipeline model
once, to see that the model catches its loss. Every such copy fails, and each failing sequence is a case of the
testbench:

.. table:: Rules removed from the pipeline model

   ================================================  =======================================================================
   rule removed                                      failing sequence
   ================================================  =======================================================================
   append link write before the dequeue link read    cell-mode circuit holding one cell; next round enqueues a cell on it and
                                                     dequeues it; the dequeue reads the old tail's unwritten next pointer
   look-ahead parks at the frame queue's tail        one reply alone on an empty frame queue; the look-ahead follows the
                                                     reply's unwritten next pointer
   forwarding of the write in the modify cycle       frame-mode circuit with a one-cell partial frame; in one round the sweep
                                                     frees it and a close of the same circuit frees it again
   splice links only a tail not yet read             reply sent and freed, then a second reply spliced; the splice writes the
                                                     freed cell's next pointer and corrupts the free list
   ================================================  =======================================================================

What the models leave out, and what was decided for them:

- Round robin is a free choice among backlogged circuits, and the sweep's choice of circuit and its age test are free
  in the pipeline model.
- The CRC and length checks are a free good or bad flag on the end-of-frame cell. OAM cells are in the list model
  only; in the pipeline model their drop is the same push as a closed-circuit drop.
- Labels are reduced to whether the label was written before the last cell is read. The backlog search, the byte
  count of the look-ahead and the payload banks are not modeled.
- Cycles 16 to 22 hold no memory access and are one step in the pipeline model, and the ingress takes its pointer
  in the acceptance cycle.
- The forwarding register is cleared in cycle 16 in the pipeline model. In the RTL the only forwarding source is the
  write request of the modify cycle, which is the same.
