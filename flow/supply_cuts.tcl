# TopVia1 arrays of the supply grid that overlap one another: where a cell row ends under a TopMetal1
# strap beside a memory, the rail's stack to TopMetal1 lands inside the crossing of that strap with
# the memory's Metal5 strap, whose own array of cuts stands at another offset; the merged cuts broke
# the kit's TV1.a and TV1.b rules (78 items beside the link memory in the deck run of ae6770e). The
# smaller array goes; the rail still reaches the strap through the Metal5 of its stack, which lies
# inside the memory's strap on the same net.
proc via_cut_layers {box} {
    set via [$box getBlockVia]
    if {$via ne "NULL"} {
        set layers {}
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                lappend layers [$layer getName]
            }
        }
        return [lsort -unique $layers]
    }
    set via [$box getTechVia]
    if {$via ne "NULL"} {
        set layers {}
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                lappend layers [$layer getName]
            }
        }
        return [lsort -unique $layers]
    }
    return {}
}

proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc remove_overlapping_top_cuts {} {
    set block [ord::get_db_block]
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set cuts {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [lsearch -exact [via_cut_layers $box] TopVia1] >= 0} {
                    lappend cuts $box
                }
            }
        }
        # arrays in buckets of 20 um, so that each is compared only with its neighbours
        set bucket 20000
        array unset cells
        foreach box $cuts {
            for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
                for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
                    lappend cells($i,$j) $box
                }
            }
        }
        set doomed {}
        foreach small $cuts {
            set x [expr {([$small xMin] + [$small xMax]) / 2}]
            set y [expr {([$small yMin] + [$small yMax]) / 2}]
            set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
            if {![info exists cells($key)]} continue
            foreach large $cells($key) {
                if {$small eq $large || [box_area $small] >= [box_area $large]} continue
                if {[$small xMax] <= [$large xMin] || [$small xMin] >= [$large xMax]} continue
                if {[$small yMax] <= [$large yMin] || [$small yMin] >= [$large yMax]} continue
                # the small array's own centre must lie on the large one's Metal5, so that its stack
                # keeps its connection when the cuts go
                if {$x <= [$large xMin] || $x >= [$large xMax] || $y <= [$large yMin] || $y >= [$large yMax]} {
                    utl::warn FLW 81 "TopVia1 arrays of [$net getName] overlap at\
                        [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, the smaller off the larger's centre: kept"
                    continue
                }
                lappend doomed $small
                break
            }
        }
        foreach box [lsort -unique $doomed] {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    utl::info FLW 80 "$removed TopVia1 arrays of the supply grid removed where they overlapped larger ones"
    return $removed
}
