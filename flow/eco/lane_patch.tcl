source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $build/eco_changes.txt w]

proc escaped {name} {
    regsub -all {([][])} $name {\\\1}
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc find_net {name} {
    foreach candidate [list $name [escaped $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {[string match eco_* $name]} {
        return [odb::dbNet_create $::block $name]
    }
    error "no net $name in the layout"
}

proc is_filler {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] 1
}

set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}

global_route -start_incremental

# cells of the patched cones
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins place
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    dict set added [$inst getName] $place
    puts $changes "add [$inst getName] $master_name"
}

# changed registers take their new cones
set released {}
foreach sink $eco_sinks {
    lassign $sink name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
    if {$old ne "NULL"} {
        touch $old
        lappend released $old
    }
}

# a new register shifts after its neighbour and ahead of the flop that followed it
foreach entry $eco_scan {
    lassign $entry name previous following
    set flop [find_inst $name]
    set before [find_inst $previous]
    set after [find_inst $following]
    foreach pin {CLK SE} {
        set net [[$before findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    set chain_net [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    set out [[$flop findITerm QN] getNet]
    [$after findITerm SI] connect $out
    touch $chain_net
    touch $out
    puts $changes "scan [$flop getName] after [$before getName] before [$after getName]"
}

# cells of the old cones that lost every load
proc unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

set destroyed {}
proc sweep {net} {
    if {[dict exists $::destroyed $net] || [$net isSpecial] || ![unread $net]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        if {[[$driver getMaster] isSequential]} {
            return
        }
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && ![unread $other]} {
                return
            }
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs [$iterm getNet]
            }
        }
        puts $::changes "remove [$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
        foreach input [lsort -unique $inputs] {
            if {![dict exists $::destroyed $input]} {
                touch $input
                sweep $input
            }
        }
    }
    dict unset ::touched [$net getName]
    dict set ::destroyed $net 1
    odb::dbNet_destroy $net
}

foreach net [lsort -unique $released] {
    sweep $net
}

# room for new cells: the fill nearest to each, twice its width
proc make_room {names} {
    set units [$::block getDbUnitsPerMicron]
    set window [expr {12 * $units}]
    set fillers {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} {
            lappend fillers [list {*}[$inst getLocation] $inst]
        }
    }
    set taken {}
    foreach name $names {
        set inst [$::block findInst $name]
        lassign [$inst getLocation] x y
        set need [expr {2 * [[$inst getMaster] getWidth]}]
        set ranked {}
        foreach item $fillers {
            lassign $item filler_x filler_y filler
            if {[dict exists $taken $filler]} {
                continue
            }
            set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
            if {$distance < $window} {
                lappend ranked [list $distance $filler]
            }
        }
        foreach item [lsort -integer -index 0 $ranked] {
            if {$need <= 0} {
                break
            }
            set filler [lindex $item 1]
            incr need -[[$filler getMaster] getWidth]
            dict set taken $filler 1
            odb::dbInst_destroy $filler
        }
        if {$need > 0} {
            error "no room for $name within [expr {$window / $units}] um"
        }
    }
    utl::report "eco: [dict size $taken] fill cells taken out"
}

# only the given cells move
proc place_only {names} {
    set movable {}
    foreach name $names {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc new_cells {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::original [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

set units [$block getDbUnitsPerMicron]
dict for {name place} $added {
    if {$place eq ""} {
        error "new cell $name has no place"
    }
    lassign $place x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
    $inst setPlacementStatus PLACED
}
make_room [dict keys $added]
place_only [dict keys $added]

# drive and setup of the new cells, with every other cell held as it is
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held [list $inst {*}[$inst getLocation] [$inst getOrient]]
    }
}
set hook [setting ECO_REPAIR_HOOK]
if {$hook ne "" && [file exists $hook]} {
    source $hook
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves

# the repair's own placement step can shift a held cell, which goes back where it was
foreach item $held {
    lassign $item inst x y orient
    $inst setDoNotTouch 0
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        puts $changes "restore [$inst getName]"
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}

# cells that the repair added carry the prefix of the patch, so that every new cell but a register is named eco_*
set repaired {}
foreach name [new_cells] {
    if {[dict exists $added $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {![string match eco_* $name]} {
        $inst rename eco_$name
    }
    lappend repaired [$inst getName]
    puts $changes "add [$inst getName] [[$inst getMaster] getName]"
}
foreach name [new_cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
if {[llength $repaired]} {
    make_room $repaired
}
place_only [new_cells]
foreach name [new_cells] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $changes "place [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]"
}
check_placement

# wires of every touched net are taken down and routed again
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    puts $changes "reroute $name"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::report "eco: [dict size $added] cells added, $rerouted nets to route"
close $changes
save_stage 4_place

global_route -end_incremental
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 0
check_wiring

estimate_parasitics -placement
report_stage 7_route
save_stage 7_route
