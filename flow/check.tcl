source flow/read.tcl

set block [ord::get_db_block]
set failures {}

# every endpoint timed, every clock pin clocked
check_setup -unconstrained_endpoints -generated_clocks -loops -verbose > $results/check_setup.txt
if {[file size $results/check_setup.txt] > 0} {
  lappend failures "constraints leave endpoints untimed ($results/check_setup.txt)"
}

# only the spare flops, whose clock pins are tied off, may go without a clock
check_setup -no_clock -verbose > $results/check_clocks.txt
set file [open $results/check_clocks.txt]
set lines [split [string trim [read $file]] \n]
close $file
set spare_clocks 0
set listed ""
set others {}
foreach line $lines {
  if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> listed]} continue
  if {[regexp {^\s+spare_[0-9]+_\w+/CLK$} $line]} {
    incr spare_clocks
  } elseif {$line ne ""} {
    lappend others [string trim $line]
  }
}
if {[llength $others] || ($listed ne "" && $listed != $spare_clocks) || ($listed eq "" && $spare_clocks)} {
  lappend failures "clock pins other than the spare flops' have no clock, such as [lrange $others 0 4] ($results/check_clocks.txt)"
}

# macros inside the core, on the manufacturing grid, apart and in an allowed orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni $macro_orients} { lappend failures "macro $name is placed [$inst getOrient]" }
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  foreach other $macros {
    if {$other eq $inst} break
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on its supply net, and each net one connected grid; cells join it once legalized
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} { lappend failures "$net grid: $message" }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  foreach failure [lrange $failures 0 49] { puts "  $failure" }
  exit 1
}
puts "check: passed ([llength $macros] macros)"
