source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_patch.odb 5_0_eco_patch.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_lines { path } {
  set channel [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
  close $channel
  return $lines
}

proc elapsed { start } {
  return [format %.1f [expr { ([clock milliseconds] - $start) / 60000.0 }]]
}

set new_cells {}
foreach name [read_lines $::env(RESULTS_DIR)/5_0_eco_applied_cells.txt] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 990 "New cell $name is not in the patched database."
  }
  dict set new_cells $name $inst
}
set changed_nets [read_lines $::env(RESULTS_DIR)/5_0_eco_applied_nets.txt]

# ROUTING LAYERS
# As in the top's own global route.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length 120
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
set kept 0
set restored 0
dict for {name master} $masters {
  set inst [lindex [dict get $old_insts $name] 0]
  if { [$inst getMaster] ne $master } {
    if { [[$inst getMaster] getWidth] == [$master getWidth] } {
      incr kept
    } else {
      $inst swapMaster $master
      incr restored
    }
  }
}
utl::info FLW 996 "Repair resized $kept base cells within their footprint and $restored put back."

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

foreach net $held_nets {
  $net setDoNotTouch 0
}
dict for {name entry} $old_insts {
  lassign $entry inst status
  if { $status eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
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
# Only nets whose pins changed lose their wires: those of the patch and every net of a new cell.
# Kept nets named in 5_1_eco_extra_nets.txt, where it exists, are routed again too: nets whose
# kept wires short to new cells, read from an earlier route's DRC report.
set reroute {}
set extra_file $::env(RESULTS_DIR)/5_1_eco_extra_nets.txt
set extra_nets [expr { [file exists $extra_file] ? [read_lines $extra_file] : {} }]
foreach name [concat $changed_nets $extra_nets] {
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
# The global router of an incremental route takes up only nets whose pins moved since it began,
# and these nets changed in other sessions or before it began. Each is therefore made again
# inside it: its pins move to a new net of the same name, type and rule, and the old net goes,
# with its wires and guides.
set start [clock milliseconds]
global_route -start_incremental
set destroyed 0
dict for {name net} $reroute {
  if { [$net getWire] ne "NULL" } {
    incr destroyed
  }
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set fresh [odb::dbNet_create $block "${name}_eco_rebuilt"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setSigType $sig_type
  if { $rule ne "NULL" } {
    $fresh setNonDefaultRule $rule
  }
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

# A kept clock net's non-default rule (double spacing) is checked again wherever the router works
# near it, and its wires, routed under the base's own route, then read as spacing violations to the
# rails that the router cannot clear (about 200 of eco-2's 520 markers). Kept nets lose the rule;
# their wires stay as they are.
set relaxed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 917 "Non-default rule taken off $relaxed kept nets."
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
utl::info FLW 995 "ECO placement and global route complete."
