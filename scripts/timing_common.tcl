# Shared by clock_tree_report.tcl and flat_timing.tcl. Both run from the
# repository root, since the constraints source each other by relative path.

proc check_fail { check message } {
  puts "FAIL $check: $message"
  exit 1
}

proc require_files { check args } {
  foreach path $args {
    if { ![file isfile $path] } {
      check_fail $check "$path is missing"
    }
  }
}

# LIBRARIES
# One corner is loaded a session, as sign-off does, so that no view mixes
# the slow and the fast corner.
proc read_corner_libraries { check corner } {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    # The same releases as the platform's corner lists
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                       SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      require_files $check $directory/asap7sc7p5t_$name
      read_liberty $directory/asap7sc7p5t_$name
    }
  }
  # The banks have a typical view only.
  require_files $check $directory/fakeregfile_128x64.lib
  read_liberty $directory/fakeregfile_128x64.lib
}

# FLAT TOP
# The top's netlist holds the tiles as instances of qrd_tile, whose own
# netlist is read once. Each tile copy gets the tile's SPEF under its path.
proc read_flat_top { check top_netlist tile_netlist top_spef tile_spef } {
  require_files $check $top_netlist $tile_netlist $top_spef $tile_spef
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design rockling_qrd

  set tiles [get_cells -filter "ref_name == qrd_tile" *]
  if { [llength $tiles] != 8 } {
    check_fail $check "the top holds [llength $tiles] instances of qrd_tile, not 8"
  }
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  return $tiles
}
