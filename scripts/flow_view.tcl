# the flow's view of the final database in one mode, one corner a session as sign-off times it: the flow's
# own extraction read at the corner's capacitance factor (flow/rc_corners.tcl), for comparison with
# sign-off's figures of the same mode and corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(VIEW_MODE).sdc
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(VIEW_SPEF)

puts "flow view: $::env(VIEW_MODE) at $::env(CORNERS) on [file tail $::env(VIEW_SPEF)]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -group_path_count 5 -format end -digits 4
report_checks -path_delay min -group_path_count 5 -format end -digits 4
