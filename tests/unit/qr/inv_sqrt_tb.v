module inv_sqrt_tb;

    localparam LATENCY = 6;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    reg         in_valid = 1'b0;
    reg  [24:0] in_f = 25'd0;
    wire        out_valid;
    wire [24:0] out_f;

    inv_sqrt dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_f(in_f),
        .out_valid(out_valid),
        .out_f(out_f)
    );

    reg [24:0] inputs [0:131071];
    reg [24:0] outputs [0:131071];
    reg [19:0] total [0:0];

    integer count = 0;
    integer sent = 0;
    integer received = 0;
    integer passed = 0;
    integer failed = 0;
    integer fault = 0;
    integer cycle = 0;
    integer sent_cycle [0:131071];
    reg [24:0] want;

    always @(posedge clk)
        cycle <= cycle + 1;

    // results in order, each exactly LATENCY cycles after its input
    always @(posedge clk) begin
        if (out_valid) begin
            want = outputs[received];
            if (fault == 1 && received == 100)
                want = want ^ 25'd1;
            if (out_f === want && cycle - sent_cycle[received] == LATENCY) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("FAIL isqrt(%h): got %h after %0d cycles, model %h",
                             inputs[received], out_f, cycle - sent_cycle[received], want);
            end
            received = received + 1;
        end
    end

    initial begin
        if ($value$plusargs("fault=%d", fault))
            $display("planted fault %0d", fault);
        $readmemh("isqrt_in.hex", inputs);
        $readmemh("isqrt_out.hex", outputs);
        $readmemh("isqrt_count.hex", total);
        count = total[0];
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        // full rate, then with gaps
        for (sent = 0; sent < count; sent = sent + 1) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_f = inputs[sent];
            sent_cycle[sent] = cycle;
            if (sent % 7 == 3 && sent > count / 2) begin
                @(negedge clk);
                in_valid = 1'b0;
                in_f = 25'h1ffffff;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(negedge clk);
        if (received != count) begin
            failed = failed + 1;
            $display("FAIL %0d results for %0d inputs", received, count);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
