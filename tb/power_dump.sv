`timescale 1ns/1ps

// Activity recorder for the idle-power check, bound into the workload bench.
// The SAIF writer of the simulator counts time from zero and not from
// $dumpvars, so scripts/idle_power.py cuts the totals back to the window.
module power_dump;

    string  window_name;
    string  file_name;
    longint from_ns;
    longint to_ns;
    real    mark_ns;

    initial begin
        if (!$value$plusargs("power_window=%s", window_name) || !$value$plusargs("power_file=%s", file_name)
            || !$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns)
            || to_ns <= from_ns) begin
            $display("POWER-DUMP FAIL: needs +power_window, +power_file, +power_from_ns and +power_to_ns");
            $finish;
        end

        #(from_ns);
        $dumpfile(file_name);
        $dumpvars(0, combiner_tb.dut);
        #(to_ns - from_ns);

        // the bench marks its window at the strobe that opens it
        mark_ns = window_name == "uplink" ? combiner_tb.uplink_window_ns : combiner_tb.downlink_window_ns;
        if (mark_ns < 0.0 || mark_ns < from_ns - 1 || mark_ns > from_ns + 1)
            $display("POWER-DUMP FAIL: %s window given at %0d ns, bench marked it at %0.0f ns", window_name,
                     from_ns, mark_ns);
        else if (combiner_tb.errors != 0)
            $display("POWER-DUMP FAIL: %0d bench errors before the end of the %s window", combiner_tb.errors,
                     window_name);
        else
            $display("POWER-DUMP PASS: %s window %0d to %0d ns", window_name, from_ns, to_ns);
        $finish;
    end

endmodule

bind combiner_tb power_dump u_power_dump ();
