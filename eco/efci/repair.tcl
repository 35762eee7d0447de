# One round of timing repair on what the change made, as a round of the release's routed repair
# (flow/eco.tcl) runs, on the extraction of the round before. Every cell of the start database and every
# net that the change left alone is dont-touch while the repair runs, so that only the new cells are sized
# and buffers and delay cells go only on the change's nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(EFCI_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(EFCI_SPEF)
set block [ord::get_db_block]
set record $::env(EFCI_RECORD)
set round $::env(EFCI_ROUND)

puts "efci round $round: before the repair, on [file tail $::env(EFCI_SPEF)]"
report_worst_slack -max
report_worst_slack -min
report_tns

set start [dict create]
foreach name [efci_read_lines $record/start_cells.txt] {
    dict set start $name 1
}
set free [dict create]
foreach name [concat [efci_read_lines $record/patch_nets.txt] [efci_read_lines $record/sweep_nets.txt]] {
    dict set free $name 1
}
foreach instance [$block getInsts] {
    if {[dict exists $start [$instance getName]]} continue
    foreach term [$instance getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set free [[$term getNet] getName] 1
        }
    }
}
foreach name [efci_read_lines $record/held_nets.txt] {
    dict unset free $name
}

# The hold. A start cell with an input on a net of the change stays free, since the resizer cannot buffer a
# net before a dont-touch load (RSZ-3006 on the 1.0.1 database); one that the repair resizes gets its own cell
# back afterwards.
set released {}
set loads {}
foreach instance [$block getInsts] {
    if {![dict exists $start [$instance getName]]} continue
    set loading 0
    foreach term [$instance getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $free [[$term getNet] getName]]} {
            set loading 1
            break
        }
    }
    if {$loading} {
        lappend loads $instance
    } elseif {![$instance isDoNotTouch]} {
        $instance setDoNotTouch 1
        lappend released $instance
    }
}
foreach net [$block getNets] {
    if {![dict exists $free [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend released $net
    }
}

set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}
# the tree's non-default rules off for the global router, as in the route stage
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 40 -cap_margin 40
repair_timing_helper -setup
repair_timing_helper -hold -setup_margin 0.0
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
set restored 0
foreach instance $loads {
    set cell [lindex [dict get $before [$instance getName]] 0]
    if {[[$instance getMaster] getName] ne $cell} {
        $instance swapMaster [[ord::get_db] findMaster $cell]
        incr restored
    }
}
utl::info FLW 364 "efci round $round: [llength $loads] start cells on the change's nets left free, $restored given\
    their own cell back"
foreach object $released {
    $object setDoNotTouch 0
}

# new and resized cells move, the rest stay
set changed {}
foreach instance [$block getInsts] {
    if {[$instance isFixed] || [[$instance getMaster] isBlock] || [[$instance getMaster] isPad]} continue
    set name [$instance getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
    } else {
        lappend changed $instance
    }
}
set moved_out [efci_legalize]
utl::info FLW 363 "efci round $round: $moved_out gates taken out of the central channel"
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "LOCKED"} {
        $instance setPlacementStatus PLACED
    }
}
set added {}
set resized {}
foreach instance $changed {
    if {[dict exists $before [$instance getName]]} {
        lappend resized "[$instance getName] [lindex [dict get $before [$instance getName]] 0] [[$instance getMaster] getName]"
    } else {
        lappend added "[$instance getName] [[$instance getMaster] getName]"
    }
}
efci_write_lines $record/repair_${round}_added.txt $added
efci_write_lines $record/repair_${round}_resized.txt $resized
utl::info FLW 360 "efci round $round: [llength $added] cells added and [llength $resized] resized by the repair"

# every net on a new, resized or moved cell is routed again
set rerouted {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$instance getLocation]}]
    if {!$moved && [lsearch -exact $changed $instance] < 0} continue
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
efci_write_lines $record/repair_${round}_nets.txt [dict keys $rerouted]
utl::info FLW 361 "efci round $round: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/efci_repair_${round}_drc.rpt -droute_end_iter $::env(EFCI_ROUTE_ITERATIONS) -verbose 1
for {set repeat 0} {$repeat < 3 && [check_antennas]} {incr repeat} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/efci_repair_${round}_drc.rpt -droute_end_iter $::env(EFCI_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/efci_repair_${round}_antennas.log

set moved {}
foreach line [efci_read_lines $record/held_wires.txt] {
    lassign $line name signature
    set net [$block findNet $name]
    if {$net eq "NULL" || [efci_wire_signature $net] ne $signature} {
        lappend moved $name
    }
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
write_db $::env(EFCI_OUTPUT)
if {[llength $moved] > 0} {
    utl::error FLW 362 "efci round $round: [llength $moved] held bus nets changed: [join $moved {, }]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EFCI_SPEF_OUTPUT)
read_corner_spef $::env(EFCI_SPEF_OUTPUT)
puts "efci round $round: after the repair, on [file tail $::env(EFCI_SPEF_OUTPUT)]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
