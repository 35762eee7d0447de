# the final fillers and supply connections of the change's database, written as the flow variant's
# 6_1_fill.odb with its constraints for the final report
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EFCI_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

remove_fillers
filler_placement $::env(ECO_FILL_CELLS)
source $::env(FLOW_DIR)/connect.tcl
source $::env(FLOW_DIR)/supply_cuts.tcl
remove_overlapping_top_cuts
check_placement -verbose
write_db $::env(EFCI_OUTPUT)
write_sdc $::env(EFCI_SDC)
