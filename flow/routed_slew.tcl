# slew on the routed wires: the repairs size and buffer nets on straight (Steiner) estimates, but a net
# whose ends lie on opposite sides of a macro row is routed round the row's end or through the central
# channel. On the final database of 11699ca the extraction read 0.80 ns at u_mem_reas A_BM[19] (limit
# 0.595 ns) where the estimate read 0.16 ns: its driver sits south of row B and the pin faces channel q,
# and the wire runs about 2 mm for 600 um between the ends. repair_design cannot mend such a net, since it
# judges its own buffering on the estimate. Before each repair round, every pin that the round's
# extraction reads over its slew limit is mended here:
# - a macro pin gets a buffer of its own just outside the macro's edge beside the pin, so that the long
#   wire ends on a cell input (limit 1.0 ns in the flow, 2.5 ns in Liberty) rather than on the macro;
# - the net's driver, if a buffer or inverter under the largest size and not held, takes the largest size,
#   which halves the driver's share of the slew on a long wire.
# New and resized cells are legalized and their nets routed again by the round (flow/eco.tcl).
proc routed_slew_violators {} {
    set report [file join $::env(REPORTS_DIR) eco_slew_[pid].rpt]
    report_check_types -max_slew -violators -digits 4 > $report
    set channel [open $report r]
    set pins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew slack]} {
            dict set pins $pin [list $slew $limit]
        }
    }
    close $channel
    file delete $report
    return $pins
}

proc mend_routed_slews {round} {
    set block [ord::get_db_block]
    set violators [routed_slew_violators]
    set buffered 0
    set drivers [dict create]
    dict for {name figures} $violators {
        # board-facing ports and the pads' own pins carry the board load, which no cell inside can change
        if {[string first / $name] < 0 || [string match IO_BOND_* $name] || [string match u_pad_* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set driver_cell [get_cells -of_objects $driver]
            set driver_instance [sta::sta_to_db_inst $driver_cell]
            if {$driver_instance ne "NULL"} {
                dict set drivers $driver_instance $driver_cell
            }
        }
        set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} continue
        # a buffer just outside the macro edge nearest the pin
        set term [$instance findITerm [get_property $pin lib_pin_name]]
        lassign [$term getAvgXY] ok x y
        set box [$instance getBBox]
        set step [ord::microns_to_dbu 6.0]
        set edges [list [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - bx by
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
            -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
            -buffer_name slew_mend_${round}_$buffered -net_name slew_mend_${round}_${buffered}_net
        incr buffered
    }
    set resized 0
    dict for {instance driver_cell} $drivers {
        if {[$instance isDoNotTouch]} continue
        set master [[$instance getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master - kind size] || $size >= 16} continue
        replace_cell $driver_cell sg13g2_${kind}_16
        incr resized
    }
    utl::info FLW 75 "round $round: [dict size $violators] pins over their slew limit on the extraction;\
        $buffered macro pins buffered at the macro edge, $resized drivers set to the largest size"
}
