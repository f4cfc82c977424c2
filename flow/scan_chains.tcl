# the level's netlist, with the lane's linked in for the top
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set level $::env(LEVEL)
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level

set block [ord::get_db_block]
set misses {}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# whether a clock pin takes the inverse of its clock, counted back through buffers and inverters
proc inverted_clock {net} {
  set inverted 0
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    lassign [driver $net] kind term
    if {$kind ne "pin"} break
    set inst [$term getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set net [[lindex $inputs 0] getNet]
  }
  return $inverted
}

# whether a flop's scan mux drives its D through buffers and inverters, and the number of inverters
proc mux_path {inst mux} {
  set net [[$inst findITerm D] getNet]
  set inverters 0
  for {set hop 0} {$hop < 20 && $net ne "NULL"} {incr hop} {
    lassign [driver $net] kind term
    if {$kind ne "pin"} break
    set source [$term getInst]
    if {[$source getName] eq [$mux getName]} { return [list 1 $inverters] }
    set cell [get_lib_cells -quiet */[[$source getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    if {[get_property $cell is_inverter]} { incr inverters }
    set inputs [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set net [[lindex $inputs 0] getNet]
  }
  return {0 0}
}

# Each chain is traced from its output back to its input through scan flops, flops with a reset behind
# their scan mux (an AO22 named after the flop, the chain on B1), buffers and inverters. Every flop has
# only QN, so every flop inverts, and a falling-edge flop behind a rising-edge one takes its bit half a
# cycle later, which shortens the shift by one cycle.
set lines {}
set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { $bterm getName } else continue
}]]
if {[llength $outputs] == 0} {
  lappend misses "$level has no scan_out port"
}
foreach output $outputs {
  regexp {\[([0-9]+)\]} $output -> chain
  set net [[$block findBTerm $output] getNet]
  set flops 0
  set inversions 0
  set edges {}
  set resets 0
  set start ""
  set visited [dict create]
  while {$start eq ""} {
    if {$net eq "NULL" || [dict exists $visited $net]} {
      set start "an open or looped net"
      break
    }
    dict set visited $net 1
    lassign [driver $net] kind term
    if {$kind eq ""} {
      set start "an undriven net [$net getName]"
    } elseif {$kind eq "port"} {
      set start [$term getName]
    } else {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set cell [get_lib_cells -quiet */$master]
      if {[regexp {^SDF([HL])} $master -> edge]} {
        incr flops
        incr inversions
        set edges [linsert $edges 0 $edge]
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DFF* $master] && [set mux [$block findInst "[$inst getName]_scan_mux"]] ne "NULL"} {
        lassign [mux_path $inst $mux] reached inverters
        if {!$reached || ![string match AO22* [[$mux getMaster] getName]]} {
          set start "[$inst getName] ($master), whose scan mux does not drive its D"
          continue
        }
        incr flops
        incr inversions [expr {1 + $inverters}]
        set edges [linsert $edges 0 [expr {[inverted_clock [[$inst findITerm CLK] getNet]] ? "L" : "H"}]]
        incr resets
        set net [[$mux findITerm B1] getNet]
      } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        if {[get_property $cell is_inverter]} { incr inversions }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set net [[lindex $inputs 0] getNet]
      } else {
        set start "[$inst getName] ($master)"
      }
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend misses "chain $chain ends at $output but starts at $start"
    continue
  }
  if {$flops == 0} {
    lappend misses "chain $chain holds no scan flop"
    continue
  }
  set handoffs [llength [regexp -all -inline {HL} [join $edges ""]]]
  set lag [expr {$flops - $handoffs}]
  puts [format "chains: %s chain %d has %d flops (%d falling-edge, %d with a reset), %s, shifts through in %d cycles" \
    $level $chain $flops [llength [lsearch -all $edges L]] $resets [expr {$inversions % 2 ? "inverting" : "not inverting"}] $lag]
  lappend lines "+flops$chain=$flops +invert$chain=[expr {$inversions % 2}] +lag$chain=$lag"
}

if {[llength $misses]} {
  puts "chains: $level fails, [llength $misses] misses:"
  foreach miss $misses { puts "chains: $level miss: $miss" }
  exit 1
}
set file [open $::env(CHAINS) w]
puts $file "+chains=[llength $lines]"
puts $file [join $lines \n]
close $file
puts "chains: wrote [llength $lines] chains of $level to $::env(CHAINS)"
