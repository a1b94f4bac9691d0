set ::env(SDC) $::env(BUILD_DIR)/abstract.sdc
source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/8_final.odb

set corner [lindex $corners 0]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# the extraction reaches timing only through a SPEF; without it the view's arcs would leave out every wire
set spef $build/abstract_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef -corner $corner $spef
write_timing_model -corner $corner -library_name bmrx_lane_$::env(VIEW_CORNER) $build/bmrx_lane_$::env(VIEW_CORNER).lib
file delete $spef
