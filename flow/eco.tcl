# one round of timing repair on the routed database with its extracted parasitics; cells that the repair
# leaves alone are locked while the new and resized ones are legalized, and only the nets that they touch
# lose their wires and are routed again. The repair cannot estimate the nets that it makes on a routed
# database (the global router holds no routes for it, RSZ-0074), so they carry no wire until the round's
# own extraction; the next round reads that extraction and repairs again, and sizes the new buffers on
# their routed wires. Each round runs in a session of its own, so that a resized cell's nets keep their
# extracted parasitics rather than an estimate from placement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
read_corner_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# a net named like an instance stops Verilator on the written netlist (the scan enable's delay stages of
# e9a34b4 and earlier); such nets take a suffix
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        utl::info FLW 73 "round $round: net $name renamed ${name}_net, the name of an instance"
    }
}
set last [expr {$::env(ECO_LAST) == 1}]

puts "round $round: before the repair, on [file tail $::env(ECO_SPEF)]"
report_worst_slack -max
report_worst_slack -min
report_tns

# state before the repair
set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
}

# the bus outputs' delay stages that flow/bus_trim.tcl chose on this round's input, before the repair,
# so that they move and are routed again with the cells that it changes
if {[info exists ::env(ECO_CELLS)] && [file exists $::env(ECO_CELLS)]} {
    set channel [open $::env(ECO_CELLS) r]
    set count 0
    while {[gets $channel line] >= 0} {
        lassign $line name master action
        if {$action eq "insert"} {
            # a buffer after the stage, beside it (flow/bus_trim.tcl)
            lassign [[$block findInst $name] getLocation] x y
            # the delay cells are held (flow/output_cells.tcl); the repair cannot insert beside a held cell
            set held [lmap term [[[[$block findInst $name] findITerm X] getNet] getITerms] {
                expr {[[$term getInst] isDoNotTouch] ? [$term getInst] : [continue]}
            }]
            foreach instance $held {
                $instance setDoNotTouch 0
            }
            insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $name/X]] -buffer_name ${name}_trim \
                -net_name ${name}_trim_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            # insert_buffer appends a number to the name that it is given
            foreach term [[[[$block findInst $name] findITerm X] getNet] getITerms] {
                if {[string match ${name}_trim* [[$term getInst] getName]]} {
                    [$term getInst] setDoNotTouch 1
                }
            }
            foreach instance $held {
                $instance setDoNotTouch 1
            }
        } else {
            unset_dont_touch $name
            replace_cell $name $master
            set_dont_touch $name
        }
        incr count
    }
    close $channel
    utl::info FLW 72 "round $round: $count bus output delay stages changed"
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# pins over their slew limit on this round's extraction, on nets that run round a macro row
# (flow/routed_slew.tcl)
source $::env(FLOW_DIR)/routed_slew.tcl
mend_routed_slews $round
# the repair sizes its buffers on estimated wires, which the extraction of the 5f5acf5 layout read up to
# 44% heavier (wire19247, 432 fF against 300 after three rounds at a margin of 20%)
repair_design -slew_margin 40 -cap_margin 40
# the hold pass keeps no setup margin: at the tree step of the 314930f build the flow's 0.1 ns left hold
# at -0.16 ns on a few bus serializer inputs whose setup had less to give
repair_timing_helper -setup
# the scan_en pad's net and the nets of the enable tree's held root delay: the hold pass chose them for a
# buffer with no load to take (RSZ-3009) and stopped the round on the e9a34b4 layout
set_dont_touch [get_nets -of_objects [get_pins {u_pad_scan_en/p2c scan_enable_delay_*/X}]]
repair_timing_helper -hold -setup_margin 0.0
# the nets that the repair made carry no wire (RSZ-0074 above), so their drivers were sized on pin loads
# alone, and a last round leaves them for sign-off (wire19463 read 0.43 pF against 0.30 after a round on
# the routed 5f5acf5 database); a second pass on placement estimates, the same margin, sizes them
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40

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
detailed_placement
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "LOCKED"} {
        $instance setPlacementStatus PLACED
    }
}
utl::info FLW 70 "round $round: [llength $changed] cells added or resized by the repair"

# every net on a new, resized or moved cell is routed again
set rerouted {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$instance getLocation]}]
    if {!$moved && [lsearch -exact $changed $instance] < 0} continue
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 71 "round $round: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${round}_route_drc.rpt -verbose 1

# rerouted nets can break antenna rules again; on the routed 915563e one round left 9 nets
for {set repeat 0} {$repeat < 3 && [check_antennas]} {incr repeat} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_${round}_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas.log

if {$last} {
    # the final fillers, widest first (mk/eco.mk): fill_8 and fill_4 carry 29% and 26% Activ against 21% and
    # 16% for fill_2 and fill_1, and the south-west window of the 11699ca layout, 89% filler cells, read
    # 24.07% Activ against the 25% floor of AFil.g2
    filler_placement $::env(ECO_FILL_CELLS)
    source $::env(FLOW_DIR)/connect.tcl

    # supply grids built before the cut clean-up of the grid stage still hold overlapping TopVia1 arrays
    source $::env(FLOW_DIR)/supply_cuts.tcl
    remove_overlapping_top_cuts
}

# the database is written before the extraction, which drops the router's minimum-area patches (at
# ae6770e the sign-off routing check found 19,668 minimum-area violations on Metal2 to Metal4)
file mkdir [file dirname $::env(ECO_OUTPUT)]
write_db $::env(ECO_OUTPUT)
if {$last} {
    write_sdc $::env(ECO_SDC)
}

# the round's extraction, which the next round repairs on; read back here, so that the figures below
# are those of the repaired layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUTPUT)
read_corner_spef $::env(ECO_SPEF_OUTPUT)
puts "round $round: after the repair, on [file tail $::env(ECO_SPEF_OUTPUT)]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
