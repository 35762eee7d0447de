# incremental routing of every net that the patch and the sweep changed, then a comparison of the held
# bus nets with the start database
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(EFCI_INPUT)
set block [ord::get_db_block]
set record $::env(EFCI_RECORD)

set names [lsort -unique [concat [efci_read_lines $record/patch_nets.txt] [efci_read_lines $record/sweep_nets.txt]]]

# The tree's non-default rules are off while the global router works: on a copy of the 5a68751 build its
# incremental pass gave up their spacing on congested clock trunks and then stopped with GRT-0183 (heap
# underflow in maze routing). They are set again before the database is written.
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental

# A net that another session changed is made anew, which hands it to the router (flow/mend.tcl); its
# type and dont-touch flag are kept.
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set terms [$net getITerms]
    set type [$net getSigType]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term $terms {
        $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach term $terms {
        $term connect $net
    }
    $net setDoNotTouch $held
    incr rerouted
}
utl::info FLW 350 "efci route: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/efci_route_drc.rpt -droute_end_iter $::env(EFCI_ROUTE_ITERATIONS) -verbose 1
for {set repeat 0} {$repeat < 3 && [check_antennas]} {incr repeat} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/efci_route_drc.rpt -droute_end_iter $::env(EFCI_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/efci_route_antennas.log

# the router may move wires of nets that it was not given
set moved {}
foreach line [efci_read_lines $record/held_wires.txt] {
    lassign $line name signature
    set net [$block findNet $name]
    if {$net eq "NULL" || [efci_wire_signature $net] ne $signature} {
        lappend moved $name
    }
}
efci_write_lines $record/held_moved.txt $moved
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
write_db $::env(EFCI_OUTPUT)
if {[llength $moved] > 0} {
    utl::error FLW 351 "efci route: [llength $moved] held bus nets changed: [join $moved {, }]"
}
utl::info FLW 352 "efci route: every held bus net as in the start database"

# the extraction that the first repair round reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EFCI_SPEF_OUTPUT)
