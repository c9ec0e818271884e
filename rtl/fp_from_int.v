module fp_from_int #(
    parameter SCALE = 0
) (
    input  [17:0] value,
    output [25:0] result
);

    // magnitude, exact for the most negative value
    wire [17:0] magnitude;

    assign magnitude = value[17] ? ~value + 18'd1 : value;

    // normalize so the leading one lands in bit 17
    wire [17:0] step_16;
    wire [17:0] step_8;
    wire [17:0] step_4;
    wire [17:0] step_2;
    wire [17:0] step_1;
    wire [4:0]  leading;

    assign leading[4] = magnitude[17:2] == 16'd0;
    assign step_16 = leading[4] ? {magnitude[1:0], 16'd0} : magnitude;
    assign leading[3] = step_16[17:10] == 8'd0;
    assign step_8 = leading[3] ? {step_16[9:0], 8'd0} : step_16;
    assign leading[2] = step_8[17:14] == 4'd0;
    assign step_4 = leading[2] ? {step_8[13:0], 4'd0} : step_8;
    assign leading[1] = step_4[17:16] == 2'd0;
    assign step_2 = leading[1] ? {step_4[15:0], 2'd0} : step_4;
    assign leading[0] = ~step_2[17];
    assign step_1 = leading[0] ? {step_2[16:0], 1'b0} : step_2;

    // Only -2^17 has its leading one in bit 17 before the shift, and it is
    // even, so dropping bit 0 is exact.
    localparam integer TOP_EXPONENT = SCALE + 1;

    wire [7:0] exp;

    assign exp = TOP_EXPONENT[7:0] - {3'd0, leading};

    assign result = magnitude == 18'd0 ? 26'd0 : {value[17], exp, step_1[17:1]};

endmodule
