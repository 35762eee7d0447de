source $::env(FLOW_DIR)/macro_clock.tcl
detach_early_sinks
