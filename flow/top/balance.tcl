proc column_registers {net} {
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
                    lappend found [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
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

proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(dsp_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# each column's registers are brought to the arrival of its lane's registers (lane pin plus the lane's own insertion
# at the slow corner) by buffers between the column's buffer at the tap and its tree, because the tree builder does
# not see the lanes behind the gates
set balance_scene [lindex [lmap item [sta::scenes] {$item name}] 0]
set lane_delay [lane_insertion $balance_scene $lane_slew]
for {set lane 0} {$lane < 8} {incr lane} {
    set column_net [$block findNet [lindex $column_net_names $lane]]
    set registers [column_registers $column_net]
    lassign [rising_arrival [get_pins u_lane$lane/dsp_clk] $balance_scene] early late
    set target [expr {($early + $late) / 2.0 + $lane_delay}]
    set stages 0
    while {$stages < 8} {
        set mean [mean_arrival $registers $balance_scene]
        set deficit [expr {$target - $mean}]
        if {$deficit < 15.0} {
            break
        }

        # one more buffer between the column's buffer at the tap and its tree
        set column_box [[[driver_of $column_net] getInst] getBBox]
        set x [expr {[$column_box xMax] / double($dbu) + 0.5}]
        set y [expr {[$column_box yMin] / double($dbu)}]
        set loads {}
        foreach iterm [$column_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
            -buffer_name dsp_clk_column${lane}_delay -net_name dsp_clk_column${lane}_delay
        detailed_placement
        estimate_parasitics -placement
        incr stages
    }
    utl::report [format "balance: column %d, %d registers at %.1f ps against %.1f ps for lane %d, %d buffers added" \
        $lane [llength $registers] [mean_arrival $registers $balance_scene] $target $lane $stages]
}
