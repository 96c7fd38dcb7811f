`verilator_config
// The package is shared with the top, which uses the remaining sizes
lint_off -rule UNUSEDPARAM -file "*qrd_pkg.sv"
// The checks' arming flag starts at 0 in every simulation and only assertions read it
lint_off -rule PROCASSINIT -file "*qrd_tile_control.sv" -match "*checks_armed*"
