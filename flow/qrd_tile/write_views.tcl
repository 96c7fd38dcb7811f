# ONE CORNER
# With two corners loaded, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS WITHOUT DRIVING CELLS OR LOADS
# write_timing_model folds a port's driving cell and its load into the arcs,
# and the top times its own drivers and loads. With the constraints' 10 fF on
# scan_out, the arc from the clock to scan_out[0] read 405.1 ps at 1.44 fF
# against 376.5 ps without it, and flat timing of top-14 found the tile's scan
# outputs about 20 ps earlier than the views did. The views mode leaves out the
# clock driver, and the other drivers and every load are ignored here. Port
# delays of a tile with a tree count from its mean clock arrival, so the
# parasitics come first.
set qrd_mode views
set ::clock_tree_built [expr { ![string match {[23]_*} $::env(VIEW_SOURCE)] }]
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command { args } {}
}
source $::env(TILE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_kept $command
}

if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# CLOCK PIN TRANSITION
# The top's taps drive each tile's clock pin with about 16 ps of transition at SS and 11 ps at
# FF (top-16b). From an ideal edge every insertion inside came out 1 to 3 ps short, and flat
# timing found the bank inputs' setup about 3 ps better and their hold 2 ps worse than the views.
set_input_transition [dict get {slow 16 typical 13 fast 11} $corner] [get_ports core_clk]

# TIMING MODEL
set view_lib $::env(VIEWS_DIR)/qrd_tile_$corner.lib
write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile $view_lib

# OCV IN THE CHECK ARCS
# write_timing_model sets the constraints' derates aside while it writes the model, so each
# setup and hold arc at an input pin is the nominal data delay against the nominal clock
# insertion. The top then derates the arcs that have a delay (clock to output), but not the
# checks, and flat timing of top-15 found the tile's inputs 13 to 56 ps worse at SS than the
# views did (bank_rdata 13 to 15 ps, the chain and return inputs 16 to 56 ps), and 4 to 23 ps
# worse at FF. With the budgets' reference clock in the difference, bank_rdata came out 9 to
# 11.6 ps too pessimistic (top-16b). Each input pin's check arcs therefore take the difference between its slack
# with the derates and without them, in this session: setup arcs grow by the difference in
# setup slack, hold arcs by the difference in hold slack.
source [file join [file dirname [info script]] .. common view_arcs.tcl]

# The inputs' budgets count from a reference register's clock, whose late derate would join
# the difference; flat timing launches them from the neighbour's or the bank's clock instead.
# For the difference alone every input is launched at the clock's edge at the port.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock [get_clocks core_clk] $inputs
set derated [input_slacks $inputs]

# CHECKS BY INPUT TRANSITION
# In the top a pin sees 8 to 105 ps of transition. Flat timing of top-16b found the reset and
# scan inputs up to 35 ps worse at SS than the ideal-edge views did (u_tile2/core_rst_n at
# -4.4 ps), and up to 18 ps better at FF.
set by_transition [slacks_by_transition $inputs]

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set nominal [input_slacks $inputs]

# EARLY CLOCK TO OUTPUT
# Flat timing of top-16b found the chain outputs 6 ps earlier than the late fast view at the
# neighbour's inputs.
set early_shift {}
if { $corner eq "fast" } {
  set early_shift [early_shift]
}

set growth [check_growth $derated $by_transition $nominal]

set channel [open $view_lib]
set lines [split [read $channel] "\n"]
close $channel
set patched {}
set pin ""
set type ""
set edge ""
set changed 0
set shifted 0
set delay_edge ""
set index [join [lmap transition $check_transitions { format "%.5f" $transition }] ", "]
foreach line $lines {
  if { [regexp {^\s*lu_table_template\(template_1\)} $line] && $changed == 0 } {
    lappend patched "  lu_table_template(check_transition) \{" \
      "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"
  }
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
    set delay_edge ""
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> delay_edge] } {
  } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
    set delay_edge ""
  } elseif { $delay_edge ne "" && [dict exists $early_shift $pin $delay_edge]
             && [regexp {^(\s*)values\("([-0-9.eE+, ]+)"\);\s*$} $line -> indent values] } {
    set shift [dict get $early_shift $pin $delay_edge]
    set values [lmap value [split [string map {" " ""} $values] ","] { format "%.5f" [expr { $value - $shift }] }]
    set line "${indent}values(\"[join $values ","]\");"
    incr shifted
  } elseif { [regexp {timing_type : (\w+);} $line -> type] } {
  } elseif { [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]
             && [dict exists $growth $pin $type $edge] } {
    set line "$indent${edge}_constraint(check_transition)$tail"
  } elseif { [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]
             && [dict exists $growth $pin $type $edge] } {
    set values [lmap step [dict get $growth $pin $type $edge] { format "%.5f" [expr { $value + $step }] }]
    lappend patched "${indent}index_1(\"$index\");"
    set line "${indent}values(\"[join $values ", "]\");"
    incr changed
  }
  lappend patched $line
}
set channel [open $view_lib w]
puts -nonewline $channel [join $patched "\n"]
close $channel
set first_largest 0.0
set largest 0.0
dict for {name types} $growth {
  dict for {type edges} $types {
    dict for {edge row} $edges {
      set first_largest [expr { max($first_largest, [lindex $row 0]) }]
      set largest [tcl::mathfunc::max $largest {*}$row]
    }
  }
}
utl::info FLW 986 [format "%d check arcs of the %s view are tables over the input transition,\
  grown by up to %.1f ps at %s ps and %.1f ps over the table." \
  $changed $corner $first_largest [lindex $check_transitions 0] $largest]
if { $corner eq "fast" } {
  set largest_shift [tcl::mathfunc::max 0.0 {*}[lmap {name edges} $early_shift { tcl::mathfunc::max {*}[dict values $edges] }]]
  utl::info FLW 988 [format "%d clock-to-output tables of the fast view take the early arrival, by up to %.1f ps." \
    $shifted $largest_shift]
  if { $shifted == 0 } {
    utl::error FLW 989 "No clock-to-output arc of the fast view was found to take the early arrival."
  }
}
if { $changed == 0 } {
  utl::error FLW 987 "No check arc of the $corner view was found to take the derates."
}

# ABSTRACT
# Every layer up to the tile's top routing layer is blocked over the whole
# die, so the top routes over the tile on M7 only. A placed tile has no
# signal wires yet, so the blockage is drawn before the abstract is written.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/qrd_tile.lef
}
