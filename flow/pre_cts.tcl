source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/clock_regions.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
move_gates_to_loads
detach_early_sinks
split_clock_regions
