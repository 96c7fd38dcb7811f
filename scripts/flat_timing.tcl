source [file join [file dirname [info script]] timing_common.tcl]

set check flat_timing
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set endpoint_file $::env(FLAT_ENDPOINTS)

# Setup is judged at the slow corner and hold at the fast one.
set slack_property [dict get {slow slack_max fast slack_min} $corner]
set analysis [dict get {slow setup fast hold} $corner]

# DESIGN
# flat: the top's netlist linked with the tile's, every copy with its own
# SPEF. model: the same top with each tile as its Liberty view.
read_corner_libraries $check $corner
if { $mode eq "flat" } {
  set tiles [read_flat_top $check $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)]
} elseif { $mode eq "model" } {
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
  check_fail $check "FLAT_MODE is $mode, not flat or model"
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
set qrd_mode func
if { $mode eq "flat" } {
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
read_sdc flow/rockling_qrd/func.sdc
if { $mode eq "flat" } {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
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

# ENDPOINTS
# The top's own endpoints carry the same names in both designs. A tile input
# pin is a check of the view in the model, and in the flat design the worst
# slack through the pin, taken at the cells that its net reaches inside the tile.
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
set output [open $endpoint_file w]
set count 0

foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if { [lsearch -exact $tile_prefixes "[lindex [split $name /] 0]/"] >= 0 } {
    continue
  }
  puts $output "register $name [slack_of $pin $slack_property]"
  incr count
}

foreach port [all_outputs] {
  puts $output "port [get_full_name $port] [slack_of $port $slack_property]"
  incr count
}

foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_full_name $pin]
    # The view lists the supply pins as inputs.
    if { [lsearch -exact {core_clk VDD VSS} [lindex [split $name /] end]] >= 0 } {
      continue
    }
    if { $mode eq "model" } {
      set slack [slack_of $pin $slack_property]
    } else {
      set slack INF
      set inner_net [[$pin term] net]
      if { $inner_net eq "NULL" } {
        check_fail $check "$name has no net inside the tile"
      }
      foreach leaf [get_pins -of_objects $inner_net -filter "direction == input"] {
        set leaf_slack [slack_of $leaf $slack_property]
        if { $slack eq "INF" || ($leaf_slack ne "INF" && $leaf_slack < $slack) } {
          set slack $leaf_slack
        }
      }
    }
    puts $output "tile_pin $name $slack"
    incr count
  }
}
close $output

# WHOLE DESIGN
set worst [expr { $corner eq "slow" ? [worst_slack -max] : [worst_slack -min] }]
puts [format "flat_timing %s %s: %s, worst slack %.1f ps over the whole design, %d endpoints in %s" \
  $mode $corner $analysis $worst $count $endpoint_file]
if { $count == 0 } {
  check_fail $check "no endpoints found"
}
puts "DONE flat_timing $mode $corner"
exit 0
