set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_OUT)
set report_dir $::env(SYNTH_REPORTS)

# libraries
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# sources
set files {}
foreach file $::env(SYNTH_FILES) {
    lappend files $file
}
read_rtl -top $top {*}$files

# registers stay as written, so the flow and the checks can name them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# wire estimate from the platform's layers
read_lef $::env(TECH_LEF) $::env(CELL_LEFS)
flow_source $::env(PLATFORM_RC)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the inner stages guide the equivalence checker
synthesize -effort high -stages $out_dir/stages

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist $out_dir/1_synth.v
