`timescale 1ns / 1ps

module fp_tb;

    localparam COUNT = 20000;
    localparam FIX_COUNT = 4000;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [25:0] vectors [0:5*COUNT-1];
    reg  [25:0] a;
    reg  [25:0] b;
    wire [25:0] product;
    wire [25:0] sum;
    wire [25:0] difference;

    fp_mul u_mul (.clk(clk), .a(a), .b(b), .product(product));
    fp_add u_add (.clk(clk), .a(a), .b(b), .subtract(1'b0), .sum(sum));
    fp_add u_sub (.clk(clk), .a(a), .b(b), .subtract(1'b1), .sum(difference));

    reg  [25:0] fix_vectors [0:4*FIX_COUNT-1];
    reg  [25:0] fix_value;
    reg  [9:0]  fix_exponent;
    reg         fix_negate;
    wire [15:0] fixed;

    fp_to_fixed u_fix (.clk(clk), .value(fix_value), .exponent(fix_exponent), .negate(fix_negate), .result(fixed));

    integer passed = 0;
    integer failed = 0;
    integer index;

    task check(input [8*10-1:0] name, input integer at, input [25:0] got, input [25:0] want);
        begin
            if (got === want) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("FAIL %0s vector %0d: got %h want %h", name, at, got, want);
            end
        end
    endtask

    reg [8*256-1:0] path;

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors file");
        $readmemh(path, vectors);
        if (!$value$plusargs("fix=%s", path))
            $fatal(1, "no +fix file");
        $readmemh(path, fix_vectors);
        a = 26'd0;
        b = 26'd0;
        for (index = 0; index < COUNT + 3; index = index + 1) begin
            if (index < COUNT) begin
                a = vectors[5*index];
                b = vectors[5*index+1];
            end
            @(posedge clk);
            #1;
            if (index >= 2 && index - 2 < COUNT)
                check("mul", index - 2, product, vectors[5*(index-2)+2]);
            if (index >= 2 && index - 2 < COUNT) begin
                check("add", index - 2, sum, vectors[5*(index-2)+3]);
                check("sub", index - 2, difference, vectors[5*(index-2)+4]);
            end
        end
        // conversion to Q1.15, one register stage
        for (index = 0; index < FIX_COUNT; index = index + 1) begin
            fix_value = fix_vectors[4*index];
            fix_exponent = fix_vectors[4*index+1][9:0];
            fix_negate = fix_vectors[4*index+2][0];
            @(posedge clk);
            #1;
            check("fix", index, {10'd0, fixed}, fix_vectors[4*index+3]);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
