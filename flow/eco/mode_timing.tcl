source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $::env(TIMING_SOURCE)
foreach corner $corners {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
report_stage $::env(TIMING_REPORT)

foreach corner $corners {
    foreach path {max min} {
        set file [open $reports/$::env(TIMING_REPORT).rpt a]
        puts $file "\n$corner $path"
        close $file
        report_checks -path_delay $path -corner $corner -format slack_only -digits 1 >> $reports/$::env(TIMING_REPORT).rpt
    }
}
