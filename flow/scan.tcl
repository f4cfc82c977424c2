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

# cells that the level places by hand, once the muxes stand in their final form
if {[file exists flow/fixed_$level.tcl]} {
  source flow/fixed_$level.tcl
}
global_connect
run_hook after_scan
save_stage 3_scan
