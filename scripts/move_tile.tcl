read_db $::env(MOVE_DATABASE)
set tile [[ord::get_db_block] findInst $::env(MOVE_INSTANCE)]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr { $x + $::env(MOVE_DBU) }] $y
write_db $::env(MOVE_OUTPUT)
