proc mean_rising {clock pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# In shift mode scan_clk enters the dsp_clk, mac_clk and ring_clk trees through their multiplexers, and the functional
# paths between the trees miss hold there unless the trees reach their registers together. Buffers on scan_clk's
# branch into each multiplexer make up the difference, which the functional mode never sees.
set shift_scene [lindex [lmap item [sta::scenes] {$item name}] 0]
set multiplexers {dsp_clk u_dsp_mux mac_clk u_mac_mux ring_clk u_ring_mux}

# the trees' own delays, from each multiplexer to the top's registers of its clock, lanes and SRAMs left out
set tree_delay {}
dict for {clock multiplexer} $multiplexers {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    set output [get_pins u_clock_control.$multiplexer.u_mux/Y]
    dict set tree_delay $clock [expr {[mean_rising $clock $registers $shift_scene] - [mean_rising $clock $output $shift_scene]}]
}

# scan_clk's arrival at each multiplexer, timed by a clock that lives only for this step
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
proc shift_entry {clock} {
    set input [get_pins u_clock_control.[dict get $::multiplexers $clock].u_mux/B1]
    return [expr {[mean_rising scan_probe $input $::shift_scene] + [dict get $::tree_delay $clock]}]
}
estimate_parasitics -global_routing

# The mac_clk and ring_clk trees are brought to shift_bias after the dsp_clk tree rather than level with it: the
# functional paths from those trees into dsp_clk registers (the grant FIFO's words into word_q, the ring node's held
# fields into the leaf stores) share their endpoints with dsp_clk paths that bind setup, so a hold miss there costs
# functional setup once it is repaired, while the paths back from dsp_clk end on synchronizers and ring_clk registers
# that have time to spare. The routed layout reads the trunk later than these estimates, and the shift stage on the
# routed layout tops the difference up at each corner to the floors of shift_skew.tcl, whose reasons hold here too.
set shift_bias {dsp_clk 0.0 mac_clk 50.0 ring_clk 150.0}
set target [tcl::mathfunc::max {*}[lmap clock [dict keys $multiplexers] {
    expr {[shift_entry $clock] - [dict get $shift_bias $clock]}
}]]

# the dsp_clk multiplexer is held as part of the trunk, so it is freed while a buffer goes in before it
dict for {clock multiplexer} $multiplexers {
    set input [get_pins u_clock_control.$multiplexer.u_mux/B1]
    set cell [$block findInst u_clock_control.$multiplexer.u_mux]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set box [$cell getBBox]
    set x [expr {[$box xMax] / double($dbu) + 1.0}]
    set y [expr {[$box yMin] / double($dbu)}]
    set added 0
    while {$added < 24} {
        set gap [expr {$target + [dict get $shift_bias $clock] - [shift_entry $clock]}]
        if {$gap < 10.0} {
            break
        }
        set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input -location [list $x $y] \
            -buffer_name scan_clk_${clock}_delay -net_name scan_clk_${clock}_delay]
        set_dont_touch $delay
        estimate_parasitics -global_routing
        incr added
    }
    $cell setDoNotTouch $held
    utl::report [format "shift balance: %s tree %.1f ps, %d buffers ahead of its multiplexer, %.1f ps left" \
        $clock [dict get $tree_delay $clock] $added [expr {$target + [dict get $shift_bias $clock] - [shift_entry $clock]}]]
}
delete_clock [get_clocks scan_probe]
