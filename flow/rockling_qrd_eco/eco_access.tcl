source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_nets.tcl]

# NETS ROUTED AGAIN
# 5_1_eco_again.txt names nets that lose their wires and are routed globally again, in the
# incremental route's own way (rebuild_net), before the detailed route runs again:
# - pin:NAME, a pin that the detailed router found without an access point (DRT-1231), also on a
#   net that kept its wires (run eco-1: u_ingest.g_stage[4].u_stage.wdata[62]/SE after 47
#   minutes); the pin's net is routed again;
# - net:NAME, a held net that a marker of the last detailed route names (eco_detail_route.tcl).
set entries [read_lines $::env(RESULTS_DIR)/5_1_eco_again.txt]
eco_routing_layers
global_route -start_incremental
set channel [open $::env(RESULTS_DIR)/5_1_eco_rerouted_nets.txt a]
set done {}
foreach entry $entries {
  if { [regexp {^pin:(.*)/([^/]*)$} $entry -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      utl::error FLW 987 "No cell of pin $inst_name/$pin_name."
    }
    set net [[$inst findITerm $pin_name] getNet]
  } elseif { [regexp {^net:(.*)$} $entry -> net_name] } {
    set net [$block findNet $net_name]
  } else {
    utl::error FLW 982 "Unparsed line in 5_1_eco_again.txt: $entry"
  }
  if { $net eq "NULL" } {
    utl::error FLW 983 "No net for $entry."
  }
  set name [$net getName]
  if { [dict exists $done $name] } {
    continue
  }
  dict set done $name 1
  rebuild_net $block $net
  puts $channel $name
}
close $channel
utl::info FLW 986 "[dict size $done] nets are routed again."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_access.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 985 "Access repair complete."
