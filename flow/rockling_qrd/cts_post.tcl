set block [ord::get_db_block]
# Clock arrivals are measured with the helpers that the constraints use.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

# LOGIC BRANCH DELAY
# The tiles' flops are clocked the tile's internal insertion after its pin, which the tile's
# slow view gives as min_clock_tree_path and max_clock_tree_path. Each logic branch gets a chain
# of buffers ahead of its first buffer until the mean slow arrival of its registers reaches the
# tile pin's arrival plus the midpoint of that insertion, so that the array lands together.

# The logic branch that clocks a register pin, through buffers, inverters and clock gates.
proc logic_branch { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set hop 0 } { $hop < 32 && $net ne "NULL" } { incr hop } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^clock_logic(\d+)$} [$inst getName] -> branch] } {
      return $branch
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc branch_means { corner } {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [logic_branch $pin]
    if { $branch eq "" } {
      continue
    }
    dict incr counts $branch
    if { ![dict exists $sums $branch] } {
      dict set sums $branch 0.0
    }
    dict set sums $branch [expr { [dict get $sums $branch] + [dict get $corners $corner] * 1e12 }]
  }
  return [dict map {branch sum} $sums { expr { $sum / [dict get $counts $branch] } }]
}

# The constraints are read only once the tree is final: a port delay keeps the reference register
# that the first reading picked.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DEEP GATES
# A gate with a large group behind it sits a level or two deeper in its branch's tree and drives
# a deeper subtree, so its registers land after the rest of the branch. The score unit's norm gate
# (1,152 registers) landed 45 to 60 ps after the branch's other gates in trial top-23, and the
# rounds after global routing, which can only delay early leaves, then put 790 buffers on the
# rest of the array. Such a gate moves up its branch's tree one buffer at a time, for up to three
# rounds, while its registers' mean lies more than 20 ps after the mean of the branch's other
# registers. A move stands only if the worst setup into the group's D pins stays positive or does
# not get worse. Trial top-26 kept the ingest's sum gate in place for a change of less than 0.1 ps;
# trial top-27 allowed changes under 1 ps, moved that gate twice, and left the norm update 33.7 ps
# short where top-26's repair after global routing had left 26.0 ps, with or without the long-wire
# rule, so the rule stays strict. In trial top-24 the norm update (about 820 ps of logic into the
# norm registers) met timing only because those registers came after its launch, and two moves
# left it 62 ps short at global routing.
proc clock_gate_of { pin } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for { set hop 0 } { $hop < 32 && $net ne "NULL" } { incr hop } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc group_setup_ps { data_pins } {
  set path [lindex [find_timing_paths -to $data_pins -path_delay max -corner slow -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e6
  }
  return [expr { [get_property $path slack] }]
}

set gates_moved 0
set gates_kept {}
for { set round 0 } { $round < 3 } { incr round } {
  set branch_sum {}
  set branch_count {}
  set gate_sum {}
  set gate_count {}
  set gate_branch {}
  set gate_data {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [logic_branch $pin]
    if { $branch eq "" } {
      continue
    }
    set arrival_ps [expr { [dict get $corners slow] * 1e12 }]
    dict incr branch_count $branch
    dict lappend branch_sum $branch $arrival_ps
    set gate [clock_gate_of $pin]
    if { $gate ne "" } {
      dict incr gate_count $gate
      dict lappend gate_sum $gate $arrival_ps
      dict set gate_branch $gate $branch
      dict lappend gate_data $gate {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
    }
  }
  set moved 0
  dict for {gate sum} $gate_sum {
    set branch [dict get $gate_branch $gate]
    set gate_total [tcl::mathop::+ {*}$sum]
    set others [expr { [dict get $branch_count $branch] - [dict get $gate_count $gate] }]
    if { $others == 0 } {
      continue
    }
    set gate_mean [expr { $gate_total / [dict get $gate_count $gate] }]
    set branch_mean [expr { ([tcl::mathop::+ {*}[dict get $branch_sum $branch]] - $gate_total) / $others }]
    if { $gate_mean < $branch_mean + 20.0 } {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if { $driver eq "NULL" || [string match clock_logic* [[$driver getInst] getName]] } {
      continue
    }
    if { [lsearch -exact $gates_kept [$gate getName]] >= 0 } {
      continue
    }
    set data_pins [dict get $gate_data $gate]
    set before_ps [group_setup_ps $data_pins]
    set lower [$clock_pin getNet]
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    set after_ps [group_setup_ps $data_pins]
    if { $after_ps < 0.0 && $after_ps < $before_ps } {
      $clock_pin disconnect
      $clock_pin connect $lower
      estimate_parasitics -placement
      lappend gates_kept [$gate getName]
      utl::info FLW 958 [format "Gate %s: registers at %.1f ps, kept in place, since the move takes setup into them from %.1f to %.1f ps (SS)." \
        [$gate getName] $gate_mean $before_ps $after_ps]
      continue
    }
    utl::info FLW 956 [format "Gate %s: registers at %.1f ps, the rest of branch %d at %.1f ps (SS), clock taken from %s, setup into them %.1f ps." \
      [$gate getName] $gate_mean $branch $branch_mean [$upper getName] $after_ps]
    incr moved
  }
  incr gates_moved $moved
  if { $moved == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 957 "$gates_moved moves of deep clock gates up their branch's tree."

set insertion_max_ps [tile_clock_tree_ps $::env(TILE_LIB_SLOW) max]
set insertion_ps [expr { ([tile_clock_tree_ps $::env(TILE_LIB_SLOW) min] + $insertion_max_ps) / 2.0 }]
set delay_cells 0
for { set round 0 } { $round < 24 } { incr round } {
  set means [branch_means slow]
  set moved 0
  for { set t 0 } { $t < 8 } { incr t } {
    set target [expr { [pin_arrival_ps [get_pins u_tile$t/core_clk] slow] + $insertion_ps }]
    if { ![dict exists $means $t] } {
      continue
    }
    if { [dict get $means $t] < $target - 10.0 } {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins clock_logic$t/A] \
        -buffer_name clock_delay$t -net_name clock_delay${t}_net
      incr delay_cells
      set moved 1
    }
  }
  if { !$moved } {
    break
  }
  estimate_parasitics -placement
}
set means [branch_means slow]
for { set t 0 } { $t < 8 } { incr t } {
  set pin_ps [pin_arrival_ps [get_pins u_tile$t/core_clk] slow]
  utl::info FLW 944 [format "Branch %d: tile pin %.1f ps, tile flops about %.1f ps, logic registers %.1f ps (SS)." \
    $t $pin_ps [expr { $pin_ps + $insertion_ps }] [expr { [dict exists $means $t] ? [dict get $means $t] : -1 }]]
}
utl::info FLW 945 "$delay_cells delay buffers on the logic branches after $round rounds."

# BANK CLOCK DELAY
# Each bank's clock pins, behind their gates, come 30 ps ahead of its tile's flops, which eases
# the hold of the writes from the tile and leaves their setup as it was.
set bank_cells 0
for { set round 0 } { $round < 24 } { incr round } {
  set moved 0
  for { set t 0 } { $t < 8 } { incr t } {
    set target [expr { [pin_arrival_ps [get_pins u_tile$t/core_clk] slow] + $insertion_ps - 30.0 }]
    if { [pin_arrival_ps [get_pins u_bank$t.u_ram/wclk] slow] < $target - 5.0 } {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins clock_bank$t/A] \
        -buffer_name clock_bank_delay$t -net_name clock_bank_delay${t}_net
      incr bank_cells
      set moved 1
    }
  }
  if { !$moved } {
    break
  }
  estimate_parasitics -placement
}
for { set t 0 } { $t < 8 } { incr t } {
  utl::info FLW 948 [format "Bank %d: clock at %.1f ps (SS), %.1f ps (FF)." $t \
    [pin_arrival_ps [get_pins u_bank$t.u_ram/wclk] slow] [pin_arrival_ps [get_pins u_bank$t.u_ram/wclk] fast]]
}
utl::info FLW 949 "$bank_cells delay buffers on the bank clocks after $round rounds."

# EARLY LEAVES
# Skew across the array counts the tiles' flops with the top's, and the latest tile flops come
# the tile's longest insertion after its pin. A leaf net whose earliest register is more than
# 75 ps ahead of them gets one more buffer a round, for up to six rounds. Top-13 had leaves at
# 425.6 ps against tile flops at 552.2 ps at SS. Top-14, at 85 ps and three rounds, still had
# the score unit's gated norm leaves and the weight registers at 432 ps routed, against tile
# flops at up to 534.5 ps, which this estimate put at 510.9 ps.
set latest_tile_ps 0.0
for { set t 0 } { $t < 8 } { incr t } {
  set latest_tile_ps [expr { max($latest_tile_ps, [pin_arrival_ps [get_pins u_tile$t/core_clk] slow] + $insertion_max_ps) }]
}
set leaf_cells 0
for { set round 0 } { $round < 6 } { incr round } {
  set early {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if { [dict get $corners slow] * 1e12 < $latest_tile_ps - 75.0 } {
      dict set early [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  if { [dict size $early] == 0 } {
    break
  }
  foreach net [dict keys $early] {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -buffer_name clock_leaf -net_name clock_leaf_net
    incr leaf_cells
  }
  estimate_parasitics -placement
}
utl::info FLW 951 [format "%d leaf buffers after %d rounds for tile flops at up to %.1f ps (SS)." \
  $leaf_cells $round $latest_tile_ps]

# HOLD BEFORE REPAIR
# The kinds of endpoint that miss hold at FF once the tree is built, for the run's record.
proc hold_summary {} {
  set kinds {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 20000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set kind "[regsub {_ASAP7.*} $master {}]/[get_property $pin lib_pin_name]"
    dict incr kinds $kind
  }
  dict for {kind count} $kinds {
    utl::info FLW 946 "Hold misses at FF before repair: $count on $kind."
  }
}

# STREAM PORT REGISTERS
# Sign-off allows a port register 5% of the period from the mean arrival of all registers, and
# the landing registers at the west end came up to 59 ps early on their leaves (top-13). The
# ingest inputs also arrive 578 ps after the mean clock, and with OCV on both clock paths the
# registers that take them, s_axis_tready above all, missed setup by up to 62.6 ps after the tree
# (top-11). Each leaf net with an early stream register, or with an ingest register that misses
# setup under a stand-in input delay (the mean plus 578 ps plus 25 ps for the late derate of the
# reference register's clock path), gets one more buffer, about 25 ps at SS, for up to three
# rounds. The constraints proper are read only once, after every change to the tree, because
# OpenSTA crashed after a port delay with a reference register had been replaced (top-12).
proc register_clock_pin { pin } {
  if { [catch { get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK" } clock_pin] } {
    return ""
  }
  return [expr { [llength $clock_pin] == 1 ? $clock_pin : "" }]
}

# The registers that take a stream input or drive a stream output, through buffers only.
proc stream_register_clock_pins {} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp {^[sm]_axis_} [$bterm getName]] } {
      continue
    }
    set nets [list [$bterm getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      if { [$bterm getIoType] eq "INPUT" } {
        set iterms {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend iterms $iterm
          }
        }
        set next_pin Y
      } else {
        set iterms [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
        set next_pin A
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match SDF* $master] } {
          dict set flops [$inst getName] 1
        } elseif { [regexp {^(BUF|HB|INV)} $master] } {
          lappend nets [[$inst findITerm $next_pin] getNet]
        }
      }
    }
  }
  return [lmap name [dict keys $flops] { get_pins "[string map {[ \[ ] \]} $name]/CLK" }]
}

set stream_clock_pins [stream_register_clock_pins]
set late_leaves 0
for { set round 0 } { $round < 3 } { incr round } {
  set mean_ps [mean_clock_arrival core_clk slow]
  set candidates {}
  foreach clock_pin $stream_clock_pins {
    if { [pin_arrival_ps $clock_pin slow] < $mean_ps - 20.0 } {
      lappend candidates $clock_pin
    }
  }
  set_input_delay -clock core_clk -max [expr { $mean_ps + 578.0 + 25.0 }] \
    [get_ports s_axis_* -filter "direction == input"]
  # The endpoints are collected first: timing again (for an arrival) frees the paths found.
  set missing {}
  foreach path [find_timing_paths -from [get_ports s_axis_* -filter "direction == input"] -path_delay max \
      -corner slow -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    lappend missing [get_property $path endpoint]
  }
  foreach pin $missing {
    set clock_pin [register_clock_pin $pin]
    if { $clock_pin ne "" && [pin_arrival_ps $clock_pin slow] - $mean_ps < 10.0 } {
      lappend candidates $clock_pin
    }
  }
  # Pins are taken in name order. A pin handle's text is its memory address, which changes from
  # run to run, and sorting by it numbered the late buffers differently in every rebuild.
  set by_name {}
  foreach clock_pin $candidates {
    dict set by_name [get_full_name $clock_pin] $clock_pin
  }
  set late_pins {}
  foreach name [lsort [dict keys $by_name]] {
    set clock_pin [dict get $by_name $name]
    dict lappend late_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  if { [dict size $late_pins] == 0 } {
    break
  }
  dict for {net pins} $late_pins {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -buffer_name clock_late -net_name clock_late_net
  }
  incr late_leaves [dict size $late_pins]
  estimate_parasitics -placement
}
utl::info FLW 950 "$late_leaves leaf nets of [llength $stream_clock_pins] stream port registers take a late buffer in\
  $round rounds; mean arrival [format %.1f [mean_clock_arrival core_clk slow]] ps at SS."

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, and 1,533 of top-15's 2,912 hold
# buffers served shift hops between two leaves of one branch (scripts/hold_buffers.py on its
# final database). Stitched again leaf by leaf once the tree is final, the top's chains cross
# leaves about 850 times instead of about 3,700 (the same restitch run on top-15's tree).
source [file join [file dirname [info script]] .. common scan.tcl]
foreach chain {16 17 18 19} {
  scan_restitch_by_leaf "scan_in\[$chain\]" "scan_out\[$chain\]" {*meta*}
}

# CONSTRAINTS
# Port delays count from the tree's mean arrival, so the constraints are read once it is final.
set ::clock_tree_built 1
source $::env(ROCKLING_SDC)
estimate_parasitics -placement
hold_summary

# TIMING REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
check_placement

# BANK GATES AFTER REPAIR
estimate_parasitics -placement
report_bank_clocks
