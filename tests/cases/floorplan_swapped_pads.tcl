# fb_sop and fb_eop exchanged in the south row, so the frame bus leaves the previous part's order
set block [ord::get_db_block]
set first [$block findInst u_pad_fb_sop]
set second [$block findInst u_pad_fb_eop]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
foreach instance [list $first $second] {
    $instance setPlacementStatus PLACED
}
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
foreach instance [list $first $second] {
    $instance setPlacementStatus FIRM
}
