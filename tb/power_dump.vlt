`verilator_config
// The bench's own variables are left out of the trace: tracing them stops
// the simulator's compiler with an internal error in its tasks.
tracing_off -file "*tb/combiner_tb.sv"
tracing_off -file "*tb/power_dump.sv"
