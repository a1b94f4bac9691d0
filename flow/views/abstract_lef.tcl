source flow/common/setup.tcl

read_db $build/8_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
