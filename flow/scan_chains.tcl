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

# Each chain is traced from its output back to its input through scan flops, buffers and inverters.
# SDFH and SDFL have only QN, so every flop inverts, and a falling-edge flop behind a rising-edge
# one takes its bit half a cycle later, which shortens the shift by one cycle.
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
  puts [format "chains: %s chain %d has %d flops (%d falling-edge), %s, shifts through in %d cycles" $level $chain $flops \
    [llength [lsearch -all $edges L]] [expr {$inversions % 2 ? "inverting" : "not inverting"}] $lag]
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
