proc mean_latency {clock scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 20 "clock $clock reaches no register"
    }
    return [expr {$sum / $count}]
}

# buffers at the clock's port until its mean insertion at the slow corner meets the reference's
proc balance_clock {clock reference buffer tolerance} {
    set block [ord::get_db_block]
    set port [$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
    set x [expr {min(max($x, [$die xMin] / $unit + 2.0), [$die xMax] / $unit - 2.0)}]
    set y [expr {min(max($y, [$die yMin] / $unit + 2.0), [$die yMax] / $unit - 2.0)}]

    set added 0
    while {$added < 16} {
        estimate_parasitics -placement
        set gap [expr {[mean_latency $reference ss] - [mean_latency $clock ss]}]
        if {$gap < $tolerance} {
            break
        }
        set delay [insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location [list $x $y] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay]

        # repair would take a hand-placed buffer out again
        set_dont_touch $delay
        incr added
    }
    utl::report "clock balance: $added buffers ahead of the $clock tree, [format %.1f $gap] ps left to $reference"
}
