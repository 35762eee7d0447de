source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VIEW_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
