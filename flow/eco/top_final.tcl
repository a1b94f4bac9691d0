source flow/common/setup.tcl

# 1.0's routed and filled top, timed with the lane views of the ECO
set ::clock_tree_built 1
load_stage $::env(ECO_BASE)
source flow/top/scan_paths.tcl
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
set trunk_stage 8_final
source flow/top/trunk_report.tcl
report_power -corner ss > $reports/8_final_power.rpt

# static drop at the slow corner, fed at the bumps, as 1.0's final stage reads it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner ss
    }
}
set supply_volts {VDD 0.63 VSS 0.0}
source flow/top/power_sources.tcl
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [dict get $supply_volts $net] -corner ss
    with_output_to_variable drop {analyze_power_grid -net $net -corner ss -vsrc [dict get $source_files $net]}
    set file [open $reports/8_final_ir_$net.rpt w]
    puts $file $drop
    close $file
}

write_def $build/final.def
write_verilog $build/final.v
save_stage 8_final
