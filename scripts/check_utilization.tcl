# The floorplan's utilization, on a placed database (CHECK_DATABASE). For an engineering change on a final
# database, CHECK_CHANGE_START names the final database that the change started from and CHECK_CHANGE_PLACED
# the placed database of that build: the figure judged is then the placed design's utilization as the
# change alters it, the placed cell area plus the standard cell area that the change adds less what it
# removes, since tree, repair and mending cells of the final database are not part of the floorplan's figure.
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# standard cells without fill, decap or taps, and macros: {cell area, macro area, cells, cells left out}
proc areas {block} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set left_out 0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr left_out
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [list $cell_area $macro_area $cells $left_out]
}

proc other_block {path} {
    set db [odb::dbDatabase_create]
    if {![file readable $path] || [odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL"} {
        puts "FAIL utilization: cannot read $path"
        exit 1
    }
    return [[$db getChip] getBlock]
}

lassign [areas $block] cell_area macro_area cells left_out
set change ""
if {[info exists ::env(CHECK_CHANGE_START)] || [info exists ::env(CHECK_CHANGE_PLACED)]} {
    if {![info exists ::env(CHECK_CHANGE_START)] || ![info exists ::env(CHECK_CHANGE_PLACED)]} {
        puts "FAIL utilization: a change needs both CHECK_CHANGE_START and CHECK_CHANGE_PLACED"
        exit 1
    }
    lassign [areas [other_block $::env(CHECK_CHANGE_START)]] start_area start_macros start_cells
    lassign [areas [other_block $::env(CHECK_CHANGE_PLACED)]] placed_area placed_macros placed_cells
    if {$start_macros != $macro_area || $placed_macros != $macro_area} {
        puts "FAIL utilization: the macro area differs between the change ($macro_area um2), its start\
            ($start_macros um2) and the placed database ($placed_macros um2)"
        exit 1
    }
    set final_area $cell_area
    set cell_area [expr {$placed_area + $final_area - $start_area}]
    set change [format "; the change's final database %.0f um2 in %d cells against its start's %.0f um2 in %d,\
        so the placed cells' %.0f um2 in %d instances become %.0f um2" $final_area $cells $start_area $start_cells \
        $placed_area $placed_cells $cell_area]
    set cells [expr {$placed_cells + $cells - $start_cells}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$cells == 0 || $macro_area == 0.0 || $core_area == 0.0} {
    puts "FAIL utilization: no cells, macros or core in $::env(CHECK_DATABASE)"
    exit 1
}

# the floorplan's definition: macros and standard cells together over the whole core, within two points of 53%
set target 53.0
set tolerance 2.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area}]
set detail [format "%.2f%% of the core in macros and standard cells (cells %.0f um2 in %d instances, macros %.0f um2, core %.0f um2; %d fill, decap and tap cells left out), target %.0f%% within %.0f points; cells alone fill %.1f%% of the core outside the macros" \
    $utilization $cell_area $cells $macro_area $core_area $left_out $target $tolerance [expr {100.0 * $cell_area / $free_area}]]
append detail $change
if {abs($utilization - $target) <= $tolerance} {
    puts "PASS utilization: $detail"
    exit 0
}
puts "FAIL utilization: $detail"
exit 1
