# port budgets follow the trees: the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

attach_early_sinks 1.0e-9 0.5e-9

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
