# On the extracted routed layout, in the shift mode's session: the mean arrival of scan_clk at the top's registers
# of each tree, at every corner, and buffers ahead of the mac_clk and ring_clk multiplexers until each of those trees
# reaches its registers at least its floor after the dsp_clk tree at every corner (see shift_balance.tcl for why
# after). The buffers go between the last delay buffer and the multiplexer, so that the long scan_clk wires keep their
# extracted parasitics.
# The floors exceed the 35 ps (ring_clk) and 80 ps (mac_clk) by which each tree's lead over the trunk moves between
# SS and FF, since the trunk's SLVT buffers and wide wires track the LVT trees only loosely. The SRAMs keep writing in
# this mode and capture from the ring node on the trunk's side, so the ring_clk tree gets the larger floor, which
# also covers sign-off's reading of the trunk's wires (about 100 ps later at FF; at a floor of 110 ps the SRAM inputs
# still missed hold by 20.7 ps there). A later ring_clk tree costs nothing in the functional mode, and in this mode
# every path back from the dsp_clk tree into it ends on a D pin, which captures nothing, or passes a lock-up latch,
# which holds its data for half a period.
set skew_floor {mac_clk 40.0 ring_clk 150.0}
set skew_multiplexers {dsp_clk u_dsp_mux mac_clk u_mac_mux ring_clk u_ring_mux}

# registers below a net, through buffers and inverters but not through clock gates or into macros and lanes
proc tree_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]] || [$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[$iterm isClocked]} {
                        lappend found [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc tree_mean {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no scan_clk arrival at the registers of a tree"
    }
    return [expr {$sum / $count}]
}

set skew_block [ord::get_db_block]
set skew_units [$skew_block getDbUnitsPerMicron]
set tree_pins {}
dict for {clock multiplexer} $skew_multiplexers {
    set output [[[$skew_block findInst u_clock_control.$multiplexer.u_mux] findITerm Y] getNet]
    dict set tree_pins $clock [tree_registers $output]
}
proc tree_lead {clock scene} {
    return [expr {[tree_mean [dict get $::tree_pins $clock] $scene] - [tree_mean [dict get $::tree_pins dsp_clk] $scene]}]
}

set skew_report [open $reports/${hold_stage}_skew.rpt w]
foreach clock {mac_clk ring_clk} {
    set multiplexer [$skew_block findInst u_clock_control.[dict get $skew_multiplexers $clock].u_mux]
    set input [get_pins u_clock_control.[dict get $skew_multiplexers $clock].u_mux/B1]
    set box [$multiplexer getBBox]
    set mux_held [$multiplexer isDoNotTouch]
    $multiplexer setDoNotTouch 0
    set added 0
    while {$added < 24} {
        set leads [lmap scene $corners {tree_lead $clock $scene}]
        puts $skew_report [format "%s: %d buffers, after the dsp_clk tree by %s ps (%s)" $clock $added \
            [join [lmap lead $leads {format %.1f $lead}] " and "] [join $corners " and "]]
        if {[tcl::mathfunc::min {*}$leads] >= [dict get $skew_floor $clock]} {
            break
        }
        set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input \
            -location [list [expr {[$box xMax] / double($skew_units) + 1.0}] [expr {[$box yMin] / double($skew_units)}]] \
            -buffer_name scan_clk_${clock}_routed -net_name scan_clk_${clock}_routed]
        set_dont_touch $delay
        incr added
    }
    $multiplexer setDoNotTouch $mux_held
    utl::report "shift skew: $clock, $added buffers ahead of its multiplexer on the routed layout"
}
close $skew_report
