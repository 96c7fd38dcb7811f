# TILE INSERTION
# The tile's flops are clocked the tile's internal insertion after its pin. The slow view gives it
# as min_clock_tree_path and max_clock_tree_path.
proc tile_clock_tree_ps { lib_file type } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  # The brace after cell_rise(scalar) is matched by '.', which keeps the proc body balanced.
  set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 943 "No ${type}_clock_tree_path on the clock pin in $lib_file."
  }
  return $value
}

# MID ARRIVAL AT A PIN
proc pin_arrival_ps { pin corner } {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { [dict get $arrivals core_clk $corner] * 1e12 }]
}
