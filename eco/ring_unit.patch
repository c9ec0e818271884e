--- a/tests/unit/ring/ring_tb.sv
+++ b/tests/unit/ring/ring_tb.sv
@@ -402,16 +402,18 @@
         recorded = c;
     end
 
-    // payload may change only while the bridge is ready
+    // payload may change only while the bridge is idle
+    // Idle means no access waiting, acknowledged or active. A core reset seen
+    // by the ring side does not stop the loads, so it is not part of the test.
     reg [48:0] payload_ring;
-    reg        ready_before;
+    reg        idle_before;
     integer    payload_errors = 0;
 
     always @(posedge ring_clk) begin
-        ready_before = u_bridge.ready;
+        idle_before = !u_bridge.waiting && !u_bridge.ack_ring && !u_bridge.active_ring;
         payload_ring = {bus_we, bus_addr, bus_wdata};
         #1;
-        if (!ready_before && {bus_we, bus_addr, bus_wdata} !== payload_ring)
+        if (!idle_before && {bus_we, bus_addr, bus_wdata} !== payload_ring)
             payload_errors = payload_errors + 1;
     end
 
@@ -465,6 +467,58 @@
         end
     end
 
+    // ring side's copy of the core reset
+    // The node and the bridge see the core reset only through core_in_reset,
+    // the output of the two ring_clk flops of u_core_reset_seen. It rises at
+    // the second ring edge after the pin falls and falls two to four edges
+    // after the pin rises.
+    integer ring_edges = 0;
+    real    ring_edge_time = -1.0;
+    reg     seen_at [0:HISTORY-1];
+    reg     done_at [0:HISTORY-1];
+    reg     ack_at [0:HISTORY-1];
+    reg     copy_watch = 1'b0;
+    integer copy_errors = 0;
+    integer copy_rises = 0;
+    integer pin_fall_edge = 0;
+    integer pin_rise_edge = 0;
+    real    pin_fall_time = 0.0;
+    real    request_time = 0.0;
+
+    always @(posedge ring_clk) begin
+        ring_edges = ring_edges + 1;
+        ring_edge_time = $realtime;
+        seen_at[ring_edges] = core_in_reset;
+        done_at[ring_edges] = brq_done;
+        ack_at[ring_edges] = u_bridge.ack;
+    end
+
+    always @(negedge rst_pin) begin
+        pin_fall_edge = ring_edges;
+        pin_fall_time = $realtime;
+    end
+
+    always @(posedge rst_pin)
+        pin_rise_edge = ring_edges;
+
+    always @(posedge clk)
+        if (bus_req)
+            request_time = $realtime;
+
+    always @(core_in_reset)
+        if (copy_watch) begin
+            if (core_in_reset === 1'b1)
+                copy_rises = copy_rises + 1;
+            if ($realtime != ring_edge_time
+                || (core_in_reset === 1'b1 && ring_edges != pin_fall_edge + 2)
+                || (core_in_reset === 1'b0 && (ring_edges < pin_rise_edge + 2 || ring_edges > pin_rise_edge + 4))) begin
+                copy_errors = copy_errors + 1;
+                if (copy_errors <= 10)
+                    $display("  core_in_reset to %b at %0t: pin fell at edge %0d, rose at edge %0d, now edge %0d",
+                             core_in_reset, $time, pin_fall_edge, pin_rise_edge, ring_edges);
+            end
+        end
+
     // command pulses
     integer window_clears = 0;
     integer bist_starts = 0;
@@ -707,6 +761,155 @@
         end
     endtask
 
+    // One access with a core reset pulse placed against it: `place` ring
+    // cycles from the edge that registers beat 0 and `phase` ns after that
+    // edge. The expected outcome follows core_in_reset as sampled at the
+    // edge that sends beat 0's status, in the cycles up to the access's
+    // start, and up to the edge at which the access finishes.
+    localparam [31:0] CAPABILITY_VALUE = {16'h0001, 8'h08, 4'h4, 4'd3};
+
+    integer sweep_refused = 0;
+    integer sweep_cut = 0;
+    integer sweep_failed = 0;
+    integer sweep_executed = 0;
+
+    task cut_access(input write, input integer place, input real phase, input real width);
+        integer    first;
+        integer    frame_start;
+        integer    status_edge;
+        integer    start_edge;
+        integer    done_edge;
+        integer    requests;
+        integer    cut_requests;
+        real       cut_request_time;
+        integer    tries;
+        integer    j;
+        reg        seen_status;
+        reg        seen_before_start;
+        reg        seen_in_access;
+        reg        write_error;
+        reg [1:0]  cut_status;
+        reg [1:0]  fetch_status;
+        reg [1:0]  later_status;
+        reg [31:0] fetch_data;
+        reg [31:0] register;
+        reg [31:0] ring_status;
+        reg [31:0] unused;
+        reg [31:0] later;
+        reg [15:0] cut_header;
+        begin
+            write_reg(16'hFF00, 32'd3, DONE);
+            write_reg(write ? 16'h0003 : 16'h0006, write ? 32'h11 : 32'd9, DONE);
+            expect_reg(16'h0000, CAPABILITY_VALUE, "capability before a cut access");
+            wait_idle;
+            requests = bus_requests;
+
+            // frame from edge first + 4, pulse timed from edge first
+            @(posedge ring_clk);
+            #1;
+            first = ring_edges;
+            status_edge = first + 6;
+            start_edge = first + 9;
+            fork
+                begin
+                    idle_beats(3);
+                    send(NODE, write ? OP_WRITE : OP_READ, 8'h3C, write ? 16'h0003 : 16'h0006,
+                         write ? 32'h5A : 32'd0, frame_start);
+                    result(frame_start, cut_status, unused, cut_header);
+                end
+                begin
+                    #((5 + place) * 50.0 + phase - 1.0);
+                    rst_pin = 1'b0;
+                    #(width);
+                    rst_pin = 1'b1;
+                end
+            join
+            fetch_status = BUSY;
+            fetch_data = 32'd0;
+            for (tries = 0; tries < 10 && !write && fetch_status == BUSY; tries = tries + 1)
+                access(OP_FETCH, 16'h0000, 32'd0, fetch_status, fetch_data);
+            repeat (10) @(posedge ring_clk);
+            cut_requests = bus_requests - requests;
+            cut_request_time = request_time;
+
+            // the bridge free once the copy has fallen
+            for (tries = 0; tries < 20 && core_in_reset !== 1'b0; tries = tries + 1)
+                @(posedge ring_clk);
+            repeat (2) @(posedge ring_clk);
+            later = 32'd100 + 7 * place;
+            access(OP_WRITE, 16'h0004, later, later_status, unused);
+            check(later_status == DONE, "core reset sweep: bridge free afterwards");
+            if (later_status != DONE) begin
+                $display("  %0s, place %0d, phase %0.1f: later write answered %0d", write ? "write" : "read", place,
+                         phase, later_status);
+                ring_rst_pin = 1'b0;
+                repeat (2) @(posedge ring_clk);
+                #1;
+                ring_rst_pin = 1'b1;
+                repeat (3) @(posedge ring_clk);
+            end else begin
+                wait_idle;
+                expect_reg(16'h0004, later, "core reset sweep: later write executed");
+            end
+            register = 32'd0;
+            if (write)
+                read_reg(16'h0003, later_status, register);
+            read_reg(16'hFF00, later_status, ring_status);
+
+            // expected outcome from the copy
+            seen_status = seen_at[status_edge];
+            seen_before_start = 1'b0;
+            for (j = status_edge + 1; j <= start_edge; j = j + 1)
+                seen_before_start = seen_before_start | seen_at[j];
+            done_edge = 0;
+            for (j = start_edge + 1; j <= start_edge + 40 && done_edge == 0; j = j + 1)
+                if (done_at[j])
+                    done_edge = j;
+            seen_in_access = 1'b0;
+            for (j = start_edge + 1; j <= done_edge; j = j + 1)
+                seen_in_access = seen_in_access | seen_at[j];
+
+            check(cut_status == (seen_status ? ERROR : DONE), "core reset sweep: status of beat 0");
+            if (seen_status) begin
+                sweep_refused = sweep_refused + 1;
+                write_error = 1'b0;
+                check(cut_requests == 0, "core reset sweep: refused access not executed");
+                if (write)
+                    check(register == 32'd0, "core reset sweep: register after a refused write");
+                else
+                    check(fetch_status == DONE && fetch_data == CAPABILITY_VALUE,
+                          "core reset sweep: fetch after a refused read");
+            end else if (seen_before_start || seen_in_access) begin
+                if (seen_before_start)
+                    sweep_cut = sweep_cut + 1;
+                else
+                    sweep_failed = sweep_failed + 1;
+                write_error = write;
+                if (seen_before_start)
+                    check(cut_requests == 0, "core reset sweep: no core request for a cut access");
+                if (write)
+                    check(register == 32'd0, "core reset sweep: register after a failed write");
+                else
+                    check(fetch_status == ERROR, "core reset sweep: fetch after a failed read");
+            end else begin
+                sweep_executed = sweep_executed + 1;
+                write_error = 1'b0;
+                check(done_edge != 0 && cut_requests == 1, "core reset sweep: access executed once");
+                if (write)
+                    check(register == (cut_request_time > pin_fall_time ? 32'h5A : 32'd0),
+                          "core reset sweep: register after a write");
+                else
+                    check(fetch_status == DONE && fetch_data == (cut_request_time > pin_fall_time ? 32'd15 : 32'd9),
+                          "core reset sweep: fetch after a read");
+            end
+            check(ring_status == {29'd0, 1'b0, write_error, 1'b1}, "core reset sweep: ring status");
+            if (cut_status != (seen_status ? ERROR : DONE) || ring_status != {29'd0, 1'b0, write_error, 1'b1})
+                $display("  %0s, place %0d, phase %0.1f: status %0d, fetch %0d %h, register %h, ring status %h",
+                         write ? "write" : "read", place, phase, cut_status, fetch_status, fetch_data, register,
+                         ring_status);
+        end
+    endtask
+
     // tests
     integer    start;
     integer    start2;
@@ -727,13 +930,13 @@
     reg [31:0] data2;
     reg [15:0] header;
     reg [1:0]  control_value;
-    real       reset_time;
-    real       done_time;
     integer    ack_forced = 0;
-
-    always @(posedge ring_clk)
-        if (brq_done && !brq_write)
-            done_time = $realtime;
+    integer    ack_edge;
+    integer    reset_edge;
+    reg [1:0]  read_expected;
+    real       reset_delay;
+    integer    reads_completed = 0;
+    integer    reads_failed = 0;
 
     initial begin
         if ($test$plusargs("plant"))
@@ -1194,17 +1397,19 @@
         expect_reg(16'hFF00, 32'd0, "both sticky bits cleared");
 
         // core reset at many phases of a register read
-        // A read may complete only if the ring side saw the acknowledge before
-        // the core reset was asserted.
+        // The acknowledge reaches the ring side two edges after the first flop
+        // takes it, and the read completes only if that edge comes before the
+        // one at which the ring side samples core_in_reset high. A tie ends
+        // in error, because the sampled reset clears the acknowledge flops.
         for (offset = 0; offset < 60; offset = offset + 1) begin
             wait_idle;
+            base = ring_edges;
             fork
                 access(OP_READ, 16'h0000, 32'd0, status, data);
                 begin
                     wait (brq_valid);
                     @(posedge ring_clk);
                     #(offset * 4.1);
-                    reset_time = $realtime;
                     rst_pin = 1'b0;
                     #30;
                     rst_pin = 1'b1;
@@ -1212,11 +1417,58 @@
             join
             wait_idle;
             access(OP_FETCH, 16'h0000, 32'd0, status, data);
-            check((status == DONE) == (done_time < reset_time), "read result against core reset time");
+
+            ack_edge = 0;
+            reset_edge = 0;
+            for (k = base + 2; k <= ring_edges; k = k + 1) begin
+                if (ack_edge == 0 && ack_at[k - 2])
+                    ack_edge = k;
+                if (reset_edge == 0 && seen_at[k])
+                    reset_edge = k;
+            end
+            read_expected = (ack_edge != 0 && ack_edge < reset_edge) ? DONE : ERROR;
+            if (read_expected == DONE)
+                reads_completed = reads_completed + 1;
+            else
+                reads_failed = reads_failed + 1;
+            check(reset_edge != 0 && status == read_expected,
+                  "read result against acknowledge and sampled reset order");
+            if (reset_edge == 0 || status != read_expected)
+                $display("  read at phase %0d from edge %0d: status %0d, acknowledge at edge %0d, reset seen at edge %0d",
+                         offset, base, status, ack_edge, reset_edge);
             if (status == DONE)
                 check(data == {16'h0001, 8'h08, 4'h4, 4'd3}, "read data before core reset");
             write_reg(16'hFF00, 32'd1, DONE);
         end
+        check(reads_completed > 0 && reads_failed > 0, "core reset phases hit both orders");
+        $display("  read against core reset: %0d completed, acknowledge first, %0d in error",
+                 reads_completed, reads_failed);
+
+        // acknowledge and core reset taken at the same edge
+        // The pin falls 1 ns before the first ring edge after the acknowledge
+        // rises, so the core clears the acknowledge as that edge samples it. A
+        // late resolution to 1 is modelled by setting the first acknowledge
+        // flop just after the edge at which the reset's first flop is set.
+        wait_idle;
+        fork
+            access(OP_READ, 16'h0000, 32'd0, status, data);
+            begin
+                wait (u_bridge.ack);
+                reset_delay = ring_edge_time + 49.0 - $realtime;
+                check(reset_delay > 0.0, "acknowledge more than 1 ns before the ring edge");
+                #(reset_delay);
+                rst_pin = 1'b0;
+                @(posedge ring_clk);
+                #1;
+                u_bridge.u_ack_sync.sync_q1 = 1'b1;
+                #29;
+                rst_pin = 1'b1;
+            end
+        join
+        wait_idle;
+        access(OP_FETCH, 16'h0000, 32'd0, status, data);
+        check(status == ERROR, "read with acknowledge and sampled reset together");
+        write_reg(16'hFF00, 32'd1, DONE);
 
         // short core reset with a commit held off by the solver
         // The core must not take the old request again after its reset.
@@ -1267,6 +1519,58 @@
         wait_idle;
         check(payload_errors == 0, "forced payload load while busy");
 
+        // payload loads forced through a whole access
+        // The loads are held from the edge after the start until the bridge is
+        // idle, so they meet the access waiting, active and acknowledged. In
+        // the second pass a ring reset clears the ring side while the core is
+        // still active.
+        for (a = 0; a < 2; a = a + 1) begin
+            wait_idle;
+            fork
+                solver_hold(80);
+                begin
+                    repeat (3) @(posedge clk);
+                    fork
+                        access(OP_READ, 16'h0104, 32'd0, status, data);
+                        begin
+                            wait (brq_valid);
+                            @(posedge ring_clk);
+                            #1;
+                            force u_bridge.brq_data = 16'hBAD1;
+                            force u_bridge.brq_load_addr = 1'b1;
+                            force u_bridge.brq_load_high = 1'b1;
+                            if (a == 1) begin
+                                repeat (6) @(posedge ring_clk);
+                                #1;
+                                ring_rst_pin = 1'b0;
+                                @(posedge ring_clk);
+                                #1;
+                                ring_rst_pin = 1'b1;
+                            end
+                            for (k = 0; k < 100 && (u_bridge.waiting || u_bridge.ack_ring || u_bridge.active_ring);
+                                 k = k + 1) begin
+                                @(posedge ring_clk);
+                                #1;
+                            end
+                            release u_bridge.brq_data;
+                            release u_bridge.brq_load_addr;
+                            release u_bridge.brq_load_high;
+                        end
+                    join
+                end
+            join
+
+            // A payload that changes under the register file can keep it from
+            // ever acknowledging, so a core reset frees the bridge to go on.
+            if (u_bridge.waiting || u_bridge.ack_ring || u_bridge.active_ring) begin
+                rst_pin = 1'b0;
+                #30;
+                rst_pin = 1'b1;
+            end
+        end
+        check(payload_errors == 0, "forced payload loads until the bridge is idle");
+        wait_idle;
+
         // slow acknowledge synchronizer
         // The acknowledge is held high at the ring side for extra cycles after
         // the core dropped it, as a late metastable resolution would; no new
@@ -1307,10 +1611,25 @@
             write_reg(16'hFF00, 32'd1, DONE);
         end
 
+        // core reset against an access, at points of the frame and the ring
+        // cycle: before beat 0, between beat 0 and the access's start, and
+        // during the access
+        wait_idle;
+        copy_watch = 1'b1;
+        for (a = 0; a < 2; a = a + 1)
+            for (offset = -3; offset <= 8; offset = offset + 1)
+                for (k = 0; k < 5; k = k + 1)
+                    cut_access(a, offset, 3.0 + 10.0 * k, k == 4 ? 4.0 : 27.0);
+        copy_watch = 1'b0;
+        check(copy_errors == 0 && copy_rises == 2 * 12 * 5, "sampled copy of the core reset");
+        $display("  core reset sweep: %0d refused, %0d cut before the start, %0d failed in the access, %0d executed",
+                 sweep_refused, sweep_cut, sweep_failed, sweep_executed);
+        $display("  sampled copy: %0d rises, %0d changes at the wrong time", copy_rises, copy_errors);
+
         // summary
         check(ring_cycle < HISTORY, "history long enough");
         check(forward_errors == 0 && forward_checks > 1000, "forwarding with latency 2");
-        check(payload_errors == 0, "payload changes only while ready");
+        check(payload_errors == 0, "payload changes only while the bridge is idle");
         check(core_hold_errors == 0, "payload and response stable in the core");
         $display("forwarding checks %0d, errors %0d; payload errors %0d, %0d",
                  forward_checks, forward_errors, payload_errors, core_hold_errors);
