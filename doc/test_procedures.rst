Test procedures
===============

barnacle-qm is tested in production by full scan over the clk and rx_clk domains, by memory BIST on its 13 SRAM
macros and by the IEEE 1149.1 TAP, which also starts BIST and reads its result. This page gives both procedures
as the tester sees them at the pads. The chip's side of the test logic is described in :doc:`units/scan` and
:doc:`units/test`, the pins in :doc:`interface`.


Scan
----

Pins in scan test
~~~~~~~~~~~~~~~~~

In test mode every flip-flop of the clk and rx_clk domains lies on one of eight chains. Chain k is loaded from
``rx_data[k]`` and unloaded on ``cb_data[k]``. The tester drives ``clk`` and ``rx_clk`` itself, in phase, at 40 ns
(25 MHz), and there is no clock multiplexer inside. The registers of the TAP and the boundary register are not
scanned.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - shift
     - capture
     - timing at the pin
   * - ``test_mode``
     - 1
     - 1
     - static through scan test
   * - ``scan_en``
     - 1
     - 0
     - changes 0 to 16 ns after a rising clock edge
   * - ``clk``, ``rx_clk``
     - 40 ns, in phase
     - one pulse, in phase
     - driven together by the tester
   * - ``rst_n``
     - 1
     - 1
     - low for a few clock periods before the first pattern, then held high
   * - ``trst_n``
     - 0
     - 0
     - holds the TAP in Test-Logic-Reset, so that EXTEST cannot take the ``cb_data`` pads
   * - ``rx_data[k]``
     - scan-in of chain k
     - functional input, and D of chain end k
     - changes 0 to 16 ns after a rising clock edge
   * - ``rx_valid``, ``rx_parity``
     - any value
     - functional input
     - as ``rx_data``
   * - ``fb_xoff``, ``cb_xoff``
     - any value
     - functional input
     - static during the capture pulse
   * - ``tck``, ``tms``, ``tdi``
     - any value
     - any value
     - the TAP stays in reset
   * - ``cb_data[k]``
     - scan-out of chain k
     - chain end k
     - valid from 24 ns after a rising clock edge to the next rising edge
   * - ``fb_data``, ``fb_sop``, ``fb_eop``, ``fb_err``, ``fb_valid``, ``cb_soc``, ``cb_valid``, ``cb_parity``,
       ``lcd_alarm``
     - not used
     - functional outputs
     - as ``cb_data``

The timing column follows from the shift and capture constraints (``constraints/shift.sdc`` and
``constraints/capture.sdc`` with ``constraints/common.sdc``). With both clocks at 40 ns, they give the scan inputs
and ``scan_en`` an input delay of 0 to 16 ns against both clocks, and the bus outputs and ``lcd_alarm`` an output
delay of 0 to 16 ns against clk. The tester therefore applies new scan-in values within 16 ns after each rising edge
and strobes the scan-out in the last 16 ns before the next one. The pins are listed with their pads in
:doc:`interface`, section Ports.

In test mode ``rst_n`` reaches every flip-flop's reset directly, without the reset synchronizers, and every clock gate
is open while ``scan_en`` is 1.

Chains
~~~~~~

Each chain begins with its share of the rx_clk registers, which lie beside the scan-in pads, and changes once to
the clk registers through a lockup latch (``sg13g2_dllrq_1``, ``u_scan_lockup_<k>_<k>``). The latch is open while
rx_clk is low, so it passes the bit from before the rising edge and adds no shift cycle. Each chain ends on its
placeholder chain end ``u_scan_end_<k>``, which drives ``cb_data[k]`` in test mode. The stitching rules are given in
:doc:`units/scan`.

The lengths change with every build. The figures below are those of revision 1 that the scan check
(``scripts/check_scan.tcl``) reported on the final database of the build of 5a68751 (runs/signoff_5a68751.rst). They
count the registers of a chain, the chain end included, and a bit applied at ``rx_data[k]`` before rising edge n
appears at ``cb_data[k]`` after rising edge n + L - 1, where L is the chain's length.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 38

   * - chain
     - scan-in
     - scan-out
     - length
     - lockup
   * - 0
     - ``rx_data[0]``
     - ``cb_data[0]``
     - 1,402
     - ``u_scan_lockup_0_0``, rx_clk to clk
   * - 1
     - ``rx_data[1]``
     - ``cb_data[1]``
     - 1,400
     - ``u_scan_lockup_1_1``, rx_clk to clk
   * - 2
     - ``rx_data[2]``
     - ``cb_data[2]``
     - 1,402
     - ``u_scan_lockup_2_2``, rx_clk to clk
   * - 3
     - ``rx_data[3]``
     - ``cb_data[3]``
     - 1,400
     - ``u_scan_lockup_3_3``, rx_clk to clk
   * - 4
     - ``rx_data[4]``
     - ``cb_data[4]``
     - 1,402
     - ``u_scan_lockup_4_4``, rx_clk to clk
   * - 5
     - ``rx_data[5]``
     - ``cb_data[5]``
     - 1,400
     - ``u_scan_lockup_5_5``, rx_clk to clk
   * - 6
     - ``rx_data[6]``
     - ``cb_data[6]``
     - 1,402
     - ``u_scan_lockup_6_6``, rx_clk to clk
   * - 7
     - ``rx_data[7]``
     - ``cb_data[7]``
     - 1,400
     - ``u_scan_lockup_7_7``, rx_clk to clk

A tester that shifts 1,402 cycles per load covers every chain of that build, which takes 56.1 us at 25 MHz. The
lengths of a new build are read from the scan check's report on the final database
(``build/flow/scan_chains_final.txt``, written by ``make signoff-checks``), one line per chain.

Pattern
~~~~~~~

A pattern is applied as the specification gives it (:doc:`specification`, section Scan). With ``test_mode`` 1 and
``rst_n`` high, ``scan_en`` is raised and the chains are shifted for the length of the longest chain. ``scan_en``
is lowered and one capture pulse is applied to ``clk`` and ``rx_clk`` together. ``scan_en`` is raised again, and
the captured state is unloaded while the next pattern is loaded.

From the build after aa61a90 on, every SCE pin takes ``scan_en`` through five delay stages
(``sg13g2_dlygate4sd3_1``) after its pad, which keep the enable tree from reaching the flip-flops ahead of their clock
in shift (``flow/scan_stitch.tcl``, review entry 64). The stages delay ``scan_en`` by at most 3.0 ns at the slow
corner. The tester must therefore hold ``scan_en`` at its new value for that long before the first shift edge after
raising it and before the capture edge after lowering it. A change at the end of its 16 ns window reaches the SCE pins
about 22 ns after the rising edge at the slow corner (0.4 ns of pad, 3.0 ns of delay stages and about 2 ns of enable
tree, which took 2.1 ns on the layout of aa61a90). The 40 ns period covers that, so the next rising edge is the first
shift or the capture edge.

Flush pattern
~~~~~~~~~~~~~

The flush simulation (``make scan-flush`` on the placed database, and ``make signoff-checks`` on the final database)
runs ``scripts/scan_flush.py``, which writes the netlist, builds zero-delay models of the kit cells from their
Liberty and drives the netlist in Verilator with ``tests/scan/scan_flush_tb.v``. The testbench takes each chain's
length from the scan check's report and applies this sequence in shift, after four clock periods with ``rst_n`` low:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - cycles
     - every ``rx_data[k]``
   * - longest chain + 8
     - 0
   * - 1
     - 1
   * - longest chain + 9
     - 0
   * - twice the longest chain + 16
     - a stream of its own from a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1), with its own seed per chain

The single 1 must appear at ``cb_data[k]`` after exactly the chain's length, which shows that the chain has the
length that the scan check traced. From then on every sample must equal the bit applied one chain length earlier,
which shows that every link passes both values in sequence. On the final netlist of the build of 5a68751 every
chain's measured length equalled its own with no mismatch (runs/signoff_5a68751.rst; aa61a90 before it). The
flush cannot show two registers of one chain in exchanged order, and it checks no capture and no timing, which the
sign-off shift and capture modes judge.


Memory BIST
-----------

Tap sequence
~~~~~~~~~~~~

BIST runs March C- on all 13 macros at once at the core clock. ``clk`` runs at 10 ns throughout, ``rst_n`` and
``trst_n`` are high, ``test_mode`` and ``scan_en`` are 0, and ``tck`` runs at up to 10 MHz. The instruction codes
and the TAP's behaviour are given in :doc:`interface`, section JTAG, and the procedure in :doc:`specification`,
section Memory BIST. The tester takes these steps:

#. Reset the TAP, with ``trst_n`` low for at least 50 ns and ``tms`` high while it rises, or with five ``tck``
   cycles with ``tms`` high, and go to Run-Test/Idle.
#. Shift MBIST_RUN (1000) into the instruction register, least significant bit first. BIST starts at Update-IR.
#. Wait at least 12,000 clk cycles (120 us, 1,200 ``tck`` cycles at 10 MHz). ``tck`` may run or stop meanwhile.
#. Shift MBIST_STATUS (1001) into the instruction register.
#. Scan the 14-bit data register. Capture-DR takes the status, and bit 0 leaves ``tdo`` first.
#. If done (bit 13) is 0, repeat step 5. When done is 1, the chip passes if bits 12 to 0 are all 0.

Bits 0 to 5 are the fail bits of payload banks 0 to 5, bit 6 the descriptor memory, bit 7 the reassembly memory,
bit 8 the link memory and bits 9 to 12 lookup ways 0 to 3 (:doc:`interface`, section JTAG). A fail bit is 1 when a
read of its macro differed from the expected value at least once, and it reads 0 while done is 0. An MBIST_RUN
during a run is ignored, and ``trst_n`` does not stop a run.

Traffic, queue reset and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST can be started at any time, also during traffic. At Update-IR the BIST control stops receive, lets ingress
and the queue manager finish their cell and round, and aborts a bus transfer that its xoff holds. Cells that arrive
meanwhile are dropped at the receive FIFO and counted in ``fifo_drops``. The outcome for each transfer is given in
:doc:`interface`, sections Frame bus, Flow control and Requests that meet.

After the March the queue logic is reset for two cycles and the initialization sweep of 1,024 cycles follows, as
after ``rst_n`` (:doc:`specification`, sections Queue reset after BIST and Initialization sweep). Done rises when
the sweep has ended. The lists, descriptors, reassembly state and lookup entries are then cleared, and the host must
reload the lookup tables and the circuit configuration before traffic. The counters, the frame cap, the frame
timeout and the BIST status are kept.

Duration
~~~~~~~~

The run takes about 11,400 clk cycles from Update-IR to done, of which 10,240 are the March and 1,024 the sweep,
against the 40,000 allowed and the 12,000 that step 3 waits.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - where
     - cycles to done
     - run
   * - RTL
     - 11,345 and 11,535
     - bench run ``+test=bist`` in ``make sim`` at b70b77b (the RTL of 162c8f8); the workload run prints ``FIGURE
       bist_start_ns 805215`` and ``FIGURE bist_end_ns 920565``, 11,535 cycles
   * - final netlist
     - 11,345 and 11,535
     - sign-off's gatesim of the build of 5a68751 (``make signoff`` at 5a68751; aa61a90 before it), the same runs
       from three random starts and from all ones

The bench counts from Update-IR of MBIST_RUN to Capture-DR of the first status scan that shows done. It scans the
status over and over, one scan every 1.9 us (190 clk cycles), so each figure lies up to 190 cycles above the moment
done rose, and the two figures differ by one scan.


Revision 2
----------

Revision 2, released as 1.1, is tested by the same procedures, with the differences below. Its identity and
registers are given in :doc:`interface`, and the change in :doc:`revision_2`.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - revision 2
   * - IDCODE
     - 0x20B0C001 in place of 0x10B0C001. A boundary-scan test of revision 2 reads the IDCODE, the instructions and
       the boundary order from ``views/barnacle_qm_efci.bsd``, which differs from ``views/barnacle_qm.bsd`` in the
       IDCODE alone. The boundary register and the instruction codes are unchanged.
   * - scan chains
     - 18 flip-flops more, all on the clk tree in the management unit, spliced into the existing chains
   * - memory BIST
     - the tap sequence and status bits unchanged
   * - after a test
     - Scan test leaves test data in the new registers as in every other, so the chip is reset before use. BIST
       keeps the congestion threshold, like the frame cap.

Each new flip-flop is a scan flop placed between two consecutive clk registers of one chain, never next to a
synchronizer's first stage or across a lockup latch. The chains therefore keep their start on ``rx_data[k]``, their
rx_clk part, their one lockup latch and their end, and no latch is added. A chain that takes new flops is longer by
that many bits, and the eight chains together by 18. The flops are spread so that the longest chain stays within 2%
of the shortest. A tester program of revision 1 strobes every scan-out bit of a chain that grew at the wrong cycle,
so revision 2 needs its own program, shifting for the length of its own longest chain.

The chain lengths of revision 2 are set by the change's build, which splices the flops into the final database of
release 1.0.1 and reports the lengths before and after, and they are read from the scan check's report on the
change's final database. That build has not been run, so no length of revision 2 is given here, and the table in
section Chains holds revision 1's. For the same reason the scan flush, the BIST fail run and the gate-level BIST
runs have not been run on a netlist of revision 2, and the figures of section Duration are revision 1's. On the
patched RTL the bench's BIST runs and the BIST fail run pass at 13f6121 (:doc:`verification`, section Revision 2).
