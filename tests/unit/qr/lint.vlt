`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*/qr_array.v"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*rom_period*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*rom_flush*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*rom_free*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*shift_param*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*shift_diagonal*"
lint_off -rule UNUSEDSIGNAL -file "*/qr_array.v" -match "*aligned*"
lint_off -rule UNUSEDSIGNAL -file "*/inv_sqrt.v" -match "*rounded*"
lint_off -rule UNUSEDSIGNAL -file "*/inv_sqrt.v" -match "*e_even*"
lint_off -rule UNUSEDSIGNAL -file "*/inv_sqrt.v" -match "*y1_5*"
lint_off -rule UNUSEDSIGNAL -file "*/inv_sqrt.v" -match "*y1_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*rotated_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*in_buffers*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*issue_buffer*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*'vector'*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*below_load*"
lint_off -rule UNUSEDSIGNAL -file "*/rot_cell.v" -match "*flat_margin*"
lint_off -rule UNUSEDSIGNAL -file "*/inv_sqrt.v" -match "*'zq'*"
lint_off -rule UNUSEDSIGNAL -file "*/qr_array.v" -match "*t_raw*"
