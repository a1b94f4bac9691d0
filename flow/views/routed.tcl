source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/8_final.odb
set views $::env(VIEW_DIR)
set design $::env(DESIGN)

# netlists
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# The rules hold one model, which the final stage extracts and reads at every corner, so each corner's file carries
# that same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
    write_spef $views/${design}_$corner.spef
}
