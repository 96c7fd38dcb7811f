set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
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
  set output_net [clock_net ${name}_net]
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc center_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# BANK CLOCK GATES
# Each bank port is clocked through a clock gate of its own (u_read_gate on rclk, u_write_gate on
# wclk), which drives that one pin with no tree. The gates leave core_clk before the tree is built,
# so the loop below neither moves them to a logic branch nor hands their outputs to the tree
# builder. Each bank's two gates then hang on a buffer of their own beside the bank's clock pins,
# fed from the trunk next to its tile, which the post-tree hook delays until the bank pins come
# just ahead of the tile's flops. Hung on the register tree's leaves (top-10) the bank pins came
# about 150 ps after the tile's flops, and the writes from the tile needed 5,934 hold buffers.
#
# A bank clock pin loads its gate with 25 fF. The ICGx1 of the wrapper drove it with 386 ps of
# slew at SS, over the 320 ps limit, and its tables give about 220 ps at TT, against the 60 ps
# that sign-off allows a clock pin. Each bank gate therefore becomes an ICGx5 in SLVT, which gave
# 46 ps at SS after the tree (about 39 ps at TT from its tables).
set bank_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set banks {}
set bank_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {^u_bank(\d+)\.u_ram$} [$inst getName] -> index] } {
    utl::error FLW 947 "Bank [$inst getName] has no tile index in its name."
  }
  dict set banks $index $inst
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
    if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] \
        || [llength [$net getITerms]] != 2 } {
      utl::error FLW 937 "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set gate [$driver getInst]
    $gate swapMaster $bank_gate_master
    [$gate findITerm CLK] disconnect
    dict lappend bank_gates $index [list $gate [$inst findITerm $pin]]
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
# of the quarters and the tile pins, so every tap sees the same wire and the same buffers. The
# 192 um from the root to each half's centre get a repeater half-way, and the trunk takes SLVT
# buffers: LVT buffers without the repeater took about 400 ps from the root to a tile pin (top-07)
# against the 245 ps budget.
set root_net [[$block findBTerm core_clk] getNet]
set root_x [expr { ([lindex $tap_x 3] + [lindex $tap_x 4]) / 2 }]
set root [clock_buffer clock_root $trunk_master $root_x $trunk_y $root_net]
set level {}
foreach first {0 4} {
  set xs [lrange $tap_x $first [expr { $first + 3 }]]
  set half_x [expr { [tcl::mathop::+ {*}$xs] / 4.0 }]
  lappend level [clock_buffer clock_repeater_$first $trunk_master [expr { ($root_x + $half_x) / 2 }] \
    $trunk_y $root]
}
set parents {}
# Each node of the level above covers parent_span tiles: the repeaters cover a half each.
set parent_span 4
foreach span {4 2 1} {
  set next {}
  for { set first 0 } { $first < 8 } { incr first $span } {
    set xs [lrange $tap_x $first [expr { $first + $span - 1 }]]
    set x [expr { [tcl::mathop::+ {*}$xs] / double($span) }]
    set parent [lindex $level [expr { $first / $parent_span }]]
    set name [expr { $span == 1 ? "clock_tap$first" : "clock_trunk${span}_$first" }]
    set master [expr { $span == 1 ? $tap_master : $trunk_master }]
    lappend next [clock_buffer $name $master $x $trunk_y $parent]
    if { $span == 1 } {
      lappend parents $parent
    }
  }
  set level $next
  set parent_span $span
}
set tap_nets $level


# SINKS TO TAPS
# A tile pin hangs alone on its tap. The top's flops and clock gates hang on a logic branch beside
# the tap of the nearest tile, fed from the tap's parent; the post-tree hook delays each branch
# to the tiles' internal insertion. The port registers take the logic branches too: sign-off
# counts port budgets from the mean arrival of all the top's registers and allows a port
# register 5% of the period from it, so an early port branch (planned first) would miss it by
# the tiles' insertion.
set logic_nets {}
for { set t 0 } { $t < 8 } { incr t } {
  set tap_net [lindex $tap_nets $t]
  [[dict get $tiles $t] findITerm core_clk] disconnect
  [[dict get $tiles $t] findITerm core_clk] connect $tap_net
  lappend logic_nets [clock_buffer clock_logic$t $branch_master [lindex $tap_x $t] $trunk_y \
    [lindex $parents $t]]
}

# The gates go level with their pins at the east end of the rows beside the bank, which stop at
# its halo, and the bank's buffer just west of them. Detailed placement legalizes all three.
dict for {index entries} $bank_gates {
  set bank_x [[[dict get $banks $index] getBBox] xMin]
  set bank_net [clock_buffer clock_bank$index $branch_master [expr { $bank_x - 5.2 * $dbu }] \
    [[[lindex $entries 0 1] getBBox] yMin] [lindex $parents $index]]
  foreach entry $entries {
    lassign $entry gate iterm
    $gate setLocation [expr { round($bank_x - 3.8 * $dbu) }] [[$iterm getBBox] yMin]
    [$gate findITerm CLK] connect $bank_net
  }
}

set gate_nets {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_root [$inst getName]] } {
    continue
  }
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
  $iterm disconnect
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
# Only the listed nets get a tree, so the trunk keeps its own buffers. The builder's long-wire
# repair is left out: it buffered one half of the trunk and not the other, which put tiles 4 to 7
# about 100 ps after tiles 0 to 3 (top-09), and it stops on a net that is kept from it. The names go as one plain
# string, because a Tcl list braces those with brackets and the tree builder then finds none.
set tree_nets [lmap net [concat $logic_nets [list $fab_net] $gate_nets] { $net getName }]
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $tree_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
utl::info FLW 941 "Clock trunk with 8 taps, [llength $tree_nets] nets for the tree builder,\
  [dict size $bank_gates] bank clock buffers."
