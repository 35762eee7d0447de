# core, line and test clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.35 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# forwarded bus clocks, timed at their own output pins
create_generated_clock -name fb_clk -source [get_ports clk] -divide_by 1 [get_ports fb_clk]
create_generated_clock -name cb_clk -source [get_ports clk] -divide_by 1 [get_ports cb_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {fb_clk cb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {fb_clk cb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# board: the buses and their forwarded clocks drive 10 pF; tdo and lcd_alarm drive one board input and
# its trace, 5 pF, inside the tables of their pads (specification, section Pads)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid fb_clk cb_data[*] cb_soc cb_valid cb_parity cb_clk}]
set_load 5.0 [get_ports {tdo lcd_alarm}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# asynchronous inputs
# rst_n, trst_n and both xoff inputs change at any time and pass a synchronizer (trst_n resets the tap
# directly); bound their delay to one core period and leave out hold, which has no meaning for them
set asynchronous_inputs [get_ports {rst_n trst_n fb_xoff cb_xoff}]
set_max_delay 10.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# jtag at 40% of the tck period
set_input_delay -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# tck and the other clocks have no phase relation; every path between them passes a synchronizer (the tap's
# mbist_toggle, done and fail) or holds for whole tck periods (the extest select, the boundary cells'
# capture of the pads, the clock pads' levels included, and the tester's boundary inputs in jtag mode,
# 40 ns after tck), so each is bounded to 60 ns, 40% under the tck period, and left out of hold
set tap_crossed [get_clocks {clk rx_clk fb_clk cb_clk}]
set_max_delay 60.0 -ignore_clock_latency -from [get_clocks tck] -to $tap_crossed
set_max_delay 60.0 -ignore_clock_latency -from $tap_crossed -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $tap_crossed
set_false_path -hold -from $tap_crossed -to [get_clocks tck]

set line_inputs [get_ports {rx_data[*] rx_valid rx_parity}]
set frame_outputs [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid}]
set cell_outputs [get_ports {cb_data[*] cb_soc cb_valid cb_parity}]

if {$mode in {shift capture}} {
    # scan ports at 40% of the 40 ns tester period; a scan-in pad feeds a chain that may start in
    # either tree, and the tester drives clk and rx_clk in phase
    set scan_inputs [get_ports {rx_data[*] rx_valid rx_parity scan_en}]
    set_input_delay -clock clk -max 16.0 $scan_inputs
    set_input_delay -clock clk -min 0.0 $scan_inputs
    set_input_delay -clock rx_clk -max 16.0 -add_delay $scan_inputs
    set_input_delay -clock rx_clk -min 0.0 -add_delay $scan_inputs

    set scan_outputs [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity lcd_alarm}]
    set_output_delay -clock clk -max 16.0 $scan_outputs
    set_output_delay -clock clk -min 0.0 $scan_outputs
    return
}

# line receive against rx_clk at the pins
set_input_delay -clock rx_clk -max 5.5 $line_inputs
set_input_delay -clock rx_clk -min 1.0 $line_inputs

# the receive fifo crosses from rx_clk to clk through gray pointers published once per cell; bound the
# crossing to one core period and leave out hold, since the clocks are asynchronous
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
if {![info exists crossing_hold]} {
    # the flow's own view (flow.sdc) sets crossing_hold and keeps hold on these paths, since shift and
    # capture clock both trees in phase and time them as synchronous paths (review entry 60)
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
    # as above, the other direction
    set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
}

# the line inputs reach clk registers only at the scan chain ends' D (u_scan_end_*), whose one reader,
# the scan-out mux, test_mode closes in these modes; that path keeps a bound of two core periods in
# place of the fifo's one, since capture mode asks for hold delay on it (0 ns after clk, whose leaves lie
# 3.5 ns down the tree), more than the fifo's bound leaves after the line's 5.5 ns (review entry 57)
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins {u_scan_end_*/D}]

# frame and cell buses against their forwarded clocks
set_output_delay -clock fb_clk -max 4.5 $frame_outputs
set_output_delay -clock fb_clk -min -1.0 $frame_outputs
set_output_delay -clock cb_clk -max 4.5 $cell_outputs
set_output_delay -clock cb_clk -min -1.0 $cell_outputs

# lcd_alarm is a level that changes at most once per microsecond and is read as status, so the board
# samples it four cycles after launch; the bench asserts at the pin that it holds at least four cycles
# after every change
set_output_delay -clock clk -max 0.0 [get_ports lcd_alarm]
set_output_delay -clock clk -min 0.0 [get_ports lcd_alarm]
set_multicycle_path 4 -setup -to [get_ports lcd_alarm]
set_multicycle_path 3 -hold -to [get_ports lcd_alarm]
