# procedures that the stages of the change share (eco/efci/*.tcl)

# a netlist name as the database holds it: brackets inside an instance or net name are escaped
proc efci_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc efci_instance {name} {
    set instance [[ord::get_db_block] findInst [efci_name $name]]
    if {$instance eq "NULL"} {
        utl::error FLW 300 "efci: no instance $name in the database"
    }
    return $instance
}

# INSTANCE/PIN of the netlist as a pin of the database; a bus pin keeps its index
proc efci_term {item} {
    set slash [string last / $item]
    set instance [efci_instance [string range $item 0 [expr {$slash - 1}]]]
    set pin [string range $item [expr {$slash + 1}] end]
    set term [$instance findITerm $pin]
    if {$term eq "NULL"} {
        utl::error FLW 301 "efci: no pin $pin on [$instance getName]"
    }
    return $term
}

proc efci_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc efci_signal_inputs {instance} {
    set inputs {}
    foreach term [$instance getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs $term
        }
    }
    return $inputs
}

# loads of a net, antenna diodes left out as in the kit's fanout count
proc efci_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    return $count
}

proc efci_flop {instance} {
    return [string match sg13g2_sdfrbpq_* [[$instance getMaster] getName]]
}

proc efci_location {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc efci_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nets that the change must leave as they are: each bus output from its pad back through the delay
# stages to the select gate, the gate's inputs from the bus registers and chain ends, and those
# registers' clk leaves. The forwarded clocks' pads are held with their multiplexers' inputs.
proc efci_held_nets {} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach instance [$block getInsts] {
        set pad [$instance findITerm c2p]
        if {![regexp {^u_pad_(cb|fb)_} [$instance getName]] || $pad eq "NULL"} continue
        set net [$pad getNet]
        while {$net ne "NULL"} {
            dict set held [$net getName] $net
            set driver [efci_driver $net]
            if {$driver eq "NULL"} break
            set inputs [efci_signal_inputs [$driver getInst]]
            if {[llength $inputs] == 1} {
                set net [[lindex $inputs 0] getNet]
                continue
            }
            foreach input $inputs {
                set source [efci_driver [$input getNet]]
                if {$source eq "NULL"} continue
                set register [$source getInst]
                if {![efci_flop $register] && [llength [efci_signal_inputs $register]] == 1} {
                    set source [efci_driver [[lindex [efci_signal_inputs $register] 0] getNet]]
                    if {$source eq "NULL"} continue
                    set register [$source getInst]
                }
                if {[efci_flop $register] || [string match sg13g2_mux2_* [[$register getMaster] getName]]} {
                    dict set held [[$input getNet] getName] [$input getNet]
                }
                if {[efci_flop $register]} {
                    set clock [[$register findITerm CLK] getNet]
                    dict set held [$clock getName] $clock
                }
            }
            break
        }
    }
    return $held
}

# a signature of each held net's wire, to compare after routing
proc efci_wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getData $index]
    }
    return [list [$wire count] [$wire length] [join $data ,]]
}

proc efci_write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc efci_read_lines {path} {
    set channel [open $path r]
    set lines [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
    close $channel
    return $lines
}

# The central channel's blockage is soft (flow/macros.tcl), so that repair may put repeaters there, and the
# detailed placer does not see it; the floorplan keeps every other cell out. efci_legalize places the cells
# that the caller left unlocked in two passes. The first legalizes them where they stand. The second, as
# flow/keepout.tcl does in the release, holds the repeaters that now stand inside a soft blockage, takes every
# other unlocked cell there out of the channel on the side where most of its other pins stand, to the centre
# of those pins and at least two rows past the channel's end (from the middle of the channel the nearest free
# row is about 300 um away, beyond the placer's search), and legalizes again with the soft blockages made hard.
# Returns the number of cells taken out.
proc efci_legalize {} {
    set block [ord::get_db_block]
    set padded {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isCore] && [$instance getPlacementStatus] eq "PLACED"} {
            dpl::set_padding_inst $instance $::efci_padding $::efci_padding
            lappend padded $instance
        }
    }
    detailed_placement
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        }
    }
    set row_gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set held {}
    set moved 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {![$master isCore] || [$instance getPlacementStatus] ne "PLACED"} continue
        set box [$instance getBBox]
        foreach region $soft {
            if {[$box xMax] <= [$region xMin] || [$box xMin] >= [$region xMax] || [$box yMax] <= [$region yMin] \
                || [$box yMin] >= [$region yMax]} continue
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                $instance setPlacementStatus FIRM
                lappend held $instance
                break
            }
            set middle [expr {([$region yMin] + [$region yMax]) / 2}]
            set above {}
            set below {}
            foreach term [$instance getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $instance} continue
                    set point [efci_location [$other getInst]]
                    if {[lindex $point 1] > $middle} {
                        lappend above $point
                    } else {
                        lappend below $point
                    }
                }
            }
            # the centre of the pins on that side, and at least two rows past the channel's end
            set side [expr {[llength $above] >= [llength $below] ? $above : $below}]
            set x 0.0
            set y 0.0
            foreach point $side {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set x [expr {round($x / [llength $side])}]
            set y [expr {round($y / [llength $side])}]
            if {$side eq $above} {
                set y [expr {max($y, [$region yMax] + $row_gap)}]
            } else {
                set y [expr {min($y, [$region yMin] - $row_gap - [$master getHeight])}]
            }
            $instance setLocation [expr {$x - [$master getWidth] / 2}] $y
            incr moved
            break
        }
    }
    set hard {}
    set side [ord::microns_to_dbu $::efci_mouth_side]
    set depth [ord::microns_to_dbu $::efci_mouth_depth]
    foreach region $soft {
        lappend hard [odb::dbBlockage_create $block [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
        lappend hard [odb::dbBlockage_create $block [expr {[$region xMin] - $side}] [$region yMax] \
            [expr {[$region xMax] + $side}] [expr {[$region yMax] + $depth}]]
        lappend hard [odb::dbBlockage_create $block [expr {[$region xMin] - $side}] [expr {[$region yMin] - $depth}] \
            [expr {[$region xMax] + $side}] [$region yMin]]
    }
    detailed_placement
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
    foreach instance $held {
        $instance setPlacementStatus PLACED
    }
    foreach instance $padded {
        dpl::set_padding_inst $instance 0 0
    }
    return $moved
}

# Sites left free on each side of a cell that the change places. The old cones stood at the central
# channel's north mouth, where the channel's wires fan out on Metal2, and their replacements land there too:
# without padding the first two detailed routing passes of the route stage left 11,681 and 5,472
# violations, most of them Metal2 shorts at the mouth, and the pass stood at about 3,000 from its fourth to
# its seventh iteration; with two sites a side they were 9,346 and 2,530.
set ::efci_padding 2

# The channel's mouths, 60 um to each side of it and 120 um beyond each end, are closed to the cells that a
# placement pass of the change places, which the placer moves to the nearest free sites around them. In
# two-iteration probes of the route stage on the 1.0.1 database they took the violations from 9,346 and 2,530
# (padding alone) to 7,107 and 1,399.
set ::efci_mouth_side 60
set ::efci_mouth_depth 120
