read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# repair_timing names every buffer or delay cell that it inserts for hold hold<number>; a delay cell outside the
# bus output delay of the rtl (u_delay_*) counts too, since only hold repair adds one
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set clock_buffers 0
set bus_delay_cells 0
set masters {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$instance getName]
    set bus_delay [regexp {(^|[./])u_delay_} $name]
    set delay [expr {[string match sg13g2_dlygate* [$master getName]] && !$bus_delay}]
    if {$bus_delay} {
        incr bus_delay_cells
    }
    if {[regexp {(^|[./])hold[0-9]+$} $name] || $delay} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        dict incr masters [$master getName]
    }
    if {[regexp {(^|[./])clkbuf_} $name]} {
        incr clock_buffers
    }
}

# hold repair runs once the tree is built; before that a count of zero would mean nothing
if {$clock_buffers == 0} {
    puts "FAIL hold buffers: no clock tree buffers in $::env(CHECK_DATABASE), so hold repair has not run on it"
    exit 1
}

# the bus outputs' own delay cells are not hold repair, and the flow must keep them
puts "INFO bus output delay: $bus_delay_cells cells of the output_delay wrappers in the database"

set limit 10.0
set share [expr {100.0 * $hold_area / $cell_area}]
set kinds [expr {$hold_cells ? [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $master $count}] ", "] : "none"}]
set detail [format "%.2f%% of the cell area (%d hold cells, %.0f um2, of %.0f um2 of standard cells without fill and taps), limit under %.0f%%; cells: %s" \
    $share $hold_cells $hold_area $cell_area $limit $kinds]
if {$share < $limit} {
    puts "PASS hold buffers: $detail"
    exit 0
}
puts "FAIL hold buffers: $detail"
exit 1
