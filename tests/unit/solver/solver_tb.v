`timescale 1ns / 1ps

module solver_tb;

    localparam RECORD = 160;
    localparam MAX_CASES = 64;
    localparam MODE_NORMAL = 0;
    localparam MODE_STROBE = 1;
    localparam MODE_ABORT = 2;
    localparam MODE_FOLLOW = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg rst_n = 1'b0;
    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg [39:0] cases [0:MAX_CASES*RECORD-1];
    integer    case_count = 0;
    reg [31:0] codebook [0:255];
    reg [31:0] weights [0:255];

    integer passed = 0;
    integer failed = 0;
    integer active_case = -1;

    // Automatic because several always blocks check in the same time step,
    // and Icarus lets one call overwrite the arguments of a static task.
    task automatic check(input condition, input [8*48-1:0] what, input integer value, input integer want);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("FAIL cycle %0d case %0d: %0s (got %0h, want %0h)", cycle, active_case, what, value, want);
            end
        end
    endtask

    // dut
    reg         solve_req = 1'b0;
    reg         abort = 1'b0;
    reg         swap_sent = 1'b0;
    wire [19:0] beam_dir;
    wire [4:0]  out_shift;
    wire        copy_req;
    reg         copy_done = 1'b0;
    reg  [15:0] copy_seq = 16'd0;
    wire [5:0]  copy_addr;
    reg  [35:0] copy_data;
    wire [2:0]  recip_addr;
    reg  [24:0] recip_data;
    wire        cb_req;
    reg         cb_gnt = 1'b0;
    wire        cb_en;
    wire [7:0]  cb_addr;
    reg  [31:0] cb_rdata;
    wire        wt_req;
    reg         wt_gnt = 1'b0;
    wire        wt_en;
    wire [7:0]  wt_addr;
    wire [31:0] wt_wdata;
    wire [3:0]  wl_valid;
    wire [3:0]  wl_addr;
    wire [31:0] wl_data;
    wire        wl_pending;
    wire [3:0]  shadow_complete;
    wire        busy;
    wire        done;
    wire [15:0] solve_seq;
    wire [19:0] beam_shift;
    wire        shift_limit;

    solver u_solver (
        .clk(clk),
        .rst_n(rst_n),
        .solve_req(solve_req),
        .abort(abort),
        .beam_dir(beam_dir),
        .out_shift(out_shift),
        .copy_req(copy_req),
        .copy_done(copy_done),
        .copy_seq(copy_seq),
        .copy_addr(copy_addr),
        .copy_data(copy_data),
        .recip_addr(recip_addr),
        .recip_data(recip_data),
        .cb_req(cb_req),
        .cb_gnt(cb_gnt),
        .cb_en(cb_en),
        .cb_addr(cb_addr),
        .cb_rdata(cb_rdata),
        .wt_req(wt_req),
        .wt_gnt(wt_gnt),
        .wt_en(wt_en),
        .wt_addr(wt_addr),
        .wt_wdata(wt_wdata),
        .wl_valid(wl_valid),
        .wl_addr(wl_addr),
        .wl_data(wl_data),
        .wl_pending(wl_pending),
        .shadow_complete(shadow_complete),
        .swap_sent(swap_sent),
        .busy(busy),
        .done(done),
        .solve_seq(solve_seq),
        .beam_shift(beam_shift),
        .shift_limit(shift_limit)
    );

    // case bookkeeping: the copy stub loads the next case at each copy request
    integer next_case = 0;

    assign beam_dir = next_case < case_count ? cases[next_case*RECORD+3][19:0] : 20'd0;
    assign out_shift = next_case < case_count ? cases[next_case*RECORD+4][4:0] : 5'd0;

    // qr array copy port stub
    // Like the array, a request that comes while a copy is in progress is
    // held and started when that copy ends, so an abandoned copy still ends
    // with its own copy_done. The copy lands whole with its copy_done.
    reg  [35:0] copy_store [0:35];
    reg  [24:0] recip_store [0:7];
    integer     copy_wait = -1;
    integer     copy_case = -1;
    integer     queued_case = -1;
    integer     item;
    integer     copy_done_cycle = 0;
    integer     start_cycle = 0;

    task start_copy(input integer index);
        begin
            copy_wait <= cases[index*RECORD+2];
            copy_case <= index;
        end
    endtask

    always @(posedge clk) begin
        copy_data <= copy_store[copy_addr];
        recip_data <= recip_store[recip_addr];
        copy_done <= 1'b0;
        if (copy_wait > 0)
            copy_wait <= copy_wait - 1;
        if (copy_wait == 0) begin
            for (item = 0; item < 36; item = item + 1)
                copy_store[item] <= cases[copy_case*RECORD+16+item][35:0];
            for (item = 0; item < 8; item = item + 1)
                recip_store[item] <= cases[copy_case*RECORD+56+item][24:0];
            copy_done <= 1'b1;
            copy_seq <= cases[copy_case*RECORD+5][15:0];
            copy_done_cycle <= cycle + 1;
            copy_wait <= -1;
            if (queued_case >= 0) begin
                start_copy(queued_case);
                queued_case <= -1;
            end
        end
        if (copy_req) begin
            check(next_case < case_count, "copy request beyond the case list", next_case, case_count);
            check(queued_case < 0, "copy request with one already held", queued_case, -1);
            if (copy_wait > 0 || (copy_wait == 0 && queued_case >= 0))
                queued_case <= next_case;
            else
                start_copy(next_case);
            active_case <= next_case;
            next_case <= next_case + 1;
        end
    end

    // arbiters, the ring side a random requester holding its grant a while
    reg     cb_ring_req = 1'b0;
    reg     cb_ring_gnt = 1'b0;
    reg     wt_ring_req = 1'b0;
    reg     wt_ring_gnt = 1'b0;
    integer cb_ring_hold = 0;
    integer wt_ring_hold = 0;
    reg     cb_long = 1'b0;
    reg     wt_long = 1'b0;

    always @(posedge clk) begin
        cb_gnt <= cb_req & ~(cb_ring_gnt & cb_ring_req);
        cb_ring_gnt <= cb_ring_req & (cb_ring_gnt | ~cb_req);
        wt_gnt <= wt_req & ~(wt_ring_gnt & wt_ring_req);
        wt_ring_gnt <= wt_ring_req & (wt_ring_gnt | ~wt_req);

        if (cb_long) begin
            cb_ring_req <= 1'b1;
            cb_ring_hold <= 100;
        end else if (!cb_ring_req) begin
            if ($urandom % 24 == 0) begin
                cb_ring_req <= 1'b1;
                cb_ring_hold <= 1 + $urandom % 8;
            end
        end else if (cb_ring_gnt) begin
            if (cb_ring_hold == 0)
                cb_ring_req <= 1'b0;
            else
                cb_ring_hold <= cb_ring_hold - 1;
        end

        if (wt_long) begin
            wt_ring_req <= 1'b1;
            wt_ring_hold <= 300;
        end else if (!wt_ring_req) begin
            if ($urandom % 24 == 0) begin
                wt_ring_req <= 1'b1;
                wt_ring_hold <= 1 + $urandom % 8;
            end
        end else if (wt_ring_gnt) begin
            if (wt_ring_hold == 0)
                wt_ring_req <= 1'b0;
            else
                wt_ring_hold <= wt_ring_hold - 1;
        end
    end

    // codebook and weights SRAMs, read data two cycles after the enable
    reg [31:0] cb_macro;

    always @(posedge clk) begin
        if (cb_en && cb_gnt)
            cb_macro <= codebook[cb_addr];
        cb_rdata <= cb_macro;
        if (wt_en && wt_gnt)
            weights[wt_addr] <= wt_wdata;
    end

    // monitors
    integer bus_count = 0;
    integer write_count = 0;
    integer read_count = 0;
    integer burst_length = 0;
    reg     burst_cut = 1'b0;
    integer limit_count = 0;
    integer done_count = 0;
    integer quiet = 1;
    integer base;
    integer beam;
    reg [39:0] expected;

    always @(posedge clk) begin
        if (copy_req) begin
            bus_count <= 0;
            write_count <= 0;
            read_count <= 0;
            limit_count <= 0;
        end

        // codebook bursts: eight consecutive reads under the grant
        if (cb_en) begin
            check(cb_gnt && cb_req, "codebook read without grant", cb_gnt, 1);
            base = active_case * RECORD;
            beam = read_count / 8;
            check(cb_addr == {cases[base+3][5*beam +: 5], 3'd0} + read_count % 8,
                  "codebook read address", cb_addr, {cases[base+3][5*beam +: 5], 3'd0} + read_count % 8);
            read_count <= read_count + 1;
            burst_length <= burst_length + 1;
        end else if (burst_length != 0) begin
            if (!burst_cut)
                check(burst_length == 8, "codebook burst length", burst_length, 8);
            burst_length <= 0;
        end
        burst_cut <= cb_en && (abort || burst_cut);

        // weight-load bus
        if (wl_valid != 4'd0) begin
            check(!quiet, "weight-load word outside a solve", wl_valid, 0);
            base = active_case * RECORD;
            expected = cases[base+64+bus_count];
            check(bus_count < 36, "weight-load word count", bus_count, 36);
            check(wl_valid == 4'd1 << expected[37:36], "weight-load partition", wl_valid, 4'd1 << expected[37:36]);
            check(wl_addr == expected[35:32], "weight-load address", wl_addr, expected[35:32]);
            check(wl_data == expected[31:0], "weight-load data", wl_data, expected[31:0]);
            bus_count <= bus_count + 1;
        end

        // weights SRAM writes
        if (wt_en) begin
            check(!quiet, "weights write outside a solve", wt_en, 0);
            check(wt_gnt, "weights write without grant", wt_gnt, 1);
            base = active_case * RECORD;
            expected = cases[base+100+write_count];
            check(write_count < 32, "weights write count", write_count, 32);
            check(wt_addr == expected[39:32], "weights write address", wt_addr, expected[39:32]);
            check(wt_wdata == expected[31:0], "weights write data", wt_wdata, expected[31:0]);
            write_count <= write_count + 1;
        end

        if (shift_limit)
            limit_count <= limit_count + 1;

        // the op stream starts once the copy and the steering vectors are in
        if (u_solver.seq_start)
            start_cycle <= cycle;

        // completion
        if (done) begin
            base = active_case * RECORD;
            done_count <= done_count + 1;
            check(bus_count == 36, "weight-load words at done", bus_count, 36);
            check(write_count == 32, "weights writes at done", write_count, 32);
            check(solve_seq == cases[base+5][15:0], "solve_seq", solve_seq, cases[base+5][15:0]);
            check(beam_shift == cases[base+6][19:0], "beam_shift", beam_shift, cases[base+6][19:0]);
            check(limit_count == cases[base+7], "shift_limit pulses", limit_count, cases[base+7]);
            check(shadow_complete == 4'hF, "shadow_complete at done", shadow_complete, 4'hF);
            $display("case %0d: done %0d cycles after copy_done, %0d after the op stream start%0s",
                     active_case, cycle - copy_done_cycle, cycle - start_cycle,
                     cases[base+9] || cases[base+10] ? " (long ring access)" : "");
        end
    end

    // The flags must drop with the first word of a solve.
    always @(posedge clk) begin
        if (wl_valid == 4'd1 && wl_addr == 4'd0 && bus_count == 0) begin
            #1;
            check(shadow_complete == 4'd0, "shadow_complete after the first word", shadow_complete, 0);
        end
    end

    // The broadcast and partition gates open for a weight word only on
    // wl_pending or a word in the cycle before, so every word must follow one.
    reg     word_announced = 1'b0;
    integer word_checks = 0;

    always @(posedge clk) begin
        if (wl_valid != 4'd0) begin
            check(word_announced, "weight word after a cycle without wl_pending", wl_valid, 0);
            word_checks <= word_checks + 1;
        end
        word_announced <= wl_pending || wl_valid != 4'd0;
    end

    // stimulus
    integer index;
    integer mode;
    integer delay;
    integer waited;
    integer done_before;

    task pulse_request;
        begin
            @(negedge clk);
            solve_req = 1'b1;
            @(negedge clk);
            solve_req = 1'b0;
        end
    endtask

    task wait_done(input integer limit);
        begin
            waited = 0;
            while (!done && waited < limit) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
            check(done, "solve finished in time", waited, limit);
            @(posedge clk);
            #1;
        end
    endtask

    reg [8*256-1:0] path;

    initial begin
        if (!$value$plusargs("count=%d", case_count) || case_count > MAX_CASES)
            $fatal(1, "no +count, or above %0d", MAX_CASES);
        if (!$value$plusargs("cases=%s", path))
            $fatal(1, "no +cases file");
        $readmemh(path, cases);
        if (!$value$plusargs("codebook=%s", path))
            $fatal(1, "no +codebook file");
        $readmemh(path, codebook);
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (5) @(posedge clk);

        for (index = 0; index < case_count; index = index + 1) begin
            mode = cases[index*RECORD];
            delay = cases[index*RECORD+1];
            if (mode == MODE_FOLLOW) begin
                wait_done(4000);
                quiet = 1;
                // the third request of the pair must have been dropped
                repeat (2000) @(posedge clk);
                #1;
                check(!busy && next_case == index + 1, "one-deep request", next_case, index + 1);
            end else begin
                // an abandoned copy may still be running for a case that
                // requests at once
                while (busy || (copy_wait >= 0 && cases[index*RECORD+11] == 0))
                    @(posedge clk);
                repeat (3 + $urandom % 20) @(posedge clk);
                if (cases[index*RECORD+8] != 0 && shadow_complete == 4'hF) begin
                    @(negedge clk);
                    swap_sent = 1'b1;
                    @(negedge clk);
                    swap_sent = 1'b0;
                    check(shadow_complete == 4'd0, "swap_sent clears the flags", shadow_complete, 0);
                end
                quiet = 0;
                done_before = done_count;
                // a long ring access on the codebook before the request, or
                // on the weights SRAM just before the weights come out
                if (cases[index*RECORD+10] != 0) begin
                    @(negedge clk);
                    cb_long = 1'b1;
                    @(negedge clk);
                    cb_long = 1'b0;
                end
                if (cases[index*RECORD+9] != 0) begin
                    fork
                        begin
                            repeat (1000) @(posedge clk);
                            @(negedge clk);
                            wt_long = 1'b1;
                            @(negedge clk);
                            wt_long = 1'b0;
                        end
                    join_none
                end
                pulse_request;
                if (mode == MODE_NORMAL) begin
                    wait_done(4000);
                    quiet = 1;
                end else if (mode == MODE_STROBE) begin
                    repeat (delay) @(posedge clk);
                    pulse_request;
                    repeat (3) @(posedge clk);
                    pulse_request;
                    wait_done(4000);
                    check(busy, "pending solve keeps busy", busy, 1);
                end else begin
                    repeat (delay) @(posedge clk);
                    @(negedge clk);
                    abort = 1'b1;
                    @(negedge clk);
                    abort = 1'b0;
                    quiet = 1;
                    check(!busy, "abort clears busy", busy, 0);
                    check(shadow_complete == 4'd0, "abort clears the flags", shadow_complete, 0);
                    $display("case %0d: aborted after %0d words", index, bus_count);
                    repeat (index + 1 < case_count && cases[(index+1)*RECORD+11] != 0 ? 20 : 2000) @(posedge clk);
                    #1;
                    check(!busy && !wl_pending && !cb_req && !wt_req, "idle after abort", busy, 0);
                    check(done_count == done_before, "no done for an aborted solve", done_count, done_before);
                end
            end
        end

        $display("%0d weight words checked against wl_pending", word_checks);
        check(word_checks > 0, "weight words checked against wl_pending", word_checks, 1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
