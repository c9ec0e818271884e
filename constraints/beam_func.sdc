create_clock -name clk -period 13.02 [get_ports clk]
set_clock_uncertainty -setup 0.39 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan is off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port gets half the period on each side of the pin, so one set of
# budgets serves all four placements in the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples and swap marker
set_input_delay {*}$outside -max 6.51 [get_ports {samp_valid samp_first samp_swap samp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {samp_valid samp_first samp_swap samp_data[*]}]

# weight load
set_input_delay {*}$outside -max 6.51 [get_ports {wload_valid wload_addr[*] wload_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {wload_valid wload_addr[*] wload_data[*]}]

# beam output
set_output_delay {*}$outside -max 6.51 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {beam_valid beam_data[*]}]

# test ports
set_input_delay {*}$outside -max 6.51 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 6.51 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n comes from the top's reset synchroniser and clears every register
# here asynchronously. Like an asynchronous input, it keeps a bound of half
# the period to the reset pins, and hold is not checked.
set_max_delay 6.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# no hold check on an asynchronous input
