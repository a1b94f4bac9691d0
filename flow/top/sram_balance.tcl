# Each SRAM clock pin hangs on its column's root through a buffer, a tree's depth ahead of the column's registers,
# which the lanes' registers then follow by the lanes' own insertion. Left there, the SRAM pins lead the lanes'
# registers by about 150 ps at SS, more than the 100 ps of skew that the dsp_clk domain allows. Buffers between the
# column's net and the SRAM's clock buffer bring each SRAM pin to sram_lead ps ahead of its lane's registers. The
# SRAM's write inputs then gain setup, its read outputs, which have several hundred ps to spare, lose as much, and
# hold at its inputs is left to repair. A lead of 70 ps left the write inputs 89 ps of setup at SS and the domain
# 113 ps of skew, so 40 ps keeps both in bounds. Runs after balance.tcl, whose lane_delay and procs it reads.
set sram_lead 40.0
for {set lane 0} {$lane < 8} {incr lane} {
    set sram_buffer [$block findInst dsp_clk_sram$lane]
    if {$sram_buffer eq "NULL"} {
        error "no SRAM clock buffer dsp_clk_sram$lane"
    }
    set sram_pin [get_pins dsp_clk_sram$lane/A]
    lassign [rising_arrival [get_pins u_lane$lane/dsp_clk] $balance_scene] early late
    set target [expr {($early + $late) / 2.0 + $lane_delay - $sram_lead}]
    foreach iterm [[[$sram_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set sink $iterm
        }
    }
    # behind the SRAM's gate, the SRAM's own clock pin is measured
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
        foreach iterm [[[[$sink getInst] findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
            }
        }
    }
    set clock_pin [get_pins -of_objects [get_cells [[$sink getInst] getName]] -filter "name == [[$sink getMTerm] getName]"]
    set box [$sram_buffer getBBox]
    set stages 0
    while {$stages < 10} {
        lassign [rising_arrival $clock_pin $balance_scene] early late
        if {$target - ($early + $late) / 2.0 < 10.0} {
            break
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sram_pin \
            -location [list [expr {[$box xMin] / double($dbu) - 1.0 - $stages}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name dsp_clk_sram${lane}_delay -net_name dsp_clk_sram${lane}_delay
        detailed_placement
        estimate_parasitics -placement
        incr stages
    }
    lassign [rising_arrival $clock_pin $balance_scene] early late
    utl::report [format "sram balance: lane %d SRAM clock at %.1f ps against %.1f ps, %d buffers added" \
        $lane [expr {($early + $late) / 2.0}] $target $stages]
}
