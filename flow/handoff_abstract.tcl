read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(INPUT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
