set mode func
set clk_period 10.0
set rx_clk_period 12.86
# hold stays on the rx_clk and clk crossings, which shift and capture time as synchronous paths
set crossing_hold 1
source [file join [file dirname [info script]] common.sdc]

# data transitions at a tenth of the clk period, in the flow's repairs only: in a sign-off mode the same
# limit holds the board-facing ports too (2.8 ns at 10 pF), which no pad can meet; scripts/check_slew.tcl
# holds the final database to it inside the pad ring
set_max_transition 1.0 [current_design]
# the cells' Liberty fanout limit, which the repairs read only from the constraints: two data nets of 9
# loads (place21525, fanout27423) were left on the build of 11699ca
set_max_fanout 8 [current_design]

# the flow leaves test_mode and scan_en free, so that the shift paths get hold repair; the sign-off
# modes hold them by case analysis

# scan_en at shift's minimum, 0 ns after clk and rx_clk, so that hold repair sees the enable tree; it has
# no maximum here, since its setup belongs to shift's 40 ns period (review entry 64)
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
set_input_delay -clock rx_clk -min 0.0 -add_delay [get_ports scan_en]

# with both corners loaded, the forwarded clocks take their latency from the other corner, so the flow
# would repair the bus outputs against a wrong strobe (4.8 ns of false hold at the fast corner); the
# flow times them against clk instead, for setup only: sign-off's slow-corner strobe, the forwarded
# clock's 5.6 ns from clk to its pin (sign-off of the 8638626 layout, cb_clk and fb_clk) less the 4.5 ns
# output budget, sets the data's required time at 10.9 ns after clk, which an output delay of -1.2 ns
# with clk's 0.3 ns of uncertainty gives. Hold stays with sign-off, one corner at a time; the delay cells
# that keep the data behind the forwarded clock are set dont_touch by the placement hook
set bus_outputs [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity}]
set_false_path -to [get_clocks {fb_clk cb_clk}]
set_output_delay -clock clk -max -1.2 -add_delay $bus_outputs
set_false_path -hold -to $bus_outputs

# the scan-in pads in the shift and capture modes (the tester drives them 0 ns after rx_clk) and the
# boundary inputs in jtag mode (0 ns after tck) reach registers clocked 1 to 2 ns after their clock's
# port, so their hold depends on the delay that repair puts in front of those registers; the flow's
# single mode takes the same minimum on the same pads, in place of the line receive's 1.0 ns
set_input_delay -clock rx_clk -min 0.0 $line_inputs
set_input_delay -clock tck -max 40.0 -add_delay $line_inputs
set_input_delay -clock tck -min 0.0 -add_delay $line_inputs
