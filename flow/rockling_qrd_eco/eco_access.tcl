source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The detailed router stops with DRT-1231 on a pin without an access point, also on a net that
# kept its wires (run eco-1: u_ingest.g_stage[4].u_stage.wdata[62]/SE after 47 minutes). Each
# such net loses its wires and is routed globally again, in the incremental route's own way
# (see eco_route.tcl), before the detailed route is run again.
set channel [open $::env(RESULTS_DIR)/5_1_eco_access_pins.txt]
set pins [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set channel [open $::env(RESULTS_DIR)/5_1_eco_rerouted_nets.txt a]
foreach pin $pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    utl::error FLW 987 "No cell of pin $pin."
  }
  set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
  set name [$net getName]
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set fresh [odb::dbNet_create $block "${name}_eco_rebuilt"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setSigType $sig_type
  if { $rule ne "NULL" } {
    $fresh setNonDefaultRule $rule
  }
  puts $channel $name
  utl::info FLW 986 "Net $name of pin $pin is routed again."
}
close $channel
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_access.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 985 "Access repair complete."
