# payload bank 4 left unmirrored, so its pins face row c instead of channel q
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match {*u_mem_pay4[./]u_macro} [$instance getName]]} {
        $instance setPlacementStatus PLACED
        $instance setOrient R0
        $instance setPlacementStatus FIRM
    }
}
