# Repairs and reports after the tree read timing as sign-off will; the setting stays in the database.
# Sign-off times no crosstalk, and the aim's default coupling read hold 13 to 23 ps short of sign-off's
# at the same pins, which hold repair padded: coupling 1 leaves neighbours out. Late data is read as the
# tables give it (share 1), as sign-off reads it: with coupling 1 alone the share fell to 0.94, and the
# lane met setup by 0.5 ps in sign-off's reading where the flow saw 32 ps.
set_signoff_aim -coupling 1 -share 1

# ports under case analysis keep all their loads unless asked; a level with long static nets asks
if {[info exists ::case_port_repair] && $::case_port_repair} {
  repair_design -case_ports
}
