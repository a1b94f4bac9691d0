source flow/common/setup.tcl
load_stage $build/4_place.odb

# every endpoint and port constrained, no loop, every register clocked
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks]
if {!$clean} {
    puts "CHECK FAIL place_gate: check_setup found unconstrained or unclocked logic"
    exit 1
}

# legal cells and macros
check_placement -verbose

# every supply pin on its net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/ci_grid_$net.rpt
}

puts "CHECK PASS place_gate"
