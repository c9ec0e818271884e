module fp_to_fixed (
    input         clk,
    input  [25:0] value,
    input  [9:0]  exponent,
    input         negate,
    output [15:0] result
);

    // The block exponent is at least E + 17 for every non-zero value, so
    // the shift is never below 2. From 19 on nothing is left.
    wire [9:0]  shift;
    wire [4:0]  amount;

    assign shift = exponent - 10'd15 - {value[24], value[24], value[24:17]};
    assign amount = shift[4:0] - 5'd1;

    reg        empty_1;
    reg        sgn_1;
    reg [16:0] shifted_1;

    always @(posedge clk) begin
        empty_1 <= value[16:0] == 17'd0 || (!shift[9] && shift > 10'd18);
        sgn_1 <= value[25] ^ negate;
        shifted_1 <= value[16:0] >> amount;
    end

    // round half up, saturate, sign
    wire [16:0] rounded;
    wire [14:0] magnitude;

    assign rounded = {1'b0, shifted_1[16:1]} + {16'd0, shifted_1[0]};
    assign magnitude = empty_1 ? 15'd0 : rounded[16:15] != 2'd0 ? 15'h7FFF : rounded[14:0];
    assign result = sgn_1 ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
