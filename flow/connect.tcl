# global_connect passes over dont-touch instances, so the held output delay cells are released for it
set held {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance isDoNotTouch]} {
        lappend held $instance
        $instance setDoNotTouch 0
    }
}
global_connect
foreach instance $held {
    $instance setDoNotTouch 1
}
