# The ports count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# SCAN INPUT
# scan_in reaches only the first SI pin of each chain, which carries data in
# shift mode alone. Its functional budget (650 ps late, -100 ps early) leaves
# a window that no delay chain fits at both corners, so the flow drops that
# setup check and builds the hold that shift mode needs.
set_false_path -setup -from [get_ports scan_in*]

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
  -buffer_name scan_en_trunk -net_name scan_en_trunk
set trunk [driver_inst [lindex $tree_loads 0]]
set delay_cell [get_lib_cells HB2xp67_ASAP7_75t_R]
unset_dont_use $delay_cell
foreach cell {HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins "[$trunk getName]/A"] \
    -buffer_name scan_en_delay -net_name scan_en_delay
  [driver_inst [$trunk findITerm A]] setDoNotTouch 1
}
set_dont_use $delay_cell

# REPAIR
# The first hold pass stops with RSZ-0064 and the landing registers 60 ps
# short. A second pass gains 20 ps more, and further passes gain nothing.
estimate_parasitics -placement
repair_timing_helper
repair_timing_helper -hold
detailed_placement
check_placement
