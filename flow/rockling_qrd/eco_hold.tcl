# ECO ON THE ROUTED TOP: SLOWER VT ON THE LAST HOLD MISSES, FASTER VT ON THE LAST SETUP MISSES,
# SLOWER VT ON THE CLOCK DRIVERS OF EARLY PORT REGISTERS (eco_ports.tcl)
# Repair after global routing ended top-15 at +6.2 ps of hold at FF, and sign-off found -3.3 ps
# on five endpoints. With sign-off's parasitics loaded into the flow's session the five slacks
# came out as sign-off's to 0.01 ps, so the gap is the parasitics alone: the global-route
# estimate put the launching clock branch of the worst path 26.7 ps late and the capturing
# branch 7.0 ps late. The last misses are therefore mended on the routed database, timed on its
# own extraction with the kit's cut resistances. A cell swapped for its twin of a slower Vt
# (SLVT to LVT, LVT to RVT) keeps its footprint and pins, so the routing stands; an ECO that
# adds hold buffers and routes them again made the detailed router route the whole top afresh
# (top-15: 1.68 million markers in its first pass, then a crash).
#
# Cells on the data path of a hold check at FF with less than the margin take the next slower
# Vt, each only while the worst setup through it at SS keeps its own margin. The analysis runs
# in a session of its own on 6_1_fill.odb, as the tile's ECO does, because an extraction
# reorders the wires of the database that it runs in; the hook only applies the swaps listed.
source [file join [file dirname [info script]] .. common extraction.tcl]

if { [info exists ::env(ECO_ANALYSIS)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 6_1_fill.sdc
  # Hold keeps at least +5 ps at sign-off. Trial top-26 ended at +4.7 ps at FF with no endpoint
  # under the former 3 ps margin, so the ECO now takes every path under 8 ps.
  set hold_margin_ps 8.0
  set setup_margin_ps 12.0

  if { ![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq "" } {
    utl::error FLW 975 "The ECO needs the kit's extraction rules (RCX_RULES)."
  }
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
  set_propagated_clock [all_clocks]

  proc worst { kind corner } {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    return $worst
  }
  proc misses { margin } {
    return [llength [find_timing_paths -path_delay min -corner fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  proc summary { } {
    return [format "setup %.1f ps at SS, hold %.1f ps at FF (%d endpoints below zero)" \
      [worst max slow] [worst min fast] [misses 0]]
  }
  utl::info FLW 976 "Before the hold ECO: [summary]."
  set ::eco_swaps {}

  # TRUNK BALANCE BY VT
  # The trunk's four subtrees (clock_trunk2_N and all below it: two tiles, their logic branches
  # and banks) came out of routing up to 50 ps apart at SS (top-16: tile pins 172.9 to 223.4 ps),
  # though their estimates at the tree step were within 9 ps; the west half was the late one,
  # and clock_trunk2_2's net had run 95 um on M4. A buffer swapped for a slower Vt keeps its
  # place and pins, so an early subtree is moved later by swapping the buffers on its own path
  # from the root, those that it shares with its sibling first when both are early, one Vt step
  # a time, while the step does not carry it past the latest subtree.
  source /opt/signoff/sdc.tcl
  proc arrival_ps { pin corner } {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr { [dict get $arrivals core_clk $corner] * 1e12 }]
  }
  proc subtree_ps { node corner } {
    return [expr { ([arrival_ps u_tile$node/core_clk $corner] + [arrival_ps u_tile[expr { $node + 1 }]/core_clk $corner]) / 2.0 }]
  }
  proc subtree_report { tag } {
    foreach corner {slow fast} {
      set pins {}
      for { set t 0 } { $t < 8 } { incr t } {
        lappend pins [format %.1f [arrival_ps u_tile$t/core_clk $corner]]
      }
      utl::info FLW 980 "Trunk $tag: tile pins at [join $pins {, }] ps ($corner)."
    }
  }
  proc swap_slower { name } {
    set db_inst [[ord::get_db_block] findInst $name]
    if { $db_inst eq "NULL" } {
      return ""
    }
    set master [[$db_inst getMaster] getName]
    if { ![regexp {^(.*)_(SL|L)$} $master -> stem flavor] } {
      return ""
    }
    set twin [[ord::get_db] findMaster ${stem}_[dict get {SL L L R} $flavor]]
    if { $twin eq "NULL" } {
      return ""
    }
    $db_inst swapMaster $twin
    return $master
  }
  proc swap_back { name master } {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  subtree_report "before the Vt balance"
  set halves {0 {clock_repeater_0 clock_trunk4_0} 4 {clock_repeater_4 clock_trunk4_4}}
  set trunk_swaps 0
  # Hold is what the spread costs, so the subtrees are balanced at FF.
  proc try_cells { cells tile lag } {
    foreach name $cells {
      set before_ps [arrival_ps u_tile$tile/core_clk fast]
      set old [swap_slower $name]
      if { $old eq "" } {
        continue
      }
      if { [arrival_ps u_tile$tile/core_clk fast] - $before_ps > $lag + 4.0 } {
        swap_back $name $old
        continue
      }
      lappend ::eco_swaps $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
      return 1
    }
    return 0
  }
  for { set round 0 } { $round < 16 } { incr round } {
    set means {}
    foreach node {0 2 4 6} {
      dict set means $node [subtree_ps $node fast]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    # A half's shared buffers while both its subtrees are early and one of them can still be
    # slowed there, else each early subtree's own node.
    set moved 0
    dict for {first shared} $halves {
      set second [expr { $first + 2 }]
      set lag [expr { $latest - max([dict get $means $first], [dict get $means $second]) }]
      if { $lag > 4.0 && [try_cells $shared $first $lag] } {
        incr trunk_swaps
        set moved 1
        continue
      }
      foreach node [list $first $second] {
        set node_lag [expr { $latest - [dict get $means $node] }]
        if { $node_lag > 4.0 && [try_cells [list clock_trunk2_$node] $node $node_lag] } {
          incr trunk_swaps
          set moved 1
        }
      }
    }
    if { !$moved } {
      break
    }
  }
  subtree_report "after $trunk_swaps Vt swaps on the trunk"
  utl::info FLW 981 "After the trunk's Vt balance: [summary]."

  set slower {SL L L R}
  set swapped 0
  for { set round 0 } { $round < 4 } { incr round } {
    # Cells first: timing again after a swap frees the paths found. STA's names carry the
    # brackets of bus bits plain, the database's escaped, so cells are kept as objects.
    set cells {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin_ps \
        -group_path_count 2000 -endpoint_path_count 1] {
      # The path's pins run from the endpoint back to the startpoint (the launching register's
      # output, or a port), and on into the launching clock network, which stays as it is. The
      # cells taken are those from the startpoint to the last one before the endpoint.
      set pins [[$path_end path] pins]
      set start [lsearch -exact $pins [get_property $path_end startpoint]]
      if { $start < 1 } {
        utl::error FLW 974 "The startpoint of a hold path is not on its pin list."
      }
      foreach pin [lrange $pins 1 $start] {
        set inst [$pin instance]
        if { $inst ne "NULL" } {
          dict set cells [get_full_name $inst] $inst
        }
      }
    }
    set count 0
    dict for {name inst} $cells {
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { ![regexp {^(.*)_(SL|L)$} $master -> stem flavor] } {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}_[dict get $slower $flavor]]
      if { $twin eq "NULL" } {
        continue
      }
      # The setup through the cell's outputs keeps its margin.
      set setup_ok 1
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if { [string is double -strict $slack] && $slack < $setup_margin_ps } {
          set setup_ok 0
        }
      }
      if { !$setup_ok } {
        continue
      }
      $db_inst swapMaster $twin
      lappend ::eco_swaps [$db_inst getName] [$twin getName]
      incr count
    }
    incr swapped $count
    utl::info FLW 977 "Hold ECO round $round: $count cells to a slower Vt; [summary]."
    if { $count == 0 } {
      break
    }
  }
  utl::info FLW 978 "Hold ECO: $swapped swaps, [misses $hold_margin_ps] endpoints left under the\
    $hold_margin_ps ps margin; [summary]."

  # SETUP BY VT
  # Setup keeps at least +5 ps at sign-off too, and trial top-26 ended at +5.0 ps at SS
  # (u_score.score[51]). Cells on the data path of a setup check at SS with less than 10 ps take
  # the next faster Vt (RVT to LVT, LVT to SLVT), each only while the worst hold through its
  # outputs at FF keeps the hold margin above, so that no hold swap is undone.
  set setup_target_ps 10.0
  set faster {R L L SL}
  set sped 0
  for { set round 0 } { $round < 4 } { incr round } {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target_ps \
        -group_path_count 2000 -endpoint_path_count 1] {
      set pins [[$path_end path] pins]
      set start [lsearch -exact $pins [get_property $path_end startpoint]]
      if { $start < 1 } {
        utl::error FLW 968 "The startpoint of a setup path is not on its pin list."
      }
      foreach pin [lrange $pins 1 $start] {
        set inst [$pin instance]
        if { $inst ne "NULL" } {
          dict set cells [get_full_name $inst] $inst
        }
      }
    }
    set count 0
    dict for {name inst} $cells {
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { ![regexp {^(.*)_(R|L)$} $master -> stem flavor] } {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}_[dict get $faster $flavor]]
      if { $twin eq "NULL" } {
        continue
      }
      set hold_ok 1
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $output slack_min]
        if { [string is double -strict $slack] && $slack < $hold_margin_ps } {
          set hold_ok 0
        }
      }
      if { !$hold_ok } {
        continue
      }
      $db_inst swapMaster $twin
      lappend ::eco_swaps [$db_inst getName] [$twin getName]
      incr count
    }
    incr sped $count
    utl::info FLW 969 "Setup ECO round $round: $count cells to a faster Vt; [summary]."
    if { $count == 0 } {
      break
    }
  }
  utl::info FLW 971 "Setup ECO: $sped swaps; [summary]."

  source [file join [file dirname [info script]] eco_ports.tcl]
  set channel [open $::env(RESULTS_DIR)/6_eco_hold_swaps.txt w]
  foreach {name master} $::eco_swaps {
    puts $channel [list $name $master]
  }
  close $channel
} else {
  set ::env(ECO_ANALYSIS) 1
  file delete $::env(RESULTS_DIR)/6_eco_hold_swaps.txt
  exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_ANALYSIS)
  set channel [open $::env(RESULTS_DIR)/6_eco_hold_swaps.txt]
  set applied 0
  foreach line [split [read $channel] "\n"] {
    if { [llength $line] == 2 } {
      set db_inst [[ord::get_db_block] findInst [lindex $line 0]]
      set twin [[ord::get_db] findMaster [lindex $line 1]]
      if { $db_inst eq "NULL" || $twin eq "NULL" } {
        utl::error FLW 973 "The hold ECO's swap '$line' names no cell or master of this database."
      }
      $db_inst swapMaster $twin
      incr applied
    }
  }
  close $channel
  utl::info FLW 979 "Hold ECO: $applied swaps applied to the routed top."
  # The final report's own extraction counts the vias as sign-off does.
  set_cut_resistances
}
