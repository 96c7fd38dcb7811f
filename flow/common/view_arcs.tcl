# SLACK AT THE INPUTS
# By the input's edge, as the arcs' rise and fall constraints are.
set slack_kinds {setup_rising rise slack_max_rise setup_rising fall slack_max_fall
                 hold_rising rise slack_min_rise hold_rising fall slack_min_fall}

proc input_slacks { ports } {
  set slacks {}
  foreach port $ports {
    foreach {type edge property} $::slack_kinds {
      dict set slacks [get_full_name $port] $type $edge [get_property $port $property]
    }
  }
  return $slacks
}

# A false hold path leaves an infinite slack, and a tied output an infinite arrival.
proc finite_time { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

# CHECKS BY INPUT TRANSITION
# write_timing_model gives each check arc one value, taken at an ideal input edge, and the
# first cell inside (often a hold buffer) is slower for a real one. Each check arc becomes a
# table over the input's transition, from the slack at each transition with the derates on.
set check_transitions {2 10 20 40 80 160 320}

proc slacks_by_transition { ports } {
  set by_transition {}
  foreach transition $::check_transitions {
    set_input_transition $transition $ports
    lappend by_transition [input_slacks $ports]
  }
  set_input_transition 0 $ports
  return $by_transition
}

# Growth of each arc over its nominal value at each transition. The derated slacks are
# taken at an ideal edge, the nominal ones with the derates at 1.0.
proc check_growth { derated by_transition nominal } {
  set growth {}
  dict for {name types} $derated {
    dict for {type edges} $types {
      dict for {edge with} $edges {
        set without [dict get $nominal $name $type $edge]
        set row {}
        foreach slacks $by_transition {
          set at [dict get $slacks $name $type $edge]
          if { ![finite_time $at] } {
            set row {}
            break
          }
          lappend row $at
        }
        if { [finite_time $with] && [finite_time $without] && $row ne "" } {
          if { $without < $with - 0.01 } {
            utl::error FLW 985 "$name: $type $edge slack without the derates ($without) is below that with them ($with)."
          }
          set derate_growth [expr { max(0.0, $without - $with) }]
          dict set growth $name $type $edge [lmap at $row { expr { $derate_growth + $with - $at } }]
        }
      }
    }
  }
  return $growth
}

# EARLY CLOCK TO OUTPUT
# The model's clock-to-output arcs are the late arrivals, which at FF judge hold. The fast
# view's arcs move to each output's early arrival by the spread at the port's driver, so a
# session must call this with the derates at 1.0, as the rest of the model is nominal.
proc early_shift {} {
  set shift {}
  foreach port [all_outputs] {
    # Ports carry no arrival property; the driver of the port's net stands in for it.
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property $driver arrival_max_$edge]
      set early [get_property $driver arrival_min_$edge]
      if { [finite_time $late] && [finite_time $early] } {
        dict set shift [get_full_name $port] $edge [expr { $late - $early }]
      }
    }
  }
  return $shift
}
