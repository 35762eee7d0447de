# keep-outs: no cell within 4 um of a macro, so its pins keep their access
set keepout 4.0
cut_rows -halo_width_x $keepout -halo_width_y $keepout

proc macro_box {pattern} {
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]]} {
            set box [$instance getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    utl::error FLW 20 "no macro matches $pattern"
}

# central channel through rows b and c: placement stays out, repeaters may go in
lassign [macro_box "*u_mem_pay5\[./\]u_macro"] - - west_edge row_b_top
lassign [macro_box "*u_mem_desc\[./\]u_macro"] east_edge row_b_bottom
lassign [macro_box "*u_mem_look0\[./\]u_macro"] - row_c_bottom - row_c_top
create_blockage -region [list $west_edge $row_c_bottom $east_edge $row_b_top] -soft

# the gap between rows b and c carries routing only: a cell there reaches the logic only round a macro
# row, as the tree builder's buffers placed there did; the central channel keeps its repeaters
set core [[ord::get_db_block] getCoreArea]
create_blockage -region [list [ord::dbu_to_microns [$core xMin]] $row_c_top $west_edge $row_b_bottom]
create_blockage -region [list $east_edge $row_c_top [ord::dbu_to_microns [$core xMax]] $row_b_bottom]
