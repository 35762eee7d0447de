source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(VIEW_SPEF)

set corner $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name barnacle_qm_$corner -cell_name barnacle_qm $::env(VIEW_LIBERTY)
