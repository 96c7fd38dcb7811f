set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr { [$die dx] / double($dbu) }]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]

# STREAMS ON THE WEST EDGE
# Both streams face the strip, below the tile row, in a fixed order on every fourth M4 track from
# the south: the ingest bits, its handshake, then the result's. The placement hook puts each
# ingest landing register beside its pin before placement, so the order is set here and not by
# the pin placer.
set strip_top [expr { $::env(TILE_ROW_Y) - $::env(MACRO_ROWS_HALO_Y) }]
set stream_pins {}
for { set bit 0 } { $bit < [llength [get_ports s_axis_tdata*]] } { incr bit } {
  lappend stream_pins "s_axis_tdata\[$bit\]"
}
lappend stream_pins s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tready m_axis_tvalid m_axis_tlast
for { set bit 0 } { $bit < [llength [get_ports m_axis_tdata*]] } { incr bit } {
  lappend stream_pins "m_axis_tdata\[$bit\]"
}
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set first_track 0
while { [lindex $m4_tracks $first_track] < [$core yMin] + $dbu / 2 } {
  incr first_track
}
set pin_step 4
set last_track [expr { $first_track + $pin_step * ([llength $stream_pins] - 1) }]
if { [lindex $m4_tracks $last_track] > $strip_top * $dbu } {
  utl::error FLW 936 "[llength $stream_pins] stream pins do not fit below the tile row."
}
set pin_width [expr { [$m4 getWidth] / double($dbu) }]
foreach name $stream_pins {
  set y [expr { [lindex $m4_tracks $first_track] / double($dbu) }]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list [expr { 4 * $pin_width }] $pin_width] \
    -force_to_die_boundary
  incr first_track $pin_step
}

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
