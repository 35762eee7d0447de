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
#   which halves the driver's share of the slew on a long wire;
# - a net whose routed wire runs more than 600 um from its driver to the pin gets a buffer halfway along
#   that wire (outside any macro), which drives the loads beyond it: on the 11699ca layout net24287 ran
#   about 3 mm round the west end of row B for 700 um between its ends, since the central channel had no
#   vertical track left.
# New and resized cells are legalized and their nets routed again by the round (flow/eco.tcl).
# the routed wire of a net as a graph of points (vias join points at one place), with the point of the
# wire at each pin
proc routed_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set edges [dict create]
    set pins [dict create]
    set previous ""
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set value [$decoder getJunctionValue]
            set previous [expr {[dict exists $points $value] ? [dict get $points $value] : ""}]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set point "$x,$y"
            if {$previous ne "" && $previous ne $point} {
                lassign [split $previous ,] px py
                set length [expr {abs($x - $px) + abs($y - $py)}]
                dict lappend edges $previous [list $point $length]
                dict lappend edges $point [list $previous $length]
            }
            set previous $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            dict set points [$decoder getJunctionId] $previous
        }
    }
    odb::delete_dbWireDecoder $decoder
    # the router's wires name no pins: each pin takes the point of the wire nearest its shape's centre
    foreach term [$net getITerms] {
        set box [$term getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set gap 0
        dict for {point -} $edges {
            lassign [split $point ,] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$nearest eq "" || $distance < $gap} {
                set nearest $point
                set gap $distance
            }
        }
        if {$nearest ne ""} {
            dict set pins $term $nearest
        }
    }
    return [list $edges $pins]
}

# shortest routed way between two points of the graph, as a list of points, and its length
proc routed_way {edges from to} {
    set distance [dict create $from 0]
    set before [dict create]
    set open [list $from]
    set done [dict create]
    while {[llength $open] > 0} {
        set best ""
        foreach point $open {
            if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
                set best $point
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        dict set done $best 1
        if {$best eq $to} break
        if {![dict exists $edges $best]} continue
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set total [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $total
                dict set before $next $best
            }
        }
    }
    if {![dict exists $distance $to]} {
        return ""
    }
    set way [list $to]
    while {[lindex $way 0] ne $from} {
        set way [linsert $way 0 [dict get $before [lindex $way 0]]]
    }
    return [list $way [dict get $distance $to]]
}

# the place on a way nearest its halfway point, measured along the wire, where a cell can stand: inside the
# core, outside every macro and hard placement blockage (the gap between rows B and C is blocked west and
# east of the central channel), since a wire that goes round a row's end runs outside the core there
proc halfway {way length} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set obstacles {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock]} {
            lappend obstacles [$instance getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend obstacles [$blockage getBBox]
        }
    }
    set margin [ord::microns_to_dbu 10.0]
    set step [ord::microns_to_dbu 10.0]
    # samples every 10 um along the way, with the length walked to each
    set samples {}
    set walked 0.0
    lassign [split [lindex $way 0] ,] x y
    lappend samples [list 0.0 $x $y]
    foreach point [lrange $way 1 end] {
        lassign [split $point ,] nx ny
        set run [expr {abs($nx - $x) + abs($ny - $y)}]
        for {set k 1} {$k * $step < $run} {incr k} {
            set part [expr {double($k * $step) / $run}]
            lappend samples [list [expr {$walked + $k * $step}] [expr {round($x + ($nx - $x) * $part)}] \
                [expr {round($y + ($ny - $y) * $part)}]]
        }
        set walked [expr {$walked + $run}]
        set x $nx
        set y $ny
        lappend samples [list $walked $x $y]
    }
    set half [expr {$length / 2.0}]
    foreach sample [lsort -real -index 0 [lmap sample $samples {list [expr {abs([lindex $sample 0] - $half)}] [lindex $sample 1] [lindex $sample 2]}]] {
        lassign $sample - cx cy
        if {$cx < [$core xMin] + $margin || $cx > [$core xMax] - $margin || $cy < [$core yMin] + $margin || $cy > [$core yMax] - $margin} continue
        set free 1
        foreach box $obstacles {
            if {$cx >= [$box xMin] - $margin && $cx <= [$box xMax] + $margin && $cy >= [$box yMin] - $margin && $cy <= [$box yMax] + $margin} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $cx $cy]
        }
    }
    return ""
}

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
    set long_nets [dict create]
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
        if {$instance eq "NULL"} continue
        if {![[$instance getMaster] isBlock]} {
            dict set long_nets $db_net [list [sta::sta_to_db_pin $pin] [sta::sta_to_db_pin $driver]]
            continue
        }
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
    # a buffer halfway along a long routed wire, driving the loads beyond it
    set split 0
    set reach [ord::microns_to_dbu 600.0]
    dict for {db_net ends} $long_nets {
        lassign $ends load driver
        if {$driver eq "NULL" || [$db_net isDoNotTouch]} continue
        set graph [routed_graph $db_net]
        if {$graph eq ""} continue
        lassign $graph edges pins
        if {![dict exists $pins $load] || ![dict exists $pins $driver]} continue
        set found [routed_way $edges [dict get $pins $driver] [dict get $pins $load]]
        if {$found eq ""} continue
        lassign $found way length
        if {$length < $reach} continue
        set place [halfway $way $length]
        if {$place eq ""} continue
        lassign $place x y
        # the loads beyond the halfway point: those farther along the wire from the driver than it
        set beyond {}
        dict for {term point} $pins {
            if {$term eq $driver} continue
            set to [routed_way $edges [dict get $pins $driver] $point]
            if {$to ne "" && [lindex $to 1] > $length / 2.0} {
                lappend beyond [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            }
        }
        if {[llength $beyond] == 0} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $beyond \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name slew_split_${round}_$split -net_name slew_split_${round}_${split}_net
        utl::info FLW 76 "round $round: [$db_net getName] routed [format %.0f [ord::dbu_to_microns $length]] um to\
            [[$load getInst] getName]; a buffer at ([format %.0f [ord::dbu_to_microns $x]], [format %.0f [ord::dbu_to_microns $y]]) um\
            drives [llength $beyond] loads"
        incr split
    }
    utl::info FLW 75 "round $round: [dict size $violators] pins over their slew limit on the extraction;\
        $buffered macro pins buffered at the macro edge, $resized drivers set to the largest size, $split long\
        routed nets split halfway"
}
