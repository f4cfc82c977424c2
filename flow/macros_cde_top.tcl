# lanes in the order of their names, lane 0 at the top of the column
set lanes [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == cde_lane"] { get_full_name $cell }]]
if {[llength $lanes] != 8} { error "expected eight lanes, found [llength $lanes]" }
set x [snap [expr {$core_space + $west_strip}] $site_width]
set lane_top [expr {$core_space + $core_height - $end_margin}]
set lane_rows {}
foreach lane $lanes {
  set index [llength $lane_rows]
  set y [snap [expr {$lane_top - ($index + 1) * $lane_height - $index * $lane_channel}] $row_height]
  place_macro -macro_name $lane -location [list $x $y] -orientation R0
  lappend lane_rows [list $y [expr {$y + $lane_height}]]
}
set lane_east [expr {$x + $lane_width}]

# coefficient banks stacked at mid-height against the east edge
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] { get_full_name $cell }]]
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_x [snap [expr {$core_space + $core_width - $bank_width}] $site_width]
set middle [expr {$core_space + $core_height / 2}]
set bank_y [list [snap [expr {$middle + $bank_gap / 2}] $row_height] [snap [expr {$middle - $bank_gap / 2 - $bank_height}] $row_height]]
foreach bank $banks y $bank_y {
  place_macro -macro_name $bank -location [list $bank_x $y] -orientation $bank_orient
}

# keep-out around the coefficient banks, as wide as the rows cut beside them
set halo [ord::microns_to_dbu $bank_halo]
set pin_halo [ord::microns_to_dbu $bank_pin_halo]
foreach bank $banks {
  odb::dbBox_create [[ord::get_db_block] findInst $bank] $pin_halo $halo $halo $halo
}

