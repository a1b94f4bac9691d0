set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through columns of the given width, up the first column and down the next, so that
# an even count of columns starts and ends at the south edge
proc serpentine {units column_width} {
    if {![llength $units]} {
        return {}
    }
    set xs [lmap unit $units {lindex [centre [lindex $unit 0]] 0}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
    set step [expr {max(1.0, ($east - $west + 1.0) / $columns)}]
    set keyed {}
    foreach unit $units x $xs {
        set y [lindex [centre [lindex $unit 0]] 1]
        set column [expr {min($columns - 1, int(($x - $west) / $step))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc remove_if_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_if_unread $input
        }
    }
    odb::dbNet_destroy $net
}

# the clock of every register, as the constraints give it
set clock_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [string map {\\ ""} [get_full_name $cell]] [get_name $clock]
    }
}

proc clock_root {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $::clock_of $name]} {
        utl::warn FLW 11 "scan flop $name has no clock in the constraints"
        return unclocked
    }
    return [dict get $::clock_of $name]
}

# scan flops by clock tree, with each synchronizer's two flops kept as one unit
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set first_stages {}
set second_stages {}
dict for {name inst} $flops {
    if {[regexp {^(.*)\.meta(\$.*)?$} $name -> prefix]} {
        dict set first_stages $prefix $inst
    } elseif {[regexp {^(.*)\.sync(\$.*)?$} $name -> prefix]} {
        dict set second_stages $prefix $inst
    }
}
set units_by_clock {}
set paired 0
dict for {name inst} $flops {
    if {[regexp {^(.*)\.sync(\$.*)?$} $name -> prefix] && [dict exists $first_stages $prefix]} {
        continue
    }
    set unit [list $inst]
    if {[regexp {^(.*)\.meta(\$.*)?$} $name -> prefix]} {
        if {![dict exists $second_stages $prefix]} {
            utl::error FLW 10 "synchronizer $prefix has no second stage"
        }
        lappend unit [dict get $second_stages $prefix]
        incr paired
    }
    dict lappend units_by_clock [clock_root $inst] $unit
}

# the largest tree is divided from west to east, and the smaller ones come first in the last chain. With
# SCAN_SANDWICH set, each smaller tree stands instead between two pieces of the largest tree's share of that chain,
# so that every hop runs between the largest tree and another (a crossing that the functional constraints already
# bound, never a pair of clocks of its own) and the chain starts and ends on the largest tree, the clock that its
# ports are timed against
set chains $::env(SCAN_CHAINS)
set sandwich [expr {[info exists ::env(SCAN_SANDWICH)] && $::env(SCAN_SANDWICH)}]
set count [llength $chains]
set clocks [lsort -command {apply {{a b} {
    expr {[llength [dict get $::units_by_clock $b]] - [llength [dict get $::units_by_clock $a]]}
}}} [dict keys $units_by_clock]]
set main [lindex $clocks 0]
set others [lrange $clocks 1 end]
set total [llength [dict keys $flops]]
set share [expr {double($total) / $count}]

set main_units [lsort -real -index 0 [lmap unit [dict get $units_by_clock $main] {
    list [lindex [centre [lindex $unit 0]] 0] $unit
}]]
set segments {}
set taken 0
set position 0
for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {$chain == $count - 1}]
    set part {}
    while {$position < [llength $main_units] && ($last || $taken < $share * ($chain + 1))} {
        set unit [lindex $main_units $position 1]
        lappend part $unit
        incr taken [llength $unit]
        incr position
    }
    set order {}
    if {$last && $sandwich && [llength $others]} {
        set ordered [serpentine $part 6.0]
        set pieces [expr {[llength $others] + 1}]
        set size [expr {int(ceil([llength $ordered] / double($pieces)))}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend order [list $main [lrange $ordered [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]]
            if {$piece < [llength $others]} {
                set clock [lindex $others $piece]
                lappend order [list $clock [serpentine [dict get $units_by_clock $clock] 6.0]]
            }
        }
    } else {
        if {$last} {
            foreach clock $others {
                lappend order [list $clock [serpentine [dict get $units_by_clock $clock] 6.0]]
            }
        }
        lappend order [list $main [serpentine $part 6.0]]
    }
    lappend segments $order
}

# stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set listing {}
foreach index $chains order $segments {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set previous_clock ""
    set previous_inst ""
    set cells {}
    set stages 0
    set latches 0
    foreach segment $order {
        lassign $segment clock units
        foreach unit $units {
            foreach flop $unit {
                if {$previous_clock ne "" && $clock ne $previous_clock} {
                    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
                    incr latches
                    [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                    [$latch findITerm D] connect $previous
                    lassign [centre $previous_inst] x y
                    $latch setLocation $x $y
                    $latch setPlacementStatus PLACED
                    set previous [output_net $latch Q]
                    lappend cells [list [$latch getName] latch $previous_clock]
                }
                [$flop findITerm SI] connect $previous
                if {[[$flop findITerm SE] getNet] eq "NULL"} {
                    [$flop findITerm SE] connect $scan_enable
                }
                set previous [output_net $flop QN]
                set previous_clock $clock
                set previous_inst $flop
                lappend cells [list [$flop getName] flop $clock]
                incr stages
            }
        }
    }

    # the port leaves its tie-off and takes the chain's end
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_if_unread $tied
    }
    $scan_out connect $previous
    lappend listing [dict create index $index stages $stages cells $cells]
    utl::report "scan chain $index: $stages flops from scan_in\[$index\] to scan_out\[$index\]"
}
utl::report "scan: $paired synchronizers kept in order, [llength [dict keys $units_by_clock]] clock trees"

# chain list for the shift simulation
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "\{\n  \"design\": \"[$block getName]\",\n  \"chains\": \["
set first_chain 1
foreach chain $listing {
    set index [dict get $chain index]
    set stages [dict get $chain stages]
    if {!$first_chain} {
        puts $file "    ,"
    }
    set first_chain 0
    puts $file "    \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
    puts $file "     \"stages\": $stages, \"inverted\": [expr {$stages % 2 ? "true" : "false"}],"
    puts $file "     \"cells\": \["
    set rows [lmap cell [dict get $chain cells] {
        lassign $cell name kind clock
        format {       {"name": "%s", "kind": "%s", "clock": "%s"}} [string map {\\ \\\\ \" \\\"} $name] $kind $clock
    }]
    puts $file [join $rows ",\n"]
    puts $file "     \]\}"
}
puts $file "  \]\n\}"
close $file
