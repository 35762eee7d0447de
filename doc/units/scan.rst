Scan
====

Every register of the clk and rx_clk domains is a scan flip-flop (``sg13g2_sdfrbpq``) on one of eight
chains. Chain k starts at the ``rx_data[k]`` pad and ends at the placeholder chain end
``u_scan_end_<k>``, whose output reaches the ``cb_data[k]`` pad in test mode through the scan-out mux,
the EXTEST mux and the output delay. The flip-flops are swapped in the floorplan step
(``flow/scan.tcl``), and ``flow/scan_stitch.tcl`` stitches the chains right after global placement,
before placement repair, so that repair, legalization and the clock tree see the finished chains.

Chains
------

The figures below are from the placement of the RTL at commit a576d01. Lengths count the flip-flops of a
chain, the chain end included, and the wire is the sum of the distances between consecutive cells at
global placement.

.. list-table::
   :header-rows: 1

   * - chain
     - scan-in
     - scan-out
     - length
     - lockups
     - wire (mm)
   * - 0
     - ``rx_data[0]``
     - ``cb_data[0]``
     - 1,408
     - 1 (rx_clk to clk)
     - 33.4
   * - 1
     - ``rx_data[1]``
     - ``cb_data[1]``
     - 1,409
     - 1 (rx_clk to clk)
     - 41.3
   * - 2
     - ``rx_data[2]``
     - ``cb_data[2]``
     - 1,408
     - none
     - 39.4
   * - 3
     - ``rx_data[3]``
     - ``cb_data[3]``
     - 1,409
     - none
     - 44.6
   * - 4
     - ``rx_data[4]``
     - ``cb_data[4]``
     - 1,408
     - none
     - 37.6
   * - 5
     - ``rx_data[5]``
     - ``cb_data[5]``
     - 1,408
     - none
     - 33.5
   * - 6
     - ``rx_data[6]``
     - ``cb_data[6]``
     - 1,409
     - none
     - 33.1
   * - 7
     - ``rx_data[7]``
     - ``cb_data[7]``
     - 1,408
     - none
     - 31.7

The chains hold 11,267 flip-flops, 11,259 stitched and the eight chain ends. The spread of the lengths
is 0.07%, against the 2% allowed.

Order
-----

The stitcher sorts the registers of each clock in bands 30 um high, from south to north, west to
east in one band and east to west in the next. Each clock's order is cut into eight parts of equal
length, and chain k takes the k-th part of the rx_clk registers, which sit beside the scan-in pads,
followed by the k-th part of the clk registers, so every chain changes clock once.

Every chain starts on an rx_clk register because of the scan-in hold. In shift the tester drives
``rx_data`` 0 ns after the clocks, while in func the same path carries the line's 5.5 ns budget and the
10 ns bound from rx_clk to clk. A chain head on the clk tree, 3.5 ns from its pad at the slow corner,
needs about 2.7 ns of delay after the pad for hold in shift, and the func bound leaves 2.6 ns, so the two
could not both be met. The rx_clk tree is about 1.2 ns deep, and a head on it needs well under 1 ns of
delay. Up to the layout of 5f5acf5 the rx_clk registers came first in one joined order, so only chains
0 and 1 started on rx_clk. With the new order, the placement gave chains of 1,440 and 1,441 registers
with eight lockups and 28.8 to 68.5 mm of chain wire, and the tree step's hold repair, which takes the
shift budget on the scan-in pads, left no hold miss in the flow's view (+0.10 ns, against -0.08 ns with
the old order). That build was not routed.

A synchronizer's second stage (``stage2`` of a ``sync2`` or ``reset_sync``) is moved to follow its
own first stage, and no cut falls between the two. The first stage's output therefore drives only its
second stage, and no chain ends on a first stage.

The chain end is stitched like the other registers, with the last stitched register on its SCD input
and its SCE on ``scan_en``. Its D input stays on the ``rx_data[k]`` pad as in the RTL, so the chain end
keeps its function outside shift, and a capture cycle loads it from the chain's own scan-in.

The 147 tck registers of the TAP and boundary register are not scanned, and each has SCE and SCD on a
``sg13g2_tielo`` of its own.

Scan enable
-----------

Every chain register's SCE input is on the ``scan_en`` pad's net, as are the SCE inputs of the 47 clock
gates. The flow's SDC holds ``scan_en`` at 0 by case analysis, and placement repair then leaves the net
alone, so the stitcher builds its buffer tree itself to the kit's fanout limit of 8 (2,042 buffers for
11,314 pins at that placement).

Lockups
-------

Where a chain passes from one clock tree to the other, the stitcher puts an ``sg13g2_dllrq_1`` latch
between the two registers, beside the launching one. Its GATE_N input is on the launching register's
clock net and RESET_B on a ``sg13g2_tiehi``, so the latch is open while the launching clock is low.
The receiving register therefore takes the value from before the edge, whatever the skew between the
two trees. The current order needs eight, one in each chain, all from rx_clk to clk.

Shift
-----

The pin settings and their timing at the pads in shift and capture are given in :doc:`../test_procedures`. The
scan inputs change within 16 ns after a rising clock edge and the scan-out is strobed in the last 16 ns before the
next one, as the shift and capture constraints time them. The flush simulation below, which has no delays, changes
``rx_data[k]`` and samples ``cb_data[k]`` at the falling edge.

A bit applied at ``rx_data[k]`` before rising edge n is seen at ``cb_data[k]`` after rising edge
n + L - 1, where L is the chain's length. The lockup latches add no cycle.

Checks
------

``scripts/check_scan.tcl`` traces every chain on a database from the ``rx_data`` pad net through buffers
to the chain end. It checks each link, each change of clock and its lockup latch (gated by the launching
clock, RESET_B high), the SCE connection to ``scan_en`` and the fanout of its buffer tree, the
synchronizer rule and the chain end. It then evaluates the scan-out path from the liberty functions,
with ``test_mode`` and ``scan_en`` at 1, ``rst_n`` at 1 and ``trst_n`` at 0, and requires ``cb_data[k]``
to follow the chain end. It also requires the spread of the lengths to stay within 2%, every clk and
rx_clk register to be on a chain, every tck register to have SCE and SCD tied low, and no register,
latch or clock gate to have an open input. It writes the lengths to ``build/flow/scan_chains.txt``.

``scripts/scan_flush.py`` writes the netlist of a database, or takes a netlist, builds models of the
kit cells from their liberty and simulates it in Verilator with ``tests/scan/scan_flush_tb.v``. The
testbench shifts zeros for the longest chain plus 8 cycles, one cycle of ones, zeros for the longest
chain plus 9 cycles, and then a pseudo-random stream for twice the longest chain plus 16 cycles. Each
chain gets its own stream, from a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1) with its own seed. The
ones must appear at ``cb_data[k]`` after exactly the chain's length, and from then on every sample must
equal the bit applied one chain length earlier.

.. list-table::
   :header-rows: 1

   * - target
     - run
   * - ``make check-scan``
     - the chain check on the placed database
   * - ``make check-scan-bad``
     - the chain check on the placed database with the lockup latch of chain 0 removed, and again with
       chain 5 cut after its 700th register; each must fail for its own reason
   * - ``make scan-flush``
     - the shift simulation of the placed netlist
   * - ``make scan-flush-bad``
     - the shift simulation with chain 5 cut after its 700th register; chain 5 alone must fail

On the placed design of commit a576d01 the chain check takes 6 s. The simulation takes about 75 s
with 4 threads, nearly all of it in building the model of 57,903 cells, while the 5,669 shift cycles
take under a second.

A shift test cannot see two registers of one chain swapped, since the chain still shifts every bit.
The chain check reports the order but holds it to no reference.
