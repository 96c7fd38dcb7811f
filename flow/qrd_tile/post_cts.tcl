# The ports count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
