source [file join [file dirname [info script]] .. common scan.tcl]

# Every flop becomes a scan flop before placement, so the placer and the resizer see the final cells.
if { [scan_swap_flops scan_en] == 0 } {
  utl::error FLW 921 "No flops were found to swap."
}
