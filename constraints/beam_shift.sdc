create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.39 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Shift runs every clock at 40 ns, and each port keeps half of it (20 ns) on
# each side of the pin. The top's own scan ports take 10 ns, which leaves
# 10 ns for the wire across the top to a partition's scan pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# samples, swap marker and weight load
set_input_delay {*}$outside -max 20.0 [get_ports {samp_valid samp_first samp_swap samp_data[*] wload_valid wload_addr[*] wload_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {samp_valid samp_first samp_swap samp_data[*] wload_valid wload_addr[*] wload_data[*]}]

# beam output
set_output_delay {*}$outside -max 20.0 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {beam_valid beam_data[*]}]

# rst_n comes from the top's reset synchroniser and clears every register
# here asynchronously. It keeps a bound of half the shift period to the
# reset pins, and hold is not checked.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# no hold check on an asynchronous input
