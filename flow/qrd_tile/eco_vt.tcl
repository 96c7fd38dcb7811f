# ECO ON THE ROUTED TILE: SLVT SWAP ON THE LAST SETUP MISSES
# Sign-off of the routed tile-15 read -6.9 ps at SS inside the tile
# (u_vector_cell.givens_m_q to u_givens.y_q[0][17], 6 endpoints), where the
# flow's repair had stopped. A cell swapped for its SLVT twin keeps its
# footprint and pins, so the routing stands and only the GDS is written
# again. Register-to-register paths at SS with less than 15 ps of slack are
# taken, so the ports' timing, which the tile's views carry, is not touched.
# The hook runs in the final report stage, before the database is written.
# The analysis runs in a session of its own on 6_1_fill.odb, because the
# extraction it needs reorders the wires of the database it runs in, and the
# GDS written from that database then lacked 5 wire pieces on M2 (the first
# ECO of tile-15). The hook only applies the swaps that the analysis lists.
# Both extractions, the analysis's and the final report's, count the vias with the kit's cut
# resistances, as sign-off's does.
source [file join [file dirname [info script]] .. common extraction.tcl]

if { [info exists ::env(ECO_ANALYSIS)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_1_fill.odb 6_1_fill.sdc
  set eco_margin_ps 15.0

  if { ![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq "" } {
    utl::error FLW 960 "The ECO needs the kit's extraction rules (RCX_RULES)."
  }
  # OpenSTA reads extracted parasitics only from a SPEF file.
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef $::env(RESULTS_DIR)/6_eco.spef
  set_propagated_clock [all_clocks]
  # Sign-off's func mode holds scan_en at 0; the flow's constraints leave it free.
  set_case_analysis 0 [get_ports scan_en]

  # Clock buffers stay as they are. A faster buffer on the free branch also
  # clocks the landing registers earlier, which cost the input paths from
  # chain_in_r_valid 3.4 ps of setup in tile-23 (16 of its 39 swaps).
  proc drives_clock { db_inst } {
    foreach iterm [$db_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        return 1
      }
    }
    return 0
  }

  proc eco_worst { } {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow \
      -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]
    return [format "register-to-register setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
  }
  utl::info FLW 961 "Before the ECO: [eco_worst]."

  set swapped 0
  set ::eco_swaps {}
  for { set round 0 } { $round < 4 } { incr round } {
    # Names first: timing again after a swap frees the paths found.
    set names {}
    foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -path_delay max -corner slow -slack_max $eco_margin_ps -group_path_count 400 -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if { $inst ne "NULL" } {
          lappend names [get_full_name $inst]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $names] {
      set db_inst [[ord::get_db_block] findInst $name]
      if { $db_inst eq "NULL" || [$db_inst isDoNotTouch] || [drives_clock $db_inst] } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { ![regexp {^(.*)_(R|L)$} $master -> stem flavor] } {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if { $twin eq "NULL" } {
        continue
      }
      replace_cell $name ${stem}_SL
      lappend ::eco_swaps $name ${stem}_SL
      incr count
    }
    incr swapped $count
    utl::info FLW 962 "ECO round $round: $count cells to SLVT; [eco_worst]."
    if { $count == 0 } {
      break
    }
  }
  utl::info FLW 963 "ECO: $swapped cells swapped to SLVT."
  set channel [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
  foreach {name master} $::eco_swaps {
    puts $channel "$name $master"
  }
  close $channel
} else {
  set ::env(ECO_ANALYSIS) 1
  file delete $::env(RESULTS_DIR)/6_eco_swaps.txt
  exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_ANALYSIS)
  set channel [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
  set applied 0
  foreach line [split [read $channel] "\n"] {
    if { [llength $line] == 2 } {
      replace_cell [lindex $line 0] [lindex $line 1]
      incr applied
    }
  }
  close $channel
  utl::info FLW 964 "ECO: $applied swaps applied to the routed tile."
  set_cut_resistances
}
