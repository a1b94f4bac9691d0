set ::env(SDC) $::env(BUILD_DIR)/abstract.sdc
source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/8_final.odb

set corner [lindex $corners 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -corner $corner -library_name bmrx_lane_$::env(VIEW_CORNER) $build/bmrx_lane_$::env(VIEW_CORNER).lib
