set mode jtag
set clk_period 10.0
set rx_clk_period 12.86
source [file join [file dirname [info script]] common.sdc]

# the board ties test_mode and scan_en low outside scan test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# extest: the boundary register captures every signal pad and drives the outputs on tck
set boundary_inputs [get_ports {rx_data[*] rx_valid rx_parity}]
set_input_delay -clock tck -max 40.0 -add_delay $boundary_inputs
set_input_delay -clock tck -min 0.0 -add_delay $boundary_inputs
# the boundary outputs change on tck's falling edge (Update-DR), and no device reads them before the
# rising edge in Capture-DR two and a half periods later; their 40 ns board budget is taken before the
# next falling edge, as tdo's is before the next rising edge, at which it is read
set boundary_outputs [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity lcd_alarm}]
set_output_delay -clock tck -clock_fall -max 40.0 -add_delay $boundary_outputs
set_output_delay -clock tck -clock_fall -min 0.0 -add_delay $boundary_outputs

