# bus output registers, with the muxes and delay cells that follow them, stand beside their pads
# (design-review finding 9), so that each register drives its pad over a short wire; they are moved
# there after global placement, and detailed placement legalizes them; cells that drive more than a
# pin or two belong to shared decode and stay
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(fb|cb)_(data_[0-7]|sop|eop|err|valid|soc|parity)$} [$pad getName]]} continue
    set pad_box [$pad getBBox]
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set y [expr {[$core yMin] + [ord::microns_to_dbu 8.0]}]
    set frontier [list [$pad findITerm c2p]]
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
        set next {}
        foreach term $frontier {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set instance [$driver getInst]
                if {[regexp {^u_(bsr|tap)\.} [$instance getName]]} continue
                if {[llength [$net getITerms]] > 3} continue
                $instance setLocation $x $y
                incr moved
                if {[[$instance getMaster] isSequential]} continue
                foreach input [$instance getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
}
utl::info FLW 52 "$moved bus output cells moved beside their pads"
