source flow/read.tcl

# plain flops become scan flops of the same edge, drive and threshold; flops with a reset have no twin and stay
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  if {$pins ne {CLK D QN VDD VSS}} {
    if {[string match DFF* [$master getName]]} { incr kept }
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} [$master getName] -> edge drive flavour]} continue
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
  if {$twin eq "NULL"} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept registers without a scan twin"

source flow/reset_mux.tcl

# A flop with an asynchronous reset keeps its cell and gets an AO22 ahead of D instead, with D on A1 and the
# chain, joined by the stitching, on B1. The muxes are fixed, so that repair never restructures one into a
# form where case analysis on scan_en no longer selects D.
set scan_enable_low [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_inverter] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_low
set muxed 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFASRHQNx[0-9]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
  set name [$inst getName]
  set data [$inst findITerm D]
  set functional [$data getNet]

  # an input port that reaches a fixed mux gets its buffer here, since buffer_ports leaves its net alone
  if {[llength [$functional getBTerms]]} {
    set port [string map {[ _ ] _} [[lindex [$functional getBTerms] 0] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] ${port}_scan_input]
    set buffered [odb::dbNet_create $block ${port}_scan_buffered]
    foreach term [$functional getITerms] {
      $term disconnect
      $term connect $buffered
    }
    [$buffer findITerm A] connect $functional
    [$buffer findITerm Y] connect $buffered
    set functional $buffered
  }

  # a tied input gets a tie cell of its own, since repair cannot move a fixed mux to another
  foreach term [$functional getITerms] {
    if {![$term isOutputSignal] || [[[$term getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set tie [odb::dbInst_create $block [[$term getInst] getMaster] ${name}_scan_tie]
    set functional [odb::dbNet_create $block ${name}_scan_tied]
    [$tie findITerm [[$term getMTerm] getName]] connect $functional
    break
  }

  set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_$flavour] ${name}_scan_mux]
  set selected [odb::dbNet_create $block ${name}_scan_d]
  $data disconnect
  $data connect $selected
  [$mux findITerm Y] connect $selected
  [$mux findITerm A1] connect $functional
  [$mux findITerm A2] connect $scan_enable_low
  [$mux findITerm B2] connect $scan_enable
  $mux setDoNotTouch 1
  incr muxed
}
puts "scan: $muxed flops with a reset behind a scan mux"

# The registers that drive a bank's write enable now shift with the chains, so the enable is held off while
# scan_en is high: a shift leaves the banks' contents as they were
set inhibited 0
foreach inst [$block getInsts] {
  if {![dict exists $shift_write_inhibit [[$inst getMaster] getName]]} continue
  set pin [dict get $shift_write_inhibit [[$inst getMaster] getName]]
  set enable [$inst findITerm $pin]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $shift_inhibit_cell] [$inst getName]_${pin}_shift_inhibit]
  set gated [odb::dbNet_create $block [$inst getName]_${pin}_gated]
  [$gate findITerm A] connect [$enable getNet]
  [$gate findITerm B] connect $scan_enable_low
  $enable disconnect
  $enable connect $gated
  [$gate findITerm Y] connect $gated
  $gate setDoNotTouch 1
  incr inhibited
}
puts "scan: $inhibited bank write enables held off in shift"

# cells that the level places by hand, once the muxes stand in their final form
if {[file exists flow/fixed_$level.tcl]} {
  source flow/fixed_$level.tcl
}
global_connect
run_hook after_scan
save_stage 3_scan
