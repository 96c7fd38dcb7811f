# The ports count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# LANDING REGISTERS
# A landing register needs about 145 ps of hold at FF against the -100 ps
# budget, with OCV on both clock paths, and has about 410 ps of setup at SS.
# A buffer chain loses 2.6 times at SS what it adds at FF, so on its own
# branch of the tree the hold breaks setup. The registers behind
# chain_in_* and return_in_* therefore take a buffer chain from the clock
# port, which lands them about 25 ps ahead of the mean. Sign-off allows a
# port register 44 ps (5% of the period), and the registers spread over 15 ps.
proc clock_arrival_ps { pin corner } {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { [dict get $arrivals core_clk $corner] * 1e12 }]
}

set landing_registers {}
foreach path [find_timing_paths -from [get_ports {chain_in_* return_in_*}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend landing_registers [get_cells -of_objects [get_property $path endpoint]]
}
set clock_root [[[ord::get_db_block] findBTerm core_clk] getNet]
set landing_clocks {}
foreach cell $landing_registers {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin [$clock_root getName] $pin
  lappend landing_clocks $pin
}
estimate_parasitics -placement

# One BUFx12f drives the registers of each edge, because one buffer for
# both edges left a 150 ps clock slew at TT. A chain of BUFx4f ahead of both
# sets the arrival.
set die_middle [expr { [[[ord::get_db_block] getDieArea] xCenter] }]
set edge_clocks [dict create west {} east {}]
foreach pin $landing_clocks {
  set x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0]
  dict lappend edge_clocks [expr { $x < $die_middle ? "west" : "east" }] $pin
}
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $landing_clocks \
  -buffer_name landing_clock -net_name landing_clock_net
set landing_driver [[[sta::sta_to_db_pin [lindex $landing_clocks 0]] getNet] getFirstOutput]
set landing_driver [[$landing_driver getInst] getName]
dict for {edge pins} $edge_clocks {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
    -buffer_name landing_clock_$edge -net_name landing_clock_${edge}_net
}
estimate_parasitics -placement

set target_ps [expr { [mean_clock_arrival core_clk fast] - 25 }]
for { set step 0 } { $step < 20 } { incr step } {
  if { [clock_arrival_ps [lindex $landing_clocks 0] fast] >= $target_ps } {
    break
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $landing_driver/A] \
    -buffer_name landing_clock -net_name landing_clock_net
  estimate_parasitics -placement
}
utl::info FLW 914 [format "Landing registers clocked at %.1f ps (FF) and %.1f ps (SS) after %d chain buffers." \
  [clock_arrival_ps [lindex $landing_clocks 0] fast] [clock_arrival_ps [lindex $landing_clocks 0] slow] $step]

# The ports count from the mean arrival, which moved a little.
source $::env(TILE_SDC)

# SCAN INPUT

# SCAN ENABLE
proc driver_inst { iterm } {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set block [ord::get_db_block]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if { [llength $port_loads] != 1 } {
  utl::error FLW 913 "scan_en has [llength $port_loads] loads where its port buffer was expected."
}
set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

# The clock gates are clocked about 200 ps ahead of the registers and have
# 96 ps of setup on SE, so behind the register tree they missed by 120 ps.
# They take scan_en straight from the port buffer.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set enable [get_pins "[$inst getName]/SE"]
    disconnect_pin [get_nets -of_objects $enable] $enable
    connect_pin [$root getName] $enable
  }
}
estimate_parasitics -placement

# Every SE pin of a register needs 110 ps of hold at FF against the -100 ps
# budget. Two delay cells ahead of one trunk buffer give it to the whole
# tree, where hold repair would buffer every leaf. The platform bars the HB
# delay cells with every other *xp* cell, so they are freed for this alone.
# Hold repair keeps to buffers, which lose less setup at SS for the hold
# they add at FF.
set tree_loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend tree_loads $iterm
  }
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap iterm $tree_loads { sta_pin $iterm }] \
  -buffer_name scan_en_trunk -net_name scan_en_trunk_net
set trunk [driver_inst [lindex $tree_loads 0]]
set delay_cell [get_lib_cells HB2xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
set delay_cells {}
foreach cell {HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[$trunk getName]/A"] \
    -buffer_name scan_en_delay -net_name scan_en_delay_net
  lappend delay_cells [driver_inst [$trunk findITerm A]]
}
set_dont_use $delay_cell

# The delay cells are kept from repair. A dont_touch cell is skipped by the
# supply connection, so the supplies are tied first.
global_connect
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}

# REPAIR
# The first hold pass stops with RSZ-0064 and the landing registers 60 ps
# short. A second pass gains 20 ps more, and further passes gain nothing.
estimate_parasitics -placement
repair_timing_helper
repair_timing_helper -hold
detailed_placement
check_placement
