module csa_multiplier #(
    parameter A_WIDTH = 19,
    parameter B_WIDTH = 18,
    parameter WIDTH = 37
) (
    input  [A_WIDTH-1:0] a,
    input  [B_WIDTH-1:0] b,
    input  [WIDTH-1:0]   addend,
    output [WIDTH-1:0]   sum_row,
    output [WIDTH-1:0]   carry_row,
    output               carry_in
);

    // signed a * b + addend as two rows and a carry-in:
    // a * b + addend = sum_row + carry_row + carry_in, modulo 2^WIDTH
    localparam ROWS = B_WIDTH + 1;

    wire [WIDTH-1:0] a_wide = {{(WIDTH - A_WIDTH){a[A_WIDTH-1]}}, a};
    wire [ROWS*WIDTH-1:0] rows;

    genvar k;
    generate
        for (k = 0; k < B_WIDTH - 1; k = k + 1) begin : partial
            assign rows[WIDTH * k +: WIDTH] = b[k] ? (a_wide << k) : {WIDTH{1'b0}};
        end
        // the sign bit of b weighs -2^(B_WIDTH-1): its row is inverted here
        // and completed by carry_in
        assign rows[WIDTH * (B_WIDTH - 1) +: WIDTH] = b[B_WIDTH-1] ? ~(a_wide << (B_WIDTH - 1)) : {WIDTH{1'b0}};
        assign rows[WIDTH * B_WIDTH +: WIDTH] = addend;
    endgenerate

    assign carry_in = b[B_WIDTH-1];

    csa_reduce #(
        .ROWS(ROWS),
        .WIDTH(WIDTH)
    ) u_reduce (
        .rows(rows),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

endmodule
