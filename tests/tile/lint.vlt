`verilator_config
// The package is shared with the top, which uses the remaining sizes
lint_off -rule UNUSEDPARAM -file "*qrd_pkg.sv"
