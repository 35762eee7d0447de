# holds the placed design and the flow settings to the floorplan and scan targets
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc macro {pattern} {
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]]} {
            return $instance
        }
    }
    error "no macro matches $pattern"
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# An engineering change on a final database: CHECK_CHANGE_START names the final database that the change
# started from and CHECK_CHANGE_PLACED the placed database of that build. Utilization is then the placed
# design's as the change alters it (the placed cell area plus the standard cell area, fill and taps left out,
# that the change adds less what it removes), and the keep-outs are judged on the cells that the change adds,
# since the start's own tree, repair and fill cells stand where its flow put them.
set change [expr {[info exists ::env(CHECK_CHANGE_START)] || [info exists ::env(CHECK_CHANGE_PLACED)]}]
proc cell_area {block} {
    set area 0.0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}
proc other_block {path} {
    set db [odb::dbDatabase_create]
    if {![file readable $path] || [odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL"} {
        puts "FAIL change: cannot read $path"
        exit 1
    }
    return [[$db getChip] getBlock]
}
set start_names [dict create]
if {$change} {
    if {![info exists ::env(CHECK_CHANGE_START)] || ![info exists ::env(CHECK_CHANGE_PLACED)]} {
        puts "FAIL change: a change needs both CHECK_CHANGE_START and CHECK_CHANGE_PLACED"
        exit 1
    }
    set start_block [other_block $::env(CHECK_CHANGE_START)]
    foreach instance [$start_block getInsts] {
        dict set start_names [$instance getName] 1
    }
    set start_area [cell_area $start_block]
    set placed_block [other_block $::env(CHECK_CHANGE_PLACED)]
}

# utilization: cells and macros over the core, against 53%
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        incr flops
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr scan_flops
        }
    }
}
set change_detail ""
if {$change} {
    set final_area [cell_area $block]
    set placed_area 0.0
    foreach instance [$placed_block getInsts] {
        set master [$instance getMaster]
        if {[$master isCore]} {
            set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set cell_area [expr {$placed_area + $final_area - $start_area}]
    set change_detail [format "; placed %.0f um2, the change %+.0f um2 (final %.0f against its start's %.0f)" \
        $placed_area [expr {$final_area - $start_area}] $final_area $start_area]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 53%%%s" $utilization $cell_area $macro_area \
        $core_area $change_detail]

# scan flops in place of plain ones before the grid
verdict scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"

# macro rows and orientation
set row_height 3.78
set rows {
    a R0 {u_mem_pay0 u_mem_pay1 u_mem_pay2 u_mem_pay3}
    b MX {u_mem_pay4 u_mem_pay5 u_mem_desc u_mem_reas}
    c R0 {u_mem_look0 u_mem_look1 u_mem_look2 u_mem_look3}
}
foreach {row orientation names} $rows {
    set lefts {}
    foreach name $names {
        set instance [macro "*$name\[./\]u_macro"]
        verdict "orientation $name" [expr {[$instance getOrient] eq $orientation}] "[$instance getOrient], row $row needs $orientation"
        set box [$instance getBBox]
        lappend lefts [um [$box xMin]]
        set bottom($row) [um [$box yMin]]
        set top($row) [um [$box yMax]]
        set right($name) [um [$box xMax]]
        set left($name) [um [$box xMin]]
    }
    lassign $names west1 west2 east1 east2
    verdict "row $row pairs" [expr {abs($left($west1) - $core_left) < 0.5 && abs($core_right - $right($east2)) < 0.5 \
        && $left($west2) - $right($west1) < 5.0 && $left($east2) - $right($east1) < 5.0}] \
        "west pair from [format %.2f $left($west1)], east pair to [format %.2f $right($east2)] um, core [format %.2f $core_left] to [format %.2f $core_right] um"
    set channel($row) [expr {$left($east1) - $right($west2)}]
}
verdict "row a flush north" [expr {$core_top - $top(a) < $row_height}] "[format %.2f [expr {$core_top - $top(a)}]] um below the core edge"
set channel_q [expr {$bottom(a) - $top(b)}]
verdict "channel q" [expr {$channel_q >= 400.0 && $channel_q <= 440.0}] "[format %.1f $channel_q] um, planned about 420 um"
set row_c_gap [expr {$bottom(b) - $top(c)}]
verdict "row c gap" [expr {$row_c_gap >= 50.0 && $row_c_gap <= 70.0}] "[format %.1f $row_c_gap] um below row b, planned about 60 um"
verdict "central channel" [expr {abs($channel(b) - $channel(c)) < 0.5 && $channel(b) >= 130.0 && $channel(b) <= 160.0}] \
    "[format %.1f $channel(b)] um through row b, [format %.1f $channel(c)] um through row c, planned about 140 um"

set link [macro "*u_mem_link\[./\]u_macro"]
set box [$link getBBox]
verdict "link memory" [expr {[$link getOrient] eq "R0" && [um [$box yMin]] > $top(b) && [um [$box yMax]] < $bottom(a) \
    && abs($core_right - [um [$box xMax]]) < 0.5}] "[$link getOrient] at the east end of channel q"

# keep-outs: no cell within 4 um of a macro, only repeaters in the central channel and the row c gap
set keepout [expr {4.0 - 0.01}]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set crowding 0
set strays {}
set judged 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isCore] || ![$instance isPlaced]} continue
    if {$change && ([dict exists $start_names [$instance getName]] || [$master getType] eq "CORE_SPACER")} continue
    incr judged
    set box [$instance getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    foreach outline $macros {
        lassign $outline mx0 my0 mx1 my1
        if {$x1 > $mx0 - $keepout && $x0 < $mx1 + $keepout && $y1 > $my0 - $keepout && $y0 < $my1 + $keepout} {
            incr crowding
            break
        }
    }
    set repeater [regexp {^sg13g2_(buf|inv)_} [$master getName]]
    set in_channel [expr {$x1 > $right(u_mem_pay5) && $x0 < $left(u_mem_desc) && $y1 > $bottom(c) && $y0 < $top(b)}]
    set in_gap [expr {$y1 > $top(c) && $y0 < $bottom(b)}]
    if {($in_channel || $in_gap) && !$repeater} {
        lappend strays "[$instance getName] ([$master getName])"
    }
}
set judged_detail [expr {$change ? " (of the $judged cells that the change adds)" : ""}]
verdict "macro keep-out" [expr {$crowding == 0}] "$crowding cells within 4 um of a macro$judged_detail"
verdict "channel keep-out" [expr {[llength $strays] == 0}] \
    "[llength $strays] cells other than repeaters in the central channel or the row c gap$judged_detail [lrange $strays 0 4]"

# pads: the south row in the previous part's order, supplies between the groups, control pads elsewhere
set die [$block getDieArea]
set sides {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![string match u_pad_* $name]} continue
    set box [$instance getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex [lsort -real -index 0 [list \
        [list [expr {$centre_y - [$die yMin]}] south] [list [expr {[$die yMax] - $centre_y}] north] \
        [list [expr {$centre_x - [$die xMin]}] west] [list [expr {[$die xMax] - $centre_x}] east]]] 0 1]
    dict set sides $name $side
    if {$side eq "south"} {
        lappend south [list [um $centre_x] $name]
    }
}
set south_names [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
set groups {}
foreach port {rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 rx_data_5 rx_data_6 rx_data_7 rx_valid rx_parity rx_clk} {
    lappend groups u_pad_$port
}
lappend groups supply supply
foreach port {fb_data_0 fb_data_1 fb_data_2 fb_data_3 fb_data_4 fb_data_5 fb_data_6 fb_data_7 fb_sop fb_eop fb_err fb_valid fb_clk fb_xoff} {
    lappend groups u_pad_$port
}
lappend groups supply supply
foreach port {cb_data_0 cb_data_1 cb_data_2 cb_data_3 cb_data_4 cb_data_5 cb_data_6 cb_data_7 cb_soc cb_valid cb_parity cb_clk cb_xoff} {
    lappend groups u_pad_$port
}
set seen [lmap name $south_names {expr {[regexp {^u_pad_io(vdd|vss)_} $name] ? "supply" : $name}}]
verdict "south order" [expr {$seen eq $groups}] "[llength $south_names] pads, line receive, supply, frame bus, supply, cell bus"
set misplaced {}
foreach port {clk rst_n test_mode scan_en tck tms tdi tdo trst_n lcd_alarm} {
    if {![dict exists $sides u_pad_$port] || [dict get $sides u_pad_$port] eq "south"} {
        lappend misplaced $port
    }
}
set core_supplies 0
dict for {name side} $sides {
    if {[regexp {^u_pad_v(dd|ss)_} $name]} {
        incr core_supplies
        if {$side eq "south"} {
            lappend misplaced $name
        }
    }
}
verdict "pad sides" [expr {[llength $misplaced] == 0 && $core_supplies == 8}] \
    "$core_supplies core supply pads off the south row; misplaced: [expr {[llength $misplaced] ? $misplaced : {none}}]"
set die_width [um [$die dx]]
set row_width [expr {2 * (70.0 + 70.0) + 2 * 180.0 + 42 * 80.0}]
verdict "die width" [expr {$die_width >= $row_width && $die_width <= $row_width + 20.0}] \
    "[format %.1f $die_width] um, south row with corners and margins [format %.1f $row_width] um plus supply fillers"

# routing layers in the flow settings: signals up to Metal5
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> top_layer
set fastroute [open [file join [file dirname [info script]] .. flow fastroute.tcl]]
regexp -line {set_routing_layers -signal (\S+)-(\S+)} [read $fastroute] -> - signal_top
close $fastroute
verdict "routing layers" [expr {$top_layer eq "Metal5" && $signal_top eq "Metal5"}] "flow top layer $top_layer, global route $signal_top"

# supply grid: rails on Metal1, straps and ring on Metal5, TopMetal1 and TopMetal2 only; via stacks and
# their fill patches pass the layers between
set layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $layers]]
verdict "grid layers" [expr {$grid_layers eq [lsort {Metal1 Metal5 TopMetal1 TopMetal2}]}] "supply wires on $grid_layers"

puts "[expr {$failures == 0 ? {floorplan check passed} : "floorplan check failed: $failures items"}]"
exit [expr {$failures > 0}]
