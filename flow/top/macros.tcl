# lanes in a row along the south edge, lane 0 at the west, all unturned so that their pin sides hold
set lanes {}
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bmrx_lane"} {
        lappend lanes $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend rams $inst
    }
}
if {[llength $lanes] != 8 || [llength $rams] != 8} {
    error "expected eight lanes and eight SRAMs, found [llength $lanes] and [llength $rams]"
}

foreach inst $lanes {
    regexp {(\d+)\D*$} [$inst getName] -> lane
    set x [expr {$end_margin + $lane * $lane_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# each SRAM sits near the east end of its lane's column with its pins facing west, towards its leaf store
set ram_inset 2.0
foreach inst $rams {
    regexp {(\d+)} [$inst getName] -> lane
    set x [expr {$end_margin + $lane * $lane_pitch + $lane_width - $ram_inset - $ram_width}]
    set x [expr {floor($x / $x_grid) * $x_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

foreach inst [concat $lanes $rams] {
    set box [$inst getBBox]
    puts [format "macro %-28s %-16s at %9.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
