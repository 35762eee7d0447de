# Wire parasitics at each corner of the flow. flow/rc.tcl holds the per-layer values fitted to the
# nominal extraction of the kit's OpenRCX rules. Sign-off extracts once with those rules, which are
# nominal only, and times its slow corner at their capacitance times 1.12 and its fast corner times 0.88
# (its note on the rules); resistance is the same at every corner. A flow that repairs on the nominal
# values met paths that sign-off's slow corner missed by 0.45 ns (review entry 63), so each corner here
# takes rc.tcl's values with its capacitance factor, and an extraction is read at each corner with the
# same factor (read_corner_spef), in placement, the tree, global route, the routed repair and the own
# timing checks alike.

set ::rc_capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc ::rc_corner_names {} {
    if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
        return $::env(CORNERS)
    }
    return {}
}

proc ::rc_corner_scale {corner} {
    if {![dict exists $::rc_capacitance_scale $corner]} {
        error "rc_corners: no capacitance factor for corner '$corner'"
    }
    return [dict get $::rc_capacitance_scale $corner]
}

# every set_layer_rc and set_wire_rc line of rc.tcl, once for each corner, capacitance scaled
proc ::rc_apply_corners {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set corners [::rc_corner_names]
    set applied 0
    foreach line $lines {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
        if {[llength $corners] == 0} {
            eval $line
            incr applied
            continue
        }
        foreach corner $corners {
            set scale [::rc_corner_scale $corner]
            set words {}
            set next_is_cap 0
            foreach word $line {
                if {$next_is_cap} {
                    set word [format %.6E [expr {$word * $scale}]]
                    set next_is_cap 0
                } elseif {$word in {-capacitance -h_capacitance -v_capacitance}} {
                    set next_is_cap 1
                }
                lappend words $word
            }
            {*}$words -corner $corner
            incr applied
        }
    }
    if {$applied == 0} {
        error "rc_corners: no set_layer_rc or set_wire_rc line in $file"
    }
    utl::info FLW 80 "rc_corners: $applied wire parasitic settings for corners [expr {[llength $corners] ? $corners : {(one)}}]"
}

# an extraction with the rules' nominal values, read at each loaded corner with that corner's factor:
# a copy whose C_UNIT line carries the factor, as sign-off writes its corner files
proc ::read_corner_spef {spef} {
    set corners [::rc_corner_names]
    if {[llength $corners] == 0} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        set scale [::rc_corner_scale $corner]
        set copy [file rootname $spef].$corner.[pid].spef
        set in [open $spef r]
        set out [open $copy w]
        set replaced 0
        while {[gets $in line] >= 0} {
            if {!$replaced && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit suffix]} {
                set line "*C_UNIT [expr {$unit * $scale}] $suffix"
                set replaced 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$replaced} {
            error "read_corner_spef: no C_UNIT line in $spef"
        }
        read_spef -corner $corner $copy
        file delete $copy
        utl::info FLW 81 "read_corner_spef: [file tail $spef] at $corner, capacitance times $scale"
    }
}

::rc_apply_corners [file join [file dirname [info script]] rc.tcl]
