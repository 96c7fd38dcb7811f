source [file join [file dirname [info script]] .. common scan.tcl]

# INGEST LANDING
# Each register that takes an s_axis input straight from its pin is fixed in the row nearest that
# pin before placement, so the placer builds the fan-out around it. Left to the placer, the 128
# landing registers spread over x = 89 to 290 um, and the wires from the pins missed setup by up
# to 139.8 ps and slew by 190 ps (top-13). The placement hook releases them after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set landing {}
foreach bterm [$block getBTerms] {
  if { ![string match s_axis_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set pin_y [[$bterm getBBox] yCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D" } {
      lappend landing [list $pin_y $inst]
    }
  }
}
if { [llength $landing] < 128 } {
  utl::error FLW 924 "Only [llength $landing] ingest landing registers were found."
}

set row_cursor {}
set row_span [expr { 4 * $dbu }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $core_x0 && [$box yMax] <= $::env(TILE_ROW_Y) * $dbu } {
    dict set row_cursor $row [$box xMin]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && [$box xMin] < $core_x0 + $row_span } {
    dict for {row cursor} $row_cursor {
      set row_box [$row getBBox]
      if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > $cursor } {
        dict set row_cursor $row [$box xMax]
      }
    }
  }
}

foreach entry [lsort -integer -index 0 $landing] {
  lassign $entry pin_y inst
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row cursor} $row_cursor {
    set row_box [$row getBBox]
    if { $cursor + $width > [$row_box xMin] + $row_span } {
      continue
    }
    set distance [expr { abs([$row_box yCenter] - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 925 "No row left for [$inst getName]."
  }
  set site_w [[$best getSite] getWidth]
  set x [expr { $site_w * int(ceil(([dict get $row_cursor $best] - [[$best getBBox] xMin]) / double($site_w))) \
    + [[$best getBBox] xMin] }]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [[$best getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict set row_cursor $best [expr { $x + $width }]
}
utl::info FLW 926 "[llength $landing] ingest landing registers fixed beside their pins."

# FLOPS BY CLOCK
# Follow each clock from its port through buffers and clock gates to the scan flops it clocks.
proc clock_flops { port } {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] } {
        lappend flops $inst
      } elseif { [string match ICG* $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set core_flops [clock_flops core_clk]
set fab_flops [clock_flops fab_clk]
set all_flops [scan_flops]
if { [llength $core_flops] + [llength $fab_flops] != [llength $all_flops] } {
  utl::error FLW 922 "[llength $all_flops] scan flops, of which [llength $core_flops] on core_clk and\
    [llength $fab_flops] on fab_clk."
}

# TOP CHAINS
# Chains 0 to 15 run through the tiles. The top's core_clk flops form chains 16 to 18 from west to
# east, its fab_clk flops chain 19, so no chain crosses clocks and none needs a lockup latch. The
# strip is long and low, so each clock net is walked in strips of about 20 um.
set max_chain 3000
set strips 32
set chains [scan_cut [scan_order_by_clock $core_flops $strips] 3]
lappend chains [scan_order_by_clock $fab_flops 2]
foreach chain {16 17 18 19} flops $chains {
  if { [llength $flops] > $max_chain } {
    utl::error FLW 923 "Chain $chain would hold [llength $flops] flops."
  }
  scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops {*meta*}
}
