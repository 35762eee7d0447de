# the second stage of the cell bus xoff synchronizer moved one place down its chain, so that the first
# stage drives the scan input of another register
set block [ord::get_db_block]
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    error "no scan input on [$net getName]"
}
set first ""
set second ""
foreach instance [$block getInsts] {
    if {[string match {u_core.u_cell_tx.u_xoff_sync.stage1$*} [$instance getName]]} {
        set first $instance
    }
    if {[string match {u_core.u_cell_tx.u_xoff_sync.q$*} [$instance getName]]} {
        set second $instance
    }
}
set first_out [[$first findITerm Q] getNet]
set second_out [[$second findITerm Q] getNet]
set second_in [scan_load $first_out]
if {[$second_in getInst] ne $second} {
    error "the second stage does not follow the first"
}
set next_in [scan_load $second_out]
set next [$next_in getInst]
set next_out [[$next findITerm Q] getNet]
set after_in [scan_load $next_out]
$after_in disconnect
$after_in connect $second_out
$next_in disconnect
$next_in connect $first_out
$second_in disconnect
$second_in connect $next_out
