Sign-off of the ae6770e build, recorded at e614824
==================================================

The repaired ae6770e database and its finished GDS (seal ring and fill of 26ad4dd), read by the sign-off
command from a worktree at e614824. The whole run had been stopped twice by the kernel's out-of-memory
killer (3e9d34e, e614824; 26.8 and 27.2 GB resident in the command, with the deck tools, about 16 GB,
running beside it). This time the command ran in two parts with ``--record``, 6 cores each:

- part 1: every check but ``drc`` and ``lvs`` (``--only lock,design,...,record``), 1,603 s, alone beside
  one detailed routing run of 8 threads. It wrote ``runs/signoff.csv`` (21 figures).
- part 2: ``--only drc,lvs``. It was stopped by the out-of-memory killer after about 35 minutes (16.4 GB
  in the command): a density measurement of this project's (``windows.py``, 14 GB, a scratch script since
  replaced by a tiled one) ran beside it. No deck verdict came from it. The deck runs of their own at
  14dda9a remain the latest deck figures for this build (``route_ae6770e``).

Verdict of part 1
-----------------

``SIGNOFF FAIL barnacle_qm (not signed off): 21 passed; failed: record; open: routing, ir, slack, clocks,
electrical; not applicable: lock, frozen, rebuilt, levels, faults; not run: drc, lvs``

``record`` fails only because the pending row for the missing record had nothing left to hold: ``fail
pending/*: nothing fails under the pending row barnacle_qm:record: remove the row``. The row is removed.
``lock`` is not applicable in a worktree, which has no lock folder beside it.

Figures (the command's own line)::

    bench_cell_bus_cycles_per_cell=52.96 bench_frame_bus_cycles_per_cell=47.38 bench_dequeue_cycles=23.82
    bench_bist_start_ns=8.0522e+05 bench_bist_end_ns=9.2056e+05 bench_cycles=93421 bench_enqueue_cycles=23.95
    synth_cells=49927 die_area_um2=1.1846e+07 core_area_um2=7.3524e+06 cell_area_um2=1.3888e+06
    wire_length_um=5.9919e+06 power_mw=174.77 period_ns=10 setup_slack_ns=-9.9315 hold_slack_ns=-3.8778
    timed_endpoints=1.6056e+05 exceptions=21 excepted_endpoints=20932 max_delays_ns=70 multicycles=7

Open items, as the command printed them (first lines)::

    OPEN  electrical   16 of 46 items passed
        fail slew/func/slow_1p08V_125C: 222 pins over; worst wire11186/A 11.57 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 100 pins over; worst _35847_/Y 853.9 fF (at most 300)
    OPEN  slack        69 of 99 items passed
        fail recovery/func/slow_1p08V_125C: -1.0953 ns, u_core.u_rst_clk.stage2 to u_core.u_frame_tx.position[3]/RESET_B
        fail setup/func/slow_1p08V_125C: -9.9315 ns, u_core.u_qm.u_round.running to u_core.u_qm.u_queue.reas_addr[1]/D; 140 of 25136 endpoints
        fail output_setup/func/slow_1p08V_125C: -3.098 ns, u_core.u_cell_tx.cb_soc to cb_soc; 23 of 25 endpoints
        fail hold/func/fast_1p32V_m40C: -0.071886 ns, u_core.u_ingress.g_bank[5].bank_word[8] to u_core.u_mem_look0/address_q[3]/SCD
        fail hold/shift/slow_1p08V_125C: -3.8778 ns, u_core.u_rx_fifo.write_gray[0] to u_write_pointer_sync.stage1[0]/D; 1444 of 36697 endpoints
        fail recovery/shift/slow_1p08V_125C: -0.74683 ns, rst_n to u_core.u_mem_desc/read_enable_q/RESET_B
    OPEN  ir           1 of 2 items passed
        fail drop/VDD: 1.9463 % (at most 1.6), 23.4 mV at clkbuf_7_109_0_boundary_capture[0]_regs (2515.92, 1470.93)
    OPEN  clocks       45 of 55 items passed
        fail slew/func/typ_1p20V_25C: 1107.1 ps (at most 150), u_core.u_mgmt.result[11]/CLK; 70 of 11676 pins over
        fail port_skew/shift/slow_1p08V_125C/clk: 1.9859 ns (at most 1.2); 449 of 9835 port registers over
    OPEN  routing      5 of 6 items passed
        fail top_layer: 48 nets above Metal5: cb_clk on TopMetal2 at 3566.000 105.000 um, ... [tool: row]

The figures equal those of the stopped whole runs (setup -9.93 ns, hold -3.88 ns in shift), as expected
from the same database.

What the layout reads tell for the next build
---------------------------------------------

Read on the global-routed database of 59482af while this run went (probe scripts, not committed):

- Clock slew: the worst clock pins (1.11 ns at the slow corner after global routing) hang on leaf nets
  whose driver stands in channel Q and whose sinks lie south of row C, or the other way round
  (``clknet_8_40__leaf_boundary_capture[0]_regs``: driver at y = 1833 um, twelve loads at y = 435 to
  680 um; ``clknet_4_1_0_u_core.u_ingress.g_bank[5].bank_clk``: driver at y = 1225 um, four registers at
  y = 1841 to 1856 um). Before the tree only two clock nets have sinks on both sides of the rows: the clk
  pad's net (3,010 loads north, 3,950 south) and the bank-5 gate of the ingress (53 north, 11 south).
- Reset recovery: the path from ``u_rst_clk.stage2`` runs through eight ``sg13g2_buf_1`` and ``buf_2``
  stages of about 1 ns each (7.2 ns from the synchronizer's mux to the pin).
- Deck items of the ae6770e GDS, located: the 78 TV1.a and TV1.b items are 11 rail stacks whose TopVia1
  cuts overlap the link memory's Metal5-strap arrays under the TopMetal1 strap at x = 3400 to 3410 um;
  the 6 NW.b1 items are the 1.76 um gap between the two macros of each east pair (the rule wants 1.8);
  the 8 density windows under 25% are in the south strip (y = 400 to 1200 um), where one die-wide fill
  pitch left Metal1, Metal3, Metal4 and Metal5 at 23.6 to 25.2%.

Each of these has a change in the flow after this run (e98238e, 2350aa2, 28a4b59).
