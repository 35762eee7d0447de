source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)

# logical netlist, as the final stage writes it
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_NETLIST)

# every instance, fill, decap, antenna diodes and pad ring cells included, with their supply pins, since
# a physical-only cell has no other connection
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
