source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_patch.odb 5_0_eco_patch.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_nets.tcl]

set new_cells {}
foreach name [read_lines $::env(RESULTS_DIR)/5_0_eco_applied_cells.txt] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 990 "New cell $name is not in the patched database."
  }
  dict set new_cells $name $inst
}
set changed_nets [read_lines $::env(RESULTS_DIR)/5_0_eco_applied_nets.txt]

eco_routing_layers

# PLACEMENT
set start [clock milliseconds]
remove_fillers
set old_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] } {
    dict set old_insts [$inst getName] [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}

# REPAIR OF THE NEW NETS
# Repair runs on the new cells' first places, ahead of legalization, as in the flow.
# Nets of the base are made dont_touch, so that repair buffers only the new nets and those whose
# pins changed. Cells of the base can't be held the same way, since a dont_touch load takes no
# buffer ahead of it (ODB-1211), so a base cell that repair resizes to another width is put back.
set touchable {}
foreach name $changed_nets {
  dict set touchable $name 1
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set touchable [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touchable [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set masters {}
dict for {name entry} $old_insts {
  dict set masters $name [[lindex $entry 0] getMaster]
}

# OUTPUT PORTS THAT THE PATCH DRIVES
# Every output of the base leaves through a buffer of the flow's port step (or a tie cell, for
# the constant ones). An output whose net the patch drives gets such a buffer at its pin, of the
# base's own port-buffer cell; in run eco-5 four ahb_hrdata bits that release 1.3 ties low met
# the new logic directly, and sign-off's port_buffers failed.
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match "output*" [[$iterm getInst] getName]] } {
      set port_buffer_master [[[$iterm getInst] getMaster] getName]
      break
    }
  }
  if { $port_buffer_master ne "" } {
    break
  }
}
if { $port_buffer_master eq "" } {
  utl::error FLW 918 "No output buffer of the base's port step found."
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || ![dict exists $touchable [$net getName]] } {
    continue
  }
  set drivers [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {
    expr { [$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : "" }
  }] {.}]
  if { [llength $drivers] == 1 && [lindex $drivers 0] eq $port_buffer_master } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_buffer_master -net [get_nets [$net getName]] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name output -net_name eco_output_net
  dict set touchable [[$bterm getNet] getName] 1
  incr port_buffers
}
utl::info FLW 919 "$port_buffers output ports that the patch drives take a $port_buffer_master."

# Repair buffers the new nets on the first places, and again on the legalized places with the
# placement's parasitics, since a net that repair judged on a first place came out up to 338.6 ps
# of slew against 320 once routed (run eco-5). Setup and hold repair follow on the legalized
# places: without them the new compare into u_score.partial_meets_floor missed setup by 103 ps at
# SS before the routed ECO's Vt swaps, which then took the margin of a base path in the score
# unit (run eco-9). Setup repair neither clones gates, swaps pins nor removes buffers, which
# would change base nets. Each round is legalized with every base cell locked, and every base
# cell that repair resized is put back, so that the base's cells stay as they were; the routed
# ECO (eco_hold.tcl) swaps them after the route.
proc restore_and_legalize { } {
  upvar #0 masters masters old_insts old_insts
  set restored 0
  dict for {name master} $masters {
    set inst [lindex [dict get $old_insts $name] 0]
    if { [$inst getMaster] ne $master } {
      $inst swapMaster $master
      incr restored
    }
  }
  utl::info FLW 996 "Repair resized $restored base cells; each is put back."
  # Every cell of the base is locked, so that legalization moves the new cells alone.
  dict for {name entry} $old_insts {
    lassign $entry inst status
    if { $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  dict for {name entry} $old_insts {
    lassign $entry inst status
    if { $status eq "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length 120
restore_and_legalize
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length 120
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
set second [expr { [llength [$block getInsts]] - $cells_before }]
utl::info FLW 920 "Repair on the legalized places added $second cells."
restore_and_legalize

foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that repair added are new too. They take the ECO's prefix, so that the reports
# tell them from the base's own repair cells.
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] && ![dict exists $new_cells [$inst getName]] } {
    $inst rename "eco_[$inst getName]"
    dict set new_cells [$inst getName] $inst
    incr added
  }
}
utl::info FLW 991 "Placement: [dict size $new_cells] new cells, $added of them from repair, [elapsed $start] min."
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_place.odb

# NETS TO ROUTE
# Only nets whose pins changed lose their wires: those of the patch and every net of a new cell,
# and kept nets whose wires lie over a new cell (nets_over_cells).
set reroute {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set reroute $name $net
  }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] $net
    }
  }
}
set over [nets_over_cells $block [dict values $new_cells] $reroute 0.02]
foreach net $over {
  dict set reroute [$net getName] $net
}
utl::info FLW 929 "[llength $over] kept nets lie over new cells and are routed again."
set start [clock milliseconds]
global_route -start_incremental
set destroyed 0
dict for {name net} $reroute {
  if { [$net getWire] ne "NULL" } {
    incr destroyed
  }
  rebuild_net $block $net
}
set channel [open $::env(RESULTS_DIR)/5_1_eco_rerouted_nets.txt w]
puts $channel [join [dict keys $reroute] "\n"]
close $channel
utl::info FLW 992 "[dict size $reroute] nets to route, $destroyed of them with wires removed."

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::info FLW 993 "Incremental global route: [elapsed $start] min."
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 997 "$unguided nets have neither wires nor guides after the incremental route."
}

# Nets that keep their wires drop their guides. The detailed router leaves such nets alone in its
# first passes, and their guides only add to its memory (12.4 GB against 14.2 GB at 10% of the
# first pass in the trial). Its later passes rip up a neighbour near a violation without
# following guides.
set cleared 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 998 "Guides cleared on $cleared nets that keep their wires."

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::info FLW 995 "ECO placement and global route complete."
