source [file join [file dirname [info script]] .. common scan.tcl]

# ROUGH PLACEMENT
# The floorplan places every pin, so the flow skips its placement without
# pins. The chains are ordered by location, so place once here.
global_placement -density [place_density_with_lb_addon]

# TWO CHAINS
set chains [scan_cut [scan_order_by_clock [scan_flops] 4] 2]
scan_stitch_chain {scan_in[0]} {scan_out[0]} [lindex $chains 0]
scan_stitch_chain {scan_in[1]} {scan_out[1]} [lindex $chains 1]
