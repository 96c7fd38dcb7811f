set sdc_version 2.1
set_units -time ps -capacitance fF

# The flow reads this file with scan_en free, so that shift paths are timed
# for hold at the functional period. func.sdc and shift.sdc set qrd_mode first,
# and the session that writes the views sets it to views.
if {![info exists qrd_mode]} {
    set qrd_mode flow
}

# CLOCKS
if {$qrd_mode ne "shift"} {
    create_clock -name core_clk -period 888.8 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
if {$qrd_mode eq "func"} {
    # Functional mode holds every scan mux and clock gate test pin on its functional input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$qrd_mode eq "shift"} {
    # Shift mode selects the scan input of every flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The views leave out the clock driver, which write_timing_model would add to every arc.
if {$qrd_mode ne "views"} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 3 [get_ports {core_clk chain_in_* chain_out_* return_in_* return_out_*}]
set_load 10 [get_ports {bank_* core_rst_n scan_en scan_in scan_out}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Chain and return hops
set landing [get_ports {chain_in_* return_in_*}]
set_input_delay {*}$core -max 400 $landing
set_input_delay {*}$core -min -40 $landing

set launch [get_ports {chain_out_* return_out_*}]
set_output_delay {*}$core -max 600 $launch
set_output_delay {*}$core -min -50 $launch

# Bank
set_input_delay {*}$core -max 400 [get_ports bank_rdata]
set_input_delay {*}$core -min 96 [get_ports bank_rdata]

set bank_request [get_ports {bank_ren bank_raddr bank_wen bank_waddr bank_wdata}]
set_output_delay {*}$core -max 300 $bank_request
set_output_delay {*}$core -min 0 $bank_request

# Reset from the top's pipeline register
set_input_delay {*}$core -max 250 [get_ports core_rst_n]
set_input_delay {*}$core -min -100 [get_ports core_rst_n]

# Scan ports, straight from the top's ports
if {$qrd_mode ne "shift"} {
    set scan_budget 450
} else {
    set scan_budget 5000
}
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min -100 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# With scan_en at 0 every scan flop takes D, so scan_in reaches no register's
# next state outside shift mode: the RTL comparison of sign-off proves the
# layout equal to the RTL, which has no scan path, with scan_en held at 0. The
# path to the first SI, which carries about 110 ps of hold delay at FF, gets a
# second cycle for setup in func mode and in the flow, so that hold repair is
# not held back by setup there (tile-13: hold -10.5 ps at FF). Hold stays at
# the launch edge. The views keep the single cycle.
if {$qrd_mode in {flow func}} {
    set_multicycle_path 2 -setup -from [get_ports scan_in]
    set_multicycle_path 1 -hold -from [get_ports scan_in]
}

# scan_en is static while the clocks run, so the flow gives it only the top's route.
if {$qrd_mode in {flow views}} {
    set_input_delay {*}$core -max 350 [get_ports scan_en]
    set_input_delay {*}$core -min -100 [get_ports scan_en]
}
