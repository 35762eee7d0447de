# the new cells legalized beside their estimates with every cell of the start database locked and the central
# channel closed to all but repeaters (efci_legalize); fillers are placed again by the finish stage
source $::env(EFCI_SCRIPTS)/common.tcl
read_db $::env(EFCI_INPUT)
set block [ord::get_db_block]
set record $::env(EFCI_RECORD)

set start [dict create]
foreach name [efci_read_lines $record/start_cells.txt] {
    dict set start $name 1
}
remove_fillers

# the bus registers, their select gates and delay stages under blockages, so that no new cell stands
# under those nets' wires
set margin [ord::microns_to_dbu 2.0]
set blockages {}
foreach name [efci_read_lines $record/held_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        if {[[[$term getInst] getMaster] isPad]} continue
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

set new 0
foreach instance [$block getInsts] {
    if {[$instance isFixed] || [[$instance getMaster] isBlock] || [[$instance getMaster] isPad]} continue
    if {[dict exists $start [$instance getName]]} {
        $instance setPlacementStatus LOCKED
    } else {
        incr new
    }
}
set moved_out [efci_legalize]
utl::info FLW 341 "efci place: $moved_out new gates taken out of the central channel"
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "LOCKED"} {
        $instance setPlacementStatus PLACED
    }
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
utl::info FLW 340 "efci place: $new new cells legalized, [llength $blockages] blockages over the bus paths"
write_db $::env(EFCI_OUTPUT)
