# the core cut to the first estimate's 1.98 mm height, which the placed cells overfill
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [ord::microns_to_dbu 1980.0]}]]
