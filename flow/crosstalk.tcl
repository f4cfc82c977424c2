# one level and corner a session: the lane or the top in its own context, or the top with its lanes
set level $::env(CROSSTALK_LEVEL)
set corner $::env(CORNER)
set misses {}
set modes {func shift capture}

if {$level eq "flat"} {
  set ::env(TOP_STAGE) final
  source flow/flat_read.tcl
  set prefix u_lane*/
} else {
  set libs [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libs
  }
  read_spef $::env(SPEF)

  # port budgets count from the tree, as the sign-off reads them
  set clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode constraints/$level.$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  set prefix ""
}

# the ends of each class, as options of a path search; a class that a level or mode lacks reports none
proc pins_of {pattern {filter ""}} {
  if {$filter eq ""} {
    return [get_pins -quiet -hierarchical $pattern]
  }
  get_pins -quiet -hierarchical $pattern -filter $filter
}
proc macro_pins {masters names} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $masters"] {
    foreach name $names {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  return $pins
}
proc cells_pins {masters name} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $masters"] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
  }
  return $pins
}

set capture_pattern [apply {{} { source flow/cde_lane.tcl; return $capture_flops }}]
set capture_cells [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] {
  set name [get_full_name $cell]
  if {[regexp $capture_pattern [regsub {^u_lane[0-9]+/} $name ""]]} { set cell } else continue
}]
set capture_data [lmap cell $capture_cells { get_pins [get_full_name $cell]/D }]
set capture_clocks [lmap cell $capture_cells { get_pins [get_full_name $cell]/CLK }]

set classes {}
dict set classes "bank write" [list -to [concat [macro_pins fakeregfile_32x46 {wen_in waddr_in* wdata_in* wmask_in*}] \
  [macro_pins fakeram7_64x256 {we_in* wd_in*}]]]
dict set classes "bank read" [list -to [concat [macro_pins fakeregfile_32x46 {ren_in raddr_in*}] \
  [macro_pins fakeram7_64x256 {ce_in addr_in*}]]]
dict set classes "bank outputs" [list -through [concat [macro_pins fakeregfile_32x46 rdata_out*] [macro_pins fakeram7_64x256 rd_out*]]]
switch $level {
  cde_lane {
    dict set classes cfb [list -from [get_ports {cfb_*}]]
    dict set classes "merge outputs" [list -to [get_ports {lo_* sts_*}]]
    dict set classes "link inputs" [list -from [get_ports {lnk_data* lnk_frame}]]
    dict set classes resets [list -from [get_ports {core_rst_n lnk_rst_n}]]
    dict set classes "scan ports" [list -through [get_ports {scan_in* scan_out* scan_en test_mode}]]
  }
  cde_top {
    dict set classes cfb [list -to [pins_of u_lane*/cfb_*]]
    dict set classes "merge outputs" [list -through [pins_of u_lane*/lo_*]]
    dict set classes "east outputs" [list -to [get_ports {outx_* outy_*}]]
    dict set classes "AHB outputs" [list -to [get_ports {hrdata* hreadyout hresp}]]
    dict set classes "link inputs" [list -from [get_ports {lnk*_data* lnk*_frame}]]
    dict set classes resets [list -from [get_ports {core_rst_n hresetn lnk*_rst_n}]]
    dict set classes "lane scan pins" [list -through [pins_of u_lane*/scan_*]]
  }
  flat {
    dict set classes cfb [list -through [pins_of u_lane*/cfb_*]]
    dict set classes "merge outputs" [list -through [pins_of u_lane*/lo_*]]
    dict set classes "east outputs" [list -to [get_ports {outx_* outy_*}]]
    dict set classes "AHB outputs" [list -to [get_ports {hrdata* hreadyout hresp}]]
    dict set classes "link inputs" [list -from [get_ports {lnk*_data* lnk*_frame}]]
    dict set classes resets [list -from [get_ports {core_rst_n hresetn lnk*_rst_n}]]
  }
}
if {$level ne "cde_top"} {
  dict set classes "link capture" [list -to $capture_data]
  dict set classes "link half-cycle" [list -from $capture_clocks]
  dict set classes "block count" [list -to [pins_of ${prefix}*count_sync.stage?0?*/D]]
}
dict set classes "scan hops" [list -to [cells_pins SDF* SI]]
dict set classes "reset pins" [list -to [concat [cells_pins DFFASRHQN* RESETN] [cells_pins DFFASRHQN* SETN]]]

# a class with no pins in this level is left out, and said so
dict for {class option} $classes {
  if {[llength [lindex $option 1]] == 0} {
    puts "crosstalk: $level $corner class $class has no pins here"
    dict unset classes $class
  }
}

proc worst_path {mode side option} {
  set paths [sta::find_timing_paths {*}$option -path_delay $side -scenes $mode -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  return $worst
}

# slack and class figures of one reading, as {mode check} -> figures
proc reading {} {
  set figures {}
  foreach mode $::modes {
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -scene $mode]
      if {abs($worst) > 1e6} {
        lappend ::misses "$mode: no $check check is timed"
        continue
      }
      dict set figures $mode $check all [list $worst [total_negative_slack -$side -scene $mode]]
      dict for {class option} $::classes {
        set found [worst_path $mode $side $option]
        if {$found ne ""} {
          dict set figures $mode $check $class $found
        }
      }
    }
  }
  return $figures
}

set without [reading]
# the hierarchy's clock figures without crosstalk, beside those with it below
if {$level eq "flat"} {
  set report_tag "crosstalk: flat without"
  set offset_tag "crosstalk: flat without offset"
  source flow/flat_clocks.tcl
}

# the crosstalk reading is the layout tool's own; without it nothing here is timed with crosstalk
set reading [expr {[info exists ::env(CROSSTALK_READING)] ? $::env(CROSSTALK_READING) : ""}]
if {$reading eq "" || ![file exists $reading]} {
  puts "crosstalk: $level $corner fails: the layout tool's crosstalk reading (CROSSTALK_READING) is missing"
  exit 1
}
source $reading
timing_reading crosstalk
set with [reading]

# CROSSTALK_HOLD_LIST=FILE: the layout's last stage asks for the ends whose hold slack with crosstalk lies under
# CROSSTALK_HOLD_MARGIN (ps), as this session reads them, and gets them one a line: mode, pin, slack
if {[info exists ::env(CROSSTALK_HOLD_LIST)]} {
  set list [open $::env(CROSSTALK_HOLD_LIST).new w]
  set listed 0
  foreach mode $modes {
    foreach path [sta::find_timing_paths -path_delay min -scenes $mode -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(CROSSTALK_HOLD_MARGIN)] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < $::env(CROSSTALK_HOLD_MARGIN)} {
        puts $list [format "%s %s %.2f" $mode [get_full_name [$path pin]] $slack]
        incr listed
      }
    }
  }
  puts $list "end"
  close $list
  file rename -force $::env(CROSSTALK_HOLD_LIST).new $::env(CROSSTALK_HOLD_LIST)
  puts "crosstalk: $level $corner $listed hold ends under $::env(CROSSTALK_HOLD_MARGIN) ps with crosstalk"
  exit 0
}

foreach mode $modes {
  foreach check {setup hold} {
    if {![dict exists $with $mode $check all] || ![dict exists $without $mode $check all]} {
      lappend misses "$mode: no $check figures"
      continue
    }
    lassign [dict get $with $mode $check all] worst total
    lassign [dict get $without $mode $check all] plain_worst plain_total
    puts [format "crosstalk: %s %s %s %s wns %.1f ps tns %.1f ps, without crosstalk %.1f ps tns %.1f ps" \
      $level $corner $mode $check $worst $total $plain_worst $plain_total]
    if {$worst < 0} {
      lappend misses [format "%s %s slack %.1f ps with crosstalk" $mode $check $worst]
    }
    if {$plain_worst < 0} {
      lappend misses [format "%s %s slack %.1f ps without crosstalk" $mode $check $plain_worst]
    }
    foreach class [dict keys $classes] {
      if {![dict exists $with $mode $check $class]} continue
      lassign [dict get $with $mode $check $class] slack pin
      set plain [expr {[dict exists $without $mode $check $class] ? [lindex [dict get $without $mode $check $class] 0] : "none"}]
      puts [format "crosstalk: %s %s %s %s class %-16s %8.1f ps, without %8s ps at %s" $level $corner $mode $check \
        "\"$class\"" $slack [expr {$plain eq "none" ? $plain : [format %.1f $plain]}] $pin]
    }
  }
  report_checks -scenes $mode -path_delay max -format end -group_path_count 10
  report_checks -scenes $mode -path_delay min -format end -group_path_count 10
  report_checks -scenes $mode -path_delay min_max -format full_clock -digits 1 -fields {cap slew}
}

# clock figures of the hierarchy with crosstalk, judged by the same limits as flat timing
if {$level eq "flat"} {
  set report_tag "crosstalk: flat with"
  set offset_tag "crosstalk: flat with offset"
  source flow/flat_clocks.tcl
}

if {[llength $misses]} {
  puts "crosstalk: $level $corner fails, [llength $misses] misses:"
  foreach miss [lrange $misses 0 59] { puts "crosstalk: $level $corner miss: $miss" }
  exit 1
}
puts "crosstalk: $level $corner passed"
