# clock regions: the macro rows B and C close Metal2 and Metal4 over their whole width, so a clock net
# can cross them only through the central channel or round the rows' ends outside the core. The tree
# builder does not know this: at 59482af its leaf nets ran from channel q to the south strip (a net of
# 12 sinks spanning 1,406 um, another of 4 sinks from 1,225 to 1,856 um), and clock pins saw up to
# 1.11 ns of slew after global routing. Every clock net with sinks on both sides of the rows is split
# before the tree is built: the sinks north of the split line go to a root buffer of their own, and the
# sinks south of it to a pair of buffers at the central channel's two mouths, so that the only wire
# across the rows runs straight through the channel; the tree builder then builds each side's tree on
# its own side.
proc clock_region_geometry {} {
    set block [ord::get_db_block]
    set row_b [[$block findInst u_core.u_mem_pay4/u_macro] getBBox]
    set row_c [[$block findInst u_core.u_mem_look0/u_macro] getBBox]
    set west [[$block findInst u_core.u_mem_pay5/u_macro] getBBox]
    set east [[$block findInst u_core.u_mem_desc/u_macro] getBBox]
    set ::clock_region_split [expr {([$row_b yMin] + [$row_c yMax]) / 2}]
    set ::clock_channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
    set ::clock_mouth_north [expr {[$row_b yMax] + [ord::microns_to_dbu 12.0]}]
    set ::clock_mouth_south [expr {[$row_c yMin] - [ord::microns_to_dbu 12.0]}]
}

proc clock_region {y} {
    return [expr {$y > $::clock_region_split ? "north" : "south"}]
}

proc split_clock_regions {} {
    set block [ord::get_db_block]
    clock_region_geometry
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
    # nets that reach register and clock-gate clock pins
    set nets [dict create]
    foreach instance [$block getInsts] {
        foreach term [$instance getITerms] {
            if {[[$term getMTerm] getName] in {CLK GATE_CLK} && [$term isInputSignal] && [$term getNet] ne "NULL"} {
                dict set nets [[$term getNet] getName] [$term getNet]
            }
        }
    }
    set split 0
    set ::clock_region_splits {}
    dict for {name net} $nets {
        set sides [dict create north {} south {}]
        set driven 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driven 1
                continue
            }
            set instance [$term getInst]
            if {[[$instance getMaster] isPad]} continue
            lassign [$instance getLocation] x y
            dict lappend sides [clock_region $y] $term
        }
        if {!$driven || [llength [dict get $sides north]] == 0 || [llength [dict get $sides south]] == 0} continue
        # the driver's side keeps a root of its own beside its mouth of the central channel, and the far
        # side's loads hang on a pair of buffers at the two mouths; a driver more than 400 um from its
        # mouth reaches it through repeaters, along its own row and then down or up the channel
        set driver_box [[lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set core [$block getCoreArea]
        set driver_x [expr {max([$core xMin], min([$core xMax], $driver_x))}]
        set driver_y [expr {max([$core yMin], min([$core yMax], $driver_y))}]
        set near [clock_region $driver_y]
        set far [expr {$near eq "north" ? "south" : "north"}]
        set mouth [dict create north $::clock_mouth_north south $::clock_mouth_south]
        set inward [expr {$near eq "north" ? [ord::microns_to_dbu 8.0] : -[ord::microns_to_dbu 8.0]}]
        set near_y [dict get $mouth $near]
        set feed $net
        set path [expr {abs($driver_x - $::clock_channel_x) + abs($driver_y - $near_y)}]
        set repeaters [expr {int(floor([ord::dbu_to_microns $path] / 400.0))}]
        for {set stage 0} {$stage < $repeaters} {incr stage} {
            # a point along the path at an even share of its length
            set along [expr {$path * ($stage + 0.5) / ($repeaters + 0.5)}]
            set run [expr {abs($driver_x - $::clock_channel_x)}]
            if {$along <= $run} {
                set x [expr {$driver_x + ($::clock_channel_x > $driver_x ? $along : -$along)}]
                set y $driver_y
            } else {
                set x $::clock_channel_x
                set y [expr {$driver_y + ($near_y > $driver_y ? 1 : -1) * ($along - $run)}]
            }
            set repeater [odb::dbInst_create $block $buffer_master "region_clock_buffer_${split}_feed_$stage"]
            $repeater setLocation [expr {round($x)}] [expr {round($y)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $feed
            set feed [odb::dbNet_create $block "${name}_feed_$stage"]
            $feed setSigType CLOCK
            [$repeater findITerm X] connect $feed
        }
        set buffers {}
        foreach {suffix y} [list $near [expr {$near_y + $inward}] across $near_y $far [dict get $mouth $far]] {
            set buffer [odb::dbInst_create $block $buffer_master "region_clock_buffer_${split}_$suffix"]
            $buffer setLocation $::clock_channel_x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_$suffix"]
            $output setSigType CLOCK
            [$buffer findITerm X] connect $output
            dict set buffers $suffix [list $buffer $output]
        }
        lassign [dict get $buffers $near] near_buffer near_net
        lassign [dict get $buffers across] across_buffer across_net
        lassign [dict get $buffers $far] far_buffer far_net
        [$near_buffer findITerm A] connect $feed
        [$across_buffer findITerm A] connect $feed
        [$far_buffer findITerm A] connect $across_net
        foreach term [dict get $sides $near] {
            $term connect $near_net
        }
        foreach term [dict get $sides $far] {
            $term connect $far_net
        }
        lappend ::clock_region_splits [list $name $far $across_net $far_buffer]
        utl::info FLW 90 "clock net $name: [llength [dict get $sides $near]] loads $near of the rows on the driver's\
            side, [llength [dict get $sides $far]] $far through the central channel, $repeaters repeaters to the mouth"
        incr split
    }
    utl::info FLW 91 "$split clock nets split at the macro rows"
}
