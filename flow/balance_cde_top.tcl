# The lanes' leaves lie their own insertion delay behind their clock pins. The register tap or the lane branch
# gets buffers until the mean arrival at the top's registers equals the mean arrival at the lanes' leaves,
# which the lane's timing view gives as the clock tree paths of its core_clk pin.
estimate_parasitics -placement

proc mean_arrival {pin} {
  with_output_to_variable text { report_arrival -scene $::corner -digits 2 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the lane's own insertion, the mean of its shortest and longest clock tree path at a 40 ps input slew
set lane_view [lsearch -inline $::env(MACRO_LIBS_SLOW) *cde_lane*]
set text [read [set file [open $lane_view]]]
close $file
set start [string first {pin("core_clk")} $text]
set insertion {}
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} { error "balance: $lane_view has no $kind clock tree path on core_clk" }
  set table [string range $text $at [string first "cell_fall" $text $at]]
  if {![regexp {index_1\s*\("([^"]+)"\)} $table -> slews] || ![regexp {values\s*\("([^"]+)"\)} $table -> values]} {
    set template [lindex [regexp -inline {cell_rise\((\w+)\)} $table] 1]
    regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\s*\\(\"(\[^\"\]+)\"\\)" $text -> slews
    regexp {values\s*\("([^"]+)"\)} $table -> values
  }
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $values] || [llength $slews] < 2} { error "balance: cannot read the $kind clock tree path of $lane_view" }
  set found ""
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {40.0 <= $high || $i == [llength $slews] - 1} {
      set share [expr {(40.0 - $low) / ($high - $low)}]
      set found [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
      break
    }
  }
  lappend insertion $found
}
# the longest path without the block count's first stages, whose clock carries part of the count's delay
set tree_file [file join [file dirname $lane_view] cde_lane_slow.tree]
if {![file exists $tree_file]} { error "balance: no $tree_file" }
set file [open $tree_file]
if {[scan [gets $file] "core_clk %f" count_lead] != 1} { error "balance: $tree_file gives no core_clk line" }
close $file
set lane_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1] - $count_lead) / 2}]
puts [format "balance: the lane's tree %.1f to %.1f ps, its count stages %.1f ps past its other leaves" \
  [lindex $insertion 0] [lindex $insertion 1] $count_lead]

proc lane_mean {} {
  set arrivals [lmap lane {0 1 2 3 4 5 6 7} { mean_arrival [get_pins u_lane$lane/core_clk] }]
  expr {[tcl::mathop::+ {*}$arrivals] / 8 + $::lane_insertion}
}
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set master [[[ord::get_db_block] findITerm [get_full_name $pin]] getInst]
    if {[[$master getMaster] isBlock]} continue
    lappend arrivals [mean_arrival $pin]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set added 0
for {set round 0} {$round < 12} {incr round} {
  set lanes [lane_mean]
  set registers [register_mean]
  set gap [expr {$lanes - $registers}]
  puts [format "balance: lanes' leaves %.1f ps, top's registers %.1f ps, gap %.1f ps" $lanes $registers $gap]
  # no buffer takes the registers past the lanes' leaves: the coefficient banks hang ahead of the tap, and
  # the one buffer more that took the registers 11.4 ps past the leaves cost the banks' read paths 900 hold
  # buffers more (D33)
  if {$gap < $balance_step} break
  # the lanes' branch keeps its fixed routes and delay: only the registers' tap is balanced
  if {$gap < 0} {
    error [format "balance: the top's registers arrive %.1f ps after the lanes' leaves, and the lane branch takes no buffer" [expr {-$gap}]]
  }
  set tap core_registers
  set name balance_[incr added]
  set input_net [get_nets -of_objects [get_pins $tap/A]]
  unset_dont_touch [concat $input_net [get_cells $tap]]
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $tap/A] -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst $tap] getLocation] 0]] \
      [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst $tap] getLocation] 1]]]
  set_dont_touch [get_cells ${name}*]
  set_dont_touch [concat $input_net [get_nets -of_objects [get_pins $tap/A]]]
  set_dont_touch [get_cells $tap]
  estimate_parasitics -placement
}
puts "balance: $added buffers added"

# The AHB registers' tree carries hclk in func and the scan clock in the test modes, where the port's budgets
# count from the mean register of both levels, about 240 ps behind its leaves at SS: the read data then took
# hold buffers that crosstalk turned into a setup miss in func. The tree's root gets buffers until its
# registers' mean arrival meets the top's core registers'. In func the port's budgets count from its own
# registers and the crossings are bound without clock latency, so nothing else moves.
proc clock_mean {clock} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set inst [[[ord::get_db_block] findITerm [get_full_name $pin]] getInst]
    if {[[$inst getMaster] isBlock]} continue
    with_output_to_variable text { report_arrival -scene $::corner -digits 2 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "balance: no $clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports hclk]] -filter "direction == input"]
if {[llength $port_loads] != 1} { error "balance: hclk drives [llength $port_loads] pins, not its clock mux alone" }
set port_mux [get_cells -of_objects $port_loads]
set root_net [get_nets -of_objects [get_pins -of_objects $port_mux -filter "direction == output"]]
set root_loads [get_pins -of_objects $root_net -filter "direction == input"]
lassign [[[ord::get_db_block] findInst [get_full_name $port_mux]] getLocation] mux_x mux_y

# The crosstalk reading charges a clock net's crosstalk to the data pins of every register behind it. In D27
# the net above the AHB registers' leaves also ran 145 um south to the leaf of two synchronizer flops, and
# crosstalk on that net put 32 ps on the write address registers' setup at SS and 20 ps on the scan inputs'
# hold time at FF. A buffer of the tree that lies more than branch_reach from its driver, on a net with
# other loads, therefore gets a buffer of its own beside that driver.
set branch_reach 100
set branch_buffer BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set nets [list [$block findNet [get_full_name $root_net]]]
set branches {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend nets [[output_term $inst] getNet]
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$loads > 1 && $distance > $branch_reach} {
      lappend branches [list [$inst getName]/[[$term getMTerm] getName] $driver_x $driver_y $distance [$net getName]]
    }
  }
}
foreach branch $branches {
  lassign $branch pin x y distance net
  insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $pin] -buffer_name clock_branch -net_name clock_branch \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "balance: %s lies %.1f um from the driver of %s and takes a buffer beside it" $pin $distance $net]
}
set_dont_touch [get_cells -quiet clock_branch*]
estimate_parasitics -placement

set ahb_added 0
for {set round 0} {$round < 16} {incr round} {
  set gap [expr {[clock_mean core_clk] - [clock_mean hclk]}]
  puts [format "balance: top's core registers %.1f ps after the AHB registers" $gap]
  if {$gap < $balance_step / 2} break
  set name ahb_balance_[incr ahb_added]
  insert_buffer -buffer_cell $balance_buffer -load_pins $root_loads -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
  set_dont_touch [get_cells ${name}*]
  estimate_parasitics -placement
}
puts "balance: $ahb_added buffers at the AHB registers' root"

# The registers of the east outputs share leaves that run ahead of the mean arrival over both levels, which
# is where the outputs' hold budget counts from once the lanes are linked in; their clock pins get a leaf
# buffer of their own, so that they launch later than the leaf's other registers
set output_registers {}
foreach pin [get_fanin -to [get_ports $east_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend output_registers $pin
  }
}
if {[llength $output_registers] == 0} { error "balance: no register drives the east outputs" }
set leaves [dict create]
foreach pin $output_registers {
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set delayed 0
dict for {leaf pins} $leaves {
  set name output_clock_[incr delayed]
  set driver [[lindex [lmap term [[[ord::get_db_block] findNet $leaf] getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $output_clock_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set_dont_touch [get_cells ${name}*]
}
puts "balance: [llength $output_registers] registers of the east outputs on $delayed delayed leaves"
