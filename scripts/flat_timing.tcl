set root [file dirname [file dirname [file normalize [info script]]]]
set top heron_bmrx
set lane bmrx_lane
set lanes 8
set check_name flat_timing
set out_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "$root/build/checks/flat"}]
file mkdir $out_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc run_sessions {} {
    global out_dir check_name
    set rows {}
    set faults {}
    foreach mode [env_or MODES "func shift"] {
        foreach corner [env_or CORNERS "SS FF"] {
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set stem $out_dir/${mode}_$corner
            file delete -force $stem.txt
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads [env_or THREADS 4] -exit [info script] > $stem.log 2>@1}]
            if {![file exists $stem.txt]} {
                lappend faults "$mode $corner session gave no result (see $stem.log)"
                lappend rows [list $mode $corner - - - - - - - "no result"]
                continue
            }
            set file [open $stem.txt]
            set values {}
            foreach line [split [read $file] "\n"] {
                if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
                    dict lappend values $key $value
                }
            }
            close $file
            if {[dict exists $values fault]} {
                foreach fault [dict get $values fault] {
                    lappend faults "$mode $corner: $fault"
                }
            } elseif {$status || ![dict exists $values partial]} {
                lappend faults "$mode $corner session ended with an error (see $stem.log)"
            }
            if {![dict exists $values partial]} {
                lappend rows [list $mode $corner - - - - - - - "no result"]
                continue
            }
            set row [list $mode $corner]
            foreach key {setup_wns setup_tns hold_wns hold_tns unannotated partial unclocked} {
                lappend row [lindex [dict get $values $key] 0]
            }
            lappend row [expr {[dict exists $values fault] ? "MISS" : "ok"}]
            lappend rows $row
        }
    }
    set format "%-6s  %-6s  %10s  %12s  %10s  %12s  %13s  %8s  %9s  %s"
    puts [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "no parasitics" partial unclocked result]
    puts [format $format ------ ------ ---------- ------------ ---------- ------------ ------------- -------- --------- ------]
    foreach row $rows {
        puts [format $format {*}$row]
    }
    puts "slacks in ps; the limit is 0 for every slack, no loaded net without parasitics and no register without a clock"
    puts "partial counts the drivers whose loads are not all joined to them by resistors, which is reported only"
    puts ""
    foreach fault $faults {
        puts "fault: $fault"
    }
    if {[llength $faults]} {
        puts "CHECK FAIL $check_name: [lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
        exit 1
    }
    puts "CHECK PASS $check_name"
    exit 0
}

# parent: a session for each mode and corner, then the verdict
if {![info exists ::env(MODE)] || ![info exists ::env(CORNER)]} {
    if {[catch run_sessions message]} {
        puts "CHECK FAIL $check_name: cannot run: $message"
        exit 1
    }
}

# child: one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set result_file $out_dir/${mode}_$corner.txt
set top_dir [env_or TOP_SIGNOFF $root/build/signoff/$top]
set lane_dir [env_or LANE_SIGNOFF $root/build/signoff/$lane]
set top_netlist [env_or TOP_NETLIST $top_dir/layout/final.v]
set lane_netlist [env_or LANE_NETLIST $lane_dir/layout/final.v]
set top_spef [env_or TOP_SPEF $top_dir/parasitics/$corner.spef]
set lane_spef [env_or LANE_SPEF $lane_dir/parasitics/$corner.spef]
set sdc [env_or SDC_DIR $root/constraints]/$top.$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
# The sequential cells are read as sign-off reads them, from the copies in its liberty folder, in which the clock
# gates' falling arc from CLK to GCLK carries no condition on ENA and SE. With the kit's own views and the constraints
# read before the parasitics, the mean clock arrival that the shift mode's port budgets stand against was taken over
# the 3,933 registers behind no clock gate alone, of 46,960 (release 2.1's layout, runs/019).
set seq_dir [env_or SEQ_LIB_DIR $top_dir/liberty$platform/lib/NLDM]
set seq_libs [lmap flavour {LVT RVT SLVT} {format %s/asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib $seq_dir $flavour $corner}]

set inputs [list $top_netlist $lane_netlist $sdc {*}$seq_libs]
if {$top_spef ne "none"} {
    lappend inputs $top_spef $lane_spef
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
}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels' netlists, linked with the lanes kept as instances so that their parasitics can be read under them
read_verilog $lane_netlist
read_verilog $top_netlist
if {[info commands read_lef] ne ""} {
    link_design -hier $top
} else {
    link_design $top
}

# parasitics before constraints, as sign-off reads them, so that the port budgets' reference registers are chosen
# on the extracted layout
if {$top_spef ne "none"} {
    read_spef $top_spef
    for {set index 0} {$index < $lanes} {incr index} {
        read_spef -path u_lane$index $lane_spef
    }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# slacks
set scale [expr {[get_property [lindex [all_clocks] 0] period] < 100.0 ? 1000.0 : 1.0}]
set file [open $result_file w]
set faults {}
foreach {kind delay} {setup max hold min} {
    set wns [expr {[worst_slack -$delay] * $scale}]
    set tns [expr {[total_negative_slack -$delay] * $scale}]
    if {abs($wns) > 1e6} {
        lappend faults "no $kind path is timed"
        set wns 0
    }
    puts $file [format "${kind}_wns %.1f" $wns]
    puts $file [format "${kind}_tns %.1f" $tns]
    if {$wns < 0} {
        lappend faults [format "$kind WNS %.1f ps, TNS %.1f ps" $wns $tns]
    }
}

# every register of both levels takes a clock in the mode, and the clock's edges arrive at it; a register that takes
# none, or whose clock stops at a cell on the way, goes untimed
set unclocked 0
set unclocked_example ""
foreach pin [all_registers -clock_pins] {
    set arrives 0
    foreach property {arrival_max_rise arrival_max_fall} {
        if {[string is double -strict [get_property $pin $property]]} {
            set arrives 1
        }
    }
    if {![llength [get_property $pin clocks]] || !$arrives} {
        incr unclocked
        if {$unclocked_example eq ""} {
            set unclocked_example [get_full_name $pin]
        }
    }
}
if {$unclocked > 0} {
    lappend faults "$unclocked registers reached by no clock, such as $unclocked_example"
}

# every loaded net carries parasitics once the SPEF files are read; a driver on a net with no load may have none
set unannotated "-"
set partial "-"
if {$top_spef ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        set unannotated "unread"
        lappend faults "parasitic annotation report not understood"
    } else {
        set unannotated 0
        set example ""
        set in_list 0
        foreach line [split $report "\n"] {
            if {[string match "Found * partially unannotated drivers*" $line]} {
                break
            }
            if {[string match "Found * unannotated drivers*" $line]} {
                set in_list 1
                continue
            }
            set name [string trim $line]
            if {!$in_list || $name eq ""} {
                continue
            }
            set driver [get_pins -quiet $name]
            if {[llength $driver]} {
                set net [get_nets -quiet -of_objects $driver]
            } else {
                set net [get_nets -quiet $name]
            }
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr unannotated
                if {$example eq ""} {
                    set example $name
                }
            }
        }
        if {$unannotated > 0} {
            lappend faults "$unannotated loaded nets without parasitics, such as the one driven by $example"
        }
    }
} else {
    lappend faults "no parasitics read"
}
puts $file "partial $partial"
puts $file "unclocked $unclocked"
puts $file "unannotated $unannotated"
foreach fault $faults {
    puts $file "fault $fault"
}
close $file

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
exit [expr {[llength $faults] ? 1 : 0}]
