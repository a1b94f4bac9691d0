# The chip's bumps feed each rail on a 50 um grid, VDD from 25 um and VSS from 50 um in x and y, and a bump is a 16 um
# square. A source is a point on every M9 strap of the rail that lies wholly under one of its bumps, at the bump's y.
set supply_block [ord::get_db_block]
set supply_unit [$supply_block getDbUnitsPerMicron]
set supply_die [$supply_block getDieArea]
set die_width [expr {[$supply_die dx] / double($supply_unit)}]
set die_height [expr {[$supply_die dy] / double($supply_unit)}]
set bump_pitch 50.0
set bump_half 8.0
set bump_origin {VDD 25.0 VSS 50.0}

set fragment [open $build/power_sources.toml w]
puts $fragment "# written by flow/top/power_sources.tcl from [file tail $build]/8_final.odb"
set source_files {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$supply_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $supply_unit}] [expr {[$box getDX] / double($supply_unit)}]]
        }
    }
    set straps [lsort -real -index 0 -unique $straps]

    set points {}
    set origin [dict get $bump_origin $net_name]
    for {set y $origin} {$y + $bump_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $origin} {$x + $bump_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            foreach strap $straps {
                lassign $strap centre width
                if {abs($centre - $x) <= $bump_half - $width / 2.0} {
                    lappend points [list $centre $y $width]
                }
            }
        }
    }

    set rows {}
    for {set first 0} {$first < [llength $points]} {incr first 4} {
        lappend rows [join [lmap point [lrange $points $first [expr {$first + 3}]] {
            format {["M9", %.2f, %.2f]} [lindex $point 0] [lindex $point 1]
        }] {, }]
    }
    puts $fragment "sources.$net_name = \[\n    [join $rows ",\n    "],\n\]"

    # the same points feed the flow's own drop analysis
    set file_name $build/power_sources_$net_name.csv
    set channel [open $file_name w]
    foreach point $points {
        lassign $point x y width
        puts $channel [format "%.3f, %.3f, %.3f, %s" $x $y $width [dict get $supply_volts $net_name]]
    }
    close $channel
    dict set source_files $net_name $file_name
    utl::report "power sources: [llength $points] points on [llength $straps] M9 straps of $net_name"
}
close $fragment
