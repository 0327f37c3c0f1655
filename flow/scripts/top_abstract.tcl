source [file dirname [info script]]/top_setup.tcl

# M1 to M7 are blocked wherever the top uses them, so the level above
# crosses the block on M8 and M9, which carry its supply
read_db $top_build/6_final.odb
write_abstract_lef -bloat_occupied_layers $top_build/clackamas_lde.lef
puts "wrote $top_build/clackamas_lde.lef"
