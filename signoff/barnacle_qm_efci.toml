# revision 2 (release 1.1), made as an engineering change on the final database of release 1.0.1; the design file
# names the patched copy under build/efci/src that make efci-source writes
include = "signoff/barnacle_qm.limits.toml"
design = "eco/efci/design.json"
patience = 4

# the kit's extra DRC rules run flat on one thread; on the 8638626 layout two of their six decks had not
# ended after two hours, so the run leaves them out as a release of over 10,000 cells does, and the
# command prints that on every run
[decks]
extra_rules = false

# the patched synthesis and the change's final database and GDS, in the flow variant efci
[files]
synth = "build/efci/flow/results/ihp-sg13g2/barnacle_qm/efci/1_2_yosys.v"
odb = "build/efci/flow/results/ihp-sg13g2/barnacle_qm/efci/6_final.odb"
gds = "build/efci/flow/results/ihp-sg13g2/barnacle_qm/efci/6_2_finished.gds"

# the bist fail run plants a stuck read data bit in chosen macros, which reaches inside the design
[[extra_bench]]
top = "barnacle_qm_tb"
files = ["build/efci/src/tb/barnacle_tb_pkg.sv", "build/efci/src/tb/barnacle_scoreboard_pkg.sv",
         "build/efci/src/tb/barnacle_host_pkg.sv", "build/efci/src/tb/barnacle_tests_pkg.sv",
         "build/efci/src/tb/barnacle_line_driver.sv", "build/efci/src/tb/barnacle_cell_monitor.sv",
         "build/efci/src/tb/barnacle_frame_monitor.sv", "build/efci/src/tb/barnacle_jtag_driver.sv",
         "build/efci/src/tb/barnacle_macro_fault.sv", "build/efci/src/tb/barnacle_qm_tb.sv"]
plusargs = ["+test=bist_fail"]

# the change against the release's final database; its cells, places and wires stay as they are
[frozen]
start = "build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The command's table has one reason, so each group's reason stands in a comment above it.
# except list written by eco/efci/frozen_except.py (make efci-except) from the change's record on the final
# database of release 1.0.1, the build of 3760986. The gate names are those of the database that the change
# starts from, so the list is written again whenever that database is built again.
except = [
    # gates of the old cones that the sweep removed, since they drive nothing in revision 2
    "_48224_",
    "_48233_",
    "_48234_",
    "_48590_",
    "_48591_",
    "_48748_",
    "_48749_",
    "_50096_",
    "_50097_",
    "_50130_",
    "_50138_",
    "_50139_",
    "_50142_",
    "_50144_",
    "_50145_",
    "_51286_",
    "_51287_",
    "_65710_",
    "_65711_",
    "_65713_",
    "_65714_",
    "_65716_",
    "_65717_",
    "_65719_",
    "_65720_",
    "_65725_",
    "_65726_",
    "_65732_",
    "_65733_",
    "_65734_",
    "_65735_",
    "_65736_",
    "_65737_",
    "_65738_",
    "_65744_",
    "_65745_",
    "_65746_",
    "_65747_",
    "_65748_",
    "_65749_",
    "_65750_",
    "_65751_",
    "_65752_",
    "_65759_",
    "_65760_",
    "_65761_",
    "_65762_",
    "_65763_",
    "_65764_",
    "_65765_",
    "_65766_",
    "_65767_",
    "_65768_",
    "_65774_",
    "_65775_",
    "_65776_",
    "_65780_",
    "_65781_",
    "_65782_",
    "_65783_",
    "_65784_",
    "_65785_",
    "_65786_",
    "_65787_",
    "_65788_",
    "_65796_",
    "_65797_",
    "_65798_",
    "_65799_",
    "_65800_",
    "_65801_",
    "_65802_",
    "_65803_",
    "_65804_",
    "_65805_",
    "_65806_",
    "_65807_",
    "_65814_",
    "_65823_",
    "_65844_",
    "_65845_",
    "_65846_",
    "_65847_",
    "_65848_",
    "_65851_",
    "_65852_",
    "_65853_",
    "_65854_",
    "_65857_",
    "_65858_",
    "_65864_",
    "_65872_",
    "_65877_",
    "_65878_",
    "_65879_",
    "_65880_",
    "_65882_",
    "_65883_",
    "_65884_",
    "_65885_",
    "_65886_",
    "_65887_",
    "_65888_",
    "_65889_",
    "_65895_",
    "_65896_",
    "_65897_",
    "_65898_",
    "_65899_",
    "_65900_",
    "_65901_",
    "_65902_",
    "_65903_",
    "_65904_",
    "_65905_",
    "_65906_",
    "_67865_",
    "_67866_",
    "_67869_",
    "_67870_",
    "_67872_",
    "_67873_",
    "_67874_",
    "_67877_",
    "_67878_",
    "place19662",
    "place19663",
    "place19664",
    "place19765",
    "place19766",
    "place19767",
    "place19768",
    "place19769",
    "place19770",
    "place20306",
    "place22527",
    "place22799",
    "place22800",
    "place22933",
    "wire31085",
    "wire31108",
    # registers that revision 2 adds, new sinks of the clk tree
    "u_core.u_mgmt.congested$_DFF_PN0_",
    "u_core.u_mgmt.congestion_threshold[0]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[10]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[1]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[2]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[3]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[4]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[5]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[6]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[7]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[8]$_DFFE_PN0P_",
    "u_core.u_mgmt.congestion_threshold[9]$_DFFE_PN0P_",
    "u_core.u_mgmt.g_word[0].word_route[8]$_DFFE_PP_",
    "u_core.u_mgmt.g_word[1].word_route[8]$_DFFE_PP_",
    "u_core.u_mgmt.g_word[2].word_route[8]$_DFFE_PP_",
    "u_core.u_mgmt.g_word[3].word_route[8]$_DFFE_PP_",
    "u_core.u_mgmt.g_word[4].word_route[8]$_DFFE_PP_",
    "u_core.u_mgmt.write_threshold$_DFFE_PN0P_",
]
# end of the written except list
reason = "congestion marking of revision 2: changed cones replaced, new registers added"

# The change's own targets, sized from the patched netlist before the first sign-off run (doc/revision_2.rst,
# section Sign-off configuration), from the patch stage's count on the final database of release 1.0.1:
# 18 new flops, 505 copied gates and 5 ties (528 cells, 528 new nets), and 926 nets that the route stage
# routes again (the new nets and those whose pins changed).
# cells_added: 528 + 2 delay cells a new flop (36) + one repair buffer per ten new gates (51) + one antenna
# diode per ten new nets (53) + one clk leaf buffer (1) + three fillers a new cell (1,584) = 2,253
[[goal]]
figure = "cells_added"
max = 2253

[[goal]]
figure = "cells_moved"
max = 0

# nets_rerouted: 926 + two nets for each allowed repair cell (36 + 51 + 1 = 88, so 176) = 1,102
[[goal]]
figure = "nets_rerouted"
max = 1102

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

# generated views kept in the checkout; the revision-2 BSDL, written by make efci-bsdl, differs from the
# release's in the IDCODE alone
[[rebuilt]]
committed = "views/barnacle_qm_efci.bsd"
built = "build/efci/views/barnacle_qm_efci.bsd"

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
from = ["u_core.u_rx_fifo.write_gray", "u_core.u_rx_fifo.read_gray"]
reason = "Gray pointers, one bit per step: the write pointer is published one word per cycle after a cell commits, the read pointer moves one word per read"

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
