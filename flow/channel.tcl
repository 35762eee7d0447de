# nets that cross the band of rows b and c, against the vertical tracks of its central channel
proc macro_edges {pattern} {
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]]} {
            set box [$instance getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    utl::error FLW 30 "no macro matches $pattern"
}

proc crossing_report {} {
    set block [ord::get_db_block]
    lassign [macro_edges "*u_mem_pay5\[./\]u_macro"] - - channel_left band_top
    lassign [macro_edges "*u_mem_desc\[./\]u_macro"] channel_right
    lassign [macro_edges "*u_mem_look0\[./\]u_macro"] - band_bottom

    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set north 0
        set south 0
        foreach term [$net getITerms] {
            set instance [$term getInst]
            if {![$instance isPlaced]} continue
            lassign [$instance getLocation] - y
            if {[[$instance getMaster] isBlock]} {
                set y [expr {[[$instance getBBox] yMin] + [[$instance getBBox] yMax]}]
                set y [expr {$y / 2}]
            }
            if {$y >= $band_top} { set north 1 }
            if {$y < $band_bottom} { set south 1 }
        }
        if {$north && $south} { incr crossing }
    }

    # Metal2 and Metal4 run upright through the channel, less the columns that supply vias take
    set width [ord::dbu_to_microns [expr {$channel_right - $channel_left}]]
    set tracks 0
    foreach layer {Metal2 Metal4} {
        set blocked {}
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] || [$shape xMax] <= $channel_left || [$shape xMin] >= $channel_right} continue
                    if {[$shape yMax] <= $band_bottom || [$shape yMin] >= $band_top} continue
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    if {$layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                        lappend blocked [list [expr {max([$shape xMin], $channel_left)}] [expr {min([$shape xMax], $channel_right)}]]
                    }
                }
            }
        }
        set free [expr {$channel_right - $channel_left}]
        set reach $channel_left
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span start end
            set start [expr {max($start, $reach)}]
            if {$end > $start} {
                set free [expr {$free - ($end - $start)}]
                set reach $end
            }
        }
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set pitch [lindex [$grid getGridPatternX 0] 2]
        incr tracks [expr {$free / $pitch}]
    }
    return [list $crossing $tracks $width]
}
