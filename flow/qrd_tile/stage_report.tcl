source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set flow_dir [file dirname [file normalize [info script]]]
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# The fast corner must read the SPEF too, or it keeps the estimate.
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  source $flow_dir/pre_cts.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# SLACK
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1

# CLOCK ARRIVAL
# Every register is put under the clock gate that feeds it, or under the
# free branch, so the report shows how far gated branches sit from it.
proc gate_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return free
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return gated
    }
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

set limit_ps [expr { [info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350 }]
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set branch [gate_above [sta::sta_to_db_inst [$pin instance]]]
  dict for {corner seconds} $corners {
    set ps [expr { $seconds * 1e12 }]
    dict lappend arrivals "$corner all" $ps
    dict lappend arrivals "$corner $branch" $ps
  }
}
set insertion_ps 0
foreach key [lsort [dict keys $arrivals]] {
  lassign $key corner branch
  set values [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "clock %-5s %-6s registers %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
    $corner $branch [llength $values] $low $mean $high [expr { $high - $low }]]
  if { $corner eq "slow" && $branch eq "all" } {
    set insertion_ps $high
  }
}

report_design_area
if { $insertion_ps > $limit_ps } {
  puts [format "FAIL insertion: %.1f ps at SS, limit %s ps" $insertion_ps $limit_ps]
  exit 1
}
puts [format "PASS insertion: %.1f ps at SS, limit %s ps" $insertion_ps $limit_ps]
