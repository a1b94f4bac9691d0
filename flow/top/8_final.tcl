source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/7_route_shift.odb
source flow/top/scan_paths.tcl

# fill every gap, single sites included, with fillers of each flavour in use
set fillers {}
foreach flavour $::env(VT_FLAVOURS) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_[vt_tag $flavour]
    }
}
filler_placement $fillers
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

# slew and load with the test enable tree in view, which the constant on test_mode hides from timing
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_final_electrical.rpt
set_case_analysis 0 [get_ports test_mode]
source flow/common/clock_report.tcl
set trunk_stage 8_final
source flow/top/trunk_report.tcl
report_power -corner ss > $reports/8_final_power.rpt

# static drop at the slow corner, fed at the bumps. The platform gives M8 and M9 no resistance, which stops the
# analysis, so they take the extraction rules' values. Each SRAM counts 2 mW, and the lanes' own current is left to
# sign-off, which takes it from the lane's run.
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

