module prefix_adder #(
    parameter WIDTH = 8
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input              carry_in,
    output [WIDTH-1:0] sum
);

    // Kogge-Stone carry tree over the low WIDTH-1 bits, so the depth grows
    // with log2(WIDTH) and the flow's area-oriented mapping keeps no ripple
    // chain; group propagates are formed only where a later level reads them
    localparam SPAN = WIDTH - 1;

    function integer levels;
        input integer width;
        integer reach;
        begin
            levels = 0;
            reach = 1;
            while (reach < width) begin
                reach = reach * 2;
                levels = levels + 1;
            end
        end
    endfunction

    localparam LEVELS = levels(SPAN);

    wire [WIDTH-1:0] propagate = a ^ b;
    wire [SPAN-1:0]  generate_bits = a[SPAN-1:0] & b[SPAN-1:0];
    wire             first_carry = generate_bits[0] | (propagate[0] & carry_in);

    genvar level;
    genvar i;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            wire [SPAN-1:0] g;
            if (level == 0) begin : start
                if (SPAN > 1) begin : wide
                    assign g = {generate_bits[SPAN-1:1], first_carry};
                end else begin : narrow
                    assign g = first_carry;
                end
            end else begin : merge
                for (i = 0; i < SPAN; i = i + 1) begin : bit_position
                    if (i < (1 << (level - 1))) begin : pass
                        assign g[i] = tree[level - 1].g[i];
                    end else if (level == 1) begin : pair
                        assign g[i] = tree[0].g[i] | (propagate[i] & tree[0].g[i - 1]);
                    end else begin : combine
                        assign g[i] = tree[level - 1].g[i] |
                                      (tree[level - 1].group.p[i] & tree[level - 1].g[i - (1 << (level - 1))]);
                    end
                end
            end
            if (level >= 1 && level < LEVELS) begin : group
                wire [SPAN-1:(1 << level)] p;
                for (i = (1 << level); i < SPAN; i = i + 1) begin : bit_position
                    if (level == 1) begin : pair
                        assign p[i] = propagate[i] & propagate[i - 1];
                    end else begin : combine
                        assign p[i] = tree[level - 1].group.p[i] & tree[level - 1].group.p[i - (1 << (level - 1))];
                    end
                end
            end
        end
    endgenerate

    assign sum = propagate ^ {tree[LEVELS].g, carry_in};

endmodule
