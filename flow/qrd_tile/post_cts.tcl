# The ports count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# LANDING REGISTERS
# The registers behind chain_in_* and return_in_* stay on the tree. Under the old -100 ps input
# minimum they needed about 110 ps of hold delay at FF and were moved to a buffer chain from the
# clock port, 25 ps ahead of the mean (tile-10 to tile-13). With the budget split between the
# tiles (-40 ps in, -50 ps out) the hold delay fits the input's setup, while that chain left a
# 137 ps clock slew at SS and put the return stage's registers 22 ps late at SS, which cost the
# return outputs 18 ps of setup (tile-13).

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
