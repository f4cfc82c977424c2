set clock_tree_built 1
source flow/read.tcl
run_hook before_views

# the routed block as a macro of the top: one timing view a session, and the abstract once
read_spef $results/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

# Flat timing takes a port budget from the mean register of both levels, so the top adds the block's own
# registers to its mean: for each clock port, the count of rising-edge registers behind it and their mean
# arrival after the port's own. The ports are driven here as the top drives them, since the slew at the pin
# moves every register behind it.
set_driving_cell -lib_cell $clock_port_driver [get_ports {core_clk lnk_clk}]
proc midway_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "views: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
set sinks_file [open $results/${level}_$corner.sinks w]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} { error "views: $clock has sinks in [dict size $found] scenes" }
  set latencies [dict values [lindex $found 1]]
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - [midway_arrival $port $clock]}]
  puts $sinks_file [format "%s %d %.3f" [get_full_name $port] [llength $latencies] $mean]
}
close $sinks_file
if {$corner eq "slow"} {
  # supply pins in pieces of one strap pitch: the top's drop analysis draws a block's current from the middle
  # of each pin shape, and whole straps put all of the lane's current at its centre line
  set block [ord::get_db_block]
  set piece [ord::microns_to_dbu $strap_pitch]
  foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        set shapes {}
        foreach box [$pin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set pieces [odb::dbBPin_create $port]
        foreach shape $shapes {
          lassign $shape layer x_low y_low x_high y_high
          for {set x $x_low} {$x < $x_high} {incr x $piece} {
            odb::dbBox_create $pieces $layer $x $y_low [expr {min($x + $piece, $x_high)}] $y_high
          }
        }
        $pieces setPlacementStatus FIRM
        odb::dbBPin_destroy $pin
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# The top is laid out on a second view of each corner that carries the block's crosstalk, so that its repairs
# see how late the lane's outputs leave and how much hold its inputs need; the sign-off reads the first.
source $::env(CROSSTALK_READING)
timing_reading crosstalk
write_timing_model -library_name ${level}_${corner}_crosstalk -cell_name $level $results/${level}_${corner}_crosstalk.lib

# The top balances its registers to the lanes' leaves by the mean of this view's shortest and longest clock tree
# path (flow/balance_cde_top.tcl). The block count's first stages carry part of the count's matched delay on
# their clock and set the longest path alone, so the balance takes off how much later they are than the
# latest other leaf.
set found [dict values [::clock_arrival::sinks core_clk]]
set count_latest ""
set other_latest ""
dict for {pin latency} [lindex $found 0] {
  if {[string match *count_sync.stage?0?* [get_full_name $pin]]} {
    if {$count_latest eq "" || $latency > $count_latest} { set count_latest $latency }
  } elseif {$other_latest eq "" || $latency > $other_latest} {
    set other_latest $latency
  }
}
if {$other_latest eq ""} { error "views: core_clk has no leaves" }
set tree_file [open $results/${level}_$corner.tree w]
puts $tree_file [format "core_clk %.3f" [expr {$count_latest eq "" ? 0.0 : max(0.0, $count_latest - $other_latest)}]]
close $tree_file
