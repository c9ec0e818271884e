create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% more.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# No cell meets the SRAMs' own 0.04 ns limit on their address and mask pins,
# which are held to this design-wide limit instead.
set_max_transition 1.0 [current_design]

# Scan shift holds test mode and the scan enable high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Shift runs both clocks at 40 ns. The top's scan ports take a quarter of
# it (10 ns), which leaves 10 ns for the wire to a partition's scan pin
# within its half-period budget of 20 ns. Bits 0 to 48 shift on clk (0 to 23
# are the partitions' chains) and bit 49 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 49} {incr bit} {
    lappend core_scan_in [get_ports scan_in[$bit]]
    lappend core_scan_out [get_ports scan_out[$bit]]
}
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[49]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[49]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[49]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[49]}]

# Functional ports keep their functional budgets.
set_input_delay {*}$core -max 5.9 [get_ports {samp_valid samp_first samp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {samp_valid samp_first samp_data[*]}]
set_output_delay {*}$core -max 5.2 [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {beam_valid beam_data[*]}]
set_input_delay {*}$core -max 5.2 [get_ports {sym_strobe slot_type[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sym_strobe slot_type[*]}]
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are asserted asynchronously and released through a
# synchroniser in their own domain. Each keeps a bound of one shift period
# to the synchroniser, and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# no hold check on an asynchronous input
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] ;# no hold check on an asynchronous input
# In test mode the ring side's copy of the core reset comes from the pin,
# and from release 1.2 on that copy is the data input of a synchroniser
# (u_ring_bridge.u_core_reset_seen), which has no clocked start without an
# arrival at the pin. The pin is held during shift; its arrival counts from
# the ring clock, and the bound above applies.
set_input_delay {*}$ring -max 0.0 [get_ports rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_n]

# clk and ring_clk stay asynchronous in shift, and no chain crosses between
# them. Functional crossings keep a bound of one shift period, and hold is
# left to the bridge's handshake.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk] ;# handshake, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk] ;# handshake, see above
