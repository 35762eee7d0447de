include = "signoff/barnacle_qm.limits.toml"
design = "design.json"
patience = 4

# the kit's extra DRC rules run flat on one thread; on the 8638626 layout two of their six decks had not
# ended after two hours, so the run leaves them out as a release of over 10,000 cells does, and the
# command prints that on every run
[decks]
extra_rules = false

[files]
synth = "build/flow/results/ihp-sg13g2/barnacle_qm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_2_finished.gds"

# the bist fail run plants a stuck read data bit in chosen macros, which reaches inside the design
[[extra_bench]]
top = "barnacle_qm_tb"
files = ["tb/barnacle_tb_pkg.sv", "tb/barnacle_scoreboard_pkg.sv", "tb/barnacle_host_pkg.sv", "tb/barnacle_tests_pkg.sv",
         "tb/barnacle_line_driver.sv", "tb/barnacle_cell_monitor.sv", "tb/barnacle_frame_monitor.sv",
         "tb/barnacle_jtag_driver.sv", "tb/barnacle_macro_fault.sv", "tb/barnacle_qm_tb.sv"]
plusargs = ["+test=bist_fail"]

# the pad ring's own views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# generated views kept in the checkout (make bsdl pinout-view, then make update-views)
[[rebuilt]]
committed = "views/barnacle_qm.bsd"
built = "build/views/barnacle_qm.bsd"

[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/views/pinout.rst"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# drivers at every input, as the board drives them
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# line receive and buses keep their budgets in bist and jtag too
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_parity"]
modes = ["bist", "jtag"]
input_ns = [1.0, 5.5]

[[timing.port]]
name = ["fb_data*", "fb_sop", "fb_eop", "fb_err", "fb_valid", "cb_data*", "cb_soc", "cb_valid", "cb_parity"]
modes = ["bist", "jtag"]
output_ns = [-1.0, 4.5]

# the alarm is a level, sampled by the host at any time
[[timing.port]]
name = ["lcd_alarm"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.0]

# scan: the tester's own budgets at 40 ns, 40% of the period
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_parity", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["fb_data*", "fb_sop", "fb_eop", "fb_err", "fb_valid", "cb_data*", "cb_soc", "cb_valid", "cb_parity", "lcd_alarm"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["tdi", "tms"]
modes = ["shift", "capture"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["shift", "capture"]
output_ns = [0.0, 40.0]

# the bus output registers run on their own branch, about 0.5 ns after the forwarded clocks leave the
# root, so that the bus data lag at the pins stays inside its window (Floorplan, section Clock trees)
[[timing.offset]]
name = ["u_core.u_frame_tx.fb_*", "u_core.u_cell_tx.cb_*", "u_scan_end_*"]
reason = "bus output registers timed against forwarded clocks at the pins, clocked early on purpose"

# the board loads the output pads with 10 pF (5 pF on tdo and lcd_alarm), above their Liberty limits (0.7
# to 2.6 pF); their tables reach 10 to 30 pF
[[timing.macro_pin]]
name = ["u_pad_fb_*/pad", "u_pad_cb_*/pad", "u_pad_lcd_alarm/pad", "u_pad_tdo/pad"]
reason = "board load of 10 pF on the bus and forwarded clock pads and 5 pF on tdo and lcd_alarm, within their tables but above their Liberty limits"

# lockup latches where a scan chain passes from the rx_clk tree to the clk tree
[[allow]]
names = ["u_scan_lockup_*"]
what = "latch"
reason = "scan lockup latches (sg13g2_dllrq_1), transparent while their launching clock is low"

# the scan chains are stitched after global placement on the functional scan_en and test pads; with
# scan_en low every scan flop takes its functional data
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan chains stitched after global placement; scan_en low selects the functional data"

# clock-domain crossings

# boundary cells
[[crossing]]
scheme = "other"
from = ["clk", "rx_clk", "rst_n", "fb_xoff", "cb_xoff", "u_core.u_frame_tx.fb_*", "u_core.u_cell_tx.cb_*", "u_core.u_rx_monitor.lcd_alarm", "u_scan_end_*.q"]
to = ["u_bsr.shift_register"]
reason = "boundary cells capture their pads and the values at the output multiplexers (core outputs, chain ends in test mode) at Capture-DR, with no phase relation to clk or rx_clk; IEEE 1149.1 allows either value of a pin that changes at that edge, and the captured bit moves on only one tck period (100 ns) later"

[[crossing]]
scheme = "other"
from = ["rx_data", "rx_valid", "rx_parity"]
to = ["u_bsr.shift_register"]
modes = ["func", "bist"]
reason = "boundary cells capture the line pads at Capture-DR, with no phase relation to rx_clk; the captured bit moves on only one tck period (100 ns) later"

# scan ports in scan test
[[crossing]]
scheme = "other"
from = ["rx_data", "rx_valid", "rx_parity"]
modes = ["shift", "capture"]
reason = "scan-in and line pads, driven by the tester in phase with clk and rx_clk and timed against both; the boundary cells also capture them on tck"

# line pads under extest
[[crossing]]
scheme = "other"
from = ["rx_data", "rx_valid", "rx_parity"]
modes = ["jtag"]
reason = "under EXTEST the board drives the line pads from its own boundary cells on tck; line receive and the chain ends sample them on rx_clk and clk, and no result of a board test depends on that traffic"

# resets in scan test
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the raw rst_n resets every flop, and its boundary cell samples it on tck; the tester holds it high through shift and capture, except to test the resets"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "jtag"]
gated_by = ["u_core.u_bist.queue_clear"]
reason = "asserted at once, released through one synchronizer of two flops in each clock domain (rst_clk_n, rst_rx_n and the tap's run toggle); the queue reset is rst_clk_n gated by two flops that BIST sets and rst_clk_n clears, and the line reset is released two rx_clk edges after rst_rx_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_monitor.line_hold"]
reason = "line reset request, held eight clk cycles past clock_lost; two flops on rx_clk clear the line reset synchronizer, so the line reset is asserted and released on rx_clk"

# tap reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "released unsynchronized, with tms high as the specification requires: in Test-Logic-Reset every register that trst_n clears has its reset value at D, except tdo, which drives the pad only in a shift state several tck edges later"

# single-bit synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["fb_xoff", "cb_xoff"]
reason = "bus stop inputs, two flops on clk; the bus pauses at most two bytes later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_monitor.rx_toggle"]
reason = "line clock activity, a toggle watched for 64 clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_line.u_delineation.in_presync", "u_core.u_rx_line.u_delineation.in_sync"]
reason = "delineation state levels for lcd_alarm and the status register; lcd_alarm uses in_sync alone, and the status register can show hunt for one cycle where presync turns to sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mgmt.snapshot_request", "u_core.u_rx_line.u_counters.snapshot_acknowledge"]
reason = "line counter snapshot, request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_toggle", "u_core.u_bist.mbist_done"]
reason = "BIST start toggle from the tap, and done back to tck"

# receive fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.write_gray", "u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.write_published[5]"]
reason = "Gray pointers, one bit per step: the write pointer is published one word per cycle after a cell commits, the read pointer moves one word per read; a Gray code's top bit equals its binary count's, and synthesis keeps the write pointer's as write_published[5]"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_word[*].word"]
to = ["u_core.u_rx_fifo.read_data"]
reason = "fifo words, read only below the write pointer from u_write_pointer_sync, which passes a word only after it is written; the read pointer from u_read_pointer_sync keeps the writer off words not yet read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mgmt.snapshot_index"]
to = ["u_core.u_rx_line.u_counters.snapshot_data"]
reason = "counter index, set with the request toggle and held until the acknowledge returns; loaded when u_request_sync shows a new request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_line.u_counters.snapshot_data"]
to = ["u_core.u_mgmt.result"]
reason = "counter snapshot, loaded with the acknowledge toggle and held until the next request; taken when u_acknowledge_sync shows the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.mbist_fail"]
to = ["u_tap.status_shift"]
reason = "fail bits, written more than 1,000 clk cycles before done rises (queue reset and sweep between) and held while done is 1; captured ANDed with done from u_done_sync"

# extest select and boundary outputs
[[crossing]]
scheme = "static"
from = ["u_tap.extest"]
reason = "EXTEST select of the output pads, a register of its own (extest_select, named after its output by synthesis) that changes only at Update-IR and in Test-Logic-Reset, with no traffic relied on across the change"

[[crossing]]
scheme = "other"
from = ["u_bsr.g_cell[*].g_output.update_q"]
reason = "boundary update cells reach the output pads only in EXTEST, where the board samples them on tck (timed in the jtag mode)"

# scan chain ends
[[crossing]]
scheme = "other"
from = ["rx_data"]
to = ["u_scan_end_*.q"]
modes = ["func", "bist"]
reason = "chain ends sample the scan-in pads on clk in every mode; outside test mode their output reaches only the scan-out multiplexers, which test_mode holds on the cell bus"
