# The core clock spine is routed on its own ahead of the signal nets, with a wide and spaced rule on the upper
# layers, and is held as it stands through every later route: the router rips up and moves ordinary wires, so the
# spine's nets are marked special whenever another route runs, which it leaves as they are.
proc spine_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^core_(trunk_\d+|lanes|upper_lanes|lower_lanes|lanes_\d+_\d+)$} [$inst getName] -> part]} continue
    lappend nets [[$inst findITerm Y] getNet]
    if {$part eq "trunk_0"} {
      lappend nets [[$inst findITerm A] getNet]
    }
  }
  # and the core clock pin's own net into the mux
  lappend nets [[$block findBTerm core_clk] getNet]
  if {[llength $nets] == 0} { error "spine: no spine buffers in the design" }
  return $nets
}

proc hold_spine {held} {
  foreach net [spine_nets] {
    if {$held} { $net setSpecial } else { $net clearSpecial }
  }
}

proc route_spine {} {
  set block [ord::get_db_block]
  set spine [spine_nets]
  set names [lmap net $spine { $net getName }]
  set layers [string map {- :} $::spine_layers]
  create_ndr -name spine_rule -width [list $layers $::spine_width] -spacing [list $layers $::spine_spacing]
  foreach name $names {
    assign_ndr -ndr spine_rule -net $name
  }
  source $::env(NET_ROUTING)
  keep_net_layers $::spine_layers $names

  # every other signal net stands aside while the spine is routed
  set aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $spine} continue
    $net setSpecial
    lappend aside $net
  }
  global_route
  detailed_route -output_drc $::results/spine_drc.rpt -verbose 0
  foreach net $aside {
    $net clearSpecial
  }
  foreach net $spine {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "spine: [$net getName] has no route" }
    puts [format "spine: %s routed, %.2f um" [$net getName] [ord::dbu_to_microns [$wire getLength]]]
  }

  # The rule's spacing does not hold once the spine is marked special, so obstructions on the two tracks
  # on each side of its wires on the rule's layers keep the signal nets' wires away, whose coupling would
  # move the spine's delay with every change to the rest of the top. Each is as wide as the wire, so that
  # it keeps to the rules as a wire on that track would, and is laid in pieces of a micron, leaving out
  # each piece that would come within a pitch of another of the spine's shapes.
  set tech [[ord::get_db] getTech]
  lassign [split $::spine_layers -] low high
  set routing [lmap layer [$tech getLayers] { if {[$layer getRoutingLevel] > 0} { set layer } else continue }]
  set names [lmap layer $routing { $layer getName }]
  set kept [lrange $routing [lsearch -exact $names $low] [lsearch -exact $names $high]]
  set wires {}
  set shapes_by_layer [dict create]
  foreach net $spine {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          dict lappend shapes_by_layer [$layer getName] $box
        }
        continue
      }
      dict lappend shapes_by_layer [[$shape getTechLayer] getName] $box
      if {[$shape getTechLayer] in $kept} {
        lappend wires [list [$shape getTechLayer] {*}$box]
      }
    }
  }
  set micron [ord::microns_to_dbu 1.0]
  set obstructions 0
  set made {}
  foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    set pitch [$layer getPitch]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set others [lsearch -all -inline -not -exact [dict get $shapes_by_layer [$layer getName]] [list $x1 $y1 $x2 $y2]]
    lassign [expr {$vertical ? [list $y1 $y2] : [list $x1 $x2]}] from to
    for {set at [expr {$from + $pitch}]} {$at < $to - $pitch} {incr at $micron} {
      set stop [expr {min($at + $micron, $to - $pitch)}]
      set sides {}
      for {set track 1} {$track <= $::spine_keepout_tracks} {incr track} {
        foreach step [list [expr {-$track * $pitch}] [expr {$track * $pitch}]] {
          if {$vertical} {
            lappend sides [list [expr {$x1 + $step}] $at [expr {$x2 + $step}] $stop]
          } else {
            lappend sides [list $at [expr {$y1 + $step}] $stop [expr {$y2 + $step}]]
          }
        }
      }
      foreach side $sides {
        lassign $side a1 b1 a2 b2
        set clear 1
        foreach other $others {
          lassign $other c1 d1 c2 d2
          if {$c1 < $a2 + $pitch && $a1 - $pitch < $c2 && $d1 < $b2 + $pitch && $b1 - $pitch < $d2} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend made [odb::dbObstruction_create $block $layer $a1 $b1 $a2 $b2]
          incr obstructions
        }
      }
    }
  }

  # The obstructions stand only if the router finds no rule broken beside them; the signal nets are not
  # routed yet, so their opens are left out of the count.
  detailed_route -check_only -output_drc $::results/spine_obstructions.rpt -verbose 0
  set report [open $::results/spine_obstructions.rpt]
  set violations [llength [lsearch -all -regexp -not [lsearch -all -inline [split [read $report] \n] "violation type:*"] {: Open$}]]
  close $report
  if {$violations} {
    foreach obstruction $made {
      odb::dbObstruction_destroy $obstruction
    }
    puts "spine: the router found $violations rule violations beside the obstructions, listed in $::results/spine_obstructions.rpt; they were taken out"
  } else {
    puts "spine: $obstructions obstructions beside the spine's wires on $::spine_layers"
  }
}

# length and shape count of each spine net's wire, to show that a stage left the spine as it found it
proc spine_routes {} {
  set routes [dict create]
  foreach net [spine_nets] {
    set wire [$net getWire]
    dict set routes [$net getName] [expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}]
  }
  return $routes
}

proc check_spine {before stage} {
  set moved {}
  dict for {name route} [spine_routes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $route} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "spine: $stage changed the routes of [join $moved {, }]"
  }
  puts "spine: $stage left the [dict size $before] spine nets' routes as they were"
}
