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

# LONG WIRES
# Trial top-26 routed five nets over the slew limit of 320 ps at SS (406.1 ps at
# u_ingest.round_entries[20] D), each a BUFx3 left from placement's repair on a single wire of
# 160 to 200 um along the bottom rows, from the land registers near x = 120 um to the round
# registers near x = 282 um. After global routing the repair's estimate passed them with its 20%
# margin, while the routed wire alone took 113 to 129 ps and the far end's transition reached
# 358 to 406 ps. 200 nets of the routed top-26 ran longer than 120 um, all but a few of them
# inside the limit. The repair after global routing therefore also splits every wire longer than
# 120 um, whatever its estimate.
set ::long_wire_um 120
if { [info commands ::repair_design_flow] eq "" } {
  rename ::repair_design ::repair_design_flow
  proc ::repair_design { args } {
    if { [lsearch -exact $args -max_wire_length] < 0 } {
      lappend args -max_wire_length $::long_wire_um
    }
    utl::info FLW 967 "repair_design $args"
    ::repair_design_flow {*}$args
  }
}

# M6 CAPACITY OVER THE BANKS
# The banks block M1 to M4, so a net that crosses a bank runs on M6, where the core grid's strap
# pairs (0.672 um with their gap) fill whole gcell rows. Top-15's 38 overflowing gcells lay over
# the banks (26 of them on M6), at the strap pairs and the banks' top edge, while M6 as a whole
# was 16.4% used and the detailed router left no marker there. The platform's 25% reduction of
# every layer comes on top of the straps; on M6 it is 10%, which counts the tracks between the
# straps that the router did use. Clock nets take M6 too from this run on.
set_global_routing_layer_adjustment M6 0.10

# CLOCK TRUNK SPACING
# The trunk runs 94 to 188 um a segment on M6. In top-21 the signal wires routed beside it gave
# clock_repeater_0_net 26.5 fF and clock_repeater_4_net 9.7 fF, against 13.8 and 18.8 fF in
# top-20 with the same places and the same route on M6, so the tile pins that the tree step had
# balanced came out 220 to 230 ps on the west half and 172 to 181 ps on the east at SS. Twice
# the minimum spacing keeps the neighbour tracks of every trunk segment free.
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk_nets [get_nets -quiet {clock_root_net clock_repeater_*_net clock_trunk*_net}]
if { [llength $trunk_nets] != 9 } {
  utl::error FLW 965 "[llength $trunk_nets] clock trunk nets found for the spacing rule, not 9."
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
utl::info FLW 966 "Clock trunk spacing rule on [llength $trunk_nets] nets."

