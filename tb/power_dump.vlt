`verilator_config
// The bench's own variables stay out of the trace, because tracing them
// stops the compiler with an internal error (V3Localize) in the bench's
// tasks. The rule goes by scope: a tracing_off on the bench file would also
// cover the dut instance declared there and every cell inlined into it.
tracing_off -scope "combiner_tb.*"
tracing_on -scope "combiner_tb.dut.*"
