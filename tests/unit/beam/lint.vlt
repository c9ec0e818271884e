`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/beam.v" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*/beam.v" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*/beam.v" -match "*scan_in*"
