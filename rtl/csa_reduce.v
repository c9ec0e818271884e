module csa_reduce #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum_row,
    output [WIDTH-1:0]      carry_row
);

    // rows left after a number of 3:2 levels
    function integer rows_at;
        input integer start;
        input integer level;
        integer k;
        begin
            rows_at = start;
            for (k = 0; k < level; k = k + 1)
                rows_at = 2 * (rows_at / 3) + rows_at % 3;
        end
    endfunction

    function integer levels;
        input integer start;
        begin
            levels = 0;
            while (rows_at(start, levels) > 2)
                levels = levels + 1;
        end
    endfunction

    localparam LEVELS = levels(ROWS);

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            localparam integer COUNT = rows_at(ROWS, level);
            wire [COUNT*WIDTH-1:0] bus;
            if (level == 0) begin : inputs
                assign bus = rows;
            end else begin : compress
                localparam integer BEFORE = rows_at(ROWS, level - 1);
                for (group = 0; group < BEFORE / 3; group = group + 1) begin : adder
                    wire [WIDTH-1:0] x = tree[level - 1].bus[WIDTH * (3 * group) +: WIDTH];
                    wire [WIDTH-1:0] y = tree[level - 1].bus[WIDTH * (3 * group + 1) +: WIDTH];
                    wire [WIDTH-1:0] z = tree[level - 1].bus[WIDTH * (3 * group + 2) +: WIDTH];
                    wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) |
                                                (y[WIDTH-2:0] & z[WIDTH-2:0]);
                    assign bus[WIDTH * (2 * group) +: WIDTH] = x ^ y ^ z;
                    assign bus[WIDTH * (2 * group + 1) +: WIDTH] = {majority, 1'b0};
                end
                for (rest = 0; rest < BEFORE % 3; rest = rest + 1) begin : carried
                    assign bus[WIDTH * (2 * (BEFORE / 3) + rest) +: WIDTH] =
                        tree[level - 1].bus[WIDTH * (3 * (BEFORE / 3) + rest) +: WIDTH];
                end
            end
        end
        if (rows_at(ROWS, LEVELS) == 2) begin : two
            assign sum_row = tree[LEVELS].bus[WIDTH-1:0];
            assign carry_row = tree[LEVELS].bus[2*WIDTH-1:WIDTH];
        end else begin : one
            assign sum_row = tree[LEVELS].bus[WIDTH-1:0];
            assign carry_row = {WIDTH{1'b0}};
        end
    endgenerate

endmodule
