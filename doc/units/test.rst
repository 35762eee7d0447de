Test logic, pad ring and library wrappers
=========================================

The test logic of barnacle-qm is the memory BIST (one control block, one March C- sequencer and a collar in every
memory wrapper), the JTAG TAP with its boundary register, and the scan-in and scan-out pad muxes with one
placeholder chain end per scan chain. The top module ``barnacle_qm`` holds these together with the pad cells, the
bus output delays and ``u_core`` (``qm_core``). Every SRAM macro, clock gate, synchronizer and delay cell stands
behind a wrapper module in ``rtl/lib``.

Memory wrappers
---------------

``sram_1024x64``, ``sram_1024x16`` and ``sram_512x64`` wrap RM_IHPSG13_1P_1024x64_c2_bm_bist,
RM_IHPSG13_1P_1024x16_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist. The macro instance is ``u_macro`` and its
collar is ``u_collar`` (module ``bist_collar``). A_DLY is tied to 1 and A_BIST_BM to all ones. The functional pins
and the BIST pins of the macro are driven by separate registers, and A_BIST_EN selects between them inside the
macro. A_CLK and A_BIST_CLK are both ``clk``.

.. table:: Memory wrapper ports (A = 10, 10, 9 address bits; W = 64, 16, 64 data bits)

   =====================  ====  =====  ==================================================================
   port                   dir   width  function
   =====================  ====  =====  ==================================================================
   clk                    in    1      core clock
   rst_n                  in    1      resets the request and BIST registers and the fail bit
   req                    in    1      access request
   write                  in    1      1 write, 0 read
   addr                   in    A      word address
   wdata                  in    W      write data
   wmask                  in    W      write bit mask, 1 writes the bit
   rdata                  out   W      read data
   bist_en                in    1      BIST owns the macro (A_BIST_EN one cycle later)
   bist_req               in    1      BIST access request
   bist_write             in    1      1 write, 0 read
   bist_addr              in    A      BIST word address
   bist_data              in    1      background bit, written to every bit of the word
   bist_expect_valid      in    1      compare the read data of this read request
   bist_expect            in    1      expected value of every bit of the word
   bist_fail              out   1      sticky, 1 after any compare mismatch
   bist_clear             in    1      clears ``bist_fail`` (synchronous)
   =====================  ====  =====  ==================================================================

A request in cycle t is registered at the end of cycle t and reaches the macro at the end of cycle t+1. Read data
is registered at the macro pins at the end of cycle t+2 and is valid in ``rdata`` during cycle t+3. A write in
cycle t is visible to a read requested in cycle t+1 or later. The read data register samples A_DOUT in every cycle.
The macro holds A_DOUT between reads, so ``rdata`` keeps its value until the next read, and the register needs no
enable.

The BIST inputs follow the same timing. ``bist_expect_valid`` and ``bist_expect`` are given with the read request
and travel with it through the collar, which compares the registered read data in cycle t+3 and sets the sticky
fail bit at the end of that cycle. Only the request, enable and compare registers and the fail bit have a reset.
The fail bit must keep its value across the queue reset, so ``rst_n`` of every wrapper is the synchronized chip
reset ``rst_clk_n``, never ``rst_queue_n``.

The macro datasheet allows no access in the cycle before and the cycle after A_BIST_EN changes. The wrapper does
not check this, and the BIST control keeps both ports idle around every change of ``bist_en``.

Small wrappers
--------------

.. table:: Small wrappers

   ================  =============================================  =============================================
   module            ports                                          function
   ================  =============================================  =============================================
   sync2 #(WIDTH)    in clk, rst_n, d[WIDTH-1:0];                   two flops ``stage1`` and ``stage2``, reset
                     out q[WIDTH-1:0]                               to 0
   reset_sync        in clk, rst_n, test_mode, clear;               asynchronous assert, release after two clk
                     out rst_out_n                                  edges; ``clear`` asserts the output at the
                                                                    next edge; in test mode the output is the
                                                                    raw ``rst_n`` through kit mux ``u_test_mux``
   reset_follow      in clk, rst_n, clear, test_mode;               flops ``held1`` and ``held2``, set by
                     out rst_out_n                                  ``clear`` and reset by ``rst_n``; the
                                                                    output is ``rst_n`` and not ``held2`` (kit
                                                                    sg13g2_nor2b_2 ``u_follow``), so it is
                                                                    released with ``rst_n``, asserted at the
                                                                    edge that samples ``clear`` and released
                                                                    two edges after ``clear`` falls; in test
                                                                    mode the output is ``rst_n``
   clock_gate        in clk, enable, scan_en; out gated_clk         kit sg13g2_slgcp_1 ``u_gate``, test enable
                                                                    from ``scan_en``
   output_delay      in a; out y                                    five sg13g2_dlygate4sd3_1 in series,
                                                                    ``u_stage1`` to ``u_stage5``
   scan_end          in clk, d; out q                               placeholder chain end, one flop
   ================  =============================================  =============================================

The first stage of every synchronizer is ``stage1``, so a scan chain must not end there. A ``reset_sync`` with its
clear input high holds its output asserted, and the release follows two edges after the clear falls.

Output delay
------------

Every bus output (``fb_data``, ``fb_sop``, ``fb_eop``, ``fb_err``, ``fb_valid``, ``cb_data``, ``cb_soc``,
``cb_valid``, ``cb_parity``) passes its own ``output_delay`` between the EXTEST mux and the pad. The forwarded
clocks ``fb_clk`` and ``cb_clk`` leave through the same pad type (sg13g2_IOPadOut16mA) from ``clk`` at the clock pad,
through a kit mux (``u_fb_clk_mux``, ``u_cb_clk_mux``) that matches the data path's EXTEST mux. The delay is sized
so that the data reaches the pin at least 1.05 ns after the forwarded clock edge at the fast corner and at most
5.2 ns after it at the slow corner.

The cell was chosen from the kit's Liberty tables (cell_rise and cell_fall, input slew 0.0966 ns, load 1 fF).

.. table:: Delay cells, one stage

   ======================  ===========================  ===========================
   cell                    fast, 1.32 V, -40 C (ns)     slow, 1.08 V, 125 C (ns)
   ======================  ===========================  ===========================
   sg13g2_dlygate4sd1_1    0.103 rise, 0.122 fall       0.222 rise, 0.254 fall
   sg13g2_dlygate4sd2_1    0.144 rise, 0.164 fall       0.301 rise, 0.336 fall
   sg13g2_dlygate4sd3_1    0.273 rise, 0.282 fall       0.584 rise, 0.613 fall
   ======================  ===========================  ===========================

A path of one output register, a 2-input mux, the delay chain and the pad at 10 pF was timed with OpenSTA on the
kit Liberty at both corners, with ideal clocks, 2 fF between the delay stages and no wire otherwise. The pad adds
1.87 ns (rise) and 1.50 ns (fall) at the fast corner and 4.38 and 4.06 ns at the slow corner, and the forwarded
clock pad rises 1.97 ns (fast) and 4.56 ns (slow) after the ``clk`` edge.

.. table:: Data lag behind the forwarded clock edge at the pins

   ========================  ==================  ==================  ====================  ====================
   delay                     chain, fast (ns)    chain, slow (ns)    smallest lag, fast    largest lag, slow
   ========================  ==================  ==================  ====================  ====================
   four sd3 stages           1.07 to 1.09        2.47 to 2.57        0.79 ns               2.68 ns
   five sd3 stages (used)    1.32 to 1.34        3.05 to 3.18        1.04 ns               3.25 ns
   ========================  ==================  ==================  ====================  ====================

Five stages are used. The clock tree adds the output registers' insertion delay to the lag at both corners, and
OCV of 5% takes up to about 0.15 ns (fast) and 0.6 ns (slow) from the margin, so the placed design must show the
lag between 1.05 and 5.2 ns in its own timing. The flow must keep the delay cells as they are (no resizing or
removal by repair).

Memory BIST
-----------

``bist_control`` owns the BIST run and instantiates ``bist_sequencer`` (``u_sequencer``), which holds two
``bist_march`` generators. A run starts when ``mbist_toggle`` from the TAP changes:

#. ``mbist_done`` falls and ``bist_hold`` rises. Ingress finishes its cell and the queue manager its round, and
   neither starts new work.
#. When ``ingress_idle`` and ``qm_idle`` are both high and ``init_busy`` is low, ``bus_abort`` and ``bist_clear``
   pulse once. A run requested during the initialization sweep therefore waits for the sweep to end.
#. ``bist_en`` rises four cycles later and the sequencer starts four cycles after that, so the macros see at least
   one idle cycle on each side of the A_BIST_EN change.
#. March C- runs on all 13 macros at once for 10,240 cycles.
#. ``bist_en`` falls four cycles after the sequencer stops, and the fail bits are registered four cycles later.
#. ``bus_abort`` is held high until ``cell_tx_idle`` and ``frame_tx_idle`` are both high, so a transfer held by
   xoff is cut and no transfer runs into the queue reset.
#. ``queue_clear`` is high for one cycle. It sets the two flops of the queue reset ``u_rst_queue`` (module
   ``reset_follow`` on ``rst_clk_n``), so ``rst_queue_n`` is low for two cycles, and the initialization sweep
   follows its release.
#. Eight cycles later the control waits for ``init_busy`` to be low. Then ``bist_hold`` falls and ``mbist_done``
   rises with the 13 fail bits, so the host can load its tables as soon as it reads done.

A change of ``mbist_toggle`` during a run is ignored. The run takes about 11,300 cycles from the toggle to
``mbist_done`` in the block testbench, with ingress and queue manager idle after 10 cycles and a 1,028-cycle
sweep, against the limit of 12,000.

March C- is (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), (r0) with solid backgrounds, 10
operations per word. The 1,024-word stream (``long_*``) runs it once and the 512-word stream (``short_*``) twice,
so both issue one access in every cycle for 10,240 cycles and every macro is accessed in every cycle of the run.
The sequencer outputs are registered and reach the collars' input registers in one cycle.

.. table:: bist_control ports

   ====================  ====  =====  ==========================================================================
   port                  dir   width  function
   ====================  ====  =====  ==========================================================================
   clk                   in    1      core clock
   rst_n                 in    1      ``rst_clk_n`` (not the queue reset)
   mbist_toggle          in    1      from the TAP (tck domain), synchronized here
   bist_hold             out   1      to ingress and queue manager: finish the current work, start nothing new
   ingress_idle          in    1      ingress holds no cell and makes no memory access
   qm_idle               in    1      queue manager round ended, no memory access in flight
   bus_abort             out   1      to both serializers
   cell_tx_idle          in    1      ``idle`` of ``cell_tx``
   frame_tx_idle         in    1      ``idle`` of ``frame_tx`` (an owed abort byte may still be pending)
   queue_clear           out   1      clear input of ``u_rst_queue``, which drives ``rst_queue_n``
   init_busy             in    1      initialization sweep running
   bist_en               out   1      to all 13 wrappers
   bist_clear            out   1      to all 13 wrappers
   long_req              out   1      to the ``bist_*`` inputs of the eight 1,024x64 wrappers and the link
   long_write            out   1
   long_addr             out   10
   long_data             out   1
   long_expect_valid     out   1
   long_expect           out   1
   short_req             out   1      to the ``bist_*`` inputs of the four 512x64 wrappers
   short_write           out   1
   short_addr            out   9
   short_data            out   1
   short_expect_valid    out   1
   short_expect          out   1
   bist_fail             in    13     ``bist_fail`` of the wrappers
   mbist_done            out   1      level, until the next run starts
   mbist_fail            out   13     registered fail bits, stable while ``mbist_done`` is 1
   ====================  ====  =====  ==========================================================================

The bit order of ``bist_fail`` and ``mbist_fail`` is pay0 to pay5 (bits 0 to 5), desc (6), reas (7), link (8) and
look0 to look3 (9 to 12).

.. table:: bist_sequencer ports

   ====================  ====  =====  ==========================================================================
   port                  dir   width  function
   ====================  ====  =====  ==========================================================================
   clk                   in    1      core clock
   rst_n                 in    1      ``rst_clk_n``
   start                 in    1      one-cycle start
   done                  out   1      one-cycle pulse after the last access of both streams
   long_*                out          as in ``bist_control``
   short_*               out          as in ``bist_control``
   ====================  ====  =====  ==========================================================================

``bist_march #(ADDR_BITS, PASSES)`` has the ports clk, rst_n, start, active and ``bist_req``, ``bist_write``,
``bist_addr``, ``bist_data``, ``bist_expect_valid``, ``bist_expect`` with the meaning of the wrapper inputs.

JTAG
----

``tap`` holds the IEEE 1149.1 state machine, the instruction register and the IDCODE, BYPASS and MBIST_STATUS data
registers, and ``bsr`` the boundary register. Everything in both runs on ``tck``. Shift and capture registers use the
rising edge; the instruction register, the boundary update registers and TDO change on the falling edge.

``trst_n`` resets the state machine, the instruction register and the boundary update registers asynchronously,
and its release is not synchronized. TMS must be high while ``trst_n`` rises, so the TAP stays in Test-Logic-Reset
until the first rising edge of ``tck`` with TMS low, and IDCODE can be read from the first edge after release.
``mbist_toggle`` is reset by the chip reset through a ``reset_sync`` on ``tck`` (``u_tck_reset``) and never by
``trst_n``, so a TAP reset cannot start a run.

.. table:: Instructions (IR 4 bits, capture value 0001)

   ================  ======  ===================================  ==========================================
   instruction       code    data register                        action
   ================  ======  ===================================  ==========================================
   EXTEST            0000    boundary, 43 bits                    update registers drive the output pads
   IDCODE            0001    device identification, 32 bits       captures ``IDCODE_VALUE``; selected after reset
   SAMPLE/PRELOAD    0010    boundary, 43 bits                    captures pads and core outputs
   MBIST_RUN         1000    bypass, 1 bit                        Update-IR changes ``mbist_toggle``
   MBIST_STATUS      1001    status, 14 bits                      captures done [13] and fail bits [12:0]
   BYPASS            1111    bypass, 1 bit                        and every other code
   ================  ======  ===================================  ==========================================

``IDCODE_VALUE`` is 0x10B0C001 in revision 1 and 0x20B0C001 in revision 2. The two differ in the version field
alone, and within it in bits 29:28, so revision 2 changes only the capture value of ``idcode_shift[29:28]`` and adds
no flop to the TAP.

``mbist_done`` is synchronized to ``tck`` with a ``sync2``. The fail bits change only when the control registers
them, more than 10,000 cycles after ``mbist_done`` falls, so they are captured without a synchronizer and are
forced to 0 while the synchronized done is 0.

.. table:: tap ports

   ==============  ====  =====  =============================================================================
   port            dir   width  function
   ==============  ====  =====  =============================================================================
   tck             in    1      test clock
   trst_n          in    1      asynchronous TAP reset
   rst_n           in    1      raw chip reset, resets ``mbist_toggle``
   test_mode       in    1      scan test mode, reset bypass of ``u_tck_reset``
   tms             in    1
   tdi             in    1
   tdo             out   1      changes on the falling edge of ``tck``
   tdo_enable      out   1      high only in Shift-IR and Shift-DR
   extest          out   1      the current instruction is EXTEST
   bsr_capture     out   1      Capture-DR with the boundary register selected
   bsr_shift       out   1      Shift-DR with the boundary register selected
   bsr_update      out   1      Update-DR with the boundary register selected
   bsr_tdo         in    1      serial output of the boundary register
   mbist_toggle    out   1      changes at every Update-IR that loads MBIST_RUN
   mbist_done      in    1      clk domain
   mbist_fail      in    13     clk domain, stable while ``mbist_done`` is 1
   ==============  ====  =====  =============================================================================

.. table:: bsr ports (``#(CELLS, OUTPUT_CELLS)``, 43 cells in barnacle_qm)

   ==============  ====  =====  =============================================================================
   port            dir   width  function
   ==============  ====  =====  =============================================================================
   tck             in    1
   trst_n          in    1      resets the update registers
   capture         in    1      ``bsr_capture`` of the TAP
   shift           in    1      ``bsr_shift``
   update          in    1      ``bsr_update``, taken on the falling edge
   tdi             in    1
   tdo             out   1      cell 0
   capture_value   in    43     pad input values and core output values
   update_value    out   43     update registers, present on output cells only
   ==============  ====  =====  =============================================================================

Boundary register
-----------------

The boundary register has one cell on every signal pad except the five JTAG pads: 17 observe-only input cells
(BC_4) and 26 output cells (BC_1) with an update register. Cell 0 is next to ``tdo``. The order follows the pad
ring from ``tdi`` on the east edge through ``lcd_alarm``, east to west along the south row, and up the west edge.
The RTL gives the order once, as the ``CELL_*`` parameters of ``barnacle_qm``, and ``scripts/bsdl.py`` gives it
once in its table and writes the BSDL file ``views/barnacle_qm.bsd`` from it
(``python3 scripts/bsdl.py views/barnacle_qm.bsd``). The script stops with an error if its pad table does not hold
68 distinct pads or if the boundary order misses a signal pad, lists one twice or gives an input pad an output cell.

The BSDL file of revision 2, ``views/barnacle_qm_efci.bsd``, is written by the same script with
``--idcode 0x20B0C001`` (``make efci-bsdl``) and differs from the release's file in the IDCODE alone. The option's
default is the revision-1 value, so ``views/barnacle_qm.bsd`` is written as before.

.. table:: Boundary cells

   =========  =====================  ====================
   cells      pads                   cell type
   =========  =====================  ====================
   0          clk                    BC_4, clock
   1 to 3     rst_n, test_mode,      BC_4, input
              scan_en
   4 to 11    rx_data[0] to [7]      BC_4, input
   12, 13     rx_valid, rx_parity    BC_4, input
   14         rx_clk                 BC_4, clock
   15 to 22   fb_data[0] to [7]      BC_1, output2
   23 to 27   fb_sop, fb_eop,        BC_1, output2
              fb_err, fb_valid,
              fb_clk
   28         fb_xoff                BC_4, input
   29 to 36   cb_data[0] to [7]      BC_1, output2
   37 to 40   cb_soc, cb_valid,      BC_1, output2
              cb_parity, cb_clk
   41         cb_xoff                BC_4, input
   42         lcd_alarm              BC_1, output2
   =========  =====================  ====================

An output cell captures the value that reaches its EXTEST mux (the core output, or the scan-out in test mode) and
a clock output cell captures ``clk``. The pin numbers in the BSDL file count the 68 pads counterclockwise from the
west end of the south row, in the pad order that ``scripts/bsdl.py`` lists.

Pad ring and scan ports
-----------------------

``barnacle_qm`` instantiates the kit pad cells as ``u_pad_<port>`` (bit k of a bus ``u_pad_<port>_<k>``):
sg13g2_IOPadIn for every input, sg13g2_IOPadOut16mA for the bus outputs and the forwarded clocks,
sg13g2_IOPadOut16mA for ``lcd_alarm`` and sg13g2_IOPadTriOut16mA for ``tdo``, enabled by ``tdo_enable``. The supply
pads are ``u_pad_vdd_0`` to ``u_pad_vdd_3``, ``u_pad_vss_0`` to ``u_pad_vss_3``, ``u_pad_iovdd_0`` to
``u_pad_iovdd_5`` and ``u_pad_iovss_0`` to ``u_pad_iovss_5``, marked keep. Supply pins of all pads are left open in
the netlist and joined by the flow's global connections.

An output pad is driven through, in order, the scan-out mux (``cb_data`` only), the EXTEST mux and the output delay.
In test mode ``rx_data[k]`` feeds the D input of ``u_scan_end_<k>`` (module ``scan_end``, clocked by ``clk``) and
``cb_data[k]`` shows its Q. The flow's stitcher places chain k between the two.

Tests
-----

The units were checked with block testbenches kept outside the repository, under Icarus Verilog and
Verilator, with the kit's functional SRAM models.

.. table:: Block tests

   =====================================================  ================================================  ======
   test                                                   checks                                            result
   =====================================================  ================================================  ======
   sram_1024x64 latency                                   read data in exactly t+3, write visible to a      pass
                                                          read in t+1, hold until the next read, bit mask
   sram_1024x64 collar                                    output bit stuck at 1: fail set in cycle t+4,     pass
                                                          sticky, cleared by ``bist_clear``
   bist_control with sram_1024x64, sram_1024x16,          no fault: all pass; cell 300 bit 41 of the        pass
   sram_512x64                                            512x64 stuck at 1: fail bit 9 only; cell 1023
                                                          bit 0 of the 1024x16 stuck at 0: fail bit 8
                                                          only; cell 0 bit 63 of the 1024x64 stuck at 0:
                                                          fail bit 0 only; 10,240 accesses on each
                                                          stream; no access next to an A_BIST_EN change;
                                                          a run requested during the sweep waits for it;
                                                          a second request during a run is ignored;
                                                          under 12,000 cycles
   reset_sync                                             release two edges after ``rst_n`` and after       pass
                                                          ``clear``, clear asserts at the next edge, test
                                                          mode bypass
   barnacle_qm with a qm_core stub, JTAG                  IDCODE from the first edge after ``trst_n``       pass
                                                          rises, IR capture, BYPASS, unused code as
                                                          BYPASS, SAMPLE, PRELOAD and EXTEST on every
                                                          output pad, MBIST_RUN and MBIST_STATUS,
                                                          ``trst_n`` with ``tck`` stopped, five TMS ones,
                                                          every cell's position against the list written
                                                          by ``scripts/bsdl.py`` (a swapped pair fails)
   =====================================================  ================================================  ======

All modules pass ``verilator --lint-only -Wall`` with the kit models (warnings of the kit files themselves
suppressed) and synthesize in Yosys. Before placement, at the slow corner with a 10 ns clock and 0.3 ns
uncertainty, the worst register paths have 2.2 ns of slack in ``sram_1024x64`` (macro access to the read data
register), 3.0 ns in ``cell_tx``, 4.3 ns in ``frame_tx`` and 6.3 ns in ``bist_control``.

These block tests were run on revision 1 and not repeated for revision 2. The IDCODE of revision 2 is read by the
jtag and efci runs of the top-level testbench on the patched RTL (:doc:`../verification`, section Revision 2).
