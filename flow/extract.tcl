read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# one library sets the units that the platform's RC values are given in
read_liberty [lindex $::env(SLOW_LIBS) 0]
read_def $::env(INPUT)

# the platform's via resistances, which the rules file lacks, go onto the cut layers
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
