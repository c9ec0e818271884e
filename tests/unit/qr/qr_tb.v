module qr_tb;

    parameter ROT_CELLS = 4;
    parameter INTERVAL_LIMIT = 192;
    parameter UPDATE_LIMIT = 100;

    localparam SNAP = 4'd1;
    localparam COPY = 4'd2;
    localparam CLEAR = 4'd3;
    localparam DRAIN = 4'd4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    reg  [16:0]  diag_load = 17'd256;
    reg          snap_valid = 1'b0;
    wire         snap_ready;
    reg  [191:0] snap_new = 192'd0;
    reg  [191:0] snap_old = 192'd0;
    reg          snap_has_old = 1'b0;
    reg          clear_req = 1'b0;
    wire         clear_done;
    wire         empty;
    wire         clamp;
    reg          copy_req = 1'b0;
    wire         copy_done;
    wire [15:0]  copy_seq;
    reg  [5:0]   copy_addr = 6'd0;
    wire [35:0]  copy_data;
    reg  [2:0]   recip_addr = 3'd0;
    wire [24:0]  recip_data;

    qr_array #(
        .ROT_CELLS(ROT_CELLS)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .diag_load(diag_load),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_new(snap_new),
        .snap_old(snap_old),
        .snap_has_old(snap_has_old),
        .clear_req(clear_req),
        .clear_done(clear_done),
        .empty(empty),
        .clamp(clamp),
        .copy_req(copy_req),
        .copy_done(copy_done),
        .copy_seq(copy_seq),
        .copy_addr(copy_addr),
        .copy_data(copy_data),
        .recip_addr(recip_addr),
        .recip_data(recip_data)
    );

    reg [407:0] commands [0:8191];
    reg [35:0]  expected [0:131071];
    reg [59:0]  epochs [0:15];

    integer passed = 0;
    integer failed = 0;
    integer fault = 0;
    integer cycle = 0;
    integer epoch = 0;
    integer accepted = 0;
    integer clamps = 0;
    integer copies = 0;
    integer copy_lag_max = 0;
    reg     copy_outstanding = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("FAIL %0s at cycle %0d (epoch %0d)", what, cycle, epoch);
            end
        end
    endtask

    // snapshot intervals under a saturated offer, per mode
    integer last_accept = -1;
    integer run_length = 0;
    reg     last_old = 1'b0;
    integer full_min = 1000000;
    integer full_max = 0;
    integer full_count = 0;
    integer update_min = 1000000;
    integer update_max = 0;
    integer update_count = 0;
    reg     saturated = 1'b0;
    reg     stream_break = 1'b1;

    always @(posedge clk) begin
        if (snap_valid && snap_ready) begin
            accepted = accepted + 1;
            if (saturated && !stream_break && last_old == snap_has_old)
                run_length = run_length + 1;
            else
                run_length = 0;
            stream_break = 1'b0;
            if (run_length > 4) begin
                if (snap_has_old) begin
                    full_count = full_count + 1;
                    if (cycle - last_accept < full_min)
                        full_min = cycle - last_accept;
                    if (cycle - last_accept > full_max)
                        full_max = cycle - last_accept;
                end else begin
                    update_count = update_count + 1;
                    if (cycle - last_accept < update_min)
                        update_min = cycle - last_accept;
                    if (cycle - last_accept > update_max)
                        update_max = cycle - last_accept;
                end
            end
            last_accept = cycle;
            last_old = snap_has_old;
        end
        if (clamp)
            clamps = clamps + 1;
    end

    // every copy is checked against the model after copy_seq snapshots
    integer k;
    integer base;
    integer m;
    integer request_accepted;
    integer request_cycle;
    reg [35:0] want;

    always @(posedge clk) begin
        if (copy_req) begin
            request_accepted = accepted;
            request_cycle = cycle;
        end
    end

    always @(posedge clk) begin
        if (copy_done) begin
            m = copy_seq;
            base = epochs[epoch][59:40];
            check(m <= epochs[epoch][39:20], "copy_seq within the epoch");
            check(m <= request_accepted && m + 2 >= request_accepted, "copy_seq against snapshots accepted");
            if (cycle - request_cycle > copy_lag_max)
                copy_lag_max = cycle - request_cycle;
            copies = copies + 1;
            for (k = 0; k < 44; k = k + 1) begin
                @(negedge clk);
                if (k < 36)
                    copy_addr = k;
                else
                    recip_addr = k - 36;
                @(negedge clk);
                want = expected[44 * (base + m) + k];
                if (fault == 1 && k == 9)
                    want = want ^ 36'd1;
                if (k < 36) begin
                    check(copy_data === want, "copied element");
                    if (copy_data !== want && failed <= 20)
                        $display("  element %0d after %0d snapshots: got %h, model %h", k, m, copy_data, want);
                end else begin
                    check(recip_data === want[24:0], "copied reciprocal");
                    if (recip_data !== want[24:0] && failed <= 20)
                        $display("  reciprocal %0d after %0d snapshots: got %h, model %h", k - 36, m, recip_data, want[24:0]);
                end
            end
            copy_outstanding = 1'b0;
        end
    end

    // command list
    integer index;
    reg [407:0] command;
    reg [3:0]   op;
    integer     arg;

    initial begin
        if ($value$plusargs("fault=%d", fault))
            $display("planted fault %0d", fault);
        $readmemh("commands.hex", commands);
        $readmemh("expected.hex", expected);
        $readmemh("epochs.hex", epochs);
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        index = 0;
        command = commands[0];
        while (command[407:405] != 3'd0) begin
            op = {1'b0, command[407:405]};
            arg = command[403:384];
            if (op != SNAP || arg != 0)
                stream_break = 1'b1;
            case (op)
                SNAP: begin
                    saturated = arg == 0;
                    repeat (arg) @(negedge clk);
                    @(negedge clk);
                    snap_valid = 1'b1;
                    snap_new = command[383:192];
                    snap_old = command[191:0];
                    snap_has_old = command[404];
                    @(posedge clk);
                    while (!snap_ready)
                        @(posedge clk);
                    @(negedge clk);
                    snap_valid = 1'b0;
                end
                COPY: begin
                    while (copy_outstanding)
                        @(negedge clk);
                    repeat (arg) @(negedge clk);
                    copy_outstanding = 1'b1;
                    copy_req = 1'b1;
                    @(negedge clk);
                    copy_req = 1'b0;
                end
                CLEAR: begin
                    while (copy_outstanding && !arg[19])
                        @(negedge clk);
                    diag_load = arg[16:0];
                    clear_req = 1'b1;
                    @(posedge clk);
                    while (!clear_done)
                        @(posedge clk);
                    @(negedge clk);
                    clear_req = 1'b0;
                    check(clamps == epochs[epoch][19:0], "clamp count of the epoch");
                    if (clamps != epochs[epoch][19:0])
                        $display("  clamps %0d, model %0d", clamps, epochs[epoch][19:0]);
                    clamps = 0;
                    accepted = 0;
                    epoch = epoch + 1;
                end
                DRAIN: begin
                    while (!empty)
                        @(negedge clk);
                    repeat (arg) @(negedge clk);
                end
                default: ;
            endcase
            index = index + 1;
            command = commands[index];
        end

        while (copy_outstanding)
            @(negedge clk);
        while (!empty)
            @(negedge clk);
        repeat (20) @(negedge clk);
        check(clamps == epochs[epoch][19:0], "clamp count of the epoch");
        if (clamps != epochs[epoch][19:0])
            $display("  clamps %0d, model %0d", clamps, epochs[epoch][19:0]);

        if (full_count > 0) begin
            $display("interval with downdate: %0d to %0d cycles over %0d snapshots", full_min, full_max, full_count);
            check(full_max <= INTERVAL_LIMIT, "interval with downdate");
        end
        if (update_count > 0) begin
            $display("interval update only: %0d to %0d cycles over %0d snapshots", update_min, update_max, update_count);
            check(update_max <= UPDATE_LIMIT, "interval update only");
        end
        $display("copies checked: %0d, longest request to done: %0d cycles", copies, copy_lag_max);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // a stalled handshake is a failure, not a hang
    initial begin
        #(100 * 2000000);
        $display("FAIL time-out at cycle %0d", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
