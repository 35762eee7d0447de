source $::env(FLOW_DIR)/macro_clock.tcl
detach_early_sinks
source $::env(FLOW_DIR)/clock_regions.tcl
split_clock_regions
