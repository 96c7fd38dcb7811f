# Two rounds, each in a session of its own (ROCKLING_QRD_ECO_DR_ROUND):
# - held: from 5_1_grt.odb, every net that keeps its wires is held as fixed shapes
#   (eco_nets.tcl, hold_kept_nets), so that the router routes the changed nets alone and moves no
#   kept net, the clock trunks included; writes 5_2_route_held.odb.
# - open: from 5_2_route_held.odb, a route that holds only the nets with a non-default rule and
#   checks every rule between the new wires and the other kept ones. The router checks fewer
#   rules against a special net's shapes than against a plain net's: run eco-7's held round ended
#   with no marker, and sign-off's routing check then found 50 corner-spacing and end-of-line
#   misses between new wires and held ones. This round mends such misses and leaves clean areas
#   as they are; writes 5_2_route.odb.
set round $::env(ROCKLING_QRD_ECO_DR_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
if { $round eq "held" } {
  load_design 5_1_grt.odb 5_1_grt.sdc
} elseif { $round eq "open" } {
  load_design 5_2_route_held.odb 5_1_grt.sdc
} else {
  utl::error FLW 984 "Unknown detailed-route round $round."
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_nets.tcl]

# DETAILED ROUTE
# The flow's arguments, as in detail_route.tcl. That script first asks the global router for a
# route of every net, which the nets that keep their wires and dropped their guides fail.
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments ROCKLING_QRD_ECO_DR_END_ITER -droute_end_iter 1
append arguments " -verbose 1 -drc_report_iter_step 5"

set start [clock milliseconds]
# The open round holds the nets with the tree's non-default rule (double spacing), the trunk
# and the gates' root nets, and routes every other net as a plain one. Checked against that rule,
# kept clock nets routed under the base's own route read about 200 spacing misses to the rails
# that the router cannot clear (run eco-3), and with the rule taken off for the round (run eco-8)
# the router wrote each such net back without its rule, 102 nets in all, in the same places.
set held [hold_kept_nets $block [expr { $round eq "open" }]]
utl::info FLW 930 "[llength $held] nets that keep their wires are held during the $round round,\
  with [llength $::eco_obstructions] obstructions for their rule's spacing."
set report $::env(REPORTS_DIR)/5_route_drc_$round.rpt
file delete -force $report
log_cmd detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments
release_kept_nets $held
utl::info FLW 999 "Detailed route, $round round: [elapsed $start] min."

# MARKERS LEFT
# A marker that names a kept net means that its wires are in the way: such nets are listed to
# lose their wires and be routed too (eco_access.tcl), and the route is run again from the global
# route. After the held round these are held nets, and the round is not written. After the open
# round they are kept nets that the held round could not see (run eco-13: a leaf clock net's M2
# wire across a new flop's own M2 shape, left as one short after 14 passes); the round is written,
# and the stage runs both rounds again while it has attempts left, and otherwise leaves what is
# left to sign-off's routing check.
if { ![file exists $report] } {
  utl::error FLW 940 "The detailed route wrote no marker report ($report)."
}
set routed {}
foreach name [read_lines $::env(RESULTS_DIR)/5_1_eco_rerouted_nets.txt] {
  dict set routed $name 1
}
set markers 0
set release {}
foreach line [read_lines $report] {
  if { [string match "violation type:*" $line] } {
    incr markers
  } elseif { [regexp {^\s*srcs:} $line] } {
    foreach source [lrange [string trim $line] 1 end] {
      if { [string match "net:*" $source] } {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if { $net ne "NULL" && ![$net isSpecial] && ![dict exists $routed $name] } {
          dict set release $name 1
        }
      }
    }
  }
}
utl::info FLW 942 "$markers markers after the $round round; [dict size $release] kept nets among them."
if { $markers > 0 && [dict size $release] > 0 } {
  set channel [open $::env(RESULTS_DIR)/5_1_eco_again.txt w]
  foreach name [dict keys $release] {
    puts $channel "net:$name"
  }
  close $channel
  utl::info FLW 972 "Kept nets to route again: [dict size $release]."
  if { $round eq "held" } {
    exit 0
  }
}

# CHECKS
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 989 "The design has unrouted nets after the ECO's detailed route."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/[expr { $round eq "held" ? "5_2_route_held.odb" : "5_2_route.odb" }]
