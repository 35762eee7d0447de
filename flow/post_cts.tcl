# port budgets follow the trees: the constraints are read again with propagated clocks before repair
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

# memories 1.8 ns ahead of the mean leaf at the slow corner: rows A and B and the link memory have their pin
# registers about 0.3 ns before it, and their lead over those registers must reach the specification's 1.11 ns
# (0.54 ns at the fast corner), which 1.0 ns missed on four memories of the aa61a90 build
# output registers no more than 0.9 ns before the mean leaf in the flow's estimate, which read the early
# end of the adbb899 tree 0.11 ns later than its routed extraction (-1.128 against -1.238 ns from the
# mean for cb_data[7] and five more on one branch, -1.034 against -1.141 for the next six), so that they
# lie within about 1.05 ns of it after routing, inside sign-off's port skew bar of 1.2 ns in shift
attach_early_sinks 1.8e-9 0.6e-9 0.9e-9

# every memory leads its own pin registers by 1.55 ns at the slow corner in the flow's estimate, the far
# ones through delayed pin register leaves (flow/macro_clock.tcl). With 1.40 ns the build of 67436db read
# lookup way 3 at 1.435 ns here and 0.524 ns routed at the fast corner, under the specification's 0.54 ns;
# 1.55 ns on the same placement gave 0.601 ns at the tree step where 1.40 ns gave 0.532 ns
delay_memory_registers 1.55e-9

# no clock net over the cells' fanout limit of 8 (flow/clock_fanout.tcl)
source $::env(FLOW_DIR)/clock_fanout.tcl
split_wide_clock_nets

# slew and capacitance with margin, since the wires of the router run longer than the placement
# estimate; a maximum wire length of 500 um here put repeaters of long nets on the far side of the macro
# rows, and global routing at 0aa65b1 and 2bf2db2 found no way over the macros for about 440 of their
# nets (13,800 overflowing gcells after five rounds, twice the count without them)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
source $::env(FLOW_DIR)/reset_trees.tcl
strengthen_reset_trees
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# supplies of the cells that the tree and repair added, and of the held delay cells
source $::env(FLOW_DIR)/connect.tcl
