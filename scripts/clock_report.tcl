set root [file dirname [file dirname [file normalize [info script]]]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set check_name "clock_report_$level"
if {$level ni {lane top}} {
    puts "CHECK FAIL clock_report: LEVEL must be lane or top"
    exit 1
}
set design [dict get {lane bmrx_lane top heron_bmrx} $level]
set out_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "$root/build/checks/clock"}]
file mkdir $out_dir

# limits
set insertion_limit 600.0
set domain_skew_limit 100.0
set lane_skew_limit 80.0
set lane_pin_spread_limit 25.0
set slvt_limit_pct 25.0
set lane_budget 200.0

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {reason} {
    puts "CHECK FAIL $::check_name: $reason"
    exit 1
}

proc read_result {path} {
    set values {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict lappend values $key $value
        }
    }
    close $file
    return $values
}

proc run_corners {} {
    global level design out_dir
    set corners [env_or CORNERS "SS FF"]
    set rows {}
    set faults {}
    set notes {}

    # the top builds on the lane's own run, which must be newer than the lane's netlist
    if {$level eq "top"} {
        foreach corner $corners {
            set lane_result $out_dir/bmrx_lane_$corner.txt
            if {![file exists $lane_result]} {
                fail "no lane result for $corner in $out_dir; run the lane first"
            }
            set netlist [lindex [dict get [read_result $lane_result] netlist] 0]
            if {[file exists $netlist] && [file mtime $netlist] > [file mtime $lane_result]} {
                fail "the lane result for $corner is older than $netlist; run the lane again"
            }
        }
    }

    foreach corner $corners {
        set ::env(CORNER) $corner
        set log $out_dir/${design}_$corner.log
        file delete -force $out_dir/${design}_$corner.txt
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads [env_or THREADS 4] -exit [info script] > $log 2>@1}]
        if {![file exists $out_dir/${design}_$corner.txt]} {
            lappend faults "$corner session gave no result (see $log)"
            continue
        }
        set result [read_result $out_dir/${design}_$corner.txt]
        if {[dict exists $result row]} {
            foreach row [dict get $result row] {
                lappend rows [linsert [split $row "\t"] 0 $corner]
            }
        }
        if {[dict exists $result fault]} {
            foreach fault [dict get $result fault] {
                lappend faults "$corner: $fault"
            }
        } elseif {$status} {
            lappend faults "$corner session ended with an error (see $log)"
        }
        if {[dict exists $result parasitics]} {
            lappend notes "$corner parasitics: [lindex [dict get $result parasitics] 0]"
        }
    }

    set format "%-6s  %-34s  %-28s  %-14s  %s"
    puts [format $format corner item measured limit result]
    puts [format $format ------ [string repeat - 34] [string repeat - 28] [string repeat - 14] ------]
    foreach row $rows {
        puts [format $format {*}$row]
    }
    puts ""
    foreach note $notes {
        puts $note
    }
    foreach fault $faults {
        puts "fault: $fault"
    }
    if {[llength $faults]} {
        fail "[lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
    }
    puts "CHECK PASS $::check_name"
    exit 0
}

# parent: one session for each corner, then the verdict
if {![info exists ::env(CORNER)]} {
    if {[catch run_corners message]} {
        fail "cannot run: $message"
    }
}

# child: one corner
set corner $::env(CORNER)
set signoff_dir [env_or SIGNOFF_DIR $root/build/signoff/$design]
set netlist [env_or NETLIST $signoff_dir/layout/final.v]
set spef [env_or SPEF $signoff_dir/parasitics/$corner.spef]
set sdc [env_or SDC $root/constraints/$design.func.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_build [env_or LANE_BUILD $root/build/lane]
set lane_lib [env_or LANE_LIB $lane_build/bmrx_lane_$corner.lib]
set lane_lef [env_or LANE_LEF $lane_build/bmrx_lane.lef]
set result_file $out_dir/${design}_$corner.txt
set inputs [list $netlist $sdc]
if {$spef ne "none"} {
    lappend inputs $spef
}
if {$level eq "top"} {
    lappend inputs $lane_lib
}
foreach path $inputs {
    if {![file exists $path]} {
        set file [open $result_file w]
        puts $file "fault missing $path"
        close $file
        exit 1
    }
}

# views of the corner
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    if {$level eq "top"} {
        read_lef $lane_lef
    }
}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "top"} {
    read_liberty $lane_lib
}

read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
    read_spef $spef
}

set rows {}
set faults {}
proc row {item measured limit good} {
    lappend ::rows [join [list $item $measured $limit [expr {$good ? "ok" : "MISS"}]] "\t"]
    return $good
}

set clock [get_clocks dsp_clk]
set scale [expr {[get_property $clock period] < 10.0 ? 1000.0 : 1.0}]
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return [expr {$value * $::scale}]
}

# sinks of the dsp_clk domain
set flop_arrivals {}
set missing {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || $ref eq "bmrx_lane"} {
        continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
        lappend missing [get_full_name $pin]
    } else {
        dict set flop_arrivals [get_full_name $pin] $value
    }
}
set sram_arrivals {}
set lane_arrivals {}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || $ref eq "bmrx_lane"} {
        set pin_name [expr {$ref eq "bmrx_lane" ? "dsp_clk" : "clk"}]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne $pin_name} {
                continue
            }
            set value [arrival $pin]
            if {$value eq ""} {
                lappend missing [get_full_name $pin]
            } elseif {$ref eq "bmrx_lane"} {
                dict set lane_arrivals [get_property $cell full_name] $value
            } else {
                dict set sram_arrivals [get_full_name $pin] $value
            }
        }
    }
}
if {![dict size $flop_arrivals]} {
    lappend faults "no dsp_clk register found"
}
if {[llength $missing]} {
    lappend faults "[llength $missing] dsp_clk sinks without a clock arrival, such as [lindex $missing 0]"
}

proc extremes {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# cells by threshold flavour, fill, taps, decaps and blocks left out
set cells 0
set slvt 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref] || [string match fakeram* $ref] || $ref eq "bmrx_lane"} {
        continue
    }
    incr cells
    if {[string match *_SL $ref]} {
        incr slvt
    }
}

set result [open $result_file w]
puts $result "corner $corner"
puts $result "netlist [file normalize $netlist]"
puts $result "parasitics [expr {$spef eq "none" ? "none" : $spef}]"
lassign [extremes [dict values $flop_arrivals]] flop_min flop_max flop_mean

if {$level eq "lane"} {
    set skew [expr {$flop_max - $flop_min}]
    row "dsp_clk registers" [dict size $flop_arrivals] "" 1
    row "pin to register, mean" [format "%.1f ps" $flop_mean] "" 1
    row "pin to register, min to max" [format "%.1f to %.1f ps" $flop_min $flop_max] "budget $lane_budget" 1
    if {![row "skew within the lane" [format "%.1f ps" $skew] "$lane_skew_limit" [expr {$skew <= $lane_skew_limit}]]} {
        lappend faults [format "lane skew %.1f ps over %.0f" $skew $lane_skew_limit]
    }
    puts $result "pin_to_register_min $flop_min"
    puts $result "pin_to_register_max $flop_max"
    puts $result "pin_to_register_mean $flop_mean"
    puts $result "lane_skew $skew"
    set block_cells $cells
    set block_slvt $slvt
} else {
    set lane_result [read_result $out_dir/bmrx_lane_$corner.txt]
    foreach key {pin_to_register_min pin_to_register_max lane_skew cells slvt_cells} {
        if {![dict exists $lane_result $key]} {
            lappend faults "lane result for $corner has no $key"
            dict set lane_result $key 0
        }
    }
    set inner_min [lindex [dict get $lane_result pin_to_register_min] 0]
    set inner_max [lindex [dict get $lane_result pin_to_register_max] 0]
    set inner_skew [lindex [dict get $lane_result lane_skew] 0]

    if {[dict size $lane_arrivals] != 8} {
        lappend faults "[dict size $lane_arrivals] lane clock pins found, not 8"
    }
    set all {}
    dict for {name value} $flop_arrivals {
        lappend all $value
    }
    dict for {name value} $sram_arrivals {
        lappend all $value
    }
    dict for {name value} $lane_arrivals {
        lappend all [expr {$value + $inner_min}] [expr {$value + $inner_max}]
    }
    lassign [extremes $all] domain_min domain_max
    lassign [extremes [dict values $lane_arrivals]] pin_min pin_max pin_mean
    lassign [extremes [dict values $sram_arrivals]] sram_min sram_max
    set spread [expr {$pin_max - $pin_min}]
    set skew [expr {$domain_max - $domain_min}]

    row "top registers, min to max" [format "%.1f to %.1f ps" $flop_min $flop_max] "" 1
    row "SRAM clock pins, min to max" [format "%.1f to %.1f ps" $sram_min $sram_max] "" 1
    row "lane clock pins, min to max" [format "%.1f to %.1f ps" $pin_min $pin_max] "" 1
    row "lane pin to register (lane run)" [format "%.1f to %.1f ps" $inner_min $inner_max] "budget $lane_budget" 1
    set insertion_good [expr {$domain_max <= $insertion_limit || $corner ne "SS"}]
    if {![row "insertion, worst sink" [format "%.1f ps" $domain_max] \
            [expr {$corner eq "SS" ? $insertion_limit : "reported"}] $insertion_good]} {
        lappend faults [format "insertion %.1f ps over %.0f" $domain_max $insertion_limit]
    }
    if {![row "skew across the domain" [format "%.1f ps" $skew] $domain_skew_limit [expr {$skew <= $domain_skew_limit}]]} {
        lappend faults [format "domain skew %.1f ps over %.0f" $skew $domain_skew_limit]
    }
    if {![row "skew within each lane (lane run)" [format "%.1f ps" $inner_skew] $lane_skew_limit \
            [expr {$inner_skew <= $lane_skew_limit}]]} {
        lappend faults [format "lane skew %.1f ps over %.0f" $inner_skew $lane_skew_limit]
    }
    if {![row "spread at the lane clock pins" [format "%.1f ps" $spread] $lane_pin_spread_limit \
            [expr {$spread <= $lane_pin_spread_limit}]]} {
        lappend faults [format "lane pin spread %.1f ps over %.0f" $spread $lane_pin_spread_limit]
    }
    dict for {name value} $lane_arrivals {
        puts $result "lane_pin $name $value"
    }
    set lane_cells [lindex [dict get $lane_result cells] 0]
    set lane_slvt [lindex [dict get $lane_result slvt_cells] 0]
    set block_cells [expr {$cells + [dict size $lane_arrivals] * $lane_cells}]
    set block_slvt [expr {$slvt + [dict size $lane_arrivals] * $lane_slvt}]
    row "SLVT share, own cells" [format "%.2f%% (%d of %d)" [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells] "" 1
}

set share [expr {100.0 * $block_slvt / max($block_cells, 1)}]
if {![row "SLVT share[expr {$level eq "top" ? ", with lanes" : ""}]" \
        [format "%.2f%% (%d of %d)" $share $block_slvt $block_cells] "$slvt_limit_pct%" [expr {$share <= $slvt_limit_pct}]]} {
    lappend faults [format "SLVT share %.2f%% over %.0f%%" $share $slvt_limit_pct]
}
puts $result "cells $cells"
puts $result "slvt_cells $slvt"
foreach row $rows {
    puts $result "row $row"
}
foreach fault $faults {
    puts $result "fault $fault"
}
close $result
foreach row $rows {
    puts [join [split $row "\t"] "  "]
}
exit [expr {[llength $faults] ? 1 : 0}]
