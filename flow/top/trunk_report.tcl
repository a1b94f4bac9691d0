proc rising_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(dsp_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# the lane's insertion from its timing view: the mean of the min and max clock tree path arcs of its dsp_clk pin, rising,
# at the given slew
proc lane_insertion {corner slew} {
    set variable EXTRA_LIBS_[string toupper $corner]
    foreach lib [split [string trim $::env($variable)]] {
        if {![string match *bmrx_lane* $lib]} {
            continue
        }
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {![regexp -indices {pin\s*\(\s*"?dsp_clk"?\s*\)} $text found]} {
            continue
        }
        set start [lindex $found 0]
        set sum 0.0
        foreach kind {min max} {
            set arc [string first "${kind}_clock_tree_path" $text $start]
            if {$arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
                return ""
            }
            set table [string first "lu_table_template($template)" $text]
            regexp -start $table {index_1\("([^"]*)"} $text -> slews
            set slews [split $slews ,]
            set values [split $values ,]
            set value [lindex $values end]
            for {set point 1} {$point < [llength $slews]} {incr point} {
                set high [lindex $slews $point]
                if {$slew <= $high} {
                    set low [lindex $slews $point-1]
                    set fraction [expr {($slew - $low) / double($high - $low)}]
                    set value [expr {[lindex $values $point-1] + $fraction * ([lindex $values $point] - [lindex $values $point-1])}]
                    break
                }
            }
            set sum [expr {$sum + $value}]
        }
        return [expr {$sum / 2.0}]
    }
    return ""
}

set report_block [ord::get_db_block]
set report_dbu [$report_block getDefUnits]
set stage_name $trunk_stage

set lane_x {}
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[[$report_block findInst u_lane$lane] findITerm dsp_clk] getBBox]
    lappend lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $report_dbu}]
}
set column_pitch [expr {([lindex $lane_x 7] - [lindex $lane_x 0]) / 7.0}]
set column_left [expr {[lindex $lane_x 0] - $column_pitch / 2.0}]

set registers {}
foreach pin [all_registers -clock dsp_clk -clock_pins -edge_triggered] {
    set inst [$report_block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set x [expr {[lindex [$inst getOrigin] 0] / double($report_dbu)}]
    lappend registers [list $pin [expr {min(7, max(0, int(floor(($x - $column_left) / $column_pitch))))}]]
}

# arrival at the lane pins, the lanes' registers and the top's registers of each column, at every corner
set lane_slew 0.0
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_slew [expr {max($lane_slew, [get_property [get_pins u_lane$lane/dsp_clk] slew_max])}]
}
set lines {}
set summary {}
foreach scene [lmap item [sta::scenes] {$item name}] {
    set insertion [lane_insertion $scene $lane_slew]
    set sums [lrepeat 8 0.0]
    set counts [lrepeat 8 0]
    set mids {}
    foreach entry $registers {
        lassign $entry pin column
        set times [rising_arrival $pin $scene]
        if {![llength $times]} {
            continue
        }
        set mid [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        lappend mids $mid
        lset sums $column [expr {[lindex $sums $column] + $mid}]
        lset counts $column [expr {[lindex $counts $column] + 1}]
    }
    lappend lines "corner $scene, lane insertion from its view: [expr {$insertion eq {} ? {not given} : [format {%.1f ps at a slew of %.1f ps} $insertion $lane_slew]}]"
    lappend lines [format "%-6s %10s %10s %10s %14s %14s %10s" lane early late mean "lane registers" "top registers" registers]
    set means {}
    set all_registers_mean {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lassign [rising_arrival [get_pins u_lane$lane/dsp_clk] $scene] early late
        set mean [expr {($early + $late) / 2.0}]
        lappend means $mean
        set lane_registers [expr {$insertion eq {} ? "-" : [format %.1f [expr {$mean + $insertion}]]}]
        set count [lindex $counts $lane]
        set top_mean [expr {$count ? [format %.1f [expr {[lindex $sums $lane] / $count}]] : "-"}]
        lappend lines [format "%-6s %10.1f %10.1f %10.1f %14s %14s %10d" u_lane$lane $early $late $mean $lane_registers $top_mean $count]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    lappend lines [format "spread at the lane pins %.1f ps, from %.1f to %.1f ps" $spread [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {[llength $mids] && $insertion ne ""} {
        set low [tcl::mathfunc::min {*}$mids [expr {[tcl::mathfunc::min {*}$means] + $insertion}]]
        set high [tcl::mathfunc::max {*}$mids [expr {[tcl::mathfunc::max {*}$means] + $insertion}]]
        lappend lines [format "top registers from %.1f to %.1f ps; with the lanes' registers the domain spans %.1f to %.1f ps, %.1f ps" \
            [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $low $high [expr {$high - $low}]]
    }
    lappend lines ""
    lappend summary [list $scene [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $spread $insertion]
}

set file [open $build/reports/trunk_arrival_$stage_name.rpt w]
puts $file "dsp_clk arrival at the lane clock pins after $stage_name, in ps"
puts $file ""
puts $file [join $lines "\n"]
close $file

# the layout's own copies come from its stages, not from the trunk built alone
if {$stage_name eq "trunk_alone"} {
    return
}
file copy -force $build/reports/trunk_arrival_$stage_name.rpt $build/trunk_arrival.rpt

set file [open $build/trunk_summary.rst w]
puts $file "Trunk arrival at the lane clock pins ($stage_name, ps)"
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - corner"
puts $file "     - earliest lane pin"
puts $file "     - latest lane pin"
puts $file "     - spread"
puts $file "     - lane insertion"
foreach row $summary {
    lassign $row scene low high spread insertion
    puts $file "   * - [string toupper $scene]"
    puts $file "     - [format %.1f $low]"
    puts $file "     - [format %.1f $high]"
    puts $file "     - [format %.1f $spread]"
    puts $file "     - [expr {$insertion eq {} ? {} : [format %.1f $insertion]}]"
}
close $file
utl::report "trunk report: [join [lmap row $summary {format {%s spread %.1f ps} [lindex $row 0] [lindex $row 3]}] {, }]"
