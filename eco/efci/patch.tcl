# the cones of revision 2 (eco/efci/cones.py) brought into the release's final database
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(EFCI_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set record $::env(EFCI_RECORD)
file mkdir $record

# the start database's cells, fillers left out since the finish stage places them again, and its held nets
set start_cells {}
foreach instance [$block getInsts] {
    if {![string match sg13g2_fill_* [[$instance getMaster] getName]]} {
        lappend start_cells [$instance getName]
    }
}
efci_write_lines $record/start_cells.txt $start_cells
set held [efci_held_nets]
efci_write_lines $record/held_nets.txt [dict keys $held]
efci_write_lines $record/held_wires.txt [lmap name [dict keys $held] {list $name [efci_wire_signature [dict get $held $name]]}]
utl::info FLW 310 "efci patch: [llength $start_cells] cells in the start database, [dict size $held] bus nets held"

# the patch
set registers {}
set cells {}
set pins {}
set endpoints {}
set clocks {}
set same [dict create]
foreach line [efci_read_lines $::env(EFCI_PATCH)] {
    set items [lrange $line 1 end]
    switch -- [lindex $line 0] {
        register {lappend registers $items}
        cell {lappend cells $items}
        pin {lappend pins $items}
        endpoint {lappend endpoints $items}
        clock {lappend clocks $items}
        same {dict set same [lindex $items 0] [lrange $items 1 end]}
        default {utl::error FLW 311 "efci patch: unknown line $line"}
    }
}

# new registers as scan flops, each with a net on its output
set scan_flop [$db findMaster sg13g2_sdfrbpq_1]
set added {}
set outputs [dict create]
foreach item $registers {
    lassign $item name
    set instance [odb::dbInst_create $block $scan_flop [efci_name $name]]
    set net [odb::dbNet_create $block [efci_name efci_[regsub {\$_.*$} $name {}]]]
    [$instance findITerm Q] connect $net
    dict set outputs $name/Q $instance
    lappend added $instance
}
set registers_added [llength $added]

# new gates and their nets
set nets [dict create]
foreach item $cells {
    lassign $item name master
    lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
proc patch_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
}

# Loads whose signal the database already carries wait for the placement estimate below, which picks
# the nearest net of that signal; every other pin is joined now.
set later {}
set touched [dict create]
set cut {}
foreach item $pins {
    lassign $item name pin kind value
    set term [[$block findInst $name] findITerm $pin]
    if {$kind eq "net"} {
        $term connect [patch_net $value]
    } else {
        lappend later [list $term $kind $value]
    }
}
foreach item $endpoints {
    lassign $item name pin - kind value
    set term [efci_term $name/$pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend cut [$old getName]
        dict set touched [$old getName] 1
    }
    if {$kind eq "net"} {
        $term connect [patch_net $value]
    } else {
        lappend later [list $term $kind $value]
    }
}
efci_write_lines $record/cut_nets.txt [lsort -unique $cut]

# placement estimate: each new cell at the mean of what it connects to, repeated until it settles; a
# signal of the database counts where it has few pins
set links [dict create]
proc link {from kind to} {
    dict lappend ::links $from [list $kind $to]
}
proc new_cell {instance} {
    return [expr {[lsearch -exact $::added $instance] >= 0}]
}
set register_nets [lmap instance [dict values $outputs] {[$instance findITerm Q] getNet}]
foreach net [concat [dict values $nets] $register_nets] {
    set new {}
    set fixed {}
    foreach term [$net getITerms] {
        set instance [$term getInst]
        if {[new_cell $instance]} {
            lappend new $instance
        } else {
            lappend fixed [efci_location $instance]
        }
    }
    foreach instance $new {
        foreach other $new {
            if {$other ne $instance} {
                link $instance cell $other
            }
        }
        foreach point $fixed {
            link $instance point $point
        }
    }
}
foreach item $later {
    lassign $item term kind value
    set instance [$term getInst]
    if {![new_cell $instance]} continue
    if {$kind eq "leaf" && [dict exists $outputs $value]} {
        link $instance cell [dict get $outputs $value]
        link [dict get $outputs $value] cell $instance
    } elseif {$kind eq "leaf"} {
        link $instance point [efci_location [[efci_term $value] getInst]]
    } elseif {$kind eq "same" && [llength [dict get $same $value]] <= 8} {
        foreach pin [dict get $same $value] {
            link $instance point [efci_location [[efci_term $pin] getInst]]
        }
    }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
foreach instance $added {
    dict set position $instance $middle
}
for {set pass 0} {$pass < 100} {incr pass} {
    set next [dict create]
    foreach instance $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        if {[dict exists $links $instance]} {
            foreach item [dict get $links $instance] {
                lassign $item kind value
                set point [expr {$kind eq "point" ? $value : [dict get $position $value]}]
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        dict set next $instance [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : $middle}]
    }
    set position $next
}
foreach instance $added {
    lassign [dict get $position $instance] x y
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
}

# a signal of the database: its net, back through buffers and delay cells to the cell that makes it, and
# forward from there through buffers; a load joins the nearest such net with room under the fanout limit
# of 8 that is neither held nor dont-touch
set fanout_limit 8
proc signal_root {net} {
    while 1 {
        set driver [efci_driver $net]
        if {$driver eq "NULL"} break
        set instance [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$instance getMaster] getName]]} break
        set net [[$instance findITerm A] getNet]
    }
    return $net
}
proc signal_nets {roots clock} {
    set found [dict create]
    set queue $roots
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set instance [$term getInst]
            if {[string match sg13g2_buf_* [[$instance getMaster] getName]]} {
                set output [[$instance findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    set nets {}
    dict for {name net} $found {
        if {[dict exists $::held $name] || [$net isDoNotTouch]} continue
        if {$clock != ([$net getSigType] eq "CLOCK")} continue
        lappend nets $net
    }
    return $nets
}
proc nearest_net {nets point {room 1}} {
    set best NULL
    set distance 0
    foreach net $nets {
        if {$room && [efci_loads $net] >= $::fanout_limit} continue
        foreach term [$net getITerms] {
            set gap [efci_distance $point [efci_location [$term getInst]]]
            if {$best eq "NULL" || $gap < $distance} {
                set best $net
                set distance $gap
            }
        }
    }
    return $best
}
set candidates [dict create]
set ties 0
foreach item $later {
    lassign $item term kind value
    set point [efci_location [$term getInst]]
    if {$kind eq "const"} {
        set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] efci_tie_$ties]
        $tie setLocation {*}$point
        $tie setPlacementStatus PLACED
        lappend added $tie
        set net [odb::dbNet_create $block efci_tie_${ties}_net]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        $term connect $net
        incr ties
        continue
    }
    if {$kind eq "leaf" && [dict exists $outputs $value]} {
        $term connect [[[dict get $outputs $value] findITerm Q] getNet]
        continue
    }
    if {![dict exists $candidates $kind:$value]} {
        set pins [expr {$kind eq "leaf" ? [list $value] : [dict get $same $value]}]
        set roots [lsort -unique [lmap pin $pins {signal_root [[efci_term $pin] getNet]}]]
        dict set candidates $kind:$value [signal_nets $roots 0]
    }
    set net [nearest_net [dict get $candidates $kind:$value] $point]
    if {$net eq "NULL"} {
        # every net of the signal is full; the repair stage buffers the one taken
        set net [nearest_net [dict get $candidates $kind:$value] $point 0]
        utl::warn FLW 312 "efci patch: no net of $value with room; [[$term getInst] getName]/[[$term getMTerm] getName]\
            joins [$net getName] beyond the fanout limit"
    }
    $term connect $net
    dict set touched [$net getName] 1
}
utl::info FLW 313 "efci patch: $registers_added registers and [expr {[llength $added] - $registers_added - $ties}] gates\
    added, $ties ties, [llength $endpoints] inputs joined to new cones, [llength [lsort -unique $cut]] nets cut"

# Each new register goes on the nearest clk leaf with room, never on a held leaf of the bus registers. Only
# the tree builder's own leaves count: the memory pin registers' delayed leaves (flow/macro_clock.tcl) and
# the slew mending stage's clock pin buffers run at other latencies.
foreach item $clocks {
    lassign $item name source
    set register [dict get $outputs $name/Q]
    set leaves {}
    foreach net [signal_nets [list [[efci_term $source] getNet]] 1] {
        set driver [efci_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [efci_flop [$term getInst]]} {
                lappend leaves $net
                break
            }
        }
    }
    set leaf [nearest_net $leaves [efci_location $register]]
    if {$leaf eq "NULL"} {
        utl::error FLW 314 "efci patch: no clk leaf with room for $name among [llength $leaves]"
    }
    [$register findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    utl::info FLW 315 "efci patch: $name on [$leaf getName], now [efci_loads $leaf] sinks"
}

# Scan chains as the release stitched them (flow/scan_stitch.tcl): each register's scan input traced back
# through buffers and delay cells to the register, lockup latch or scan-in pad before it.
proc scan_source {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver [efci_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set instance [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$instance getMaster] getName]]} {
            return $instance
        }
        set net [[$instance findITerm A] getNet]
    }
    return NULL
}
set next [dict create]
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master] && [lsearch -exact $added $instance] < 0} {
        set source [scan_source [$instance findITerm SCD]]
    } elseif {[string match sg13g2_dllrq_* $master]} {
        set source [scan_source [$instance findITerm D]]
    } else {
        continue
    }
    if {$source ne "NULL"} {
        dict set next [$source getName] $instance
    }
}
set chain_count 8
set chains {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set name u_pad_rx_data_$chain
    while {[dict exists $next $name]} {
        set instance [dict get $next $name]
        lappend members $instance
        set name [$instance getName]
    }
    lappend chains $members
    lappend lengths [llength [lmap instance $members {expr {[efci_flop $instance] ? $instance : [continue]}}]]
}
utl::info FLW 316 "efci patch: scan chains of [join $lengths {, }] registers"

# A link between two clk registers takes a new register, never beside a synchronizer's first stage, a
# chain end or a bus register, and never across the lockup latch. The nearest link goes first, on a chain
# that stays within 2% of the shortest chain.
set links {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set lockup [lsearch -glob [lmap instance $members {[$instance getMaster] getName}] sg13g2_dllrq_*]
    if {$lockup < 0} {
        utl::warn FLW 317 "efci patch: scan chain $chain has no lockup latch; it takes no new register"
        continue
    }
    for {set index [expr {$lockup + 1}]} {$index < [llength $members] - 1} {incr index} {
        set from [lindex $members $index]
        set to [lindex $members [expr {$index + 1}]]
        set allowed 1
        foreach instance [list $from $to] {
            set name [$instance getName]
            if {![efci_flop $instance] || [regexp {\.stage1((?:\\\[[0-9]+\\\])?)\$} $name] || [string match u_scan_end_* $name]
                || [dict exists $held [[[$instance findITerm CLK] getNet] getName]]} {
                set allowed 0
            }
        }
        if {[dict exists $held [[[$to findITerm SCD] getNet] getName]]} {
            set allowed 0
        }
        if {$allowed} {
            lappend links [list $chain $from $to]
        }
    }
}
set enables [dict create]
foreach instance [$block getInsts] {
    if {[efci_flop $instance] && [lsearch -exact $added $instance] < 0} {
        set net [[$instance findITerm SCE] getNet]
        if {$net ne "NULL" && ![dict exists $held [$net getName]]} {
            dict set enables [$net getName] $net
        }
    }
}
set enables [dict values $enables]
set spread_limit 0.02
set splices {}
foreach item $registers {
    lassign $item name
    set register [dict get $outputs $name/Q]
    set point [efci_location $register]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    set cost 0
    foreach link $links {
        lassign $link chain from to
        if {[lindex $lengths $chain] + 1 > $shortest * (1.0 + $spread_limit)} continue
        set a [efci_location $from]
        set b [efci_location $to]
        set extra [expr {[efci_distance $point $a] + [efci_distance $point $b] - [efci_distance $a $b]}]
        if {$best eq "" || $extra < $cost} {
            set best $link
            set cost $extra
        }
    }
    if {$best eq ""} {
        utl::error FLW 318 "efci patch: no scan link for $name"
    }
    lassign $best chain from to
    set links [lsearch -all -inline -not -exact $links $best]
    set scan_in [[$to findITerm SCD] getNet]
    set output [[$register findITerm Q] getNet]
    [$to findITerm SCD] disconnect
    [$to findITerm SCD] connect $output
    [$register findITerm SCD] connect $scan_in
    # the two new links stand for the one taken
    lappend links [list $chain $from $register] [list $chain $register $to]
    set links [lmap link $links {expr {[lindex $link 1] eq $register || [lindex $link 2] eq $register ? [continue] : $link}}]
    set enable [[$to findITerm SCE] getNet]
    if {[efci_loads $enable] >= $fanout_limit} {
        set enable [nearest_net $enables $point]
    }
    [$register findITerm SCE] connect $enable
    foreach net [list $scan_in $output $enable] {
        dict set touched [$net getName] 1
    }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    lappend splices "$chain [$from getName] [$register getName] [$to getName]"
    utl::info FLW 319 "efci patch: scan chain $chain: $name between [$from getName] and [$to getName]"
}
efci_write_lines $record/splices.txt $splices
utl::info FLW 320 "efci patch: scan chains of [join $lengths {, }] registers after the splices"

# every net of a new cell is routed
foreach instance $added {
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
efci_write_lines $record/added_cells.txt [lmap instance $added {$instance getName}]
efci_write_lines $record/patch_nets.txt [dict keys $touched]
source $::env(FLOW_DIR)/connect.tcl
write_db $::env(EFCI_OUTPUT)
