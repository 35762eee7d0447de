# clock gates beside their registers: a gate placed on the far side of macro rows B and C from most of its
# registers clocks them through the central channel crossing and the far side's tree below the gate, so
# they come late. On the build of adbb899 the cell serializer's shift gate stood south of the rows with
# 416 of its 424 registers north of them, and those registers were the late end of the clk tree in shift
# (up to 1.30 ns after the mean arrival at the slow corner, where sign-off holds every register within
# 1.2 ns of it, review entry 71). Before the tree is built, each gate whose registers lie mostly on the
# other side of the rows moves to the middle of those registers; the detailed placement legalizes it,
# and the repairs after the tree buffer its enable, which now crosses the rows.
proc move_gates_to_loads {} {
    set block [ord::get_db_block]
    clock_region_geometry
    set moved 0
    foreach instance [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$instance getMaster] getName]]} continue
        set output [$instance findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [$instance getLocation] gate_x gate_y
        set own [clock_region $gate_y]
        set far {}
        set count 0
        foreach term [[$output getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            incr count
            lassign [[$term getInst] getLocation] x y
            if {[clock_region $y] ne $own} {
                lappend far [list $x $y]
            }
        }
        if {[llength $far] * 2 <= $count} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far]))}]
        $instance setLocation $x $y
        utl::info FLW 99 "[$instance getName]: [llength $far] of its $count registers on the far side of the\
            rows; moved from ([ord::dbu_to_microns $gate_x], [ord::dbu_to_microns $gate_y]) to\
            ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
        incr moved
    }
    if {$moved > 0} {
        detailed_placement
    }
    utl::info FLW 100 "$moved clock gates moved to their registers' side of the rows"
}
