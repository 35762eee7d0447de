# the channel blockages are soft, so that repair can put repeaters there; the legalizer also lets a few
# logic cells in, so those are moved out with the blockages made hard and the repeaters held in place
set block [ord::get_db_block]
set held {}
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend blockages $blockage
    }
}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isCore] || [$instance getPlacementStatus] ne "PLACED"} continue
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    set box [$instance getBBox]
    foreach blockage $blockages {
        set region [$blockage getBBox]
        if {[$box xMax] > [$region xMin] && [$box xMin] < [$region xMax] && [$box yMax] > [$region yMin] && [$box yMin] < [$region yMax]} {
            $instance setPlacementStatus FIRM
            lappend held $instance
            break
        }
    }
}

set hard {}
foreach blockage $blockages {
    set region [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
}
detailed_placement
foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
}
foreach instance $held {
    $instance setPlacementStatus PLACED
}
utl::info FLW 40 "[llength $held] repeaters kept in the channel blockages, other cells moved out"
