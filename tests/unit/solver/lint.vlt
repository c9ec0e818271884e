`verilator_config
lint_off -rule SYMRSVDWORD -file "*/solver.v" -match "*abort*"
lint_off -rule UNUSEDSIGNAL -file "*/solver.v" -match "*shift_wide*"
lint_off -rule UNUSEDSIGNAL -file "*/fp_mul.v" -match "*full*"
lint_off -rule UNUSEDSIGNAL -file "*/fp_add.v" -match "*step_1*"
lint_off -rule UNUSEDSIGNAL -file "*/fp_from_int.v" -match "*step_1*"
lint_off -file "*/inv_sqrt.v"
