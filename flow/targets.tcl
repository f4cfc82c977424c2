# limits that the level's settings do not hold
# three points are about ten of the lane's 168 rows; the outline's snap to row pairs and ten sites moves it by under one
set utilization_tolerance 0.03
# width over height of the lane's die, about 4:1
set aspect_range {3.5 4.5}
# widest channel between two lanes of the top, and farthest the lane column may start from the west edge of the core
set lane_channel_limit 12.0
set lane_west_limit 12.0
# the bank pair's centre within this share of the core height from mid-height
set bank_middle_tolerance 0.05
# highest layer of signal routing and pins; the top routes over the lanes from M7
set top_layers {cde_lane M6 cde_top M7}
# a pin's centre this near a die edge counts as on it, in microns
set edge_reach 0.5
# lane chain k is clocked by the lane's pin of that index
set lane_chain_clocks {core_clk lnk_clk}
# farthest a logic cell may lie from the middle of its nearest spare cluster, in microns
set spare_reach {cde_lane 30.0 cde_top 50.0}

set level $::env(LEVEL)
set layout $::env(INPUT)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "[file dirname $layout]/synth.v"}]
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS) eq "1"}]
source flow/$level.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}
proc microns {value} { ord::dbu_to_microns $value }

# areas of the layout
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} { lappend macros $inst }
}
puts [format "targets: %s, die %.3f x %.3f um, core %.3f x %.3f um" $layout \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "targets: placed utilization %.1f%% (every cell and macro over the core)" [expr {100 * $placed_area / $core_area}]]

# floorplan utilization from the synthesized netlist
if {![file readable $netlist]} {
  lappend misses "netlist $netlist cannot be read, so the floorplan utilization is unknown"
} else {
  set file [open $netlist]
  set text [read $file]
  close $file
  set cell_area 0.0
  set netlist_macro_area 0.0
  set unknown {}
  foreach {line master} [regexp -all -inline -line {^[ \t]+([A-Za-z_]\w*)[ \t]+\S+[ \t]*\($} $text] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      lappend unknown $master
      continue
    }
    set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    if {[$cell isBlock]} {
      set netlist_macro_area [expr {$netlist_macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {[llength $unknown]} {
    lappend misses "netlist $netlist uses cells that no LEF defines: [lrange [lsort -unique $unknown] 0 9]"
  }
  set utilization_now [expr {($cell_area + $netlist_macro_area) / $core_area}]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set row_share [expr {100 * $utilization_now * $row_height / [microns [$core dy]]}]
  puts [format "targets: floorplan utilization %.1f%% (cells %.1f um2, macros %.1f um2 of the netlist; one row is %.2f points)" \
    [expr {100 * $utilization_now}] $cell_area $netlist_macro_area $row_share]
  if {$level eq "cde_lane" && abs($utilization_now - $utilization) > $utilization_tolerance} {
    lappend misses [format "floorplan utilization is %.1f%%, outside %.0f +- %.0f%%" \
      [expr {100 * $utilization_now}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
  }
}

# spare clusters apart from the logic cells: every spare fixed with its inputs driven, and the logic cell
# farthest from the middle of its nearest cluster
set logic_cells {}
set clusters [dict create]
set spare_problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    lappend logic_cells [list [$inst getName] {*}$place]
    continue
  }
  dict lappend clusters $cluster $place
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend spare_problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    set driven [expr {$net ne "NULL" && [llength [lmap other [$net getITerms] { if {[$other isOutputSignal]} { set other } else continue }]]}]
    if {!$driven} { lappend spare_problems "[$inst getName]/[[$term getMTerm] getName] is not driven" }
  }
}
set spare_cells [tcl::mathop::+ 0 {*}[lmap {cluster places} $clusters { llength $places }]]
set middles [lmap {cluster places} $clusters {
  list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
}]
set reach [dict get $spare_reach $level]
if {$spare_cells == 0} {
  lappend misses "the layout has no spare cells"
} elseif {[llength $logic_cells] == 0} {
  lappend misses "the layout has no logic cells, so the spare reach is unknown"
} else {
  set farthest {"" 0}
  foreach cell $logic_cells {
    lassign $cell name x y
    set nearest ""
    foreach middle $middles {
      lassign $middle spare_x spare_y
      set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > [lindex $farthest 1]} { set farthest [list $name [expr {round($nearest)}]] }
  }
  lassign $farthest name distance
  puts [format "targets: %d logic cells and %d spare cells in %d clusters (%.2f%% of the logic cells)" \
    [llength $logic_cells] $spare_cells [dict size $clusters] [expr {100.0 * $spare_cells / [llength $logic_cells]}]]
  puts [format "targets: farthest logic cell from a spare cluster %.1f um (%s), limit %.0f um" [microns $distance] $name $reach]
  if {[microns $distance] > $reach} {
    lappend misses [format "logic cell %s lies %.1f um from the nearest spare cluster, more than %.0f um" $name [microns $distance] $reach]
  }
}
foreach problem $spare_problems {
  lappend misses "spare cell $problem"
}

# ports: edge and layer
set top_layer [dict get $top_layers $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc port_side {bterm} {
  set die [$::block getDieArea]
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {[microns [dict get $distances $side]] > $::edge_reach} { set side inside }
      lappend sides $side
    }
  }
  return [lsort -unique $sides]
}

set strays [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]

  # the top's supply pins sit on its own upper grid, above the signal layers
  if {!$supply || $level eq "cde_lane"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend misses "port $name has a pin on [$layer getName], above $top_layer"
        }
      }
    }
  }
  if {$supply} continue

  set sides [port_side $bterm]
  if {[llength $sides] == 0} {
    lappend misses "port $name is not placed"
    continue
  }
  if {$level eq "cde_lane"} {
    set wanted east
    foreach pattern $west_pins {
      if {[string match $pattern $name]} { set wanted west }
    }
  } elseif {[regexp {^lnk([0-7])_} $name -> lane]} {
    set wanted west
    set lane_inst [$block findInst u_lane$lane]
    if {$lane_inst ne "NULL"} {
      set span [$lane_inst getBBox]
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] < [$span yMin] || [$box yMax] > [$span yMax]} {
          dict lappend strays $lane [format "%s at y %.3f um" $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
    }
  } elseif {[string match outx_* $name] || [string match outy_* $name]} {
    set wanted east
  } else {
    set wanted ""
    foreach pattern $north_pins {
      if {[string match $pattern $name]} { set wanted north }
    }
    foreach pattern $south_pins {
      if {[string match $pattern $name]} { set wanted south }
    }
    if {$wanted eq ""} {
      lappend misses "port $name has no edge in the targets"
      continue
    }
  }
  if {$sides ne [list $wanted]} {
    lappend misses "port $name is on the [join $sides {, }] edge, not $wanted"
  }
}

dict for {lane ports} $strays {
  set span [[$block findInst u_lane$lane] getBBox]
  lappend misses [format "%d lnk%s_* ports lie outside the span of u_lane%s (%.3f to %.3f um), such as %s" [llength $ports] \
    $lane $lane [microns [$span yMin]] [microns [$span yMax]] [lindex $ports 0]]
}

# routing layer range of the flow
set settings [interp create]
$settings eval [list source flow/$level.tcl]
set other_level [expr {$level eq "cde_lane" ? "cde_top" : "cde_lane"}]
set ranges {}
set settings_found 0
foreach script [glob flow/*.tcl] {
  if {[file tail $script] eq "targets.tcl" || [string match *_$other_level.tcl $script] || [file tail $script] eq "$other_level.tcl"} continue
  set file [open $script]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^\s*set_routing_layers\M.*-signal\s+(\S+)} $line -> range]} continue
    incr settings_found
    if {[catch {$settings eval [list subst -nocommands $range]} range]} {
      lappend misses "$script: cannot read the routing layer range of '[string trim $line]' ($range)"
      continue
    }
    lappend ranges $script $range
  }
}
interp delete $settings
if {$settings_found == 0} {
  lappend misses "the flow sets no signal routing layer range (set_routing_layers -signal), so the top layer is unchecked"
}
foreach {script range} $ranges {
  set highest [lindex [split $range -] end]
  set layer [$tech findLayer $highest]
  if {$layer eq "NULL"} {
    lappend misses "$script: routing layer $highest is not a layer of the technology"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    lappend misses "$script routes signals up to $highest, above $top_layer"
  } else {
    puts "targets: $script routes signals on $range"
  }
}

# lane: outline and banks
if {$level eq "cde_lane"} {
  set aspect_now [expr {double([$die dx]) / [$die dy]}]
  puts [format "targets: aspect ratio %.2f:1" $aspect_now]
  lassign $aspect_range low high
  if {$aspect_now < $low || $aspect_now > $high} {
    lappend misses [format "aspect ratio is %.2f:1, outside %.1f to %.1f" $aspect_now $low $high]
  }

  set input_banks {}
  set work_banks {}
  foreach inst $macros {
    set name [$inst getName]
    if {[string match u_input_bank* $name]} {
      lappend input_banks $inst
      set wanted $input_bank_orient
    } elseif {[string match u_work_bank* $name]} {
      lappend work_banks $inst
      set wanted $work_bank_orient
    } else {
      lappend misses "macro $name is neither an input nor a working bank"
      continue
    }
    if {[$inst getOrient] ne $wanted} {
      lappend misses "bank $name is placed [$inst getOrient], not $wanted"
    }
  }
  if {[llength $input_banks] != 4 || [llength $work_banks] != 4} {
    lappend misses "expected four input and four working banks, found [llength $input_banks] and [llength $work_banks]"
  }

  set input_east [tcl::mathfunc::max {*}[lmap inst $input_banks { [$inst getBBox] xMax }] 0]
  set work_west [tcl::mathfunc::min {*}[lmap inst $work_banks { [$inst getBBox] xMin }] [$die xMax]]
  if {$input_east > $work_west} {
    lappend misses [format "input banks reach %.3f um, east of the working banks at %.3f um" \
      [microns $input_east] [microns $work_west]]
  }

  # keep-outs: a halo, or a placement blockage just outside each side that faces the core
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set step [ord::microns_to_dbu 0.1]
  foreach inst [concat $input_banks $work_banks] {
    if {[$inst getHalo] ne "NULL"} continue
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set open {}
    foreach {side x y} [list west [expr {[$box xMin] - $step}] $middle_y east [expr {[$box xMax] + $step}] $middle_y \
                             south $middle_x [expr {[$box yMin] - $step}] north $middle_x [expr {[$box yMax] + $step}]] {
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      set covered 0
      foreach blockage $blockages {
        if {$x >= [$blockage xMin] && $x <= [$blockage xMax] && $y >= [$blockage yMin] && $y <= [$blockage yMax]} { set covered 1 }
      }
      if {!$covered} { lappend open $side }
    }
    if {[llength $open]} {
      lappend misses "bank [$inst getName] has no halo and no placement blockage on its [join $open {, }] side"
    }
  }
}

# top: lane column and coefficient banks
if {$level eq "cde_top"} {
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    if {$inst eq "NULL"} {
      lappend misses "lane instance u_lane$lane is missing"
    } else {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] == 8} {
    set column [[[lindex $lanes 0] getBBox] xMin]
    if {[microns [expr {$column - [$core xMin]}]] > $lane_west_limit} {
      lappend misses [format "the lane column starts %.3f um from the west edge of the core, more than %.1f um" \
        [microns [expr {$column - [$core xMin]}]] $lane_west_limit]
    }
    for {set lane 0} {$lane < 8} {incr lane} {
      set box [[lindex $lanes $lane] getBBox]
      if {[$box xMin] != $column} {
        lappend misses [format "u_lane%d starts at x %.3f um, out of the column at %.3f um" $lane [microns [$box xMin]] [microns $column]]
      }
      if {$lane == 7} continue
      set below [[lindex $lanes [expr {$lane + 1}]] getBBox]
      set channel [microns [expr {[$box yMin] - [$below yMax]}]]
      if {$channel < 0} {
        lappend misses [format "u_lane%d is not north of u_lane%d (channel %.3f um)" $lane [expr {$lane + 1}] $channel]
      } elseif {$channel > $lane_channel_limit} {
        lappend misses [format "the channel between u_lane%d and u_lane%d is %.3f um, more than %.1f um" \
          $lane [expr {$lane + 1}] $channel $lane_channel_limit]
      }
    }
    set lane_east [[[lindex $lanes 0] getBBox] xMax]
  }

  set banks [lmap inst $macros { if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set inst } else continue }]
  if {[llength $banks] != 2} {
    lappend misses "expected two coefficient banks, found [llength $banks]"
  } else {
    set low [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
    set high [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
    set offset [expr {($low + $high) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
    if {abs($offset) > $bank_middle_tolerance * [$core dy]} {
      lappend misses [format "the coefficient banks are centred %.3f um from mid-height, more than %.0f%% of the core height" \
        [microns [expr {round($offset)}]] [expr {100 * $bank_middle_tolerance}]]
    }
    foreach inst $banks {
      if {[info exists lane_east] && [[$inst getBBox] xMin] < $lane_east} {
        lappend misses "coefficient bank [$inst getName] reaches into the lane column"
      }
    }
  }
}

# scan chains
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }
}

# the clock ports that drive a clock pin, through buffers, inverters, clock gates and the top's clock muxes
proc clock_roots {net} {
  if {[dict exists $::clock_memo $net]} { return [dict get $::clock_memo $net] }
  dict set ::clock_memo $net {}
  set source [driver $net]
  lassign $source kind term
  if {$kind eq "port"} {
    set name [$term getName]
    set roots [expr {[string match *clk $name] ? [list $name] : {}}]
  } elseif {$kind eq "pin"} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set roots [clock_roots [[$inst findITerm CLK] getNet]]
    } elseif {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      set roots [list "[$inst getName]/[[$term getMTerm] getName]"]
    } else {
      set roots {}
      foreach input [signal_inputs $inst] {
        lappend roots {*}[clock_roots [$input getNet]]
      }
    }
  } else {
    set roots {undriven}
  }
  set roots [lsort -unique $roots]

  # every clock mux of the top also takes scan_clk
  if {[llength $roots] > 1} { set roots [lsearch -all -inline -exact -not $roots scan_clk] }
  dict set ::clock_memo $net $roots
  return $roots
}
set clock_memo [dict create]

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"
      && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set scan_outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { $bterm getName } else continue
}]]

# first stages of the synchronizers, by instance name from the RTL
set synchronizers {}
foreach source [glob -nocomplain rtl/*.sv] {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {\mcde_(?:reset_)?sync\s*(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\(} $text] {
    lappend synchronizers $name
  }
}
set first_stage "(^|\\.)([join [lsort -unique $synchronizers] |])\\.stage\\\[0\\\]"

if {[llength $scan_flops] == 0} {
  if {$require_chains} {
    lappend misses "the layout has no scan flops, and chains are required"
  } else {
    puts "targets: the layout has no scan flops yet, so the chains are not checked"
  }
} else {
  if {[llength $synchronizers] == 0} {
    lappend misses "no synchronizer instance found in rtl/, so the chain ends are unchecked"
  }
  set chained {}
  foreach output $scan_outputs {
    regexp {\[([0-9]+)\]} $output -> chain
    set bterm [$block findBTerm $output]
    set net [$bterm getNet]
    set flops 0
    set segments {}
    set domains {}
    set last ""
    set start "an open scan input"
    set visited {}
    while {$net ne "NULL"} {
      if {[dict exists $visited $net]} {
        set start "a loop"
        break
      }
      dict set visited $net 1
      lassign [driver $net] kind term
      if {$kind eq ""} {
        set start "an undriven net [$net getName]"
        break
      }
      if {$kind eq "port"} {
        set start [$term getName]
        break
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set inputs [signal_inputs $inst]
      if {[$master isBlock]} {
        if {![regexp {^scan_out\[([0-9]+)\]$} [[$term getMTerm] getName] -> index]} {
          set start "[$inst getName]/[[$term getMTerm] getName]"
          break
        }
        if {$last eq ""} { set last [$inst getName] }
        lappend segments [$inst getName]
        set clock [$inst findITerm [lindex $lane_chain_clocks $index]]
        dict lappend domains [clock_roots [$clock getNet]] "[$inst getName] chain $index"
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      } elseif {[$master findMTerm SI] ne "NULL"} {
        if {$last eq ""} { set last [$inst getName] }
        incr flops
        dict set chained $inst 1
        dict lappend domains [clock_roots [[$inst findITerm CLK] getNet]] [$inst getName]
        set net [[$inst findITerm SI] getNet]
      } elseif {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
      } else {
        set start "[$inst getName] ([$master getName])"
        break
      }
    }

    set name [string map {\\ ""} $last]
    set clocks [lsort -unique [concat {*}[dict keys $domains]]]
    puts "targets: chain $chain has $flops flops and [llength $segments] lane segments, starts at $start[expr {[llength $clocks] ? ", clocked from [join $clocks +]" : ""}]"
    if {$start ne "scan_in\[$chain\]"} {
      lappend misses "chain $chain ends at $output but starts at $start, not scan_in\[$chain\]"
    }
    if {$flops + [llength $segments] == 0} {
      lappend misses "chain $chain holds no scan flop"
    }
    if {[dict size $domains] > 1} {
      set summary [lmap {roots members} $domains { format "%s (%d, such as %s)" [join $roots +] [llength $members] [lindex $members 0] }]
      lappend misses "chain $chain crosses clock domains: [join $summary {, }]"
    } elseif {[dict size $domains] == 1 && [llength [lindex [dict keys $domains] 0]] != 1} {
      lappend misses "chain $chain is clocked from [join [lindex [dict keys $domains] 0] +], not one clock port"
    }
    if {$name ne "" && [regexp $first_stage $name]} {
      lappend misses "chain $chain ends on the first synchronizer stage $name"
    }
  }
  set loose [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$loose > 0} {
    lappend misses "$loose of [llength $scan_flops] scan flops are on no chain"
  }
}

if {[llength $misses]} {
  puts "targets: $level fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] { puts "  $miss" }
  exit 1
}
puts "targets: $level meets its floorplan and scan targets"
