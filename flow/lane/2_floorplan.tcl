source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

# outline: about 4,650 um2 of cells after the tree and repair fill 58% of a 107.1 x 74.8 um core
set width 109.296
set height 76.95

# four rows and twenty sites between core and die keep the edge pins clear of the rails
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
setup_design

# well taps and row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/common/scan_swap.tcl

# pins by side
set north_pins {seed_* wb_* slot_* sym_* busy cfg_pending dsp_rst_n ring_rst_n ring_clk}
set south_pins {smp_* scan_en scan_in* scan_out*}
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [get_ports ring_in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports ring_out_*] -region right:*
place_pin -pin_name dsp_clk -layer M3 -location [list [expr {$width / 2}] $height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2

save_stage 2_floorplan
