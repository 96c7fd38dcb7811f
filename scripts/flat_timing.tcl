source [file join [file dirname [info script]] timing_common.tcl]

set check flat_timing
set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set endpoint_file $::env(FLAT_ENDPOINTS)
set session "$design $mode $corner"

if { [lsearch -exact {func shift} $mode] < 0 } {
  check_fail $check "FLAT_MODE is $mode, not func or shift"
}

# Setup is judged at the slow corner and hold at the fast one.
set slack_property [dict get {slow slack_max fast slack_min} $corner]
set path_side [dict get {slow max fast min} $corner]
set analysis [dict get {slow setup fast hold} $corner]

# DESIGN
# flat: the top's netlist linked with the tile's, every copy with its own
# SPEF. model: the same top with each tile as its Liberty view.
read_corner_libraries $check $corner
if { $design eq "flat" } {
  set tiles [read_flat_top $check $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)]
} elseif { $design eq "model" } {
  require_files $check $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_LIB)
  read_liberty $::env(FLAT_TILE_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design rockling_qrd
  read_spef $::env(FLAT_TOP_SPEF)
  set tiles [get_cells -filter "ref_name == qrd_tile" *]
  if { [llength $tiles] != 8 } {
    check_fail $check "the top holds [llength $tiles] instances of qrd_tile, not 8"
  }
} else {
  check_fail $check "FLAT_DESIGN is $design, not flat or model"
}

# A placed design has no clock tree yet, so its clocks stay ideal.
if { $::env(FLAT_STAGE) eq "final" } {
  set ::clock_tree_built 1
}
# Port budgets count from the mean clock arrival of the top's own registers,
# as sign-off measures it with the tiles as macros. In the flat design the
# registers inside the tiles would join that mean and move every port's
# reference by about 25 ps (top-13), so they are left out while the
# constraints are read.
if { $design eq "flat" } {
  set ::flat_tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers { args } {
    set kept {}
    foreach object [::sta::all_registers_flat {*}$args] {
      set name [get_full_name $object]
      if { [lsearch -exact $::flat_tile_prefixes "[lindex [split $name /] 0]/"] < 0 } {
        lappend kept $object
      }
    }
    return $kept
  }
}
# CLOCK GATES IN SHIFT MODE
# An ICG cell whose SE is held at 1 passes no rising edge in OpenSTA (its conditional arc
# carries only the falling one), so with the case on scan_en every register behind a clock gate
# went untimed in shift mode (3,900 of the top's 6,816 scan inputs, top-16b). The case is put on
# the scan flops' SE pins instead of the port, and paths from the port stay untimed as before.
# That must happen while the constraints are read: the port budgets take their reference from
# the registers' mean clock arrival there, and with the gated registers left out the reference
# was 7.2 ps earlier than sign-off's at FF (u_ingest.beat_sum[3] instead of
# u_ingest.g_square[7].u_square.square[5] in top-22), which read -0.5 ps of hold on
# s_axis_tdata[127] where sign-off reads +7.1 ps. With the case on the SE pins while the
# constraints are read, the reference of top-22 at FF is 258.8 ps (u_score.selected[22]),
# 0.8 ps after sign-off's 258.0 ps, and that hold reads +7.9 ps against the views.
if { $mode eq "shift" } {
  set ::flat_scan_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] \
    -filter "lib_pin_name == SE"]
  if { [llength $::flat_scan_enables] == 0 } {
    check_fail $check "no scan flop's SE pin found for shift mode"
  }
  set ::flat_scan_en_cases 0
  rename ::set_case_analysis ::set_case_analysis_flat
  proc ::set_case_analysis { value pins } {
    if { [llength $pins] == 1 && [lindex $pins 0] eq [get_ports scan_en] } {
      ::set_case_analysis_flat $value $::flat_scan_enables
      incr ::flat_scan_en_cases
    } else {
      ::set_case_analysis_flat $value $pins
    }
  }
}
require_files $check flow/rockling_qrd/$mode.sdc
read_sdc flow/rockling_qrd/$mode.sdc
if { $design eq "flat" } {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
if { $mode eq "shift" } {
  rename ::set_case_analysis {}
  rename ::set_case_analysis_flat ::set_case_analysis
  if { $::flat_scan_en_cases != 1 } {
    check_fail $check "the shift constraints set the case on scan_en $::flat_scan_en_cases times, not once"
  }
  set_false_path -from [get_ports scan_en]
  puts "flat_timing $design $mode $corner: scan_en held at the SE pins of [llength $::flat_scan_enables] scan flops"
}
if { $::env(FLAT_STAGE) eq "final" } {
  set_propagated_clock [all_clocks]
}

proc slack_of { pin property } {
  set value [get_property $pin $property]
  if { [string toupper $value] eq "INF" } {
    return INF
  }
  if { ![string is double -strict $value] } {
    check_fail flat_timing "[get_full_name $pin] has the slack '$value'"
  }
  return [format "%.2f" $value]
}

# The startpoint of the worst path at a pin, or - where no path is timed.
proc start_of { pin slack } {
  if { $slack eq "INF" } {
    return -
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $::path_side]
  if { $path eq "NULL" || $path eq "" } {
    check_fail flat_timing "[get_full_name $pin] has a slack of $slack ps but no path"
  }
  return [get_full_name [[$path start_path] pin]]
}

# WHOLE DESIGN
set worst_paths [find_timing_paths -path_delay $path_side -sort_by_slack -group_path_count 1]
if { [llength $worst_paths] == 0 } {
  check_fail $check "no path is timed"
}
set worst_path [lindex $worst_paths 0]
set worst [format "%.2f" [get_property $worst_path slack]]
set worst_endpoint [get_full_name [get_property $worst_path endpoint]]

# ENDPOINTS
# Each line holds the kind, the endpoint, its slack and the startpoint of its
# worst path. The top's own endpoints carry the same names in both designs. A
# tile input pin is a check of the view in the model, and in the flat design
# the worst slack through the pin, taken at the cells that its net reaches
# inside the tile.
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set output [open $endpoint_file w]
puts $output "session $design $mode $corner $analysis $worst $worst_endpoint"
set count 0

foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { [lsearch -exact $tile_prefixes "[lindex [split $name /] 0]/"] >= 0 } {
    continue
  }
  set slack [slack_of $pin $slack_property]
  puts $output "register $name $slack [start_of $pin $slack]"
  incr count
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  set slack [slack_of $port $slack_property]
  puts $output "port $name $slack [start_of [sta::find_pin $name] $slack]"
  incr count
}

foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_full_name $pin]
    # The view lists the supply pins as inputs.
    if { [lsearch -exact {core_clk VDD VSS} [lindex [split $name /] end]] >= 0 } {
      continue
    }
    # The worst path through the pin, in both designs. In the flat design the pin slack of the
    # tile's first cell inside read up to 28 ps better than that path (u_tile1/chain_in_r[0] at
    # FF in top-16b: 167.2 ps against 139.5 ps), so no pin property stands in for it.
    set slack INF
    set start -
    foreach path_end [find_timing_paths -through $pin -path_delay $path_side -group_path_count 1 -endpoint_path_count 1] {
      set path_slack [get_property $path_end slack]
      if { ![string is double -strict $path_slack] } {
        check_fail $check "$name has the slack '$path_slack'"
      }
      if { $slack eq "INF" || $path_slack < $slack } {
        set slack [format "%.2f" $path_slack]
        set start [get_full_name [get_property $path_end startpoint]]
      }
    }
    puts $output "tile_pin $name $slack $start"
    incr count
  }
}
close $output

puts [format "flat_timing %s: %s, worst slack %.1f ps over the whole design at %s, %d endpoints in %s" \
  $session $analysis $worst $worst_endpoint $count $endpoint_file]
if { $count == 0 } {
  check_fail $check "no endpoints found"
}
puts "DONE flat_timing $session"
exit 0
