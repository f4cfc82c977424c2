# reset bypass muxes rebuilt without their consensus term: synthesis writes test_mode ? port : synchronized
# as (!test_mode | port) & (test_mode | synchronized) & (port | synchronized), and case analysis on test_mode
# cannot cut the last term, so the raw reset port would seem to reach the domain's registers in the func mode
set test_net [[$block findBTerm test_mode] getNet]
set rebuilt 0
foreach inst [$block getInsts] {
  if {![regexp {^OA222x(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets B1] ne $test_net || [dict get $nets A2] ne [dict get $nets C1]
      || [dict get $nets B2] ne [dict get $nets C2]} continue
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x${drive}_ASAP7_75t_$flavour] $name]
  foreach pin {A1 A2 B1 B2 Y} from {B1 A2 A1 B2 Y} {
    [$mux findITerm $pin] connect [dict get $nets $from]
  }
  incr rebuilt

  # the port gets its input buffer here, since buffer_ports leaves a net alone that reaches a fixed cell
  set port_net [dict get $nets A2]
  if {[llength [$port_net getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_port_buffer] ${name}_input]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach term [$port_net getITerms] {
      $term disconnect
      $term connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
  }

  # repairs would rebuild the mux as synthesis had it
  $mux setDoNotTouch 1
}
puts "scan: $rebuilt reset bypass muxes rebuilt"
