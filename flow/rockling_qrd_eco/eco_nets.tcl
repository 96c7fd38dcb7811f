# Procedures that the ECO's routing scripts share.

proc read_lines { path } {
  set channel [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
  close $channel
  return $lines
}

proc elapsed { start } {
  return [format %.1f [expr { ([clock milliseconds] - $start) / 60000.0 }]]
}

proc eco_routing_layers { } {
  # As in the top's own global route.
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# NET REBUILT FOR THE INCREMENTAL GLOBAL ROUTE
# The global router of an incremental route takes up only nets whose pins moved since it began,
# and the nets to route changed in other sessions or before it began. Between
# global_route -start_incremental and -end_incremental, each is therefore made again: its pins
# move to a new net of the same name, type and rule, and the old net goes, with its wires and
# guides.
proc rebuild_net { block net } {
  set name [$net getName]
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
  return $fresh
}

# Calls body with shape_var set to each shape of the net's wire (dbShape) and point_var to its
# path point (a via's origin).
proc foreach_wire_shape { net shape_var point_var body } {
  upvar 1 $shape_var shape $point_var point
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      uplevel 1 $body
    }
  }
}

# KEPT NETS OVER NEW CELLS
# Kept wires on M1 and M2 and the vias on M1 or M2 that lie over a new cell, or within halo_um
# of it, block the new cell's pins; their nets are routed again with the changed nets. Run eco-2
# found 132 such nets among the router's markers. Clock nets are left out: a whole trunk or
# leaf net routed again for one via near a new cell moves the tree's arrivals (run eco-7: 18
# clock nets so listed, and setup 1.3 ps below the base's on a path in the score unit). A clock
# net that blocks a pin shows as a marker of the held route, which then takes it up.
proc nets_over_cells { block insts skip halo_um } {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { round($halo_um * $dbu) }]
  set bin [expr { 5 * $dbu }]
  set bins {}
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    lassign $rect x0 y0 x1 y1
    for { set bx [expr { $x0 / $bin }] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr { $y0 / $bin }] } { $by <= $y1 / $bin } { incr by } {
        dict lappend bins "$bx,$by" $rect
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"
         || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set hit 0
    foreach_wire_shape $net shape point {
      if { $hit } {
        continue
      }
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        if { [[$via getBottomLayer] getName] ni {M1 M2} } {
          continue
        }
      } elseif { [[$shape getTechLayer] getName] ni {M1 M2} } {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for { set bx [expr { $sx0 / $bin }] } { $bx <= $sx1 / $bin && !$hit } { incr bx } {
        for { set by [expr { $sy0 / $bin }] } { $by <= $sy1 / $bin && !$hit } { incr by } {
          if { ![dict exists $bins "$bx,$by"] } {
            continue
          }
          foreach rect [dict get $bins "$bx,$by"] {
            lassign $rect x0 y0 x1 y1
            if { $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 } {
              set hit 1
              break
            }
          }
        }
      }
    }
    if { $hit } {
      lappend found $net
    }
  }
  return $found
}

# KEPT NETS HELD DURING THE DETAILED ROUTE
# The detailed router rips up and moves nets that keep their wires, clock trunks too, and wire
# type FIXED or dont_touch does not stop it. A special net's wires, however, are fixed shapes to
# it. Each net that keeps its wires is therefore made special for the route, with its shapes
# copied as special wires (ends as drawn), and afterwards made a plain net again with the special
# wires gone.
# - The router destroys the wires of every net that it does not route when it writes its result,
#   so each held net's own wire is detached from the net for the route and attached again after.
# - A held pin keeps no preferred access point: the router reads the stored ones without their
#   database handles and stopped with DRT-0300 where a cell near a new one kept one on a held
#   net (run eco-7). The router itself and sign-off do not need them on routed pins.
# - A held net with the tree's non-default rule (double spacing) keeps that spacing from new
#   wires through obstructions around its wires from M4 up, as wide as the rule's spacing exceeds
#   the layer's: the router applies no rule of a special net to the wires it routes, and in run
#   eco-7 new wires beside the trunk on M5 and M6 added coupling that made the score unit's
#   clock branch 4 ps later. Below M4 the wires reach the pins, where such obstructions would
#   close the way to neighbouring pins.
# With rule_only set, only nets with a non-default rule are held, and without the obstructions:
# kept plain nets beside the trunk, legal under the base's route, read 601 misses against them in
# the first pass of such a round (run eco-10).
proc hold_kept_nets { block { rule_only 0 } } {
  set held {}
  set ::eco_obstructions {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" || ($rule_only && [$net getNonDefaultRule] eq "NULL") } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach_wire_shape $net shape point {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] STRIPE
      }
    }
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && !$rule_only } {
      foreach_wire_shape $net shape point {
        if { [$shape isVia] } {
          continue
        }
        set layer [$shape getTechLayer]
        if { [$layer getRoutingLevel] < 4 } {
          continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule eq "NULL" } {
          continue
        }
        set extra [expr { [$layer_rule getSpacing] - [$layer getSpacing] }]
        if { $extra > 0 } {
          lappend ::eco_obstructions [odb::dbObstruction_create $block $layer \
            [expr { [$shape xMin] - $extra }] [expr { [$shape yMin] - $extra }] \
            [expr { [$shape xMax] + $extra }] [expr { [$shape yMax] + $extra }]]
        }
      }
    }
    $wire detach
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_kept_nets { held } {
  if { [info exists ::eco_obstructions] } {
    foreach obstruction $::eco_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set ::eco_obstructions {}
  }
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}
