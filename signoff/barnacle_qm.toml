include = "signoff/barnacle_qm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/barnacle_qm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/barnacle_qm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/barnacle_qm/base/6_2_finished.gds"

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

# the board loads the output pads with 10 pF, above their Liberty limits (0.7 to 2.6 pF); their tables
# reach 10 to 30 pF
[[timing.macro_pin]]
name = ["u_pad_fb_*/pad", "u_pad_cb_*/pad", "u_pad_lcd_alarm/pad", "u_pad_tdo/pad"]
reason = "board load of 10 pF on the output pads, within their tables but above their Liberty limits"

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
