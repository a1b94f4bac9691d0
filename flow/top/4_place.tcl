source flow/common/setup.tcl

load_stage $build/3_pdn.odb
source flow/top/fixed_cells.tcl
run_hook before_place

# the regional gates and their enable registers stand over their lanes' clock pins while the placer runs, so that it
# keeps the enable logic beside them; the trunk moves them to its taps when the clock tree is built
set held {}
for {set lane 0} {$lane < 8} {incr lane} {
    set pin [[$block findInst u_lane$lane] findITerm dsp_clk]
    set gate [[driver_of [$pin getNet]] getInst]
    set enable [[driver_of [[$gate findITerm ENA] getNet]] getInst]
    lassign [pin_centre $pin] x y
    place_fixed $gate $x [expr {$y + 2.0}]
    place_fixed $enable [expr {$x + 1.0}] [expr {$y + 2.0}]
    lappend held $gate $enable
}

# the spine is sparse, so a moderate density keeps each leaf store close to its lane and SRAM
global_placement -timing_driven -routability_driven -density 0.6
foreach inst $held {
    $inst setPlacementStatus PLACED
}
source flow/common/clock_gates.tcl

# the top's two chains follow the placement
set ::env(SCAN_CHAINS) {16 17}
# the last chain runs dsp_clk, ring_clk, dsp_clk, mac_clk, dsp_clk: every hop is a functional crossing with its own
# bound, where a hop from ring_clk straight to mac_clk would be the only path between those two clocks, and the
# chain's ports, timed against dsp_clk, meet dsp_clk registers
set ::env(SCAN_SANDWICH) 1
set ::env(SCAN_CHAIN_FILE) $build/scan_chains.json
source flow/common/scan_stitch.tcl
source flow/top/scan_paths.tcl

# port buffers, the shift enable tree and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# test_mode is a constant in both modes, so timing gives its tree to the gates' test enables no slew, and electrical
# repair sees that tree only with the constant lifted
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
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
save_stage 4_place
