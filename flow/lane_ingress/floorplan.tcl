# OUTLINE
# Rows stop short of the top and bottom edges, where the rails would lose their vias, and short of
# the side edges, where the rails would become supply pins on M2.
set macro_grid_y 2.16
set core_margin_x 0.54
set core_top [expr {$die_height - $macro_grid_y}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" -core_area "$core_margin_x $macro_grid_y $core_right $core_top"
source $tracks_script

# MACROS
# Macro origins sit on a 2.16 um grid in y, where rows (0.27) and M4 tracks (0.048) meet,
# so every memory pin lies on an M4 track.
set site_width 0.054
set column_pitch [expr {17 * $macro_grid_y}]

# Lane buffers in name order (lane 0 lower, lane 0 upper, lane 1 lower ...): three in the west column
# and three in the middle column, facing each other across the logic channel, the last two in the
# east column, facing the read-side logic west of it. The strip above the columns takes the lane inputs.
set buffers [instances_of fakeregfile_128x64]
set middle_x [snap [expr {$core_margin_x + 8.36 + $logic_channel}] $site_width]
set east_x [snap [expr {$core_right - $east_strip - 8.36}] $site_width]
for {set slot 0} {$slot < 3} {incr slot} {
  set y [expr {$macro_grid_y + $slot * $column_pitch}]
  place_macro -macro_name [lindex $buffers $slot] -location "$core_margin_x $y" -orientation MY
  place_macro -macro_name [lindex $buffers [expr {$slot + 3}]] -location "$middle_x $y" -orientation R0
}
for {set slot 0} {$slot < 2} {incr slot} {
  set y [expr {$macro_grid_y + $slot * $column_pitch}]
  place_macro -macro_name [lindex $buffers [expr {$slot + 6}]] -location "$east_x $y" -orientation R0
}

# TAPS AND HALOS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
tap_bare_rows $tap_master

# POWER GRID
source flow/scripts/partition_grid.tcl

# PINS
source flow/lane_ingress/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
