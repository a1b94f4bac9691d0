set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::unit}]]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_json {box} {
    return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

# cells and area
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]], \"box\": [box_json [$inst getBBox]], \"orient\": [json_string [$inst getOrient]]}"
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# pins by side
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
            set side ""
            set nearest ""
            foreach {name gap} $gaps {
                if {$nearest eq "" || $gap < $nearest} {
                    set side $name
                    set nearest $gap
                }
            }
            lappend pins "{\"name\": [json_string [$bterm getName]], \"side\": \"$side\", \"layer\": \"[[$box getTechLayer] getName]\", \"x\": [microns $x], \"y\": [microns $y], \"use\": \"[$bterm getSigType]\"}"
        }
    }
}

# highest supply layer
set supply_top ""
proc deeper {current layer} {
    if {$current eq "" || [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $current] getRoutingLevel]} {
        return [$layer getName]
    }
    return $current
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set supply_top [deeper $supply_top $layer]
                }
            }
        }
    }
}

# chains as found in the netlist, through the buffers and inverter pairs that repair put in
proc chain_step {start} {
    set nets [list $start]
    set seen [dict create $start 1]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    return [list flop $inst]
                }
                if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                    return [list latch $inst]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    set onward [$out getNet]
                    if {[$out isOutputSignal] && $onward ne "NULL" && ![dict exists $seen $onward]} {
                        dict set seen $onward 1
                        lappend next $onward
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set stages 0
    set latches 0
    set end ""
    set last_flop ""
    set clocks {}
    while {$net ne "NULL" && $stages < 200000} {
        set step [chain_step $net]
        if {$step eq ""} {
            break
        }
        lassign $step kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "flop"} {
            incr stages
            set last_flop [$object getName]
            set clock [[[$object findITerm CLK] getNet] getName]
            if {![llength $clocks] || [lindex $clocks end] ne $clock} {
                lappend clocks $clock
            }
            set net [[$object findITerm QN] getNet]
        } else {
            incr latches
            set net [[$object findITerm Q] getNet]
        }
    }
    set ends_on_first_stage [expr {[regexp {\.meta(\$.*)?$} $last_flop] ? "true" : "false"}]
    lappend chains "{\"scan_in\": [json_string [$bterm getName]], \"scan_out\": [json_string $end], \"stages\": $stages, \"lockup_latches\": $latches, \"clock_nets\": \[[join [lmap clock $clocks {json_string $clock}] {, }]\], \"last\": [json_string $last_flop], \"ends_on_synchronizer_first_stage\": $ends_on_first_stage}"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|ASYNC)} $name]} {
        incr plain_flops
    }
}

set file [open $build/floorplan.json w]
puts $file "\{"
puts $file "  \"design\": [json_string [$block getName]],"
puts $file "  \"die\": [box_json $die],"
puts $file "  \"core\": [box_json $core],"
puts $file "  \"core_area_um2\": [format %.2f [expr {$core_area / $unit / $unit}]],"
puts $file "  \"cell_area_um2\": [format %.2f [expr {$cell_area / $unit / $unit}]],"
puts $file "  \"macro_area_um2\": [format %.2f [expr {$macro_area / $unit / $unit}]],"
puts $file "  \"utilization_pct\": [format %.2f $utilization],"
puts $file "  \"cells\": $cells,"
puts $file "  \"taps\": $taps,"
puts $file "  \"slvt_cells\": $slvt,"
puts $file "  \"slvt_pct\": [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]],"
puts $file "  \"scan_flops\": $scan_flops,"
puts $file "  \"plain_flops\": $plain_flops,"
puts $file "  \"layers\": {\"signal\": [json_string $::env(SIGNAL_LAYERS)], \"clock\": [json_string $::env(CLOCK_LAYERS)], \"supply_top\": [json_string $supply_top]},"
puts $file "  \"macros\": \[[join $macros {, }]\],"
puts $file "  \"chains\": \[\n    [join $chains ",\n    "]\n  \],"
puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
puts $file "\}"
close $file
utl::report "summary: [format %.1f $utilization]% utilization, $cells cells, [llength $chains] chains"
