set clock_tree_built 1
source flow/read.tcl
run_hook before_views

# the routed block as a macro of the top: one timing view a session, and the abstract once
read_spef $results/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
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
