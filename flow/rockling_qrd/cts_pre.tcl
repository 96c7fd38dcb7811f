set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer { name master x y input_net } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [clock_net $name]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Registers that a port reaches through buffers and inverters only: the flops that land an input
# or launch an output.
proc port_registers { net direction } {
  set registers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $direction eq "INPUT" && [$iterm isInputSignal] } {
        if { [string match SDF* $master] && $pin eq "D" } {
          lappend registers $inst
        } elseif { [regexp {^(BUF|INV)} $master] } {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { [string match SDF* $master] } {
          lappend registers $inst
        } elseif { [regexp {^(BUF|INV)} $master] } {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $registers
}

proc center_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# BANK CLOCKS
# The banks leave the clock before the tree is built, so the builder puts them on no macro tree
# ahead of the flops. The post-tree hook hangs them on the register tree next to each bank.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      lappend ::bank_clock_pins $iterm
    }
  }
}

# TILE TAPS
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qrd_tile" && [regexp {^u_tile(\d+)$} [$inst getName] -> index] } {
    dict set tiles $index $inst
  }
}
set tap_x {}
for { set t 0 } { $t < 8 } { incr t } {
  lappend tap_x [center_x [[dict get $tiles $t] findITerm core_clk]]
}
set trunk_y [expr { round(($::env(TILE_ROW_Y) - 3.0) * $dbu) }]

# BALANCED TRUNK
# A one-dimensional H-tree: the root under the middle of the row, then the centres of the halves,
# of the quarters and the tile pins, so every tap sees the same wire and the same buffers.
set root_net [[$block findBTerm core_clk] getNet]
set root_x [expr { ([lindex $tap_x 3] + [lindex $tap_x 4]) / 2 }]
set level [list [clock_buffer clock_root $trunk_master $root_x $trunk_y $root_net]]
foreach span {4 2 1} {
  set next {}
  for { set first 0 } { $first < 8 } { incr first $span } {
    set xs [lrange $tap_x $first [expr { $first + $span - 1 }]]
    set x [expr { [tcl::mathop::+ {*}$xs] / double($span) }]
    set parent [lindex $level [expr { $first / ($span * 2) }]]
    set name [expr { $span == 1 ? "clock_tap$first" : "clock_trunk${span}_$first" }]
    lappend next [clock_buffer $name $trunk_master $x $trunk_y $parent]
  }
  set level $next
}
set tap_nets $level

# SINKS TO TAPS
# A tile pin hangs on its tap. The top's flops and clock gates hang on a logic branch behind the
# tap of the nearest tile, and the registers at the stream ports on a port branch off tap 0, which
# skips the logic branch so that the port budgets see an early clock.
set port_names {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match s_axis_* $port] && ![string match m_axis_* $port] } {
    continue
  }
  if { [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach inst [port_registers [$bterm getNet] [$bterm getIoType]] {
    lappend port_names [$inst getName]
  }
}
set port_names [lsort -unique $port_names]

set logic_nets {}
for { set t 0 } { $t < 8 } { incr t } {
  set tap_net [lindex $tap_nets $t]
  [[dict get $tiles $t] findITerm core_clk] disconnect
  [[dict get $tiles $t] findITerm core_clk] connect $tap_net
  lappend logic_nets [clock_buffer clock_logic$t $branch_master [lindex $tap_x $t] $trunk_y $tap_net]
}
set port_net [clock_buffer clock_port $branch_master [lindex $tap_x 0] $trunk_y [lindex $tap_nets 0]]

set gate_nets {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_root [$inst getName]] } {
    continue
  }
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set on_port_branch [expr { [lsearch -exact -sorted $port_names [$inst getName]] >= 0 }]
  if { $is_gate } {
    set gated [[$inst findITerm GCLK] getNet]
    lappend gate_nets $gated
    foreach load [$gated getITerms] {
      if { [lsearch -exact -sorted $port_names [[$load getInst] getName]] >= 0 } {
        set on_port_branch 1
      }
    }
  }
  $iterm disconnect
  if { $on_port_branch } {
    $iterm connect $port_net
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set nearest 0
  for { set t 1 } { $t < 8 } { incr t } {
    if { abs($x - [lindex $tap_x $t]) < abs($x - [lindex $tap_x $nearest]) } {
      set nearest $t
    }
  }
  $iterm connect [lindex $logic_nets $nearest]
}

# FAB CLOCK
set fab_net [[$block findBTerm fab_clk] getNet]
foreach iterm [$fab_net getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}

# TREE BUILDER ARGUMENTS
# Only the listed nets get a tree, so the trunk keeps its own buffers. The names go as one plain
# string, because a Tcl list braces those with brackets and the tree builder then finds none.
set tree_nets [lmap net [concat $logic_nets [list $port_net $fab_net] $gate_nets] { $net getName }]
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
utl::info FLW 941 "Clock trunk with 8 taps, [llength $tree_nets] nets for the tree builder,\
  [llength $::bank_clock_pins] bank clock pins held back."
