read_db $::env(VIEW_ODB)
if {[info exists ::env(VIEW_DEF)]} {
  write_def $::env(VIEW_DEF)
}

# abstract for the top; occupied layers are blocked whole, and the supply pins stay on M6
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
