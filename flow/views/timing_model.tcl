source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/8_final.odb

# the view's arcs take their wires from the corner's SPEF view
set corner [lindex $corners 0]
read_spef -corner $corner $::env(VIEW_SPEF)
set lib $::env(VIEW_LIB)
write_timing_model -corner $corner -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $lib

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
