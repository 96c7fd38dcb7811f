# CUT RESISTANCES FOR EXTRACTION
# The technology LEF gives the cut layers no resistance, so an extraction from it counts every
# via as a short. Sign-off's extraction takes the kit's via resistances; the platform's RC
# settings carry the same values for V1 to V8 (in kohm per cut), and V9 takes V8's, since that
# list stops at V8. Each extraction in the flow sets them first, so that the flow's parasitics
# are those that sign-off reads. On top-15's routed database, sign-off's parasitics loaded into
# the flow's session gave the five hold misses at FF to 0.01 ps.
proc set_cut_resistances {} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  set values {}
  foreach {- layer kohm} [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $text] {
    dict set values $layer [expr { $kohm * 1000.0 }]
  }
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if { ![dict exists $values $layer] } {
      utl::error FLW 959 "No resistance for $layer in the platform's RC settings."
    }
  }
  dict set values V9 [dict get $values V8]
  dict for {layer ohms} $values {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  utl::info FLW 958 "Cut resistances for extraction: [join [lmap {layer ohms} $values { format {%s %.1f} $layer $ohms }] {, }] ohm."
}

# EXTRACTED PARASITICS FOR BOTH CORNERS
# The kit's extraction of the loaded database, written to spef and read back for the slow and
# the fast corner (OpenSTA reads extracted parasitics only from a SPEF file). Release 1.3's
# routed ECO scripts (eco_hold.tcl, eco_vt.tcl) carry the same lines and are kept as they are.
proc extract_both_corners { spef } {
  if { ![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq "" } {
    utl::error FLW 900 "The extraction needs the kit's extraction rules (RCX_RULES)."
  }
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set_propagated_clock [all_clocks]
}
