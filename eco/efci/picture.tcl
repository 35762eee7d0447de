# outlines for eco/efci/picture.py: the change's final database (PICTURE_DATABASE) against the database that
# it started from (PICTURE_START); cells that the change added, the start's cells that it removed, and any
# start cell that stands elsewhere, each as a kind of its own, and the window around what changed
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
if {[odb::read_db $start_db $::env(PICTURE_START)] eq "NULL"} {
    utl::error FLW 390 "efci picture: cannot read $::env(PICTURE_START)"
}
set start_block [[$start_db getChip] getBlock]

proc kind_of {master} {
    if {[$master isBlock]} {
        return memories
    }
    if {[$master isPad] || [string match sg13g2_Corner [$master getName]] || [string match bondpad* [$master getName]]} {
        return pads
    }
    return cells
}

set start [dict create]
foreach instance [$start_block getInsts] {
    if {[[$instance getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$instance getName] [$instance getBBox]
}
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set changed {}
set counts [dict create added 0 removed 0 moved 0]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$instance getBBox]
    set name [$instance getName]
    set kind [kind_of $master]
    if {![dict exists $start $name]} {
        set kind added
    } else {
        set old [dict get $start $name]
        if {[$old xMin] != [$box xMin] || [$old yMin] != [$box yMin]} {
            set kind moved
        }
        dict unset start $name
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$kind in {added moved}} {
        dict incr counts $kind
        lappend changed $box
    }
}
dict for {name box} $start {
    puts $out "removed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr counts removed
    lappend changed $box
}
if {[llength $changed] > 0} {
    set margin [ord::microns_to_dbu 60]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $changed {$box xMin}]] - $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $changed {$box yMin}]] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $changed {$box xMax}]] + $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $changed {$box yMax}]] + $margin}]
    puts $out "window $x0 $y0 $x1 $y1"
}
close $out
utl::info FLW 391 "efci picture: [dict get $counts added] cells added, [dict get $counts removed] removed,\
    [dict get $counts moved] moved (fill left out)"
