source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

# Buffers go in between two incremental routes, so that the next estimate sees them routed.
proc insert_routed_buffers { load_sets cell name report } {
  global_route -start_incremental
  foreach loads $load_sets {
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# EARLY LEAVES AFTER GLOBAL ROUTING
# The tree is balanced on placement estimates, which put the score unit's gated norm leaves 15 ps
# ahead of the latest tile flops at SS. Routed, they came 15 ps after them and the weight
# registers' leaves 93 ps ahead of them (top-19), so the array's skew was 99.7 ps of 100 in flat
# timing. Global routing's estimate put that pair 85.6 ps apart, against 58.5 at placement and
# 92.8 routed. Once routed globally, each leaf net whose earliest register is more than 70 ps
# ahead of the latest register or tile flop gets one more buffer, for up to three rounds, and
# timing is repaired again.
set insertion_max_ps [tile_clock_tree_ps $::env(TILE_LIB_SLOW) max]
proc latest_clock_ps { insertion_max_ps } {
  set latest 0.0
  for { set t 0 } { $t < 8 } { incr t } {
    set latest [expr { max($latest, [pin_arrival_ps [get_pins u_tile$t/core_clk] slow] + $insertion_max_ps) }]
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set latest [expr { max($latest, [dict get $corners slow] * 1e12) }]
  }
  return $latest
}

set leaf_buffers 0
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -global_routing
  set latest_ps [latest_clock_ps $insertion_max_ps]
  set early {}
  set earliest_ps $latest_ps
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set arrival_ps [expr { [dict get $corners slow] * 1e12 }]
    set earliest_ps [expr { min($earliest_ps, $arrival_ps) }]
    if { $arrival_ps < $latest_ps - 70.0 } {
      dict set early [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  utl::info FLW 954 [format "Round %d: clock pins at %.1f to %.1f ps (SS), %d leaf nets early." \
    $round $earliest_ps $latest_ps [dict size $early]]
  if { [dict size $early] == 0 } {
    break
  }
  set load_sets [lmap net [dict keys $early] { get_pins -of_objects [get_nets $net] -filter "direction == input" }]
  insert_routed_buffers $load_sets BUFx4f_ASAP7_75t_L clock_late_leaf congestion_post_leaves.rpt
  incr leaf_buffers [llength $load_sets]
}
if { $leaf_buffers > 0 } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaves_repair.rpt
}
utl::info FLW 955 "$leaf_buffers leaf buffers after global routing in $round rounds."

# HOLD AT THE INPUT PORTS
# An input's hold counts from its reference register's early clock to the register that takes
# it on its late clock, with no common path between the two to give back, so OCV alone (5% of
# each of two clock paths of about 480 ps at SS) comes on top of any skew between them. The
# repair after global routing leaves such paths as they are: in top-16 the stream's landing
# register u_ingest.land_tvalid kept -32.6 ps at SS and -31.2 ps at FF after it (RSZ-0064),
# with 138 ps of setup to spare. Each register input fed from an input port that is short of
# the hold margin at FF or SS therefore gets a buffer ahead of it, one a round, while its setup
# at SS keeps twice the setup margin.
set hold_target_ps $::env(HOLD_SLACK_MARGIN)
set setup_floor_ps [expr { 2 * $::env(SETUP_SLACK_MARGIN) }]

proc input_hold_short { target } {
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
        -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
      dict set pins [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
  }
  return $pins
}

# Each round routes its buffers before the next estimate: the estimate needs a finished global
# route, and one left with congestion (top-16's clean run, overflow 154) has none between
# -start_incremental and -end_incremental.
set input_buffers 0
for { set round 0 } { $round < 8 } { incr round } {
  estimate_parasitics -global_routing
  set short [input_hold_short $hold_target_ps]
  set pins {}
  dict for {name pin} $short {
    set setup [get_property $pin slack_max]
    if { [string is double -strict $setup] && $setup < $setup_floor_ps } {
      continue
    }
    lappend pins $pin
  }
  if { [llength $pins] == 0 } {
    break
  }
  insert_routed_buffers $pins BUFx2_ASAP7_75t_R hold_input congestion_post_input_hold.rpt
  incr input_buffers [llength $pins]
}
estimate_parasitics -global_routing
set left [input_hold_short 0.0]
utl::info FLW 952 "$input_buffers buffers ahead of registers fed from input ports in $round rounds;\
  [dict size $left] such inputs still short of hold at FF or SS."
foreach corner {fast slow} {
  set worst [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner] 0]
  if { $worst ne "" } {
    utl::info FLW 953 [format "Worst hold from an input port at %s: %.1f ps at %s." $corner \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}

# BANK GATES AFTER GLOBAL ROUTING
report_bank_clocks
