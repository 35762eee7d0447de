set mode shift
set clk_period 40.0
set rx_clk_period 40.0
source [file join [file dirname [info script]] common.sdc]

# the tester holds test_mode high through scan test; scan_en stays free and is timed as a scan port
set_case_analysis 1 [get_ports test_mode]
