source [file join [file dirname [info script]] .. common scan.tcl]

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
