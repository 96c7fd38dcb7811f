source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# CONSTRAINTS
if { ![check_setup -verbose] } {
  utl::error FLW 912 "The constraints leave paths or ports unchecked."
}

# SLACK OVER BOTH CORNERS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# SETUP AT SS, HOLD AT FF
report_checks -path_delay max -scenes slow -format slack_only -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_design_area
