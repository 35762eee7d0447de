set mode func
set clk_period 10.0
set rx_clk_period 12.86
source [file join [file dirname [info script]] common.sdc]

# the flow leaves test_mode and scan_en free, so that the shift paths get hold repair; the sign-off
# modes hold them by case analysis

# with both corners loaded, the forwarded clocks take their latency from the other corner, so the flow
# would repair the bus outputs against a wrong strobe (4.8 ns of false hold at the fast corner); their
# delay cells are held, and their timing is judged one corner at a time by sign-off
set_false_path -to [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity}]
