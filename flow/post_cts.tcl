# port budgets follow the trees: the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

attach_macro_clocks 1.0e-9

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
