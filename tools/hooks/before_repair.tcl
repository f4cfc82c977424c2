# repairs and reports after the tree read timing as sign-off will; the setting stays in the database
set_signoff_aim

# ports under case analysis keep all their loads unless asked; a level with long static nets asks
if {[info exists ::case_port_repair] && $::case_port_repair} {
  repair_design -case_ports
}
