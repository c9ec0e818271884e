--- a/tb/combiner_tb.sv
+++ b/tb/combiner_tb.sv
@@ -32,6 +32,9 @@
     localparam [31:0] CODEBOOK_VALID = 32'h08;
     localparam [31:0] CLEAR_FLAGS    = 32'h10;
 
+    localparam [31:0] SNAP_EN  = 32'h1;
+    localparam [31:0] SOLVE_EN = 32'h2;
+
     // ring operations and status
     localparam [1:0] RING_WRITE = 2'd1;
     localparam [1:0] RING_READ  = 2'd2;
@@ -71,6 +74,11 @@
     localparam integer CUSTOM_REGISTERS        = 12;
     localparam integer CUSTOM_STOP_IF_FAULT    = 13;
     localparam integer CUSTOM_SPIKE_CLAMP      = 14;
+    localparam integer CUSTOM_SNAP_ENABLE      = 15;
+    localparam integer CUSTOM_CUT_ACCESS       = 16;
+    localparam integer CUSTOM_REBUILD_SOLVE    = 17;
+    localparam integer CUSTOM_CLOSE_STROBES    = 18;
+    localparam integer CUSTOM_RESET_REBUILD    = 19;
 
     localparam integer LATENCY = 10;
     localparam integer PLAN_SIZE = 4096;
@@ -120,6 +128,7 @@
 
     // run options
     string  test_name;
+    string  then_name;
     string  fault_name;
     integer fault_port;
     real    period_ns;
@@ -147,6 +156,11 @@
     always @(posedge clk)
         cycle = cycle + 1;
 
+    real clk_rise_ns;
+
+    always @(posedge clk)
+        clk_rise_ns = $realtime;
+
     // failures
     integer errors;
     integer checks;
@@ -1180,6 +1194,31 @@
                 core_reset_test(q);
                 drive_idle;
             end
+            CUSTOM_SNAP_ENABLE: begin
+                drive_idle;
+                snap_enable_test;
+                drive_idle;
+            end
+            CUSTOM_CUT_ACCESS: begin
+                drive_idle;
+                cut_access_test;
+                drive_idle;
+            end
+            CUSTOM_REBUILD_SOLVE: begin
+                drive_idle;
+                rebuild_solve_test;
+                drive_idle;
+            end
+            CUSTOM_CLOSE_STROBES: begin
+                drive_idle;
+                close_strobes_test;
+                drive_idle;
+            end
+            CUSTOM_RESET_REBUILD: begin
+                drive_idle;
+                reset_rebuild_test;
+                drive_idle;
+            end
             CUSTOM_STOP_IF_FAULT:
                 if (fault_name != "") begin
                     $display("note: fault run ends after the BIST checks");
@@ -2184,6 +2223,805 @@
             fail($sformatf("fetch of %04h returned status %0d", address, status));
     endtask
 
+    // SNAP_EN changed on each beat of a pilot vector
+    // A CONTROL write is timed against a pilot strobe and the vector after
+    // it, one core cycle later at each step: SNAP_EN rising with a snapshot
+    // in the array, then falling and rising with the array idle. The vectors
+    // are the last two offers of the pilot symbol in which the clear run
+    // clears the window, so the model's results for the suffixes of that
+    // symbol's offers give the weights of every step.
+    localparam integer SNAP_STEPS = 5;
+
+    // The frame starts on a ring edge 5 to 6 ns after a clk rise, so the
+    // write reaches CONTROL a fixed number of core cycles after that edge.
+    // WRITE_LEAD puts the pilot strobe's T1 cycle on that landing at step 0.
+    localparam real    WRITE_PHASE_NS = 5.0;
+    localparam integer WRITE_LEAD = 23;
+
+    integer timed_cycle;
+    bit     timed_sent;
+
+    task automatic timed_write(input [15:0] address, input [31:0] data);
+        reg [1:0]  status;
+        reg [31:0] unused;
+        real       phase;
+        ring_acquire;
+        phase = -1.0;
+        while (phase < WRITE_PHASE_NS || phase >= WRITE_PHASE_NS + 1.0) begin
+            @(negedge ring_clk);
+            phase = $realtime - clk_rise_ns;
+        end
+        timed_cycle = cycle;
+        timed_sent = 1'b1;
+        ring_access(RING_WRITE, address, data, status, unused);
+        ring_release;
+        check_equal($sformatf("status of the timed write to %04h", address), status, DONE, 32'h3);
+        side_threads = side_threads - 1;
+    endtask
+
+    function automatic string landing_name(input integer step);
+        if (step == 0)
+            return "the idle cycle before beat 0";
+        return $sformatf("beat %0d", step - 1);
+    endfunction
+
+    task automatic snap_enable_test;
+        reg [159:0] entry;
+        reg [191:0] older;
+        reg [191:0] newer;
+        integer     pc;
+        integer     pilot;
+        integer     label;
+        integer     scene;
+        integer     period;
+        integer     offers;
+        integer     k;
+
+        // the clear run's pilot symbol and the label of its suffix results
+        pilot = -1;
+        label = -1;
+        for (pc = 0; pc < PLAN_SIZE && plan[pc][159:152] != OP_END && label < 0; pc = pc + 1) begin
+            if (plan[pc][159:152] == OP_CUSTOM && plan[pc][95:64] == CUSTOM_CLEAR_IN_SYMBOL)
+                pilot = 0;
+            else if (pilot == 0 && plan[pc][159:152] == OP_SYMBOL)
+                pilot = pc;
+            else if (pilot > 0 && plan[pc][159:152] == OP_SYMBOL && plan[pc][31:0] != 0)
+                label = plan[pc][31:0];
+        end
+        if (label < 0) begin
+            fail("the snapshot enable test needs the clear run's plan");
+            return;
+        end
+        for (k = 0; k <= 2; k = k + 1)
+            if (find_row(label, k) < 0) begin
+                fail($sformatf("the model has no result for label %0d with m = %0d", label, k));
+                return;
+            end
+        scene = plan[pilot][143:136];
+        period = plan[0][111:96] + 1;
+        offers = (plan[pilot][127:112] + period - 1) / period;
+        prng = plan[pilot][63:32];
+        for (k = 0; k < (offers - 2) * period; k = k + 1)
+            older = make_vector(scene);
+        older = make_vector(scene);
+        for (k = 0; k < period - 1; k = k + 1)
+            newer = make_vector(scene);
+        newer = make_vector(scene);
+
+        // rising with the array busy, falling and rising with it idle
+        reg_write(SNAP_DECIM, 32'd0);
+        for (k = 0; k < 3 * SNAP_STEPS; k = k + 1)
+            snap_enable_step(k < SNAP_STEPS, k >= 2 * SNAP_STEPS || k < SNAP_STEPS, k % SNAP_STEPS, label, scene,
+                             5 * period, older, newer);
+
+        // the last weights swapped in
+        reg_write(CONTROL, 32'd0);
+        entry = symbol_entry(2'd1, 24, 0);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        wait_control;
+    endtask
+
+    task automatic snap_enable_step(input bit busy, input bit rise, input integer step, input integer label,
+                                    input integer scene, input integer spacing, input [191:0] older,
+                                    input [191:0] newer);
+        reg [159:0] entry;
+        reg [159:0] track;
+        reg [31:0]  accepted_start;
+        reg [31:0]  accepted;
+        reg [31:0]  dropped;
+        reg [31:0]  solves;
+        reg [31:0]  accepted_now;
+        reg [31:0]  dropped_now;
+        reg [31:0]  sequence_count;
+        reg [31:0]  accepted_end;
+        reg [31:0]  control;
+        integer     busy_cycle;
+        integer     offer_cycle;
+        integer     decided;
+        integer     m;
+        integer     pilot_solves;
+        bit         offered;
+        bit         ok;
+        string      where;
+        string      outcome;
+
+        where = $sformatf("array %0s, SNAP_EN %0s on %0s", busy ? "busy" : "idle", rise ? "rising" : "falling",
+                          landing_name(step));
+        $display("note: cycle %0d: snapshot enable, %0s", cycle, where);
+
+        // empty window
+        reg_write(CONTROL, rise ? 32'd0 : SNAP_EN);
+        reg_write(COMMAND, WINDOW_CLEAR);
+        reg_poll(STATUS, 32'h0, 32'h100, 50, ok);
+        reg_expect(WINDOW, 32'd0, 32'hFFFF_FFFF);
+        reg_expect(CONTROL, rise ? 32'd0 : SNAP_EN, 32'hFFFF_FFFF);
+        reg_read(ACCEPT_COUNT, accepted_start);
+        reg_read(DROP_COUNT, dropped);
+        reg_read(SOLVE_COUNT, solves);
+        accepted = accepted_start;
+
+        // older vector into the array
+        if (busy) begin
+            reg_write(CONTROL, SNAP_EN);
+            reg_expect(CONTROL, SNAP_EN, 32'hFFFF_FFFF);
+            drive_strobe_only(2'd1);
+            drive_vector(older, 1'b1);
+            busy_cycle = cycle;
+            drive_idle;
+            reg_write(CONTROL, 32'd0);
+            reg_expect(CONTROL, 32'd0, 32'hFFFF_FFFF);
+            accepted = accepted + 1;
+            reg_expect(ACCEPT_COUNT, accepted, 32'hFFFF_FFFF);
+        end
+
+        // timed write, pilot strobe and vector
+        // With the array idle the write also sets SOLVE_EN. The solve at the
+        // pilot strobe at step 0, and at no later step, shows that the steps
+        // land on the strobe's T1 cycle and on beats 0 to 3.
+        control = busy ? SNAP_EN : (rise ? SNAP_EN | SOLVE_EN : SOLVE_EN);
+        timed_sent = 1'b0;
+        side_threads = side_threads + 1;
+        fork
+            timed_write(CONTROL, control);
+        join_none
+        while (!timed_sent)
+            drive_idle;
+        while (cycle < timed_cycle + WRITE_LEAD - step)
+            drive_idle;
+        drive_strobe_only(2'd3);
+        drive_vector(busy || !rise ? newer : older, 1'b1);
+        offer_cycle = cycle;
+        decided = cycle;
+        pilot_solves = !busy && step == 0;
+        if (pilot_solves) begin
+            solves_requested = solves_requested + 1;
+            track = 160'd0;
+            track[159:152] = OP_TRACK;
+            track[95:64] = strobe_cycle;
+            track[63:32] = solves_requested;
+            track[31:0] = label;
+            push_job(track);
+        end
+        repeat (8)
+            drive_idle;
+
+        // the value at beat 0 decides
+        offered = rise ? step <= 1 : step >= 2;
+        reg_read(ACCEPT_COUNT, accepted_now);
+        reg_read(DROP_COUNT, dropped_now);
+        check_equal({"vectors offered, ", where}, accepted_now - accepted + dropped_now - dropped, offered,
+                    32'hFFFF_FFFF);
+        if (!busy)
+            check_equal({"ACCEPT_COUNT, ", where}, accepted_now, accepted + offered, 32'hFFFF_FFFF);
+        outcome = accepted_now != accepted ? "accepted" : (dropped_now != dropped ? "dropped" : "not offered");
+
+        // newer vector once the array can take it
+        if (rise && (!busy || accepted_now == accepted)) begin
+            while (cycle < decided + spacing)
+                drive_idle;
+            drive_vector(newer, 1'b1);
+            decided = cycle;
+        end
+        while (cycle < decided + spacing)
+            drive_idle;
+        if (busy)
+            m = 2;
+        else if (rise)
+            m = offered ? 2 : 1;
+        else
+            m = offered;
+
+        // solve at the next data strobe
+        if (busy) begin
+            control = SNAP_EN | SOLVE_EN;
+            reg_write(CONTROL, control);
+        end
+        reg_expect(CONTROL, control, 32'hFFFF_FFFF);
+        wait_control;
+        entry = symbol_entry(2'd2, 24, 0);
+        entry[143:136] = scene;
+        entry[135:128] = SOLVE;
+        entry[87:80] = 8'd8;
+        entry[31:0] = label;
+        play_symbol(entry);
+        wait_control;
+
+        reg_expect(SOLVE_COUNT, solves + 1 + pilot_solves, 32'hFFFF_FFFF);
+        reg_read(SOLVE_SEQ, sequence_count);
+        check_equal({"SOLVE_SEQ, ", where}, sequence_count, m, 32'hFFFF);
+        reg_expect(WINDOW, (m << 16) | m, 32'hFFFF_FFFF);
+        reg_read(ACCEPT_COUNT, accepted_end);
+        check_equal({"ACCEPT_COUNT at the end, ", where}, accepted_end, accepted_start + m, 32'hFFFF_FFFF);
+        reg_expect(DROP_COUNT, dropped_now, 32'hFFFF_FFFF);
+        $display("note: cycle %0d: %0s: vector %0s, %0d accepted, %0d dropped, m = %0d%0s", cycle, where, outcome,
+                 accepted_end - accepted_start, dropped_now - dropped, sequence_count[15:0],
+                 busy ? $sformatf(", %0d cycles after the older vector", offer_cycle - busy_cycle) : "");
+    endtask
+
+    // core reset against a ring access
+    // A 27 ns core reset is placed at offsets from the ring edge that
+    // registers beat 3, from before beat 0 to just before the access starts
+    // one ring cycle after that edge. A pulse that begins after beat 0's
+    // status has left must end the access in error; one that the status
+    // already answered with 3 must change nothing. The first offset lies
+    // well before the frame, where the access must execute normally.
+    localparam real    CUT_PULSE_NS = 27.0;
+    localparam real    CUT_EARLY_NS = -493.75;
+    localparam real    CUT_FIRST_NS = -243.75;
+    localparam real    CUT_STEP_NS = 12.5;
+    localparam integer CUT_STEPS = 24;
+    localparam real    CUT_STATUS_NS = -100.0;
+    localparam real    CUT_LEAD_NS = 525.0;
+
+    localparam [31:0] CUT_SHIFT = 32'd9;
+    localparam [31:0] CUT_DIRECTION = 32'd23;
+
+    task automatic cut_pulse(input real delay);
+        #(delay);
+        assert_core_reset;
+        #(CUT_PULSE_NS);
+        rst_n = 1'b1;
+    endtask
+
+    task automatic cut_access_test;
+        integer k;
+        integer write;
+        reg_write(CONTROL, 32'd0);
+        for (write = 0; write < 2; write = write + 1)
+            for (k = -1; k < CUT_STEPS; k = k + 1)
+                cut_access_step(write, k < 0 ? CUT_EARLY_NS : CUT_FIRST_NS + k * CUT_STEP_NS, k + 1);
+    endtask
+
+    task automatic cut_access_step(input bit write, input real offset, input integer step);
+        reg [1:0]  status;
+        reg [1:0]  fetch_status;
+        reg [1:0]  later_status;
+        reg [31:0] data;
+        reg [31:0] fetch_data;
+        reg [31:0] capability;
+        reg [31:0] ring_status;
+        reg [31:0] direction;
+        reg [31:0] later;
+        integer    tries;
+        integer    later_tries;
+        bit        executed;
+        bit        errored;
+        string     where;
+        string     outcome;
+
+        where = $sformatf("core reset in a ring %0s, pulse %0.2f ns from the edge of beat 3", write ? "write" : "read",
+                          offset);
+
+        // known state, and the last accepted read
+        reg_write(RING_STATUS, 32'h3);
+        reg_expect(RING_STATUS, 32'h0, 32'h7);
+        if (write)
+            reg_write(BEAM_DIR0 + 2, 32'd5);
+        else
+            reg_write(OUT_SHIFT, CUT_SHIFT);
+        reg_read(CAPABILITY, capability);
+
+        // the access, with the pulse timed from the first idle edge
+        ring_acquire;
+        @(negedge ring_clk);
+        fork
+            cut_pulse(CUT_LEAD_NS + offset);
+        join_none
+        repeat (6) @(negedge ring_clk);
+        ring_access(write ? RING_WRITE : RING_READ, write ? BEAM_DIR0 + 2 : OUT_SHIFT, write ? CUT_DIRECTION : 32'd0,
+                    status, data);
+        fetch_status = BUSY;
+        fetch_data = 32'd0;
+        for (tries = 0; tries < 8 && !write && fetch_status == BUSY; tries = tries + 1)
+            ring_access(RING_FETCH, OUT_SHIFT, 32'd0, fetch_status, fetch_data);
+
+        // a later access to a core register
+        later = 32'd1 + step % 30;
+        later_status = BUSY;
+        for (later_tries = 0; later_tries < 4 && later_status != DONE; later_tries = later_tries + 1)
+            ring_access(RING_WRITE, BEAM_DIR0 + 1, later, later_status, data);
+        if (later_status != DONE) begin
+            fail($sformatf("%s: a later write to BEAM_DIR1 still answers status %0d after %0d tries", where,
+                           later_status, later_tries));
+            // only a ring reset frees a bridge that hangs
+            ring_rst_n = 1'b0;
+            repeat (2) @(negedge ring_clk);
+            ring_rst_n = 1'b1;
+            repeat (3) @(negedge ring_clk);
+        end
+        ring_release;
+        if (later_status == DONE)
+            reg_expect(BEAM_DIR0 + 1, later, 32'hFFFF_FFFF);
+        direction = 32'd0;
+        if (write)
+            reg_read(BEAM_DIR0 + 2, direction);
+        reg_read(RING_STATUS, ring_status);
+        if (later_status == DONE)
+            check_equal({"RING_STATUS after the ", where}, ring_status, 32'h1, 32'h5);
+
+        // outcome against the place of the pulse
+        if (write) begin
+            executed = direction == CUT_DIRECTION && !ring_status[1];
+            errored = direction == 32'd0 && ring_status[1];
+        end else begin
+            executed = fetch_status == DONE && fetch_data == 32'd15;
+            errored = fetch_status == ERROR;
+        end
+        if (status == ERROR) begin
+            outcome = "refused";
+            if (offset > CUT_STATUS_NS)
+                fail($sformatf("%s: status 3 at beat 0, although the pulse began after that status left", where));
+            if (write && (direction != 32'd0 || ring_status[1]))
+                fail($sformatf("%s: a write refused with status 3 left BEAM_DIR2 at %0d and WRITE_ERROR at %0d", where,
+                               direction, ring_status[1]));
+            if (!write && (fetch_status != DONE || fetch_data != capability))
+                fail($sformatf("%s: after a read refused with status 3 the fetch returned status %0d, data %08h, not the earlier read",
+                               where, fetch_status, fetch_data));
+        end else if (status == DONE) begin
+            outcome = executed ? "executed" : (errored ? "ended in error" : "neither executed nor failed");
+            if (offset > CUT_STATUS_NS && !errored)
+                fail($sformatf("%s: accepted and cut, but %0s: %0s", where, outcome,
+                               write ? $sformatf("BEAM_DIR2 %0d, WRITE_ERROR %0d", direction, ring_status[1])
+                                     : $sformatf("fetch status %0d, data %08h", fetch_status, fetch_data)));
+            else if (offset + CUT_PULSE_NS < CUT_STATUS_NS - 250.0 && !executed)
+                fail($sformatf("%s: the pulse ended five ring cycles before the status left, but the access %0s", where,
+                               outcome));
+            else if (!executed && !errored)
+                fail($sformatf("%s: %0s: %0s", where, outcome,
+                               write ? $sformatf("BEAM_DIR2 %0d, WRITE_ERROR %0d", direction, ring_status[1])
+                                     : $sformatf("fetch status %0d, data %08h", fetch_status, fetch_data)));
+        end else begin
+            outcome = "not answered";
+            fail($sformatf("%s: status %0d at beat 0 with the bridge idle", where, status));
+        end
+        checks = checks + 3;
+        $display("note: cycle %0d: %0s: status %0d, %0s, %0s", cycle, where, status, outcome,
+                 later_status == DONE ? $sformatf("later write taken at try %0d", later_tries) : "bridge hangs");
+    endtask
+
+    // weights of one solve as read back over the ring
+    reg [31:0] read_words [0:31];
+    reg [31:0] read_shifts;
+    integer    read_m;
+
+    task automatic solve_readback(input integer count, input string what);
+        reg [31:0] data;
+        bit        ok;
+        integer    k;
+        reg_poll(SOLVE_COUNT, count, 32'hFFFF_FFFF, 400, ok);
+        if (!ok)
+            fail({what, ": the solve did not complete"});
+        reg_read(SOLVE_SEQ, data);
+        read_m = data[15:0];
+        reg_read(BEAM_SHIFT, read_shifts);
+        for (k = 0; k < 32; k = k + 1)
+            reg_read(WEIGHTS + ((count - 1) % 8) * 32 + k, read_words[k]);
+        $display("note: cycle %0d: %0s: solve %0d, m = %0d, BEAM_SHIFT %08h", cycle, what, count, read_m, read_shifts);
+    endtask
+
+    function automatic integer bank_from_readback;
+        integer k;
+        bank_next = bank_next % (BANKS - 1) + 1;
+        for (k = 0; k < 32; k = k + 1)
+            bank_words[bank_next * 32 + k] = read_words[k];
+        for (k = 0; k < 4; k = k + 1)
+            bank_shift[bank_next * 4 + k] = read_shifts[8 * k +: 5];
+        return bank_next;
+    endfunction
+
+    // one direction of the case codebook
+    task automatic load_direction(input integer direction);
+        integer antenna;
+        for (antenna = 0; antenna < 8; antenna = antenna + 1)
+            codebook_write(direction * 8 + antenna, codebook_file[direction * 8 + antenna]);
+    endtask
+
+    task automatic aim_beams(input [19:0] directions);
+        integer b;
+        for (b = 0; b < 4; b = b + 1) begin
+            load_direction(directions[5 * b +: 5]);
+            reg_write(BEAM_DIR0 + b, directions[5 * b +: 5]);
+        end
+    endtask
+
+    // quiet core with an empty window
+    task automatic quiet_window;
+        bit ok;
+        reg_write(CONTROL, 32'd0);
+        reg_poll(STATUS, 32'h0, 32'h88, 400, ok);
+        reg_write(COMMAND, WINDOW_CLEAR);
+        reg_poll(STATUS, 32'h0, 32'h340, 100, ok);
+        reg_expect(WINDOW, 32'd0, 32'hFFFF_FFFF);
+    endtask
+
+    function automatic integer snapshot_scene;
+        integer pc;
+        for (pc = 0; pc < PLAN_SIZE && plan[pc][159:152] != OP_END; pc = pc + 1)
+            if (plan[pc][159:152] == OP_SYMBOL && plan[pc][144])
+                return plan[pc][143:136];
+        return 0;
+    endfunction
+
+    // solve requested during a rebuild
+    // The solver must keep its copy of the 40 snapshots taken before the
+    // rebuild and take OUT_SHIFT at the solve's start. The weights words stay
+    // those of the first solve, and each beam's shift grows by 5, as long as
+    // the first solve's shifts leave room for it. The replay rebuilds the
+    // same factor, so a solve after the rebuild gives the same result.
+    localparam integer REBUILD_SNAPSHOTS = 40;
+    localparam integer REBUILD_SOLVE_AT = 370;
+
+    reg [31:0] kept_words [0:31];
+    reg [31:0] kept_shifts;
+
+    task automatic check_kept(input string what);
+        integer k;
+        check_equal({"SOLVE_SEQ of the ", what}, read_m, REBUILD_SNAPSHOTS, 32'hFFFF);
+        for (k = 0; k < 32; k = k + 1)
+            check_equal($sformatf("WEIGHTS beam %0d antenna %0d of the %0s", k / 8, k % 8, what), read_words[k],
+                        kept_words[k], 32'hFFFF_FFFF);
+        for (k = 0; k < 4; k = k + 1)
+            check_equal($sformatf("BEAM_SHIFT beam %0d of the %0s", k, what), read_shifts >> (8 * k),
+                        kept_shifts[8 * k +: 5] + 5, 32'h1F);
+    endtask
+
+    task automatic rebuild_solve_test;
+        reg [159:0] entry;
+        reg [31:0]  accepted;
+        reg [31:0]  dropped;
+        reg [31:0]  solves;
+        reg [31:0]  status;
+        integer     scene;
+        integer     rebuild_strobe;
+        integer     k;
+        bit         ok;
+
+        scene = snapshot_scene();
+        quiet_window;
+        reg_write(REBUILD_PERIOD, 32'd0);
+        reg_write(SNAP_DECIM, 32'd0);
+        reg_write(OUT_SHIFT, 32'd15);
+        aim_beams({5'd27, 5'd19, 5'd11, 5'd4});
+        reg_write(COMMAND, CODEBOOK_VALID);
+        reg_expect(STATUS, 32'h1, 32'h3C9);
+        reg_write(CONTROL, SNAP_EN);
+        reg_read(ACCEPT_COUNT, accepted);
+        reg_read(DROP_COUNT, dropped);
+        reg_read(SOLVE_COUNT, solves);
+
+        // snapshots in a guard symbol, spaced beyond the array's period
+        entry = symbol_entry(2'd1, REBUILD_SNAPSHOTS, 20);
+        entry[143:136] = scene;
+        entry[95:88] = 8'd200;
+        play_symbol(entry);
+        drive_idle;
+        reg_expect(ACCEPT_COUNT, accepted + REBUILD_SNAPSHOTS, 32'hFFFF_FFFF);
+        reg_expect(DROP_COUNT, dropped, 32'hFFFF_FFFF);
+
+        // solve of the whole window
+        reg_write(CONTROL, SNAP_EN | SOLVE_EN);
+        reg_expect(CONTROL, SNAP_EN | SOLVE_EN, 32'hFFFF_FFFF);
+        drive_strobe_only(2'd2);
+        drive_idle;
+        solve_readback(solves + 1, "solve before the rebuild");
+        check_equal("SOLVE_SEQ of the solve before the rebuild", read_m, REBUILD_SNAPSHOTS, 32'hFFFF);
+        for (k = 0; k < 32; k = k + 1)
+            kept_words[k] = read_words[k];
+        kept_shifts = read_shifts;
+        for (k = 0; k < 4; k = k + 1)
+            if (read_shifts[8 * k +: 5] > 5'd26)
+                fail($sformatf("beam %0d of the solve before the rebuild has shift %0d, which leaves no room for OUT_SHIFT 20",
+                               k, read_shifts[8 * k +: 5]));
+        pending_bank = bank_from_readback();
+
+        // the data strobe that swaps it in starts the rebuild
+        reg_write(CONTROL, SNAP_EN);
+        reg_write(COMMAND, REBUILD);
+        reg_expect(STATUS, 32'h200, 32'h340);
+        entry = symbol_entry(2'd2, 8, 0);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        rebuild_strobe = strobe_cycle;
+        drive_idle;
+        while (cycle < rebuild_strobe + REBUILD_SOLVE_AT)
+            drive_idle;
+        reg_read(STATUS, status);
+        check_equal("STATUS with the replay running", status, 32'h40, 32'h340);
+
+        // pilot strobe during the replay, with one vector to drop
+        reg_write(OUT_SHIFT, 32'd20);
+        reg_write(CONTROL, SNAP_EN | SOLVE_EN);
+        reg_expect(CONTROL, SNAP_EN | SOLVE_EN, 32'hFFFF_FFFF);
+        entry = symbol_entry(2'd3, 1, 10);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        $display("note: cycle %0d: pilot strobe %0d cycles after the strobe that started the rebuild", cycle,
+                 strobe_cycle - rebuild_strobe);
+        reg_read(STATUS, status);
+        check_equal("STATUS after the pilot strobe", status, 32'h40, 32'h340);
+        reg_write(CONTROL, 32'd0);
+        reg_expect(DROP_COUNT, dropped + 1, 32'hFFFF_FFFF);
+        reg_expect(ACCEPT_COUNT, accepted + REBUILD_SNAPSHOTS, 32'hFFFF_FFFF);
+        solve_readback(solves + 2, "solve requested during the rebuild");
+        check_kept("solve requested during the rebuild");
+        pending_bank = bank_from_readback();
+        entry = symbol_entry(2'd1, 8, 0);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        drive_idle;
+
+        // the rebuild keeps the window
+        reg_poll(STATUS, 32'h0, 32'h340, 400, ok);
+        if (!ok)
+            fail("the rebuild did not end");
+        reg_expect(WINDOW, (REBUILD_SNAPSHOTS << 16) | REBUILD_SNAPSHOTS, 32'hFFFF_FFFF);
+        reg_expect(ACCEPT_COUNT, accepted + REBUILD_SNAPSHOTS, 32'hFFFF_FFFF);
+
+        // solve of the replayed factor
+        reg_write(CONTROL, SOLVE_EN);
+        reg_expect(CONTROL, SOLVE_EN, 32'hFFFF_FFFF);
+        drive_strobe_only(2'd2);
+        drive_idle;
+        solve_readback(solves + 3, "solve after the rebuild");
+        check_kept("solve after the rebuild");
+        pending_bank = bank_from_readback();
+        reg_write(CONTROL, 32'd0);
+        entry = symbol_entry(2'd1, 8, 0);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        drive_idle;
+        reg_write(OUT_SHIFT, 32'd15);
+        reg_write(REBUILD_PERIOD, 32'd4096);
+    endtask
+
+    // solve requested during the first rebuild after a core reset
+    // The copy taken before the core reset belongs to no factor since the
+    // reset, so the solve must wait for the rebuilt factor or solve on the
+    // initialized one. Its SOLVE_SEQ m must name a factor since the reset,
+    // and its weights must be those of the first m snapshots of the window:
+    // a second core reset and a solve of those m snapshots alone, with the
+    // same steering and OUT_SHIFT, gives the reference. The three passes
+    // (before the reset, the rebuild, the reference) share one loop, since
+    // the bench's compiler inlines every task at each call.
+    localparam integer RESET_FIRST_SNAPSHOTS = 30;
+    localparam integer RESET_REBUILD_SNAPSHOTS = 20;
+
+    reg [31:0] reset_first_words [0:31];
+    reg [31:0] reset_held_words [0:31];
+    reg [31:0] reset_held_shifts;
+
+    task automatic reset_rebuild_test;
+        reg [159:0] entry;
+        reg [159:0] window;
+        reg [31:0]  accepted;
+        reg [31:0]  dropped;
+        reg [31:0]  solves;
+        reg [31:0]  status;
+        integer     scene;
+        integer     rebuild_strobe;
+        integer     pass;
+        integer     m;
+        integer     k;
+        bit         same;
+        bit         ok;
+        string      what;
+
+        scene = snapshot_scene();
+        quiet_window;
+        m = 0;
+        for (pass = 0; pass < 3; pass = pass + 1) begin
+            if (pass == 2 && (m < 1 || m > RESET_REBUILD_SNAPSHOTS))
+                break;
+            // a core reset before the second and third passes
+            if (pass > 0) begin
+                drive_idle;
+                assert_core_reset;
+                repeat (4) drive_idle;
+                rst_n = 1'b1;
+                repeat (8) drive_idle;
+                reg_expect(RING_STATUS, 32'h1, 32'h7);
+                reg_write(RING_STATUS, 32'h1);
+                $display("note: cycle %0d: core reset before pass %0d", cycle, pass);
+            end
+            reg_write(REBUILD_PERIOD, 32'd0);
+            reg_write(SNAP_DECIM, 32'd0);
+            reg_write(OUT_SHIFT, pass == 2 ? 32'd20 : 32'd15);
+            aim_beams({5'd22, 5'd14, 5'd6, 5'd29});
+            reg_write(COMMAND, CODEBOOK_VALID);
+            reg_expect(STATUS, 32'h1, 32'h3C9);
+            reg_write(CONTROL, SNAP_EN);
+            reg_read(ACCEPT_COUNT, accepted);
+            reg_read(DROP_COUNT, dropped);
+            reg_read(SOLVE_COUNT, solves);
+
+            // snapshots in a guard symbol; the reference takes the first m
+            // of the rebuild pass's window
+            if (pass < 2) begin
+                window = symbol_entry(2'd1, pass == 0 ? RESET_FIRST_SNAPSHOTS : RESET_REBUILD_SNAPSHOTS, 20);
+                window[143:136] = scene;
+                window[95:88] = 8'd200;
+            end else
+                window[127:112] = m;
+            play_symbol(window);
+            drive_idle;
+            reg_expect(ACCEPT_COUNT, accepted + window[127:112], 32'hFFFF_FFFF);
+
+            // a rebuild with no copy since the reset; the solve is requested
+            // at a pilot strobe while it replays, with one vector to drop
+            if (pass == 1) begin
+                reg_write(COMMAND, REBUILD);
+                reg_expect(STATUS, 32'h200, 32'h340);
+                entry = symbol_entry(2'd2, 8, 0);
+                entry[143:136] = scene;
+                play_symbol(entry);
+                rebuild_strobe = strobe_cycle;
+                drive_idle;
+                reg_poll(STATUS, 32'h40, 32'h340, 200, ok);
+                if (!ok)
+                    fail("the rebuild after a core reset shows no replay");
+                reg_write(OUT_SHIFT, 32'd20);
+            end
+            reg_write(CONTROL, SNAP_EN | SOLVE_EN);
+            reg_expect(CONTROL, SNAP_EN | SOLVE_EN, 32'hFFFF_FFFF);
+            if (pass != 1) begin
+                drive_strobe_only(2'd2);
+                drive_idle;
+                what = pass == 0 ? "solve before the core reset" : "solve of the same snapshots after a second core reset";
+            end else begin
+                entry = symbol_entry(2'd3, 1, 10);
+                entry[143:136] = scene;
+                play_symbol(entry);
+                $display("note: cycle %0d: pilot strobe %0d cycles after the strobe that started the rebuild after a core reset",
+                         cycle, strobe_cycle - rebuild_strobe);
+                reg_read(STATUS, status);
+                check_equal("STATUS after the pilot strobe of the rebuild after a core reset", status, 32'h40, 32'h340);
+                reg_write(CONTROL, 32'd0);
+                reg_expect(DROP_COUNT, dropped + 1, 32'hFFFF_FFFF);
+                what = "solve requested during the rebuild after a core reset";
+            end
+
+            solve_readback(solves + 1, what);
+            if (pass == 0) begin
+                check_equal({"SOLVE_SEQ of the ", what}, read_m, RESET_FIRST_SNAPSHOTS, 32'hFFFF);
+                for (k = 0; k < 32; k = k + 1)
+                    reset_first_words[k] = read_words[k];
+            end else if (pass == 1) begin
+                m = read_m;
+                if (m < 1 || m > RESET_REBUILD_SNAPSHOTS)
+                    fail($sformatf("SOLVE_SEQ of the %0s is %0d, not a factor of 1 to %0d snapshots since the reset",
+                                   what, m, RESET_REBUILD_SNAPSHOTS));
+                same = 1'b1;
+                for (k = 0; k < 32; k = k + 1) begin
+                    if (read_words[k] != reset_first_words[k])
+                        same = 1'b0;
+                    reset_held_words[k] = read_words[k];
+                end
+                reset_held_shifts = read_shifts;
+                if (same)
+                    fail({"WEIGHTS of the ", what, " are those of the solve before the reset"});
+            end else begin
+                check_equal({"SOLVE_SEQ of the ", what}, read_m, m, 32'hFFFF);
+                for (k = 0; k < 32; k = k + 1)
+                    check_equal($sformatf("WEIGHTS beam %0d antenna %0d of the solve requested during the rebuild after a core reset",
+                                          k / 8, k % 8), reset_held_words[k], read_words[k], 32'hFFFF_FFFF);
+                check_equal("BEAM_SHIFT of the solve requested during the rebuild after a core reset", reset_held_shifts,
+                            read_shifts, 32'h1F1F_1F1F);
+            end
+
+            // the next strobe swaps the solve in
+            pending_bank = bank_from_readback();
+            reg_write(CONTROL, 32'd0);
+            entry = symbol_entry(2'd1, 8, 0);
+            entry[143:136] = scene;
+            play_symbol(entry);
+            drive_idle;
+            if (pass == 1) begin
+                reg_poll(STATUS, 32'h0, 32'h340, 400, ok);
+                if (!ok)
+                    fail("the rebuild after a core reset did not end");
+            end
+        end
+        reg_write(OUT_SHIFT, 32'd15);
+        reg_write(REBUILD_PERIOD, 32'd4096);
+    endtask
+
+    // swap decisions at close strobes
+    // A data strobe sends the marker of a finished solve and requests the
+    // next; a downlink strobe follows 1, 2 or 3 cycles later and a guard
+    // strobe some 50 cycles after that, both while the new solve runs. The
+    // swap requested at the data strobe is due at each, so each is a miss,
+    // and the weights of the first solve stay in force until the new one
+    // is swapped in.
+    localparam integer CLOSE_GAPS = 3;
+
+    task automatic close_strobes_test;
+        reg [159:0] entry;
+        reg [31:0]  solves;
+        reg [31:0]  misses;
+        reg [31:0]  data;
+        integer     scene;
+        integer     gap;
+        integer     first;
+        reg [4:0]   others [0:CLOSE_GAPS-1];
+
+        scene = snapshot_scene();
+        others[0] = 5'd8;
+        others[1] = 5'd30;
+        others[2] = 5'd15;
+        quiet_window;
+        aim_beams({5'd25, 5'd17, 5'd9, 5'd2});
+        for (gap = 0; gap < CLOSE_GAPS; gap = gap + 1)
+            load_direction(others[gap]);
+        reg_write(COMMAND, CODEBOOK_VALID);
+        reg_write(CONTROL, SOLVE_EN);
+        reg_read(SOLVE_COUNT, solves);
+        drive_strobe_only(2'd2);
+        drive_idle;
+        solves = solves + 1;
+        solve_readback(solves, "solve before the close strobes");
+        pending_bank = bank_from_readback();
+
+        for (gap = 1; gap <= CLOSE_GAPS; gap = gap + 1) begin
+            reg_write(BEAM_DIR0, others[gap - 1]);
+            reg_read(SWAP_MISS_COUNT, misses);
+            drive_idle;
+            drive_strobe_only(2'd2);
+            first = strobe_cycle;
+            repeat (gap - 1)
+                drive_idle;
+            drive_strobe_only(2'd0);
+            drive_idle;
+            $display("note: cycle %0d: close strobes, downlink strobe %0d %0s after the marker", cycle,
+                     strobe_cycle - first, strobe_cycle - first == 1 ? "cycle" : "cycles");
+            reg_read(SWAP_MISS_COUNT, data);
+            check_equal($sformatf("SWAP_MISS_COUNT after a downlink strobe %0d %0s after the marker", gap,
+                                  gap == 1 ? "cycle" : "cycles"), data, misses + 1, 32'hFFFF_FFFF);
+            entry = symbol_entry(2'd1, 8, 0);
+            entry[143:136] = scene;
+            play_symbol(entry);
+            drive_idle;
+            reg_read(SWAP_MISS_COUNT, data);
+            check_equal($sformatf("SWAP_MISS_COUNT after a guard strobe %0d cycles after the marker", strobe_cycle - first),
+                        data, misses + 2, 32'hFFFF_FFFF);
+            reg_read(SOLVE_COUNT, data);
+            check_equal($sformatf("SOLVE_COUNT at the guard strobe %0d cycles after the marker", strobe_cycle - first),
+                        data, solves, 32'hFFFF_FFFF);
+            solves = solves + 1;
+            solve_readback(solves, $sformatf("solve requested at strobes %0d cycles apart", gap));
+            pending_bank = bank_from_readback();
+        end
+
+        // the last solve swapped in, with no miss
+        reg_write(CONTROL, 32'd0);
+        reg_read(SWAP_MISS_COUNT, misses);
+        entry = symbol_entry(2'd1, 8, 0);
+        entry[143:136] = scene;
+        play_symbol(entry);
+        drive_idle;
+        reg_expect(SWAP_MISS_COUNT, misses, 32'hFFFF_FFFF);
+    endtask
+
     // run
     integer rotation_cells;
     integer bist_cycles;
@@ -2253,6 +3091,8 @@
         trace = $test$plusargs("trace");
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
+        if (!$value$plusargs("then=%s", then_name))
+            then_name = "";
         if (!$value$plusargs("sram_fault=%s", fault_name))
             fault_name = "";
         if (!$value$plusargs("sram_fault_port=%d", fault_port))
@@ -2270,6 +3110,7 @@
 
         header_checks;
         run_plan;
+        run_then;
 
         // drain and close
         wait_control;
@@ -2282,6 +3123,44 @@
         final_report;
     end
 
+    // phases after the plan, named by +then and joined by '+'
+    task automatic run_then;
+        integer first;
+        integer k;
+        first = 0;
+        for (k = 0; k <= then_name.len(); k = k + 1)
+            if (k == then_name.len() || then_name[k] == "+") begin
+                if (k > first)
+                    run_phase(then_name.substr(first, k - 1));
+                first = k + 1;
+            end
+    endtask
+
+    task automatic run_phase(input string name);
+        reg [159:0] entry;
+        entry = 160'd0;
+        entry[159:152] = OP_CUSTOM;
+        if (name == "snap_enable")
+            entry[95:64] = CUSTOM_SNAP_ENABLE;
+        else if (name == "cut_access")
+            entry[95:64] = CUSTOM_CUT_ACCESS;
+        else if (name == "rebuild_solve")
+            entry[95:64] = CUSTOM_REBUILD_SOLVE;
+        else if (name == "close_strobes")
+            entry[95:64] = CUSTOM_CLOSE_STROBES;
+        else if (name == "reset_rebuild")
+            entry[95:64] = CUSTOM_RESET_REBUILD;
+        else begin
+            fail({"no phase named ", name});
+            return;
+        end
+        $display("note: cycle %0d: phase %0s", cycle, name);
+        wait_control;
+        while (side_threads > 0)
+            drive_idle;
+        custom_driver(entry);
+    endtask
+
     task automatic header_checks;
         reg [31:0] capability;
         reg_read(CAPABILITY, capability);
