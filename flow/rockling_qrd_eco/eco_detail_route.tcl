source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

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
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append arguments " -verbose 1 -drc_report_iter_step 5"

set start [clock milliseconds]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments
utl::info FLW 999 "Detailed route: [format %.1f [expr { ([clock milliseconds] - $start) / 60000.0 }]] min."

# CHECKS
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 989 "The design has unrouted nets after the ECO's detailed route."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
