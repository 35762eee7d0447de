# macro rows, north to south (Floorplan, section Macro rows)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set channel_q 440.0
set row_c_gap 60.0
# the gap between the two macros of a pair, before snapping to 0.48 um: 2.0 left 1.76 um, under the
# kit's 1.8 um between the macros' n-wells (NW.b1, six items at ae6770e)
set pair_gap 2.4
set link_gap_north 40.0

proc memory {pattern master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master && [string match $pattern [$instance getName]]} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 10 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value} {
    return [expr {round($value / 0.48) * 0.48}]
}

# four macros of a row as two pairs flush with the core's west and east edges; orientation R0 puts
# the pins south, MX north
proc place_row {names master bottom orientation} {
    global core_left core_right pair_gap
    set instances [lmap name $names {memory "*$name\[./\]u_macro" $master}]
    set width [ord::dbu_to_microns [[[lindex $instances 0] getMaster] getWidth]]
    set lefts [list $core_left [snap [expr {$core_left + $width + $pair_gap}]] \
        [snap [expr {$core_right - 2 * $width - $pair_gap}]] [snap [expr {$core_right - $width - 0.24}]]]
    foreach instance $instances left $lefts {
        place_macro -macro_name [$instance getName] -location [list $left $bottom] -orientation $orientation -exact
        $instance setPlacementStatus FIRM
    }
}

set wide RM_IHPSG13_1P_1024x64_c2_bm_bist
set wide_height [ord::dbu_to_microns [[[ord::get_db] findMaster $wide] getHeight]]
set lookup RM_IHPSG13_1P_512x64_c2_bm_bist
set lookup_height [ord::dbu_to_microns [[[ord::get_db] findMaster $lookup] getHeight]]
set row_height 3.78

# row a: payload banks 0 to 3 flush with the north edge, pins south into channel q
set row_a_bottom [expr {floor(($core_top - $wide_height - [ord::dbu_to_microns [$core yMin]]) / $row_height) * $row_height + [ord::dbu_to_microns [$core yMin]]}]
place_row {u_mem_pay0 u_mem_pay1 u_mem_pay2 u_mem_pay3} $wide $row_a_bottom R0

# row b: payload banks 4 and 5 west, descriptor and reassembly east beside the link memory,
# mirrored so that the pins face north into channel q
set row_b_bottom [expr {$row_a_bottom - $channel_q - $wide_height}]
place_row {u_mem_pay4 u_mem_pay5 u_mem_desc u_mem_reas} $wide $row_b_bottom MX

# row c: lookup ways 0 to 3, pins south to the lookup pipeline
set row_c_bottom [expr {$row_b_bottom - $row_c_gap - $lookup_height}]
place_row {u_mem_look0 u_mem_look1 u_mem_look2 u_mem_look3} $lookup $row_c_bottom R0

# link memory at the east end of channel q, unrotated, pins south to the queue manager
set link [memory "*u_mem_link\[./\]u_macro" RM_IHPSG13_1P_1024x16_c2_bm_bist]
set link_width [ord::dbu_to_microns [[$link getMaster] getWidth]]
set link_height [ord::dbu_to_microns [[$link getMaster] getHeight]]
set link_bottom [expr {$row_a_bottom - $link_gap_north - $link_height}]
place_macro -macro_name [$link getName] -location [list [snap [expr {$core_right - $link_width - 0.24}]] $link_bottom] -orientation R0 -exact
$link setPlacementStatus FIRM
