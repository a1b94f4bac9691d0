source flow/common/setup.tcl

load_stage $build/4_place.odb
source flow/top/scan_paths.tcl
# nets of the clock that reach no register or macro (the trunk and the tree's upper levels) route on M6 and M7
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
run_hook before_cts

# the trunk: placed buffers from the corner to a tap over every lane, with the regional gates at the taps
source flow/top/trunk.tcl
detailed_placement
check_placement

# each register bank gate gets a tree of its own first, so that the column trees then see the gates' clock pins with
# the latency behind them and balance the gated registers against the rest
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $regional_gates && ![gates_sram $inst]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40

# mac_clk and ring_clk get ordinary trees from their multiplexers
set tree_nets $column_net_names
foreach port {mac_clk ring_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend tree_nets [[$output getNet] getName]
            }
        }
    }
}

# the tree builder grows only below the column buffers at the taps
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40

# each SRAM clock hangs on the root of its own column's register tree, through a buffer beside the SRAM's gate. The SRAM
# then takes its clock ahead of the registers that drive its inputs, which covers most of its 50 ps hold;
# sram_balance.tcl below delays it to no more than the domain's skew allows ahead of the lanes' registers.
foreach entry $sram_clocks {
    lassign $entry pin lane sram_pin
    lassign [pin_centre $sram_pin] x y
    # an SRAM's gate stands beside the SRAM's clock pin, and the buffer beside the gate
    if {$pin ne $sram_pin} {
        place_fixed [$pin getInst] [expr {$x - 3.0}] $y
        set x [expr {$x - 3.0}]
    }
    set name dsp_clk_sram$lane
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
    [$buffer findITerm A] connect [$block findNet [lindex $column_net_names $lane]]
    set output [new_net ${name}_out]
    [$buffer findITerm Y] connect $output
    $pin connect $output
    place_fixed $buffer [expr {$x - 3.0}] $y
    utl::report "sram clock: [[$pin getInst] getName] on [lindex $column_net_names $lane] through $name"
}
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
source flow/top/scan_paths.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_stage 5_cts_tree
source flow/top/trunk_report.tcl
source flow/top/balance.tcl
source flow/top/sram_balance.tcl

# placement estimates overstate the SRAMs' hold against the extracted layout, so hold is repaired to no margin here
# and the 5 ps margin waits for the estimates of global routing
repair_timing -setup -hold -hold_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
set trunk_stage 5_cts
source flow/top/trunk_report.tcl
save_stage 5_cts
