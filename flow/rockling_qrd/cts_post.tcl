set block [ord::get_db_block]

# The leaf net of a flop, if it reaches a logic branch through buffers only.
proc ungated_leaf { flop } {
  set net [[$flop findITerm CLK] getNet]
  set hop $net
  while { $hop ne "NULL" } {
    if { [string match clock_logic* [$hop getName]] } {
      return $net
    }
    set driver [$hop getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]] } {
      return NULL
    }
    set hop [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# BANK CLOCKS ONTO THE REGISTER TREE
# Each bank clock pin joins the leaf net of the nearest ungated flop, so the bank is clocked with
# the wrapper registers that feed it.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set leaf [ungated_leaf $inst]
    if { $leaf ne "NULL" } {
      lappend flops [list $inst $leaf]
    }
  }
}
foreach iterm $::bank_clock_pins {
  set box [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach entry $flops {
    lassign [[lindex $entry 0] getLocation] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [lindex $entry 1]
    }
  }
  if { $best eq "" } {
    utl::error FLW 942 "No register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  $iterm connect $best
}

# TIMING REPAIR AFTER THE TREE
# Port delays count from the tree's mean arrival, so the constraints are read again once it exists.
set ::clock_tree_built 1
source $::env(ROCKLING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
