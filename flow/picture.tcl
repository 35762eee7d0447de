# outlines of the placed instances and blockages, for flow/picture.py
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    # filler cells would cover the routed core
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set kind memories
    } elseif {[$master isPad] || [$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER ENDCAP_TOPLEFT} || [string match sg13g2_Corner [$master getName]] || [string match bondpad* [$master getName]]} {
        set kind pads
    } else {
        set kind cells
    }
    set box [$instance getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockages [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
