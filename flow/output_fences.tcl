# bus output registers in fences beside their pads, so that each register drives its pad over a short
# wire (design-review finding 9); only the registers are members, and the muxes and delay cells between
# them and the pads follow by connectivity
proc output_registers {pads} {
    set found {}
    foreach pad $pads {
        set frontier [list [[[ord::get_db_block] findInst $pad] findITerm c2p]]
        for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
            set next {}
            foreach term $frontier {
                set net [$term getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set instance [$driver getInst]
                    if {[[$instance getMaster] isSequential]} {
                        if {![regexp {^u_(bsr|tap)\.} [$instance getName]]} {
                            lappend found $instance
                        }
                        continue
                    }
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
    return [lsort -unique $found]
}

proc output_fence {name pattern height} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pads {}
    set left {}
    set right {}
    foreach instance [$block getInsts] {
        if {[regexp $pattern [$instance getName]]} {
            lappend pads [$instance getName]
            lappend left [[$instance getBBox] xMin]
            lappend right [[$instance getBBox] xMax]
        }
    }
    set members [output_registers $pads]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [tcl::mathfunc::min {*}$left] [$core yMin] [tcl::mathfunc::max {*}$right] \
        [expr {[$core yMin] + [ord::microns_to_dbu $height]}]
    set group [odb::dbGroup_create $region $name]
    foreach instance $members {
        $group addInst $instance
    }
    utl::info FLW 51 "fence $name: [llength $members] registers beside [llength $pads] pads"
}

output_fence frame_outputs {^u_pad_fb_(data_[0-7]|sop|eop|err|valid)$} 60.0
output_fence cell_outputs {^u_pad_cb_(data_[0-7]|soc|valid|parity)$} 60.0
