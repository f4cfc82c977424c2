# about 4:1, cells and banks filling the core to the utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area * $aspect)}] [expr {2 * $row_height}]]
if {$core_height < $least_core_height} { set core_height $least_core_height }
set core_width [snap [expr {$core_area / $core_height}] [expr {10 * $site_width}]]
