# abstract of the routed engine; occupied layers are blocked whole, and the supply
# pins are the m9 straps under each bump
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
