# overlapping TopVia1 arrays of the grid stage (supply_cuts.tcl)
source $::env(FLOW_DIR)/supply_cuts.tcl
remove_overlapping_top_cuts
