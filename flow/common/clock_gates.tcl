# clock gates at the centre of the registers that they drive, with a copy of the gate for each cluster where those
# spread further than CLOCK_GATE_SPAN um in either direction; a gate that clocks a hardened block stays where it is
set gate_block [ord::get_db_block]
set gate_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_span [expr {round([setting CLOCK_GATE_SPAN 30] * $gate_dbu)}]

proc gate_sink_points {iterms} {
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# halves a cluster across its longer side until each fits the span or holds fewer than 16 sinks
proc gate_clusters {points span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width <= $span && $height <= $span) || [llength $points] < 16} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [gate_clusters [lrange $sorted $half end] $span]]
}

set gate_count 0
set gate_copies 0
foreach inst [$gate_block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        utl::error FLW 30 "clock gate [$inst getName] drives nothing"
    }
    set sinks {}
    set block_sink 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set block_sink 1
            }
        }
    }
    if {$block_sink} {
        continue
    }
    if {![llength $sinks]} {
        utl::error FLW 31 "clock gate [$inst getName] drives no sink"
    }
    set copy 0
    foreach cluster [gate_clusters [gate_sink_points $sinks] $gate_span] {
        if {$copy == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $gate_block $master [$inst getName]_copy$copy]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $gate_block [$output getName]_copy$copy]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set xs [lmap point $cluster {lindex $point 1}]
        set ys [lmap point $cluster {lindex $point 2}]
        set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr copy
    }
    incr gate_count
}
utl::report "clock gates: $gate_count placed at their registers, $gate_copies copies added"
