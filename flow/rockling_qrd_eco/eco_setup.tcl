# SETUP STEP: CAPTURING REGISTERS AND THEIR LEAVES BY VT
# The routed ECO of the final steps (eco_hold.tcl, as in the base) swaps the cells on the data
# path of a setup check under 10 ps at SS to a faster Vt, but not the register that captures.
# Its worst path, u_score.quad[19] to u_score.score[51], has every data cell at SLVT already,
# and the base's route left it at +5.56 ps (run top-31). After the ECO it read +4.26 ps (run
# eco-7) and +3.17 ps (eco-9): new flops on the score unit's clock tree and new wires beside its
# nets moved the launching branch 0.8 ps later than the capturing one and the data path 1.8 ps
# slower, and the project keeps +5 ps. A capturing register of such a check takes its faster-Vt
# twin, which keeps its footprint and pins and has a shorter setup time, while the hold slack
# at its outputs at FF keeps 8 ps, the routed ECO's hold margin. The final steps then time the
# whole top again and mend any hold miss. The clock tree is frozen against the base, so its
# buffers take no swap here: a slower leaf buffer gained 8 ps on that path in run eco-14, and
# sign-off's frozen check failed on it.
#
# As in the routed ECO, the analysis runs in a session of its own (ROCKLING_QRD_ECO_SETUP =
# analysis), since an extraction reorders the wires of the database that it runs in, and a
# second session (apply) applies the listed swaps to 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set swaps_file $::env(RESULTS_DIR)/6_eco_setup_swaps.txt

if { $::env(ROCKLING_QRD_ECO_SETUP) eq "analysis" } {
  source [file join [file dirname [info script]] .. common extraction.tcl]
  set setup_target_ps 10.0
  set hold_margin_ps 8.0
  extract_both_corners $::env(RESULTS_DIR)/6_eco_setup.spef

  set faster {R L L SL}
  # The ends are read before any other timing query, which would free them.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target_ps \
      -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    lappend ends [list [get_full_name $endpoint] [$endpoint instance] \
      [format %.2f [get_property $path_end slack]]]
  }
  set swaps {}
  foreach end $ends {
    lassign $end endpoint inst slack
    if { $inst eq "NULL" } {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if { $db_inst eq "NULL" } {
      continue
    }
    set master [[$db_inst getMaster] getName]
    if { [$db_inst isDoNotTouch] || ![regexp {^S?DFF|^SDF} $master]
         || ![regexp {^(.*)_(R|L)$} $master -> stem flavor] } {
      continue
    }
    set twin ${stem}_[dict get $faster $flavor]
    if { [[ord::get_db] findMaster $twin] eq "NULL" } {
      continue
    }
    set hold_ok 1
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set hold [get_property $output slack_min]
      if { [string is double -strict $hold] && $hold < $hold_margin_ps } {
        set hold_ok 0
      }
    }
    if { $hold_ok } {
      dict set swaps [$db_inst getName] $twin
      utl::info FLW 801 "Setup $slack ps at $endpoint: $master to $twin."
    } else {
      utl::info FLW 802 "Setup $slack ps at $endpoint: $master kept for the hold at its outputs."
    }
  }
  set channel [open $swaps_file w]
  dict for {name twin} $swaps {
    puts $channel [list $name $twin]
  }
  close $channel
  utl::info FLW 803 "Setup step: [dict size $swaps] capturing registers to a faster Vt."
} elseif { $::env(ROCKLING_QRD_ECO_SETUP) eq "apply" } {
  set channel [open $swaps_file]
  set applied 0
  foreach line [split [read $channel] "\n"] {
    if { [llength $line] != 2 } {
      continue
    }
    set db_inst [[ord::get_db_block] findInst [lindex $line 0]]
    set twin [[ord::get_db] findMaster [lindex $line 1]]
    if { $db_inst eq "NULL" || $twin eq "NULL" } {
      utl::error FLW 804 "The setup step's swap '$line' names no cell or master of this database."
    }
    $db_inst swapMaster $twin
    incr applied
  }
  close $channel
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 805 "Setup step: $applied swaps applied to 6_1_fill.odb."
} else {
  utl::error FLW 806 "Unknown setup step $::env(ROCKLING_QRD_ECO_SETUP)."
}
