Reference model
===============

The reference model predicts, from the byte stream at the line receive pins, every byte that leaves the cell bus
and the frame bus, in order, and the value of every counter and register that a management cell reads. It is
written in Python 3.11 with the standard library only and has no notion of time. It therefore holds wherever no
drop depends on timing: the buses keep up with the line, both xoff inputs are low, no FIFO or buffer runs out,
and the frame timeout is off. The testbench cases in tests/cases are generated from it.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - model/barnacle_qm_model.py
     - the chip model (class ``Chip``), header code, scrambler, command and entry encoders
   * - model/aal5_crc.py
     - AAL5 CRC-32, the per-cell CRC and the 384-bit advance matrix, with their self-test
   * - model/lookup_hash.py
     - the hash columns of the four lookup ways, printed as a table or as index bit masks
   * - model/test_hash_placement.py
     - the placement test of 1,024 circuits into four ways and the CAM
   * - model/make_cases.py
     - the case generator that writes tests/cases, and tests/cases/revision_2 with ``--revision 2``
   * - model/test_model.py
     - directed tests of the model, and a check that tests/cases (at revision 1), tests/cases/revision_2 (at
       revision 2) and doc/units/lookup_hash.rst are current

``make cases`` regenerates tests/cases and doc/units/lookup_hash.rst, and ``make efci-cases`` regenerates
tests/cases/revision_2. ``make model-test`` runs every self-test
and the placement test in a few seconds. ``python3 model/barnacle_qm_model.py NAME.rx.hex --cell-bus FILE
--frame-bus FILE`` runs the model on any line stream and prints its counters.

Line receive
------------

Bytes with rx_valid low are ignored entirely. Every valid byte with even parity over rx_data and rx_parity
counts rx_parity_errors in any delineation state and is used as received.

In HUNT the model checks the last five valid bytes at every valid byte. After reset this window holds zeros,
and after a return to HUNT it still holds the header that failed, so the first check in HUNT includes the next
byte. A header is correct only when its syndrome is zero. No header is corrected in HUNT or PRESYNC, so a
single-bit error in PRESYNC returns the receiver to HUNT.

The match in HUNT is the first correct header. PRESYNC checks each following cell boundary and reaches SYNC on
the sixth consecutive correct header. Cells whose header is checked in HUNT or PRESYNC are never passed, the
sixth confirming cell included, so the first cell passed is the eighth cell counted from the match.

On entering SYNC the receiver is in correction mode with no errored headers counted. In SYNC every header with a
nonzero syndrome counts towards ALPHA, including one that is corrected. The seventh consecutive such header
returns the receiver to HUNT, counts delineation_losses, and its cell is discarded and counted in hec_discards.
Below that count, correction mode corrects a single-bit error (hec_corrected) and changes to detection mode,
and any other error discards the cell (hec_discards) and changes to detection mode. In detection mode every
errored header discards its cell. A correct header returns to correction mode.

A header with VPI 0 and VCI 0, after correction and with any PTI and CLP, is discarded and counts idle_cells.
Idle cells are counted only in SYNC. A corrected idle header counts both hec_corrected and idle_cells.

The descrambler takes the bits of each payload byte most significant bit first and outputs each received bit
XORed with the bit received 43 payload bits earlier. It is clocked by the 48 payload bytes of every cell in
PRESYNC and SYNC, including cells that are discarded or idle, and not at all in HUNT. Header bytes never clock
it.

Lookup and queues
-----------------

A cell on VPI 0 and VCI 31 is a management cell, whatever its PTI and CLP, and never reaches the lookup. Every
other cell is looked up in ways 0 to 3 at each way's own hash index and then in CAM entries 0 upward. The first
valid entry whose VPI and VCI match gives the circuit. An entry written at an index other than its key's hash
for that way is never found. A miss counts lookup_misses. A hit on a circuit in mode 0 or 3 counts
closed_drops.

A cell-mode circuit sends every cell, OAM and resource management cells included, with the outgoing label of
the circuit and the PTI and CLP as received. Per-circuit order is kept and, because the cell bus is faster than
the line, cells leave in line order.

A frame-mode circuit drops cells with PTI 1xx and counts oam_drops, also while it discards a frame, and such a
cell never changes the reassembly state. A cell with PTI bit 0 set ends the frame. The frame is checked when its
end cell arrives. The CRC is checked first: a register other than the residue 0xC704DD7B counts
frame_crc_errors. Otherwise the length field L must satisfy L > 0 and ceil((L + 8) / 48) equal to the number
of cells, or the frame counts frame_length_errors. The CPCS-UU and CPI bytes are not checked. A good frame
counts frames_good and is sent with the outgoing label that the circuit holds when the end cell arrives.

Unfinished frames hold frame_cells cells. A frame cell that is not an end cell is refused when frame_cells has
reached frame_cap. An end cell never leaves a cell in an unfinished frame, so the cap does not apply to it. A
refused cell counts frame_cap_drops once, frees the circuit's partial frame at once, and the circuit then
discards every cell up to and including its next end cell without counting them. A frame cell that finds no
buffer for a received cell (free cells not above the two reserved ones) counts buffer_drops and frees the
partial frame in the same way. With the buses draining, only unfinished frames hold buffer cells in the model.

Management
----------

A management cell counts mgmt_cells when it is accepted, before its commands run, so a read of that counter
includes the cell itself. A cell dropped because no buffer is free counts mgmt_drops only. The five command
words run in order until the first opcode 0. Each reply word is the command word as received, with bit 63 set on
error and with the data field replaced by the read data, zero-extended, after a successful read. The end-of-list
word and every word after it are replied as zero. Opcodes 4 to 15 are errors. For opcodes 8 to 15 bit 63 is already set,
so the reply shows the opcode unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - write
     - read
   * - 0x0000-0x07FF, and 0x0800 + e for e below CAM_ENTRIES
     - entry bits [38:0], higher data bits ignored
     - the entry, 39 bits
   * - 0x0800 + e, e not below CAM_ENTRIES, and 0x0820-0x0FFF
     - error
     - error
   * - 0x1000 + c
     - configuration [29:0] (see below)
     - {queue count [40:30], configuration [29:0]}
   * - 0x2000, 0x2003-0x2005, 0x2100-0x2113
     - error
     - ID (0x0B0C0108 with 8 CAM entries, 0x0B0C0208 in revision 2), free cells, frame cells, status, counters
   * - 0x2001, 0x2002
     - frame cap [10:0], frame timeout [7:0]
     - the register
   * - 0x2006, revision 2
     - congestion threshold [10:0]
     - the register
   * - every other address
     - error
     - error

Close (opcode 3) is accepted only at 0x1000 + c. It frees the circuit's queue or partial frame, ends its
discard state and sets mode 0, and the outgoing label stays. A configuration write that keeps the mode is always
accepted and changes the label at once, also with cells queued. A write that changes the mode is refused with
the error bit, and nothing is written, while the circuit's queue or partial frame holds a cell. An accepted mode
change clears the reassembly state. The queue count of a cell-mode circuit is its queue length, and that of a
frame-mode circuit is the number of cells in its partial frame. A circuit never written reads 0, as the
initialization sweep leaves it.

Free cells (0x2003) read in a management cell does not include the buffer cell that carries the cell's own
reply, which is taken when the cell is accepted, so an idle chip reads 1,023. Frame cells (0x2004) is
frame_cells. Status (0x2005) reads 2 in SYNC with the clock present and the sweep finished.

The rx-domain counters are read through a snapshot taken after the management cell has arrived, so a cell that
arrives before the snapshot may already be counted. The generated cases leave 320 line cycles without a valid
byte after every management cell, so their counts hold exactly up to the management cell.

Buses
-----

A cell leaves the cell bus as 53 bytes with cb_soc on byte 0: the outgoing VPI and VCI, the PTI and CLP as
received, the HEC generated with the coset 0x55, and the 48 payload bytes. A frame leaves the frame bus as its L
user bytes followed by the four bytes of its outgoing label with PTI 0 and CLP 0, with fb_sop on the first byte
and fb_eop on the last. A management reply is a one-cell frame of 40 user bytes (the five reply words, most
significant byte first) with the label VPI 0, VCI 31, that is 00 00 01 F0. fb_err is never set in the model.
frames_sent counts every frame completed on the frame bus, replies included, but not an aborted frame, which the
model never makes. cells_sent counts every cell on the cell bus.

Revision 2
----------

``Chip(revision=2)``, or ``--revision 2`` on the command line, models the congestion marking of revision 2.
Revision 1 is the default and answers 0x2006 with an error as before. In revision 2, 0x2006 holds the threshold T,
reset 0, the ID reads version 2, and cells are marked by the rule of :doc:`../interface`, section Congestion
marking, with the free count F at a dequeue taken as below (``Chip.congested``).

The chip takes F in the dequeue of each cell, which the model has no notion of. The model takes F at the cell's
place in line order as 1,024 less the cell itself and the cells of unfinished frames, so a cell behind k held frame
cells is dequeued at F = 1,023 - k. This equals the chip's count only when every earlier frame and reply has left
the frame bus and no later cell has taken a buffer before the dequeue, so the model is exact for cells spaced that
way and for no others. The case efci of tests/cases/revision_2 is written so: each cell-mode cell is followed by an
idle cell, and a management cell or the end of a frame is followed by a drain of both buses. Run on the 1.0 RTL
(whose queue manager revision 2 keeps), the free count in cycle 7 of each of the 60 dequeues of the case's first
version, at 2d7bf23, equalled the model's count, read by a probe of ``free_count`` that is not kept in the
repository.

AAL5 CRC helpers
----------------

``aal5_crc.py`` computes the CRC-32 register (generator 0x04C11DB7, most significant bit first), the AAL5 CRC
(register started at all ones, complemented), the per-cell CRC (register started at zero after 48 bytes, not
complemented) and the advance matrix A384 that moves a register over 384 zero bits. The reassembly rule
R' = A384(R) xor the per-cell CRC, from R = 0xFFFFFFFF, is checked against the direct CRC over 200 random
frames of 1 to 1,199 bytes, together with the CRC-32 check value 0xFC891918, the AAL5 frame of 40 zero bytes
(CRC 0x864D7F99) and the residue of every good frame. ``python3 model/aal5_crc.py --matrix`` prints A384 by rows.

Lookup hash placement
---------------------

The hash columns are listed in doc/units/lookup_hash.rst. The placement test draws 1,024 different random
labels for each of 2,000 seeds, places each label in the first way whose index is free and otherwise in the CAM,
prints how many seeds need each number of CAM entries, and fails when any seed needs more than the chip's
``CAM_ENTRIES`` (8, in model/barnacle_qm_model.py). It places 1,024 consecutive VCIs on each of four VPIs
under the same limit, and it fails when the four ways together have rank below 28 over the key bits.

The first columns took every way's columns from one LFSR, way w starting 64w steps later. Every way's index was
then a fixed permutation of way 0's, the four ways together had rank 9, and the table behaved as a single 9-bit
index with four slots per bucket. Each way now steps the LFSR by its own stride, c_w(i) = S^(s_w i + 64w)(1) with
s_w = 1, 3, 5, 7 (``COLUMN_STRIDES`` in model/lookup_hash.py), which gives rank 28.

.. list-table::
   :header-rows: 1

   * - columns, label set
     - CAM entries needed
   * - one stride, random, 20 seeds
     - mean 36.8, max 48, min 26 (every seed over 16)
   * - strides 1, 3, 5, 7, random, 20 seeds (``make model-test``)
     - mean 2.45, max 6, min 0
   * - strides 1, 3, 5, 7, random, 2,000 label sets
     - mean 1.96, max 8
   * - either, 1,024 consecutive VCIs on one VPI (four VPIs)
     - 0

Generated cases
---------------

tests/cases/README.rst lists every case with its line count, its output and its counters. Each case starts in
HUNT from reset and reaches SYNC on idle cells, configures the lookup and the circuits with management cells
after the initialization sweep has ended, and runs its traffic at or below line rate. Before each management
cell the generator waits until a conservative estimate of both buses shows them empty, and after it the line
carries 320 cycles without a valid byte, so no drop depends on timing. Payload bytes are scrambled throughout.
The generator rejects any stream in which HUNT matches a position that is not a correct header it wrote, so the
cases do not depend on how a receiver resumes its hunt after a false match. Management replies whose values are
known in advance (ID, registers, error bits, counters such as frame_cap_drops) are checked by the generator
against the model as it writes them.

Tests run
---------

``make model-test`` was run at bd6fc55 with the revision-2 tests (threshold register, every PTI at thresholds 2,047,
0, 1,022, 1,023, 1,024, 1,025 and 1, a 30-cell partial frame across threshold 1,000, and revision 1 unchanged) and
with both case folders checked, each at its own revision: every self-test, both case checks, the hash table check
and the hash placement test pass (spill mean 1.96, at most 8).
