# PORT REGISTERS BY VT, A STEP OF THE ROUTED TOP'S ECO
# Sourced by eco_hold.tcl in its analysis session, after its hold and setup steps, whose procs
# (worst, summary, swap_slower, swap_back) and margins it uses.
# Sign-off holds every register on a port path within 5% of the period (44.4 ps) of the mean
# clock arrival of all the top's registers, each register's arrival taken midway between its
# early and late latency, at every corner. The run of 83cc71d (top-29) failed there alone:
# u_result.spare_valid at 382.1 ps against a mean of 428.2 at SS, 46.0 ps early. In this
# session the same register read 382.2 ps, and the mean over the port registers alone (a
# first step, trial top-29p) read 406.5, so the reference here is the mean over all
# registers, from mean_clock_arrival, taken after the trunk, hold and setup swaps above,
# which move it (top-29: 421.2 ps before them). The port registers are the functional
# mode's (scan_en held at 0): the endpoints of paths from the inputs and the startpoints of
# paths to the outputs, macros aside. An early register's clock drivers, from its leaf
# buffer upwards, take the next slower Vt one at a time; a swap stays only if the register
# moves later, no port register ends outside the band at SS or FF, and the worst setup at SS
# and hold at FF keep their margins or what they had. The band is the limit less 8 ps
# (36.4 ps), for the difference between this extraction and sign-off's and for TT, which
# this session does not load.
set port_band_ps [expr { 0.05 * [get_property [get_clocks core_clk] period] - 8.0 }]
proc port_registers { } {
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$db_inst getMaster] isBlock] } {
      continue
    }
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set_case_analysis 0 [get_ports scan_en]
  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $path_end endpoint] instance]
    if { $inst ne "NULL" && [dict exists $clock_pins [get_full_name $inst]] } {
      dict set found [get_full_name $inst] [dict get $clock_pins [get_full_name $inst]]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1000] {
    set inst [[get_property $path_end startpoint] instance]
    if { $inst ne "NULL" && [dict exists $clock_pins [get_full_name $inst]] } {
      dict set found [get_full_name $inst] [dict get $clock_pins [get_full_name $inst]]
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $found
}
proc port_offsets { registers means } {
  # {name {corner offset_ps}} for the registers that core_clk reaches.
  # Arrivals are brought up to date first, as after a swap the graph is stale.
  sta::worst_slack_cmd max
  set offsets {}
  dict for {name pin} $registers {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner {slow fast} {
      if { [dict exists $arrivals core_clk $corner] } {
        dict set offsets $name $corner \
          [expr { [dict get $arrivals core_clk $corner] * 1e12 - [dict get $means $corner] }]
      }
    }
  }
  return $offsets
}
proc port_extremes { offsets } {
  set early {}
  set late {}
  dict for {name corners} $offsets {
    dict for {corner offset} $corners {
      if { $early eq "" || $offset < [lindex $early 0] } {
        set early [list $offset $name $corner]
      }
      if { $late eq "" || $offset > [lindex $late 0] } {
        set late [list $offset $name $corner]
      }
    }
  }
  return [list $early $late]
}
proc clock_drivers { pin levels } {
  # The buffers that drive the register's clock pin, the leaf first.
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  for { set level 0 } { $level < $levels } { incr level } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs $other
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    lappend drivers [$inst getName]
    set iterm [lindex $inputs 0]
  }
  return $drivers
}
proc port_means { } {
  return [dict create slow [expr { [mean_clock_arrival core_clk slow] }] \
    fast [expr { [mean_clock_arrival core_clk fast] }]]
}
proc port_summary { registers } {
  set means [port_means]
  lassign [port_extremes [port_offsets $registers $means]] early late
  return [format "mean %.1f ps at SS, %.1f at FF; earliest %s %.1f ps (%s), latest %s %+.1f ps (%s)" \
    [dict get $means slow] [dict get $means fast] [lindex $early 1] [lindex $early 0] \
    [lindex $early 2] [lindex $late 1] [lindex $late 0] [lindex $late 2]]
}
set port_regs [port_registers]
utl::info FLW 914 "Port registers: [dict size $port_regs]; [port_summary $port_regs]."
set port_swaps 0
set port_tried {}
for { set round 0 } { $round < 24 } { incr round } {
  set means [port_means]
  set offsets [port_offsets $port_regs $means]
  set early_names {}
  dict for {name corners} $offsets {
    set worst [tcl::mathfunc::min {*}[dict values $corners]]
    if { $worst < -$port_band_ps } {
      lappend early_names [list $worst $name]
    }
  }
  if { ![llength $early_names] } {
    break
  }
  set moved 0
  foreach item [lsort -real -index 0 $early_names] {
    lassign $item worst name
    foreach driver [clock_drivers [dict get $port_regs $name] 3] {
      if { [dict exists $port_tried $driver] } {
        continue
      }
      set setup_before [worst max slow]
      set hold_before [worst min fast]
      set old [swap_slower $driver]
      if { $old eq "" } {
        dict set port_tried $driver 1
        continue
      }
      set after [port_offsets $port_regs $means]
      set moved_later [expr { [tcl::mathfunc::min {*}[dict values [dict get $after $name]]] > $worst + 0.5 }]
      lassign [port_extremes $after] early late
      set ok [expr { $moved_later && [lindex $late 0] <= $port_band_ps
        && [worst max slow] >= min($setup_before, $setup_target_ps)
        && [worst min fast] >= min($hold_before, $hold_margin_ps) }]
      if { !$ok } {
        swap_back $driver $old
        dict set port_tried $driver 1
        continue
      }
      lappend ::eco_swaps $driver [[[[ord::get_db_block] findInst $driver] getMaster] getName]
      incr port_swaps
      utl::info FLW 915 "Port ECO: $driver from $old for $name\
        ([format %.1f $worst] ps); [port_summary $port_regs]."
      set moved 1
      break
    }
    if { $moved } {
      break
    }
  }
  if { !$moved } {
    break
  }
}
utl::info FLW 916 "Port ECO: $port_swaps swaps; [port_summary $port_regs]; [summary]."
