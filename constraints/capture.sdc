set mode capture
set clk_period 40.0
set rx_clk_period 40.0
source [file join [file dirname [info script]] common.sdc]

# the tester holds test_mode high and scan_en low for the capture cycles
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
