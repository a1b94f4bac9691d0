proc clock_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] [list $early $late]
        }
    }
    return $found
}

# registers that a port reaches through buffers alone
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set nets [list $net]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[string match SDFH* $master] && $pin in {D QN}} {
                        dict set found [string map {\\ ""} [$inst getName]] [$bterm getName]
                    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                        foreach other [$inst getITerms] {
                            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# insertion, spread and port register offsets of every clock at each corner
set file [open $::reports/clocks.rpt w]
set ports [port_registers]
foreach clock [lmap one [all_clocks] {get_name $one}] {
    foreach scene {ss ff} {
        set arrivals [clock_arrivals $clock $scene]
        if {![dict size $arrivals]} {
            continue
        }
        set mids {}
        set earliest ""
        set latest ""
        dict for {name times} $arrivals {
            lassign $times early late
            lappend mids [expr {($early + $late) / 2}]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
        puts $file [format "%-10s %-3s registers %6d  earliest %7.1f  latest %7.1f  mean %7.1f  spread %6.1f" \
            $clock $scene [llength $mids] $earliest $latest $mean $spread]

        set worst 0.0
        set counted 0
        dict for {name times} $arrivals {
            if {![dict exists $ports $name]} {
                continue
            }
            lassign $times early late
            set offset [expr {($early + $late) / 2 - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            incr counted
        }
        puts $file [format "%-10s %-3s port registers %4d  largest offset from the mean %6.1f" $clock $scene $counted $worst]
    }
}
close $file
