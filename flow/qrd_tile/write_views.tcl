# ONE CORNER
# With two corners loaded, the fast view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS WITHOUT DRIVING CELLS OR LOADS
# write_timing_model folds a port's driving cell and its load into the arcs,
# and the top times its own drivers and loads. With the constraints' 10 fF on
# scan_out, the arc from the clock to scan_out[0] read 405.1 ps at 1.44 fF
# against 376.5 ps without it, and flat timing of top-14 found the tile's scan
# outputs about 20 ps earlier than the views did. The views mode leaves out the
# clock driver, and the other drivers and every load are ignored here. Port
# delays of a tile with a tree count from its mean clock arrival, so the
# parasitics come first.
set qrd_mode views
set ::clock_tree_built [expr { ![string match {[23]_*} $::env(VIEW_SOURCE)] }]
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command { args } {}
}
source $::env(TILE_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_kept $command
}

if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name qrd_tile_$corner -cell_name qrd_tile $::env(VIEWS_DIR)/qrd_tile_$corner.lib

# ABSTRACT
# Every layer up to the tile's top routing layer is blocked over the whole
# die, so the top routes over the tile on M7 only. A placed tile has no
# signal wires yet, so the blockage is drawn before the abstract is written.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/qrd_tile.lef
}
