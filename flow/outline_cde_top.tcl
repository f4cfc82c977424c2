# the lane abstract sets the column; the east column and the strip come on top
set lane_master [[ord::get_db] findMaster cde_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set core_width [snap [expr {$west_strip + $lane_width + $east_column}] [expr {10 * $site_width}]]
set core_height [snap [expr {8 * $lane_height + 7 * $lane_channel + 2 * $end_margin}] [expr {2 * $row_height}]]
