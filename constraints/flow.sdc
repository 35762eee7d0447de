set mode func
set clk_period 10.0
set rx_clk_period 12.86
source [file join [file dirname [info script]] common.sdc]

# the flow leaves test_mode and scan_en free, so that the shift paths get hold repair; the sign-off
# modes hold them by case analysis
