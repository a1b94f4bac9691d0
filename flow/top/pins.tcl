proc bit_names {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# samples and the lane's scan ports under each lane, symbols over it
for {set lane 0} {$lane < 8} {incr lane} {
    set left [expr {$end_margin + $lane * $lane_pitch + 1.0}]
    set right [expr {$end_margin + $lane * $lane_pitch + $lane_width - 1.0}]
    set south [list "smp_valid\[$lane\]"]
    foreach name {smp_xi smp_xq smp_yi smp_yq} {
        lappend south {*}[bit_names $name [expr {6 * $lane}] 6]
    }
    lappend south {*}[bit_names scan_in [expr {2 * $lane}] 2] {*}[bit_names scan_out [expr {2 * $lane}] 2]
    set_io_pin_constraint -pin_names $south -region bottom:$left-$right

    set north [concat [bit_names sym_data [expr {4 * $lane}] 4] [bit_names sym_leaf [expr {6 * $lane}] 6]]
    foreach name {sym_valid sym_first sym_last sym_error} {
        lappend north "$name\[$lane\]"
    }
    # the symbol pins stay clear of the SRAM, whose own straps cover M5 over it
    set right [expr {$end_margin + $lane * $lane_pitch + $lane_width - $ram_inset - $ram_width - 2.0}]
    set_io_pin_constraint -pin_names $north -region top:$left-$right
}

# grant stream, ring, their clocks and resets, test mode and the top's own chains at the north-west end
set north_west [concat [get_ports gnt_*] [get_ports ring_*] [get_ports {mac_clk ring_clk test_mode mac_rst_n ring_rst_n}] \
    [get_ports {scan_in[16] scan_in[17] scan_out[16] scan_out[17]}]]
set_io_pin_constraint -pin_names $north_west -region left:[expr {$lane_top + 2.0}]-[expr {$die_height - 1.0}]

# dsp_clk and scan_clk at the south-west corner, where the clock multiplexer stands
place_pin -pin_name dsp_clk -layer M4 -location {0.0 2.004} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M4 -location {0.0 3.012} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {dsp_rst_n scan_en}] -region bottom:1.0-[expr {$end_margin - 0.5}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks
