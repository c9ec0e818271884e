module fp_mul (
    input             clk,
    input      [25:0] a,
    input      [25:0] b,
    output reg [25:0] product
);

    // partial products on the low and high halves of b
    reg [25:0] low;
    reg [24:0] high;
    reg        sgn_1;
    reg [8:0]  exp_1;
    reg        zero_1;

    always @(posedge clk) begin
        low <= a[16:0] * b[8:0];
        high <= a[16:0] * b[16:9];
        sgn_1 <= a[25] ^ b[25];
        exp_1 <= {a[24], a[24:17]} + {b[24], b[24:17]};
        zero_1 <= (a[16:0] == 17'd0) || (b[16:0] == 17'd0);
    end

    // full product
    reg [33:0] full;
    reg        sgn_2;
    reg [8:0]  exp_2;
    reg        zero_2;

    always @(posedge clk) begin
        full <= {8'd0, low} + {high, 9'd0};
        sgn_2 <= sgn_1;
        exp_2 <= exp_1;
        zero_2 <= zero_1;
    end

    // normalize and round half up
    wire [17:0] top;
    wire [17:0] rounded;
    wire [16:0] man;
    wire [9:0]  exp;

    assign top = full[33] ? full[33:16] : full[32:15];
    assign rounded = {1'b0, top[17:1]} + {17'd0, top[0]};
    assign man = rounded[17] ? 17'h10000 : rounded[16:0];
    assign exp = {exp_2[8], exp_2} + 10'd16 + {9'd0, full[33]} + {9'd0, rounded[17]};

    always @(posedge clk) begin
        if (zero_2 || $signed(exp) < -10'sd128)
            product <= 26'd0;
        else if ($signed(exp) > 10'sd127)
            product <= {sgn_2, 8'd127, 17'h1FFFF};
        else
            product <= {sgn_2, exp[7:0], man};
    end

endmodule
