source flow/top/fixed_cells.tcl

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master input x y {facing east}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [new_net ${name}_out]
    [$inst findITerm Y] connect $output
    place_fixed $inst $x $y $facing
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# the clock multiplexer is the one load of the dsp_clk port
set port_net [[$block findBTerm dsp_clk] getNet]
set mux ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        if {$mux ne ""} {
            error "dsp_clk reaches more than one cell"
        }
        set mux [$iterm getInst]
    }
}
set root_net ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
    }
}

# lanes, their clock pins and the regional gates that drive them
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bmrx_lane"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set lanes $index $inst
    }
}
set gates {}
set enables {}
set pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    set pin [[dict get $lanes $lane] findITerm dsp_clk]
    dict set pins $lane $pin
    set driver [driver_of [$pin getNet]]
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "lane $lane clock pin is driven by [$gate getName], not a clock gate"
    }
    dict set gates $lane $gate

    # the enable register, through any buffers that repair put on its output
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set source [[driver_of $net] getInst]
        if {[[$source getMaster] isSequential]} {
            break
        }
        set net [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    dict set enables $lane $source
}

# geometry: taps over the lane pins, branch points over the lane boundaries, the horizontal run in the band over the lanes
set lane_box0 [[dict get $lanes 0] getBBox]
set lane_top [microns [$lane_box0 yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set band_top [expr {[microns [[$inst getBBox] yMin]] - 2.0}]
        break
    }
}

# the horizontal run takes the middle of the widest gap between M8 straps in the band, where no supply stack
# passes M6 and M7
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} {
                continue
            }
            lappend straps [list [microns [$sbox yMin]] [microns [$sbox yMax]]]
        }
    }
}
set free_from [expr {$lane_top + 1.0}]
set gap 0.0
foreach strap [lsort -real -index 0 -unique $straps] {
    lassign $strap low high
    set end [expr {min($low, $band_top)}]
    if {$end - $free_from > $gap} {
        set gap [expr {$end - $free_from}]
        set trunk_y [expr {($free_from + $end) / 2.0}]
    }
    set free_from [expr {max($free_from, $high)}]
}
if {$band_top - $free_from > $gap} {
    set trunk_y [expr {($free_from + $band_top) / 2.0}]
}

set tap_x {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend tap_x [lindex [pin_centre [dict get $pins $lane]] 0]
}
set pitch [expr {([lindex $tap_x 7] - [lindex $tap_x 0]) / 7.0}]
proc boundary {left} {
    return [expr {([lindex $::tap_x $left] + [lindex $::tap_x [expr {$left + 1}]]) / 2.0}]
}
set west_x [expr {[microns [$lane_box0 xMin]] / 2.0}]

# the multiplexer and a first buffer at the south-west corner
place_fixed $mux [expr {$west_x - 1.0}] 1.62
set trunk_cells [list $mux]
set trunk_nets [list $root_net]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}
set net [add_buffer trunk_root BUFx12_ASAP7_75t_SL $root_net $west_x 1.62]

# root run north then east to the midpoint, in equal segments of at most 150 um
set midpoint [boundary 3]
set rise [expr {$trunk_y - 1.62}]
set run [expr {$rise + $midpoint - $west_x}]
set segments [expr {int(ceil($run / 150.0))}]
set segment [expr {$run / $segments}]
for {set repeater 1} {$repeater < $segments} {incr repeater} {
    set along [expr {$repeater * $segment}]
    if {$along <= $rise} {
        set x $west_x
        set y [expr {1.62 + $along}]
    } else {
        set x [expr {$west_x + $along - $rise}]
        set y $trunk_y
    }
    set net [add_buffer trunk_run$repeater BUFx16f_ASAP7_75t_SL $net $x $y]
}

# three equal splits to the boundaries 3|4, then 1|2 and 5|6, then 0|1 2|3 4|5 6|7, and a last one to the lane centres
# the two buffers of a split stand 2.5 um either side of its point, which leaves the wide wires room to pass them. The
# west buffer is mirrored so that its output faces west: facing east, its output wire ran back over its own input's
# via stack, and the wide wires stood 0.032 um apart there against the 0.072 um that M6 needs
set level_nets [dict create $midpoint $net]
set spans [list [expr {2 * $pitch}] $pitch [expr {$pitch / 2.0}]]
set level 1
foreach span $spans {
    set next {}
    dict for {x input} $level_nets {
        foreach side {west east} direction {-1 1} {
            set name trunk_l${level}_[format %.0f $x]_$side
            set output [add_buffer $name BUFx16f_ASAP7_75t_SL $input [expr {$x + $direction * 2.5}] $trunk_y $side]
            dict set next [expr {$x + $direction * $span}] $output
        }
    }
    set level_nets $next
    incr level
}

# over every lane the last branch ends at a tap that holds the lane's regional gate and the buffer from which the tree
# builder grows the column's registers, so that the tree never stands between the trunk and a gate
set column_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
    set x [lindex $tap_x $lane]
    set tap ""
    dict for {point net} $level_nets {
        if {abs($point - $x) < 0.5} {
            set tap $net
        }
    }
    if {$tap eq ""} {
        error "no branch ends over lane $lane"
    }
    set gate [dict get $gates $lane]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
    place_fixed $gate [expr {$x - 0.3}] [expr {$trunk_y - 2 * [microns $row_height]}]
    lappend trunk_cells $gate
    set column [add_buffer dsp_clk_column$lane BUFx12f_ASAP7_75t_SL $tap [expr {$x - 2.5}] $trunk_y]
    lappend column_nets $column

    # the enable register stands beside its gate but belongs to the register tree
    set enable [dict get $enables $lane]
    set box [$gate getBBox]
    $enable setLocation [$box xMax] [$box yMin]
    $enable setPlacementStatus PLACED
}

# every former sink of the root joins the column buffer over its lane, but for the regional gates, now on the taps,
# and the SRAM clocks, which are left out of the tree builder's macro tree and hang on the register tree afterwards.
# An SRAM's clock is the clock pin of the gate in front of it, or the SRAM's own pin where it has none.
proc gated_sram_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
            return $iterm
        }
    }
    return ""
}
proc gates_sram {gate} {
    return [expr {[gated_sram_pin $gate] ne ""}]
}
set regional_gates [lmap gate [dict values $gates] {$gate getName}]
set column_left [expr {[lindex $tap_x 0] - $pitch / 2.0}]
set moved [lrepeat 8 0]
set sram_clocks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getName] in $regional_gates} {
        continue
    }
    set sram_pin $iterm
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sram_pin [gated_sram_pin $inst]
    }
    if {$sram_pin ne "" && [[[$sram_pin getInst] getMaster] getName] eq "fakeram_256x128"} {
        lassign [pin_centre $sram_pin] x y
        set lane [expr {min(7, max(0, int(floor(($x - $column_left) / $pitch))))}]
        lappend sram_clocks [list $iterm $lane $sram_pin]
        continue
    }
    lassign [pin_centre $iterm] x y
    set lane [expr {min(7, max(0, int(floor(($x - $column_left) / $pitch))))}]
    $iterm connect [lindex $column_nets $lane]
    lset moved $lane [expr {[lindex $moved $lane] + 1}]
}
utl::report "trunk: run at y [format %.2f $trunk_y] um, [llength $trunk_cells] cells, root run [format %.1f $run] um in $segments segments, branch spans [join [lmap span $spans {format %.1f $span}] { }] um"
utl::report "trunk: sinks by column [join $moved { }]"

# the trunk keeps its cells, and its wires take the wide rule on M6 and M7
create_ndr -name trunk_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
    if {$net ni $column_nets} {
        assign_ndr -ndr trunk_wide -net [$net getName]
        set_dont_touch [$net getName]
    }
}
foreach inst $trunk_cells {
    set_dont_touch [$inst getName]
}
set column_net_names [lmap net $column_nets {$net getName}]
