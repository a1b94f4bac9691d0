source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/8_final.odb

# the view's arcs take their wires from the corner's SPEF view
set corner [lindex $corners 0]
read_spef -corner $corner $::env(VIEW_SPEF)
write_timing_model -corner $corner -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
