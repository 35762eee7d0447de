# bus outputs against their forwarded clocks (design-review finding 9), one corner a session, since with
# both corners loaded the forwarded clocks take the other corner's latency; run through the flow's
# loader with CORNERS set to one corner and BUS_DATABASE naming the database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUS_DATABASE)
set ::clock_tree_built 1
set mode func
set clk_period 10.0
set rx_clk_period 12.86
source $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
    read_corner_spef $::env(BUS_SPEF)
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
set outputs [get_ports {fb_data[*] fb_sop fb_eop fb_err fb_valid cb_data[*] cb_soc cb_valid cb_parity}]
set worst_setup 1e9
set worst_hold 1e9
foreach port $outputs {
    # the worst over every path group, since the tck crossings end here too
    set setup 1e9
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    set hold 1e9
    foreach path [find_timing_paths -to $port -path_delay min -group_path_count 100] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts [format "%-12s %-10s setup %7.3f hold %7.3f" $corner [get_full_name $port] $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "bus outputs %s: worst setup %.3f ns, worst hold %.3f ns" $corner $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    puts "FAIL bus outputs at $corner"
    exit 1
}
puts "PASS bus outputs at $corner"
