source [file join [file dirname [info script]] timing_common.tcl]

read_corner_libraries placed_views slow
read_db $::env(PLACED_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog $::env(PLACED_NETLIST)
