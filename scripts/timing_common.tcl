# Shared by clock_tree_report.tcl and flat_timing.tcl. Both run from the
# repository root, since the constraints source each other by relative path.

set ::timing_common_dir [file dirname [file normalize [info script]]]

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
  # NETS ACROSS THE TILES' EDGES
  # OpenSTA keeps one parasitic network a net, under the highest net of the hierarchy, so the
  # top's part and each tile's part of a net that crosses an edge replace one another: the part
  # read last stands for the whole net (with top-26 and tile-24, the 6.1 fF wire behind the
  # tile's return_out_data[0] without the top's and the next tile's wire). Those nets are read
  # once more, each whole, from scripts/stitch_spef.py, which joins the parts at the pins.
  set stitched [file tempfile stitch_path stitched.spef]
  close $stitched
  if { [catch { exec [expr { [info exists ::env(FLAT_PYTHON)] ? $::env(FLAT_PYTHON) : "python3" }] \
                  [file join $::timing_common_dir stitch_spef.py] --top $top_spef \
                  --tile $tile_spef --tile-cell qrd_tile --out $stitch_path } result] } {
    file delete $stitch_path
    check_fail $check "stitching the nets across the tiles' edges failed: $result"
  }
  puts "$check: $result"
  read_spef $stitch_path
  file delete $stitch_path
  lassign [parasitic_annotation $check] unannotated partial
  puts "$check: after the stitched nets, $unannotated drivers without parasitics (outputs without a\
    load: dummy clock loads, tie cells, unused ports) and $partial with some of their loads not reached"
  if { $partial > 0 } {
    check_fail $check "$partial drivers reach only some of their loads through the parasitics read"
  }
  return $tiles
}

# Drivers without parasitics and drivers whose parasitics miss some of their loads, from
# report_parasitic_annotation, which prints only the counts.
proc parasitic_annotation { check } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    check_fail $check "report_parasitic_annotation gave no counts: $text"
  }
  return [list $unannotated $partial]
}
