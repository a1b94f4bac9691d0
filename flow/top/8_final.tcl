source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage $build/7_route.odb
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
source flow/common/clock_report.tcl
set trunk_stage 8_final
source flow/top/trunk_report.tcl
report_power -corner ss > $reports/8_final_power.rpt

write_def $build/final.def
write_verilog $build/final.v
save_stage 8_final

