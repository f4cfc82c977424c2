# banks by the clock of their write port
set input_banks {}
set work_banks {}
foreach bank [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] { get_full_name $cell }]] {
  set clocks [lmap clock [get_property [get_pins $bank/wclk] clocks] { get_name $clock }]
  if {"lnk_clk" in $clocks} {
    lappend input_banks $bank
  } else {
    lappend work_banks $bank
  }
}
if {[llength $input_banks] != 4 || [llength $work_banks] != 4} {
  error "expected four input and four working banks, found [llength $input_banks] and [llength $work_banks]"
}

set bank_master [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_left $core_space
set core_bottom $core_space
set low [snap [expr {$core_bottom + ($core_height - 2 * $bank_height - $bank_stack_gap) / 2}] $row_height]
set high [snap [expr {$low + $bank_height + $bank_stack_gap}] $row_height]

# input banks in two stacked pairs behind the link capture, pins facing east
set index 0
foreach column $input_bank_columns {
  foreach y [list $low $high] {
    set x [snap [expr {$core_left + $column}] $site_width]
    place_macro -macro_name [lindex $input_banks $index] -location [list $x $y] -orientation $input_bank_orient
    incr index
  }
}

# working banks in two stacked pairs before the east strip, pins facing west
set east_column [expr {$core_left + $core_width - $work_bank_east_margin - $bank_width}]
set west_column [expr {$east_column - $work_bank_column_gap - $bank_width}]
set index 0
foreach column [list $west_column $east_column] {
  foreach y [list $low $high] {
    set x [snap $column $site_width]
    place_macro -macro_name [lindex $work_banks $index] -location [list $x $y] -orientation $work_bank_orient
    incr index
  }
}

# keep-out around every bank, as wide as the rows cut beside it
set halo [ord::microns_to_dbu $bank_halo]
foreach bank [concat $input_banks $work_banks] {
  odb::dbBox_create [[ord::get_db_block] findInst $bank] $halo $halo $halo $halo
}
