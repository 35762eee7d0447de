# a new gate of the change placed in the central channel, halfway between payload bank 5 and the
# descriptor memory, where only repeaters may stand
set block [ord::get_db_block]
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    if {[string match {*u_mem_pay5[./]u_macro} [$instance getName]]} {
        set bank [$instance getBBox]
    } elseif {[string match {*u_mem_desc[./]u_macro} [$instance getName]]} {
        set descriptor [$instance getBBox]
    }
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2_1] efci_gate_in_channel]
$gate setLocation [expr {([$bank xMax] + [$descriptor xMin]) / 2}] [expr {([$bank yMin] + [$bank yMax]) / 2}]
$gate setPlacementStatus PLACED
