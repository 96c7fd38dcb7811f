`verilator_config
lint_off -rule UNUSEDPARAM -file "*/qrd_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*/rockling_qrd.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rockling_qrd.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/qrd_ahb_regs.sv" -match "*ahb_htrans*"
lint_off -rule UNUSEDSIGNAL -file "*/qrd_sequencer.sv" -match "*sum*"
lint_off -rule DECLFILENAME -file "*icg_model.sv"
// The tile's checks' arming flag starts at 0 in every simulation and only assertions read it
lint_off -rule PROCASSINIT -file "*qrd_tile_control.sv" -match "*checks_armed*"
