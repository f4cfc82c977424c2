set block [ord::get_db_block]

# the forwarded clocks meet only their muxes in the top: no tree on either side of a mux
set link_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pin [$block findITerm u_lane$lane/lnk_clk]
  lappend link_nets lnk${lane}_clk [[$lane_pin getNet] getName]
}
set_cts_config -skip_nets $link_nets

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "[$inst getName] has no output"
}
proc centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Spine buffers stand on the row and site nearest their place and stay there, so that the spine's routes
# depend on its own cells alone; the placer legalizes the other cells around them.
proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_fixed $inst $x $y
  lappend ::spine_cells $name
  return $net
}
proc place_fixed {inst x y} {
  set row [nearest_row $y]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  set x [expr {$row_x + int(round(double($x - $row_x) / $site)) * $site}]
  set width [[$inst getMaster] getWidth]
  while {[set blocker [fixed_overlap $x $row_y $width]] ne ""} {
    set x [expr {$x - $site * int(ceil(double($x + $width - $blocker) / $site))}]
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
# west edge of a fixed cell that a cell at x, y and of this width would overlap
proc fixed_overlap {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
      return [$box xMin]
    }
  }
  return ""
}
proc nearest_row {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $row
      set nearest $distance
    }
  }
  return $best
}
set spine_cells {}

# Core clock spine: the mux's net carries the lanes' clock pins and the top's registers. The lanes hang on a
# balanced binary tree that runs down the channel east of the lane column, one tap for each pair of lanes, so
# that every lane sees the same top-level delay; the registers get their own tap at the root.
set lane_pins [lmap lane {0 1 2 3 4 5 6 7} { $block findITerm u_lane$lane/core_clk }]
set source_net [[lindex $lane_pins 0] getNet]
set drivers [lmap term [$source_net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
if {[llength $drivers] != 1} { error "the core clock's net has [llength $drivers] drivers" }
set mux [[lindex $drivers 0] getInst]
set register_terms [lmap term [$source_net getITerms] {
  if {[$term isOutputSignal] || $term in $lane_pins} continue
  set term
}]
foreach pin $lane_pins {
  if {[$pin getNet] ne $source_net} { error "[$pin getName] is not on the core clock mux's net" }
}

# spine column and the lane pins' heights
lassign [centre [lindex $lane_pins 0]] pin_x -
set spine_x [expr {$pin_x + [ord::microns_to_dbu $spine_offset]}]
set pin_y [lmap pin $lane_pins { lindex [centre $pin] 1 }]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
set root_y [mean $pin_y]

# the mux heads the spine's column below the core clock pin, so that the trunk's route is fixed too
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$mux setDoNotTouch 0
$mux swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$mux getMaster] getName] $spine_mux_flavour]]
place_fixed $mux $spine_x [expr {[$port_box yMin] - [ord::microns_to_dbu $spine_mux_depth]}]
$mux setDoNotTouch 1

# trunk from the mux to the root, one buffer a step
lassign [$mux getLocation] mux_x mux_y
set distance [expr {abs($spine_x - $mux_x) + abs($root_y - $mux_y)}]
set steps [expr {max(1, int(ceil(double($distance) / [ord::microns_to_dbu $spine_trunk_step])))}]
foreach term [$source_net getITerms] {
  if {![$term isOutputSignal]} { $term disconnect }
}
# the mux drives a trunk buffer beside it alone, so that its delay no longer follows the wire's neighbours
set net [spine_buffer core_trunk_0 $spine_trunk_buffer $mux_x $mux_y $source_net]
for {set step 1} {$step <= $steps} {incr step} {
  set share [expr {double($step) / $steps}]
  set along [expr {$share * $distance}]
  set run_x [expr {abs($spine_x - $mux_x)}]
  if {$along <= $run_x} {
    set x [expr {$mux_x + ($spine_x > $mux_x ? 1 : -1) * $along}]
    set y $mux_y
  } else {
    set x $spine_x
    set y [expr {$mux_y + ($root_y > $mux_y ? 1 : -1) * ($along - $run_x)}]
  }
  set net [spine_buffer core_trunk_$step $spine_trunk_buffer $x $y $net]
}
set root_net $net

# register tap and lane branch, side by side at the root
set register_net [spine_buffer core_registers $spine_buffer [expr {$spine_x + [ord::microns_to_dbu 2.0]}] $root_y $root_net]
foreach term $register_terms {
  $term connect $register_net
}
# the lane branch stands midway between the halves, whose fixed routes are then mirror images
set lane_net [spine_buffer core_lanes $spine_buffer $spine_x $root_y $root_net]

# two levels of halves, then a buffer between each pair of lanes
set level_2 {}
foreach half {{0 1 2 3} {4 5 6 7}} name {upper lower} {
  set y [mean [lmap lane $half { lindex $pin_y $lane }]]
  lappend level_2 [spine_buffer core_${name}_lanes $spine_buffer $spine_x $y $lane_net]
}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set y [mean [lmap lane $pair { lindex $pin_y $lane }]]
  set net [spine_buffer core_lanes_[join $pair _] $spine_pair_buffer $spine_x $y [lindex $level_2 [expr {[lindex $pair 0] / 4}]]]
  foreach lane $pair {
    [lindex $lane_pins $lane] connect $net
  }
}
global_connect

set_dont_touch [get_cells $spine_cells]
# the register tap's net is left free for the tree builder
set_dont_touch [get_nets [lmap cell $spine_cells { if {$cell eq "core_registers"} continue; format %s_out $cell }]]
puts "tree: core clock spine of [llength $spine_cells] buffers, trunk $steps steps from [$mux getName]"

# the tree builder builds only below the register tap and the AHB clock's mux
set hclk_loads [lmap term [[[$block findBTerm hclk] getNet] getITerms] { if {[$term isInputSignal]} { set term } else continue }]
if {[llength $hclk_loads] != 1} { error "hclk reaches [llength $hclk_loads] pins, not its mux alone" }
set hclk_mux [[lindex $hclk_loads 0] getInst]
set clock_tree_nets [list [$register_net getName] [[[output_term $hclk_mux] getNet] getName]]
