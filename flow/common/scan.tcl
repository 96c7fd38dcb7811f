# SCAN FLOP SWAP

# Replace every plain flop by its scan twin of the same drive and Vt. The
# instance keeps its name and its D, CLK and QN nets, SE joins the enable
# port and SI stays open until the chains are stitched.
proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set master_name [$master getName]
    if { [string match ICG* $master_name] || [string match SDF* $master_name] } {
      continue
    }
    if { ![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
      utl::error FLW 901 "[$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }

    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  utl::info FLW 902 "Swapped $swapped flops for scan flops."
  return $swapped
}

# CHAIN ORDER

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_flop_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc scan_flop_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# Order a group in vertical strips, up the first strip and down the next.
# With an even strip count each group starts and ends on its south side.
proc scan_order_serpentine { flops strips } {
  set xs [lmap inst $flops { scan_flop_x $inst }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set strip_width [expr { max(1, ($x_max - $x_min + 1) / double($strips)) }]

  set buckets [lrepeat $strips {}]
  foreach inst $flops {
    set strip [expr { min($strips - 1, int(([scan_flop_x $inst] - $x_min) / $strip_width)) }]
    lset buckets $strip [concat [lindex $buckets $strip] [list $inst]]
  }

  set ordered {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set by_y [lsort -command {apply {{a b} {
      expr { [scan_flop_y $a] - [scan_flop_y $b] }
    }}} [lindex $buckets $strip]]
    if { $strip % 2 } {
      set by_y [lreverse $by_y]
    }
    lappend ordered {*}$by_y
  }
  return $ordered
}

proc scan_clock_net { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Order flops clock net by clock net, each net's flops in a serpentine, the
# nets from west to east by their centroid. A chain then changes clock branch
# only between nets, which keeps the hold repair on shift paths small once
# gated branches and the free branch are skewed.
proc scan_order_by_clock { flops strips } {
  set by_clock [dict create]
  foreach inst $flops {
    dict lappend by_clock [scan_clock_net $inst] $inst
  }

  set centroids {}
  dict for {clock members} $by_clock {
    set xs [lmap inst $members { scan_flop_x $inst }]
    lappend centroids [list $clock [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]]
  }

  set ordered {}
  foreach entry [lsort -real -index 1 $centroids] {
    lappend ordered {*}[scan_order_serpentine [dict get $by_clock [lindex $entry 0]] $strips]
  }
  return $ordered
}

# Cut an ordered list into consecutive chains of equal length.
proc scan_cut { ordered count } {
  set chains {}
  set total [llength $ordered]
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    lappend chains [lrange $ordered $first $last]
  }
  return $chains
}

# CHAIN STITCH

proc scan_output_net { inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# The RTL ties scan outputs low: drop the tie cell when it has no other load.
proc scan_release_output_port { bterm } {
  set old_net [$bterm getNet]
  $bterm disconnect
  if { $old_net eq "NULL" || [$old_net getBTermCount] > 0 } {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}

proc scan_matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Stitch scan_in -> SI ... QN -> SI ... QN -> scan_out in the given order.
# A flop matching avoid_last is never the last one, so no chain ends on a
# synchronizer's first stage.
proc scan_stitch_chain { in_port out_port flops { avoid_last {} } } {
  set block [ord::get_db_block]
  if { [llength $flops] == 0 } {
    utl::error FLW 903 "Chain $in_port to $out_port has no flops."
  }

  for { set last [expr { [llength $flops] - 1 }] } { $last >= 0 } { incr last -1 } {
    if { ![scan_matches_any [[lindex $flops $last] getName] $avoid_last] } {
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 905 "Every flop of chain $in_port matches $avoid_last."
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [scan_output_net $inst]
  }

  set out_bterm [$block findBTerm $out_port]
  scan_release_output_port $out_bterm
  $out_bterm connect $previous
  utl::info FLW 904 "Chain $in_port to $out_port: [llength $flops] flops."
}
