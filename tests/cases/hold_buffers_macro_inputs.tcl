# hold repair at every functional and bist input of the 13 macros, as a macro clock that is not early would call
# for, here four delay cells a pin, about 0.29 mm2
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set number 900000
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [regexp {CLK|DLY} $pin]} continue
        lassign [$iterm getAvgXY] - x y
        $iterm disconnect
        foreach step {1 2 3 4} {
            set cell [odb::dbInst_create $block $delay hold$number]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block hold_net$number]
            [$cell findITerm X] connect $net
            incr number
        }
        $iterm connect $net
    }
}
puts "hold cells added: [expr {$number - 900000}]"
