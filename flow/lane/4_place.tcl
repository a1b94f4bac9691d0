source flow/common/setup.tcl

load_stage $build/3_pdn.odb

global_placement -timing_driven -routability_driven -density 0.65
source flow/common/clock_gates.tcl

# chains follow the placement
set ::env(SCAN_CHAINS) {0 1}
set ::env(SCAN_CHAIN_FILE) $build/scan_chains.json
source flow/common/scan_stitch.tcl

# port buffers, the shift enable tree and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on the placed design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
source flow/common/summary.tcl
write_def $build/4_place.def
write_verilog $build/4_place.v
save_stage 4_place
