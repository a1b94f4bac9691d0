# Hold repair on the routed layout, as a scripted ECO. The caller has loaded the routed database with one mode's
# constraints and names the stage (hold_stage) and the margin (hold_margin, ps). The layout is extracted as sign-off
# extracts it; only the cells that the repair adds move, and only the nets that they touch are routed again.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
proc read_extracted {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/${::hold_stage}.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build/${::hold_stage}.spef
    }
}
read_extracted
set report $reports/$hold_stage.rpt
report_worst_slack -max -digits 1 > $report
report_checks -path_delay min -scenes ss -format slack_only -digits 1 >> $report
report_checks -path_delay min -scenes ff -format slack_only -digits 1 >> $report

set held {}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

global_route -start_incremental
if {[info exists hold_before_repair]} {
    eval $hold_before_repair
}
repair_timing -hold -hold_margin $hold_margin
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend added $inst
    }
}
if {[llength $added]} {
    detailed_placement
    check_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# the wires of every net that a new cell touches are routed again
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $added]} {
    detailed_route -output_drc $reports/${hold_stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
utl::report "$hold_stage: [llength $added] cells added, [dict size $touched] nets routed again"

read_extracted
set file [open $report a]
puts $file "after repair at a margin of $hold_margin ps, [llength $added] cells added, [dict size $touched] nets routed again:"
close $file
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay min -scenes ss -format slack_only -digits 1 >> $report
report_checks -path_delay min -scenes ff -format slack_only -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
file delete $build/${hold_stage}.spef
