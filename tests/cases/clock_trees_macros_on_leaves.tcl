# every macro clock pin moved onto the leaf net of the nearest flip-flop, as a tree balanced for registers
# alone would clock it
set block [ord::get_db_block]
set sinks {}
foreach instance [$block getInsts] {
    if {![string match sg13g2_*df* [[$instance getMaster] getName]]} continue
    set clock [$instance findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$clock getAvgXY] - x y
    lappend sinks [list $x $y [$clock getNet]]
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$macro findITerm $pin]
        lassign [$iterm getAvgXY] - x y
        set nearest ""
        set best ""
        foreach sink $sinks {
            lassign $sink sink_x sink_y net
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        $iterm disconnect
        $iterm connect $nearest
    }
}
