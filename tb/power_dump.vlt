`verilator_config
// Trace rules go by scope, not by file. A file rule on the bench would also
// drop every cell inlined into the dut instance that the bench declares, and
// tracing the bench's own variables stops the compiler with an internal error
// in its tasks.
tracing_off -scope "combiner_tb.*"
tracing_on -scope "combiner_tb.dut.*"
