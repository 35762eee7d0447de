# the bus output delay cells (design-review finding 9) look like buffers to the tools, so they are held
# against the buffer removal after synthesis and against every repair
set held 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$instance getMaster] getName]]} {
        $instance setDoNotTouch 1
        incr held
    }
}
utl::info FLW 70 "$held output delay cells held"
