# Repairs and reports after the tree read timing as sign-off will; the setting stays in the database.
# Sign-off times no crosstalk, and the aim's default coupling read hold 13 to 23 ps short of sign-off's
# at the same pins, which hold repair padded: coupling 1 leaves neighbours out.
set_signoff_aim -coupling 1

# ports under case analysis keep all their loads unless asked; a level with long static nets asks
if {[info exists ::case_port_repair] && $::case_port_repair} {
  repair_design -case_ports
}
