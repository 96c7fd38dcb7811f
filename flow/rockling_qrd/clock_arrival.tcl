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

# BANK CLOCK GATES
# Each bank's clock pins behind their gates against its tile's flops, and the worst enable slack
# of the two gates, setup at SS and hold at FF.
proc report_bank_clocks {} {
  set insertion_ps [expr { ([tile_clock_tree_ps $::env(TILE_LIB_SLOW) min] \
    + [tile_clock_tree_ps $::env(TILE_LIB_SLOW) max]) / 2.0 }]
  for { set t 0 } { $t < 8 } { incr t } {
    set arrivals {}
    set slacks {max {} min {}}
    foreach pin {wclk rclk} {
      set clock_pin [get_pins u_bank$t.u_ram/$pin]
      lappend arrivals [pin_arrival_ps $clock_pin slow] [pin_arrival_ps $clock_pin fast]
      set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
        -filter "direction == output"]]
      foreach {kind corner} {max slow min fast} {
        set path [lindex [find_timing_paths -to [get_pins -of_objects $gate -filter "name == ENA"] \
          -path_delay $kind -corner $corner] 0]
        if { $path eq "" } {
          utl::error FLW 938 "No $kind path to the enable of [get_full_name $gate]."
        }
        dict lappend slacks $kind [get_property $path slack]
      }
    }
    set flops_ps [expr { [pin_arrival_ps [get_pins u_tile$t/core_clk] slow] + $insertion_ps }]
    utl::info FLW 939 [format "Bank %d: wclk %.1f ps (SS) %.1f ps (FF), rclk %.1f ps (SS) %.1f ps (FF),\
      tile flops about %.1f ps (SS); gate enables setup %.1f ps (SS), hold %.1f ps (FF)." $t {*}$arrivals \
      $flops_ps [tcl::mathfunc::min {*}[dict get $slacks max]] [tcl::mathfunc::min {*}[dict get $slacks min]]]
  }
}
