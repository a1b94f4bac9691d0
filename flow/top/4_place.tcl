source flow/common/setup.tcl

load_stage $build/3_pdn.odb
run_hook before_place

# the spine is sparse, so a moderate density keeps each leaf store close to its lane and SRAM
global_placement -timing_driven -routability_driven -density 0.6

# the top's two chains follow the placement
set ::env(SCAN_CHAINS) {16 17}
set ::env(SCAN_CHAIN_FILE) $build/scan_chains.json
source flow/common/scan_stitch.tcl
source flow/top/scan_paths.tcl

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
save_stage 4_place
