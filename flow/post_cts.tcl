# port budgets follow the trees: the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

attach_early_sinks 1.0e-9 0.6e-9

# the router's wires run longer than the placement estimate, and the repair after global routing is
# skipped, so long nets get repeaters here: on the first routed run a reset fanout of sg13g2_buf_1 stages
# took 2.8 ns a stage and left -6.47 ns of recovery slack after routing
estimate_parasitics -placement
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# supplies of the cells that the tree and repair added, and of the held delay cells
source $::env(FLOW_DIR)/connect.tcl
