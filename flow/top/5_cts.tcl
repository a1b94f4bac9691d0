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

# each SRAM clock pin joins the nearest leaf of its own column's register tree
foreach pin $sram_clocks {
    lassign [pin_centre $pin] x y
    set best ""
    set best_distance 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers} {
            continue
        }
        lassign [pin_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    utl::report "sram clock: [[$pin getInst] getName] on [$best getName], driver [format %.1f $best_distance] um away"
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

repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
set trunk_stage 5_cts
source flow/top/trunk_report.tcl
save_stage 5_cts
