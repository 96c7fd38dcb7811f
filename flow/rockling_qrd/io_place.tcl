set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr { [$die dx] / double($dbu) }]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]

# STREAMS ON THE WEST EDGE
# Both streams face the strip, below the tile row.
set strip_top [expr { $::env(TILE_ROW_Y) - $::env(MACRO_ROWS_HALO_Y) }]
set_io_pin_constraint -region left:$core_y0-$strip_top \
  -pin_names [get_ports {s_axis_* m_axis_*}]

# REGISTERS, INTERRUPT AND SCAN ON THE SOUTH EDGE
set west_cluster_east [expr { $::env(TILE_ROW_X) + $::env(TILE_PITCH) / 2.0 }]
set_io_pin_constraint -region bottom:$core_x0-$west_cluster_east \
  -pin_names [get_ports {ahb_* irq fab_clk fab_rst_n scan_*}]

# CORE CLOCK AND RESET AT THE MIDDLE OF THE SOUTH EDGE
# The clock pin sits on the M5 track nearest the die centre, where the trunk starts.
set m5 [[ord::get_db_tech] findLayer M5]
set track_grid [$block findTrackGrid $m5]
set x_tracks [$track_grid getGridX]
set middle [expr { round($die_w / 2.0 * $dbu) }]
set clock_x [lindex $x_tracks 0]
foreach x $x_tracks {
  if { abs($x - $middle) < abs($clock_x - $middle) } {
    set clock_x $x
  }
}
set pin_height [expr { 4 * [$m5 getWidth] / double($dbu) }]
place_pin -pin_name core_clk -layer M5 -location [list [expr { $clock_x / double($dbu) }] 0] \
  -pin_size [list [expr { [$m5 getWidth] / double($dbu) }] $pin_height] -force_to_die_boundary
set reset_west [expr { $clock_x / double($dbu) - 4.0 }]
set reset_east [expr { $clock_x / double($dbu) - 1.0 }]
set_io_pin_constraint -region bottom:$reset_west-$reset_east -pin_names [get_ports core_rst_n]
