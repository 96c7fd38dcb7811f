# Workload power of a database before routing, with the activity of a sign-off run
set power_dir $::env(POWER_RUN)/power
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $power_dir/macro*.lib] {
  read_liberty $lib
}
read_db $::env(POWER_DATABASE)

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ACTIVITY
# No clock is defined: every pin takes the toggle rate that the sign-off run
# simulated, and cells that the run's netlist did not have take the rate
# propagated from their inputs.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(POWER_RUN)/activity/activity.tcl
report_power

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set row [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
  puts $table [join [concat $row [sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
