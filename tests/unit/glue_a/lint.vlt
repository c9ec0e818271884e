`verilator_config
lint_off -file "*/sky130_fd_sc_hd__blackbox.v"
lint_off -rule TIMESCALEMOD -file "*/clock_gate.v"
