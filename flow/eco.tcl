set clock_tree_built 1
source flow/read.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc pin_of {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "eco: $name is no INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $pin
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Spares and their tie nets are dont_touch. An edited one is freed for the change and locked again after it.
set locked {}
proc unlock {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::locked $object
  }
}

# the change list, one change a line; capitals stand for names and numbers
set forms {
  use {use SPARE}
  net {net NAME}
  cut {cut NET from PIN}
  join {join PIN to NET}
  insert {insert SPARE before PIN as NET}
  move {move INSTANCE by DX DY}
}
set changes {}
set file [open $::env(ECO_LIST)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} continue
  set verb [lindex $words 0]
  set understood [expr {[dict exists $forms $verb] && [llength $words] == [llength [dict get $forms $verb]]}]
  if {$understood} {
    foreach word $words form [dict get $forms $verb] {
      if {[string is lower $form] && $word ne $form} {
        set understood 0
      }
    }
  }
  if {!$understood} {
    error "eco: $::env(ECO_LIST) line $number not understood: [string trim $line]"
  }
  lappend changes $number $words
}
close $file

# reports of an earlier run removed, so that none can stand in for this one
file delete -force $results/eco_drc.rpt $results/final_drc.rpt

# a level with a clock spine holds it as it stands while the change is routed
set spine [info exists spine_layers]
if {$spine} {
  source flow/spine_route.tcl
  set spine_before [spine_routes]
  hold_spine 1
}

# incremental routing, which keeps the routes of every untouched net
global_route -start_incremental

set touched {}
set used {}
foreach {number words} $changes {
  lassign $words verb first second third
  switch $verb {
    use {
      if {![string match spare_* $first]} {
        error "eco: line $number: $first is no spare cell"
      }
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: line $number: no instance $first"
      }
      unlock $inst
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] ni {SIGNAL CLOCK}} continue
        if {[$pin isOutputSignal]} {
          error "eco: line $number: $first is in use already, its output drives [$net getName]"
        }
        unlock $net
        dict set touched [$net getName] 1
        $pin disconnect
      }
      dict set used $first 1
    }
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "eco: line $number: net $first exists already"
      }
      odb::dbNet_create $block $first
      dict set touched $first 1
    }
    cut {
      set net [net_of $first]
      set pin [pin_of $third]
      if {[$pin getNet] ne $net} {
        error "eco: line $number: $third is not on $first"
      }
      unlock $net
      unlock [$pin getInst]
      $pin disconnect
      dict set touched $first 1
    }
    join {
      set pin [pin_of $first]
      set net [net_of $third]
      set inst_name [[$pin getInst] getName]
      if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
        error "eco: line $number: spare $inst_name is joined without a use line"
      }
      if {[$pin getNet] ne "NULL"} {
        error "eco: line $number: $first is on [[$pin getNet] getName]; cut it first"
      }
      unlock $net
      unlock [$pin getInst]
      $pin connect $net
      dict set touched $third 1
    }
    insert {
      # The sink's net is found from the pin, so that the list holds no net name that repair made up.
      lassign $words verb spare - sink - name
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || ![dict exists $used $spare]} {
        error "eco: line $number: $spare is no spare cell taken into use by a use line"
      }
      set inputs {}
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        } elseif {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "eco: line $number: $spare has more than one input or output"
      }
      if {[[lindex $inputs 0] getNet] ne "NULL" || [[lindex $outputs 0] getNet] ne "NULL"} {
        error "eco: line $number: $spare is wired already"
      }
      set pin [pin_of $sink]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        error "eco: line $number: $sink is on no net"
      }
      if {[$block findNet $name] ne "NULL"} {
        error "eco: line $number: net $name exists already"
      }
      unlock $net
      unlock [$pin getInst]
      $pin disconnect
      [lindex $inputs 0] connect $net
      set output_net [odb::dbNet_create $block $name]
      [lindex $outputs 0] connect $output_net
      $pin connect $output_net
      dict set touched [$net getName] 1
      dict set touched $name 1
    }
    move {
      # only for a trial of the checks, which must find the moved cells
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: line $number: no instance $first"
      }
      unlock $inst
      lassign [$inst getLocation] x y
      lassign [lrange $words 3 4] dx dy
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round($dx * $microns)}] [expr {$y + round($dy * $microns)}]
      $inst setPlacementStatus $status
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] in {SIGNAL CLOCK}} {
          dict set touched [[$pin getNet] getName] 1
        }
      }
      puts "eco: trial: $first moved by $dx $dy um; this layout is no metal-only change"
    }
  }
}

# every input of a used spare joined
foreach name [dict keys $used] {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
      error "eco: input [$pin getName] of spare $name is left open"
    }
  }
}

foreach object $locked {
  $object setDoNotTouch 1
}

proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $touched]
puts "eco: [dict size $touched] nets to reroute: [lsort [dict keys $touched]]"
global_route -end_incremental

# The router can stop on a pin without access point (DRT-1231) on a net that the change did not touch. The
# named nets then lose their wires as well and the router runs once more.
if {[catch {detailed_route -output_drc $results/eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'",()]+} $message] {
    if {[$block findNet $word] ne "NULL"} {
      lappend blocked $word
    } elseif {[regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"
              && [[$block findInst $inst_name] findITerm $pin_name] ne "NULL"} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      if {$net ne "NULL"} {
        lappend blocked [$net getName]
      }
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: the router stopped on a pin without access and names no net: $message"
  }
  puts "eco: rerouting the blocked nets too: [lsort -unique $blocked]"
  global_route -start_incremental
  destroy_wires [lsort -unique $blocked]
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
}

if {$spine} {
  hold_spine 0
  check_spine $spine_before "the change"
}

# as in the final stage after routing, with the fill left as it was
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
run_hook after_fill

# no rule marker may remain, from the router or from the check of the whole layout
foreach report [list $results/eco_drc.rpt $results/final_drc.rpt] {
  if {![file exists $report]} {
    error "eco: no rule report $report"
  }
  if {[file size $report] > 0} {
    error "eco: rule violations remain, listed in $report"
  }
}

save_stage eco
write_verilog $results/eco.v
write_sdc $results/eco.sdc

# the timer sees the extracted wires only once they are read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco.spef
read_spef $results/eco.spef
source flow/report.tcl
