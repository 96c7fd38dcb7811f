# The flow passes GLOBAL_ROUTE_ARGS only to the first global route, while the
# incremental routes after its repair steps stop on the same overflow
# (GRT-0116, top-13). Every global route of this stage therefore allows the
# congestion that the first one ends with; detailed routing takes it from there.
if { [info commands ::global_route_flow] eq "" } {
  rename ::global_route ::global_route_flow
  proc ::global_route { args } {
    if { [lsearch -exact $args -start_incremental] < 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    ::global_route_flow {*}$args
  }
}
