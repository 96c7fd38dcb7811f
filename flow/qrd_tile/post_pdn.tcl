# The flow leaves its own supply check disabled, so an open grid stops here.
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    utl::error FLW 911 "Supply net $net has unconnected shapes."
  }
}
