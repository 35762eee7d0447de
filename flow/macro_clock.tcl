# macro clocks (design-review finding 10): the memories' clock pins leave the tree builder's sinks and
# join the tree afterwards at a branch about 1.0 ns (slow corner) ahead of the register leaves, so that
# hold into the macros is met without delay cells and the read data gets that time back
proc macro_clock_pins {} {
    set pins {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        foreach term [$instance getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
                lappend pins $term
            }
        }
    }
    return $pins
}

proc detach_macro_clocks {} {
    set ::macro_clock_nets {}
    foreach term [macro_clock_pins] {
        lappend ::macro_clock_nets [list [$term getInst] [[$term getMTerm] getName] [[$term getNet] getName]]
        $term disconnect
    }
    utl::info FLW 60 "[llength $::macro_clock_nets] macro clock pins left out of the tree"
}

proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [$path arrival]
}

proc attach_macro_clocks {lead} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_wns

    # mean arrival at the register leaves of clk
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [pin_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set leaf_arrival [expr {$sum / $count}]
    set target [expr {$leaf_arrival - $lead}]
    utl::info FLW 61 "register leaves at [format %.3f [expr {$leaf_arrival * 1e9}]] ns on average ($count pins), macro target [format %.3f [expr {$target * 1e9}]] ns"

    # buffers of the macros' own tree with room for the two clock pins of a macro
    set roots [lsort -unique [lmap entry $::macro_clock_nets {lindex $entry 2}]]
    set candidates {}
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {![string match clkbuf* $name]} continue
        set own 0
        foreach root $roots {
            if {[string first $root $name] >= 0} {
                set own 1
            }
        }
        if {!$own} continue
        set output ""
        foreach term [$instance getITerms] {
            if {[$term isOutputSignal]} {
                set output $term
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] > 7} continue
        set arrival [pin_arrival "$name/[[$output getMTerm] getName]"]
        if {$arrival eq ""} continue
        lappend candidates [list $instance [$output getNet] $arrival]
    }

    # each macro joins the branch within 400 um of its clock pin that comes nearest the target,
    # counting 0.1 ns per mm of wire
    set reach [ord::microns_to_dbu 400.0]
    foreach macro [lsort -unique [lmap entry $::macro_clock_nets {lindex $entry 0}]] {
        set pin [[$macro findITerm A_CLK] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate buffer net arrival
            if {[llength [$net getITerms]] > 7} continue
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $reach} continue
            set wire [expr {[ord::dbu_to_microns $distance] * 1e-13}]
            set cost [expr {abs($arrival + $wire - $target)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best eq ""} {
            utl::error FLW 64 "no clock branch within reach of [$macro getName]"
        }
        lassign $best buffer net arrival
        foreach entry $::macro_clock_nets {
            lassign $entry instance terminal root
            if {$instance eq $macro} {
                [$macro findITerm $terminal] connect $net
            }
        }
        utl::info FLW 62 "[$macro getName] clocked from [$buffer getName] at [format %.3f [expr {$arrival * 1e9}]] ns"
    }
    estimate_parasitics -placement
    report_wns
    foreach entry $::macro_clock_nets {
        lassign $entry instance terminal root
        set arrival [pin_arrival "[$instance getName]/$terminal"]
        utl::info FLW 63 "[$instance getName]/$terminal arrives at [format %.3f [expr {$arrival * 1e9}]] ns"
    }
}
