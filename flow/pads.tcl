# pad ring: 68 pads, south row fixed by the previous part, bit 0 westmost
set bondpad_margin [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set corner_size $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

# the kit's supply pads break its rules where they abut another pad, so each
# one has a filler gap on both sides
set supply_gap 1.0

# south row, west to east; an empty name is a filler gap
set south_row {
    u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3
    u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
    u_pad_rx_valid u_pad_rx_parity u_pad_rx_clk
    {} u_pad_iovdd_0 {} u_pad_iovss_0 {}
    u_pad_fb_data_0 u_pad_fb_data_1 u_pad_fb_data_2 u_pad_fb_data_3
    u_pad_fb_data_4 u_pad_fb_data_5 u_pad_fb_data_6 u_pad_fb_data_7
    u_pad_fb_sop u_pad_fb_eop u_pad_fb_err u_pad_fb_valid u_pad_fb_clk u_pad_fb_xoff
    {} u_pad_iovdd_1 {} u_pad_iovss_1 {}
    u_pad_cb_data_0 u_pad_cb_data_1 u_pad_cb_data_2 u_pad_cb_data_3
    u_pad_cb_data_4 u_pad_cb_data_5 u_pad_cb_data_6 u_pad_cb_data_7
    u_pad_cb_soc u_pad_cb_valid u_pad_cb_parity u_pad_cb_clk u_pad_cb_xoff
}

# other edges: pad and its start along the edge, in um from the die's south or west edge
# control pads face the south strip or channel q, never a macro row, so their nets enter the core
# where the logic is
set west_column {
    u_pad_iovdd_2 321 u_pad_iovss_2 402
    u_pad_rst_n 560 u_pad_test_mode 700 u_pad_scan_en 840
    u_pad_vdd_0 1560 u_pad_vss_0 1641
    u_pad_clk 2000
    u_pad_iovdd_3 2476 u_pad_iovss_3 2557
}
set east_column {
    u_pad_iovdd_4 321 u_pad_iovss_4 402
    u_pad_tck 500 u_pad_tms 600 u_pad_tdi 700 u_pad_tdo 800 u_pad_trst_n 900
    u_pad_vdd_1 1560 u_pad_vss_1 1641
    u_pad_lcd_alarm 2000
    u_pad_iovdd_5 2476 u_pad_iovss_5 2557
}
set north_row {
    u_pad_vdd_2 960 u_pad_vss_2 1041
    u_pad_vdd_3 2885 u_pad_vss_3 2966
}

# pad supply pins
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bondpad_margin

proc pad_instance {name} {
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} {
        utl::error FLW 1 "pad $name is not in the netlist"
    }
    return $name
}

# south row, abutted from the south-west corner
set position [expr {$bondpad_margin + $corner_size}]
foreach name $south_row {
    if {$name eq ""} {
        set position [expr {$position + $supply_gap}]
        continue
    }
    place_pad -row IO_SOUTH -location $position [pad_instance $name]
    set position [expr {$position + $pad_width}]
}
set die_width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]}]
set row_end [expr {$die_width - $bondpad_margin - $corner_size}]
if {abs($position - $row_end) > 0.001} {
    utl::error FLW 2 "south row ends at $position um, the east corner starts at $row_end um"
}

foreach {name centre} $west_column {
    place_pad -row IO_WEST -location $centre [pad_instance $name]
}
foreach {name centre} $east_column {
    place_pad -row IO_EAST -location $centre [pad_instance $name]
}
foreach {name centre} $north_row {
    place_pad -row IO_NORTH -location $centre [pad_instance $name]
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset "5.0 -$::env(IO_BONDPAD_SIZE)"
remove_io_rows
