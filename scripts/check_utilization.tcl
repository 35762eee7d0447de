read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# standard cells without fill, decap or taps, and macros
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
if {abs($utilization - $target) <= $tolerance} {
    puts "PASS utilization: $detail"
    exit 0
}
puts "FAIL utilization: $detail"
exit 1
