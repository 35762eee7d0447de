# reset trees: repair_design buffers the synchronized resets' fanout (about 4,600 RESET_B pins in the
# clk domain) with sg13g2_buf_1 and buf_2 at about 1 ns a stage, and repair_timing does not touch
# recovery paths; at 59482af the recovery path from u_rst_clk went through eight such stages (7.2 ns
# from the synchronizer's mux to the pin, -1.50 ns after global routing). Every buffer and inverter
# downstream of a reset synchronizer's output mux is sized up to the x8 cell of its kind.
proc strengthen_reset_trees {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set stronger [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 \
        sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8]
    set resized 0
    set roots 0
    foreach instance [$block getInsts] {
        if {![string match *reset*.u_test_mux [$instance getName]] && ![string match *rst_*.u_test_mux [$instance getName]]} continue
        incr roots
        set frontier [list [[$instance findITerm X] getNet]]
        set seen {}
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
                lappend seen $net
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set load [$term getInst]
                    set master [[$load getMaster] getName]
                    if {![dict exists $stronger $master] && ![string match sg13g2_buf_* $master]} continue
                    if {[dict exists $stronger $master]} {
                        $load swapMaster [$db findMaster [dict get $stronger $master]]
                        incr resized
                    }
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    utl::info FLW 95 "$resized buffers and inverters of $roots reset trees sized up"
}
