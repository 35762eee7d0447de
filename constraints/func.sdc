set mode func
set clk_period 10.0
set rx_clk_period 12.86
source [file join [file dirname [info script]] common.sdc]

# the board ties test_mode and scan_en low outside scan test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
