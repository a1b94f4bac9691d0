source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints

# outline from the lane abstract
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lane_master [[ord::get_db] findMaster bmrx_lane]
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# lane origins sit on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in y (rows and M4 tracks)
set x_grid 0.432
set y_grid 2.16
set channel 10.0
set lane_pitch [expr {ceil(($lane_width + $channel) / $x_grid) * $x_grid}]
set end_margin [expr {ceil(6.0 / $x_grid) * $x_grid}]
set lane_y [expr {2 * $y_grid}]
set lane_top [expr {$lane_y + $lane_height}]

# spine: clock band over the lanes, then the SRAM row flush with the core's north edge, so that no short rows lie above it
set band 16.0
set core_margin 0.54
set die_width [expr {2 * $end_margin + 7 * $lane_pitch + $lane_width}]
set die_width [expr {ceil($die_width / $x_grid) * $x_grid}]
set die_height [expr {ceil(($lane_top + $band + $ram_height + $core_margin) / $y_grid) * $y_grid}]
# SRAM pins sit 0.06 um above a multiple of 0.288 um, so a y on the 0.048 um grid puts them on M4 tracks
set ram_y [expr {floor(($die_height - $core_margin - $ram_height) / 0.048) * 0.048}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
setup_design
puts [format "floorplan: die %.3f x %.3f um, lane pitch %.3f um, channel %.3f um, SRAM row at y %.3f um" \
    $die_width $die_height $lane_pitch [expr {$lane_pitch - $lane_width}] $ram_y]

# lanes and SRAMs
source flow/top/macros.tcl

# rows, taps and keep-outs; rows stop 1.5 um under and over a macro, past the 1 um halo of its grid, so that the last
# rail still meets a strap
cut_rows -halo_width_x 1.0 -halo_width_y 1.5
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.5

# soft blockages keep the spine logic out of the channels and the strip under the lanes, which are left to buffers
for {set lane 0} {$lane < 7} {incr lane} {
    set left [expr {$end_margin + $lane * $lane_pitch + $lane_width}]
    create_blockage -soft -region [list $left $core_margin [expr {$left + $lane_pitch - $lane_width}] $lane_top]
}
create_blockage -soft -region [list $end_margin $core_margin [expr {$die_width - $end_margin}] $lane_y]

# pins
source flow/top/pins.tcl

source flow/common/scan_swap.tcl

save_stage 2_floorplan
