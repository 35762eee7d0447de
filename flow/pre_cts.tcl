source $::env(FLOW_DIR)/macro_clock.tcl
detach_macro_clocks
