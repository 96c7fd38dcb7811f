set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc snap_up { value grid } {
  return [expr { int(ceil($value / $grid - 1e-9)) * $grid }]
}

# TILES AND BANKS BY MASTER
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "qrd_tile" && [regexp {^u_tile(\d+)$} [$inst getName] -> index] } {
    dict set tiles $index $inst
  } elseif { $master eq "fakeregfile_128x64" && [regexp {u_bank(\d+)} [$inst getName] -> index] } {
    dict set banks $index $inst
  } elseif { [[$inst getMaster] getType] eq "BLOCK" } {
    utl::error FLW 931 "Macro [$inst getName] ($master) has no place in the floorplan."
  }
}
if { [dict size $tiles] != 8 || [dict size $banks] != 8 } {
  utl::error FLW 932 "Found [dict size $tiles] tiles and [dict size $banks] banks, expected 8 of each."
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_w [expr { [$tile_master getWidth] / double($dbu) }]
set tile_h [expr { [$tile_master getHeight] / double($dbu) }]
set channel [expr { $::env(TILE_PITCH) - $tile_w }]
if { $channel < 0 || $channel > 10.0 } {
  utl::error FLW 933 "Tile pitch $::env(TILE_PITCH) leaves a channel of $channel um."
}
set row_top [expr { $::env(TILE_ROW_Y) + $tile_h }]
if { abs($row_top - [$core yMax] / double($dbu)) > 0.001 } {
  utl::error FLW 934 "Tile row ends at $row_top, core at [expr { [$core yMax] / double($dbu) }]."
}

# TILE ROW
for { set t 0 } { $t < 8 } { incr t } {
  set x [expr { $::env(TILE_ROW_X) + $t * $::env(TILE_PITCH) }]
  place_macro -macro_name [[dict get $tiles $t] getName] -location [list $x $::env(TILE_ROW_Y)] \
    -orientation R0 -exact
}

# BANK STRIP
# A bank sits with its pin edge (west) just east of its tile's bank pins, so the wrapper and
# the hold buffers of each bank input fill the rows between the two.
set bank_pin_east 0
foreach mterm [$tile_master getMTerms] {
  if { [string match bank_* [$mterm getName]] } {
    set bank_pin_east [expr { max($bank_pin_east, [[$mterm getBBox] xMax] / double($dbu)) }]
  }
}
set bank_master [[dict get $banks 0] getMaster]
set bank_w [expr { [$bank_master getWidth] / double($dbu) }]
set wrapper_gap 2.16
set bank_offset [snap_up [expr { $bank_pin_east + $wrapper_gap }] $::env(MACRO_GRID_X)]
set bank_offset [expr { min($bank_offset, $tile_w - $bank_w) }]
set bank_y [expr { [$core yMin] / double($dbu) }]
for { set t 0 } { $t < 8 } { incr t } {
  set x [expr { $::env(TILE_ROW_X) + $t * $::env(TILE_PITCH) + $bank_offset }]
  place_macro -macro_name [[dict get $banks $t] getName] -location [list $x $bank_y] \
    -orientation R0 -exact
}

# CHANNEL BLOCKAGES
# Channels hold no cells, so chain wires cross each on one track.
set channel_bottom [expr { round($::env(TILE_ROW_Y) * $dbu) }]
for { set t 0 } { $t < 7 } { incr t } {
  set left [[[dict get $tiles $t] getBBox] xMax]
  set right [[[dict get $tiles [expr { $t + 1 }]] getBBox] xMin]
  set blockage [odb::dbBlockage_create $block $left $channel_bottom $right [$core yMax]]
}

foreach inst [concat [dict values $tiles] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 935 [format "Placed 8 tiles at a pitch of %.3f um and 8 banks %.3f um into their tiles." \
  $::env(TILE_PITCH) $bank_offset]
