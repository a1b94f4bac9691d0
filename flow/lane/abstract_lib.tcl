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
set lib $build/bmrx_lane_$::env(VIEW_CORNER).lib
write_timing_model -corner $corner -library_name bmrx_lane_$::env(VIEW_CORNER) $lib

# the view's area is the block's outline, as in its LEF, where the timing model writes the sum of its cells
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr {[$die dx] * [$die dy] / double($units * $units)}]]
set file [open $lib]
set text [read $file]
close $file
if {![regsub {\n(\s*)area : [0-9.]+;} $text "\n\\1area : $outline;" text]} {
    error "no area in $lib"
}
set file [open $lib w]
puts -nonewline $file $text
close $file
file delete $spef
