module fp_add (
    input         clk,
    input  [25:0] a,
    input  [25:0] b,
    input         subtract,
    output [25:0] sum
);

    // order the operands by exponent, a first when equal
    wire [25:0] b_signed;
    wire        a_zero;
    wire        b_zero;
    wire [8:0]  a_minus_b;
    wire [8:0]  b_minus_a;
    wire [17:0] man_b_minus_a;
    wire        a_first;
    wire [25:0] p;
    wire [16:0] q_man;
    wire [8:0]  distance;

    assign b_signed = {b[25] ^ subtract, b[24:0]};
    assign a_zero = a[16:0] == 17'd0;
    assign b_zero = b[16:0] == 17'd0;
    assign a_minus_b = {a[24], a[24:17]} - {b[24], b[24:17]};
    assign b_minus_a = {b[24], b[24:17]} - {a[24], a[24:17]};
    assign man_b_minus_a = {1'b0, b[16:0]} - {1'b0, a[16:0]};
    assign a_first = !a_minus_b[8];
    assign p = a_first ? a : b_signed;
    assign q_man = a_first ? b[16:0] : a[16:0];
    assign distance = a_first ? a_minus_b : b_minus_a;

    // align with 20 guard bits
    wire [5:0]  shift;
    wire [36:0] aligned;

    assign shift = distance[8:6] != 3'd0 ? 6'd63 : distance[5:0];
    assign aligned = {q_man, 20'd0} >> shift;

    // Q can exceed P only at equal exponents, where the guard bits of both
    // are zero, so the reversed difference needs only the mantissas.
    wire        difference;
    wire        reverse;

    assign difference = a[25] ^ b_signed[25];
    assign reverse = difference && a_minus_b == 9'd0 && !man_b_minus_a[17] && man_b_minus_a[16:0] != 17'd0;

    reg        bypass_1;
    reg [25:0] bypass_value_1;
    reg        difference_1;
    reg        reverse_1;
    reg        sgn_1;
    reg [7:0]  exp_1;
    reg [16:0] p_man_1;
    reg [16:0] aligned_high_1;
    reg [19:0] aligned_low_1;
    reg [16:0] reversed_1;

    always @(posedge clk) begin
        bypass_1 <= a_zero || b_zero;
        bypass_value_1 <= a_zero ? b_signed : a;
        difference_1 <= difference;
        reverse_1 <= reverse;
        sgn_1 <= reverse ? b_signed[25] : p[25];
        exp_1 <= p[24:17];
        p_man_1 <= p[16:0];
        aligned_high_1 <= aligned[36:20];
        aligned_low_1 <= aligned[19:0];
        reversed_1 <= man_b_minus_a[16:0];
    end

    // add, with the guard bits of P zero
    wire        borrow;
    wire [19:0] total_low;
    wire [17:0] total_high;
    wire [37:0] total;

    assign borrow = difference_1 && aligned_low_1 != 20'd0;
    assign total_low = difference_1 ? 20'd0 - aligned_low_1 : aligned_low_1;
    assign total_high = difference_1 ? {1'b0, p_man_1} - {1'b0, aligned_high_1} - {17'd0, borrow} :
                                       {1'b0, p_man_1} + {1'b0, aligned_high_1};
    assign total = reverse_1 ? {1'b0, reversed_1, 20'd0} : {total_high, total_low};

    reg        bypass_2;
    reg [25:0] bypass_value_2;
    reg        sgn_2;
    reg [7:0]  exp_2;
    reg [37:0] total_2;

    always @(posedge clk) begin
        bypass_2 <= bypass_1;
        bypass_value_2 <= bypass_value_1;
        sgn_2 <= sgn_1;
        exp_2 <= exp_1;
        total_2 <= total;
    end

    // normalize so the leading one lands in bit 37
    wire [37:0] step_32;
    wire [37:0] step_16;
    wire [37:0] step_8;
    wire [37:0] step_4;
    wire [37:0] step_2;
    wire [37:0] step_1;
    wire [5:0]  leading;

    assign leading[5] = total_2[37:6] == 32'd0;
    assign step_32 = leading[5] ? {total_2[5:0], 32'd0} : total_2;
    assign leading[4] = step_32[37:22] == 16'd0;
    assign step_16 = leading[4] ? {step_32[21:0], 16'd0} : step_32;
    assign leading[3] = step_16[37:30] == 8'd0;
    assign step_8 = leading[3] ? {step_16[29:0], 8'd0} : step_16;
    assign leading[2] = step_8[37:34] == 4'd0;
    assign step_4 = leading[2] ? {step_8[33:0], 4'd0} : step_8;
    assign leading[1] = step_4[37:36] == 2'd0;
    assign step_2 = leading[1] ? {step_4[35:0], 2'd0} : step_4;
    assign leading[0] = ~step_2[37];
    assign step_1 = leading[0] ? {step_2[36:0], 1'b0} : step_2;

    reg        bypass_3;
    reg [25:0] bypass_value_3;
    reg        sgn_3;
    reg        zero_3;
    reg [9:0]  exp_3;
    reg [17:0] top_3;

    always @(posedge clk) begin
        bypass_3 <= bypass_2;
        bypass_value_3 <= bypass_value_2;
        sgn_3 <= sgn_2;
        zero_3 <= ~step_1[37];
        exp_3 <= {exp_2[7], exp_2[7], exp_2} + 10'd1 - {4'd0, leading};
        top_3 <= step_1[37:20];
    end

    // round half up, then range
    // This stage has no register of its own: the solver's accumulators take
    // the sum, so a chain can issue again four cycles later.
    wire [17:0] rounded;
    wire [16:0] man;
    wire [9:0]  exp;

    assign rounded = {1'b0, top_3[17:1]} + {17'd0, top_3[0]};
    assign man = rounded[17] ? 17'h10000 : rounded[16:0];
    assign exp = exp_3 + {9'd0, rounded[17]};

    assign sum = bypass_3 ? bypass_value_3 :
                 zero_3 || $signed(exp) < -10'sd128 ? 26'd0 :
                 $signed(exp) > 10'sd127 ? {sgn_3, 8'd127, 17'h1FFFF} :
                 {sgn_3, exp[7:0], man};

endmodule
