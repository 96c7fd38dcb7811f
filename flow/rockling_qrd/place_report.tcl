source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set failures 0

# SUPPLY
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] || !$message } {
    puts "FAIL supply $net has unconnected shapes or instances"
    incr failures
  }
}

# MACROS
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  if { ![$inst isFixed] || [$inst getOrient] ne "R0" || !$inside } {
    puts "FAIL macro [$inst getName]: [$inst getPlacementStatus] [$inst getOrient], inside core $inside"
    incr failures
  }
}
if { [catch { check_placement -verbose } message] } {
  puts "FAIL placement: $message"
  incr failures
}

# CONSTRAINTS
# The reset synchronizer inputs count as unconstrained, yet a set_max_delay bounds them. An
# endpoint passes when some check, clocked or not, covers it.
set setup_log $::env(REPORTS_DIR)/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_log
set channel [open $setup_log]
set setup_lines [split [read $channel] "\n"]
close $channel
set expected 0
set names {}
foreach line $setup_lines {
  if { [regexp {There are (\d+) unconstrained endpoints} $line -> expected] } {
    continue
  }
  if { [regexp {^\s+(\S+/\S+)$} $line -> name] } {
    lappend names $name
  }
}
if { [llength $names] != $expected } {
  puts "FAIL check_setup listed [llength $names] of $expected unconstrained endpoints"
  incr failures
}
foreach name $names {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
  if { $path eq "" || [get_property $path slack] eq "INF" } {
    puts "FAIL unconstrained endpoint $name"
    incr failures
  } else {
    puts "endpoint $name is bounded, slack [get_property $path slack]"
  }
}

# TIMING AT THE SLOW AND FAST CORNERS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/${stage}_worst_endpoints.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $::env(REPORTS_DIR)/${stage}_worst_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_worst_hold.rpt

if { $failures > 0 } {
  utl::error FLW 951 "$failures placement checks failed."
}
puts "place report complete"
