source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/7_route.odb

# fill every gap, single sites included
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
report_stage 8_final
source flow/common/clock_report.tcl
report_power -corner ss > $reports/8_final_power.rpt

# static drop at the slow corner, fed over the M5 strap pins as the top feeds them
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0 -corner ss
foreach net {VDD VSS} {
    with_output_to_variable drop {analyze_power_grid -net $net -corner ss}
    set file [open $reports/8_final_ir_$net.rpt w]
    puts $file $drop
    close $file
}

write_def $build/final.def
write_verilog $build/final.v
save_stage 8_final
