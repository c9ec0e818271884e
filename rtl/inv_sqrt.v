module inv_sqrt (
    input             clk,
    input             rst_n,

    input             in_valid,
    input      [24:0] in_f,

    output            out_valid,
    output reg [24:0] out_f
);

    // seed and its square, rnd(y0 * y0, 17), for table index n = 32 to 127
    function [16:0] seed_value;
        input integer n;
        reg [63:0] x;
        reg [63:0] root;
        reg [63:0] bit_value;
        reg [63:0] rounded;
        begin
            x = (64'd1 << 42) / (2 * n + 1);
            root = 64'd0;
            bit_value = 64'd1 << 42;
            while (bit_value > x)
                bit_value = bit_value >> 2;
            while (bit_value != 64'd0) begin
                if (x >= root + bit_value) begin
                    x = x - (root + bit_value);
                    root = (root >> 1) + bit_value;
                end else begin
                    root = root >> 1;
                end
                bit_value = bit_value >> 2;
            end
            rounded = (root + 64'd1) >> 1;
            seed_value = rounded[16:0];
        end
    endfunction

    function [16:0] seed_square;
        input integer n;
        reg [63:0] y;
        reg [63:0] rounded;
        begin
            y = {47'd0, seed_value(n)};
            rounded = (y * y + (64'd1 << 16)) >> 17;
            seed_square = rounded[16:0];
        end
    endfunction

    wire [16:0] seed_table [0:95];
    wire [16:0] square_table [0:95];

    genvar n;
    generate
        for (n = 0; n < 96; n = n + 1) begin : table_entry
            assign seed_table[n] = seed_value(n + 32);
            assign square_table[n] = seed_square(n + 32);
        end
    endgenerate

    reg [5:0] valid_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_pipe <= 6'd0;
        else
            valid_pipe <= {valid_pipe[4:0], in_valid};
    end

    assign out_valid = valid_pipe[5];

    // stage 1: even exponent, table lookup
    wire        odd = in_f[17];
    wire [17:0] z_in = odd ? {in_f[16:0], 1'b0} : {1'b0, in_f[16:0]};
    wire [7:0]  e_even = in_f[24:17] - {7'd0, odd};
    wire [6:0]  index_in = z_in[17:11] - 7'd32;

    reg [17:0] z_1;
    reg [16:0] seed_1;
    reg [16:0] square_1;
    reg [7:0]  e_1;

    always @(posedge clk) begin
        z_1 <= z_in;
        seed_1 <= seed_table[index_in];
        square_1 <= square_table[index_in];
        // exponent -17 - (e + 16) / 2 with e even
        e_1 <= 8'd231 - {e_even[7], e_even[7:1]};
    end

    // stage 2: z * q + 2^15 as carry-save rows
    wire [35:0] zq_sum_rows;
    wire [35:0] zq_carry_rows;
    wire        zq_carry_in;

    csa_multiplier #(
        .A_WIDTH(19),
        .B_WIDTH(18),
        .WIDTH(36)
    ) u_zq (
        .a({1'b0, z_1}),
        .b({1'b0, square_1}),
        .addend(36'h8000),
        .sum_row(zq_sum_rows),
        .carry_row(zq_carry_rows),
        .carry_in(zq_carry_in)
    );

    reg [35:0] zq_sum_2;
    reg [35:0] zq_carry_2;
    reg        zq_carry_in_2;
    reg [16:0] seed_2;
    reg [7:0]  e_2;

    always @(posedge clk) begin
        zq_sum_2 <= zq_sum_rows;
        zq_carry_2 <= zq_carry_rows;
        zq_carry_in_2 <= zq_carry_in;
        seed_2 <= seed_1;
        e_2 <= e_1;
    end

    // stage 3: p = rnd(z * q, 16)
    wire [35:0] zq;

    prefix_adder #(
        .WIDTH(36)
    ) u_p (
        .a(zq_sum_2),
        .b(zq_carry_2),
        .carry_in(zq_carry_in_2),
        .sum(zq)
    );

    reg [18:0] p_3;
    reg [16:0] seed_3;
    reg [7:0]  e_3;

    always @(posedge clk) begin
        p_3 <= zq[34:16];
        seed_3 <= seed_2;
        e_3 <= e_2;
    end

    // stage 4: y0 * p as carry-save rows
    wire [37:0] yp_sum_rows;
    wire [37:0] yp_carry_rows;
    wire        yp_carry_in;

    csa_multiplier #(
        .A_WIDTH(18),
        .B_WIDTH(20),
        .WIDTH(38)
    ) u_yp (
        .a({1'b0, seed_3}),
        .b({1'b0, p_3}),
        .addend(38'd0),
        .sum_row(yp_sum_rows),
        .carry_row(yp_carry_rows),
        .carry_in(yp_carry_in)
    );

    reg [37:0] yp_sum_4;
    reg [37:0] yp_carry_4;
    reg        yp_carry_in_4;
    reg [16:0] seed_4;
    reg [7:0]  e_4;

    always @(posedge clk) begin
        yp_sum_4 <= yp_sum_rows;
        yp_carry_4 <= yp_carry_rows;
        yp_carry_in_4 <= yp_carry_in;
        seed_4 <= seed_3;
        e_4 <= e_3;
    end

    // stage 5: y1 = rnd(y0 * (3 * 2^17 - p), 18), with
    // -(s + c + ci) = ~s + ~c + 1 + (1 - ci)
    wire [37:0] y1_sum_row;
    wire [37:0] y1_carry_row;
    wire [37:0] y1_sum;

    csa_reduce #(
        .ROWS(5),
        .WIDTH(38)
    ) u_y1_rows (
        .rows({{3'd0, seed_4, 18'd0}, {4'd0, seed_4, 17'd0}, ~yp_sum_4, ~yp_carry_4, 38'h20001}),
        .sum_row(y1_sum_row),
        .carry_row(y1_carry_row)
    );

    prefix_adder #(
        .WIDTH(38)
    ) u_y1 (
        .a(y1_sum_row),
        .b(y1_carry_row),
        .carry_in(!yp_carry_in_4),
        .sum(y1_sum)
    );

    reg [18:0] y1_5;
    reg [7:0]  e_5;

    always @(posedge clk) begin
        y1_5 <= y1_sum[36:18];
        e_5 <= e_4;
    end

    // stage 6: normalize y1 to [2^16, 2^17)
    wire [17:0] halved;

    prefix_adder #(
        .WIDTH(18)
    ) u_halve (
        .a({1'b0, y1_5[17:1]}),
        .b(18'd0),
        .carry_in(y1_5[0]),
        .sum(halved)
    );

    always @(posedge clk) begin
        if (y1_5[17]) begin
            if (halved[17]) begin
                out_f <= {e_5 + 8'd2, 17'h10000};
            end else begin
                out_f <= {e_5 + 8'd1, halved[16:0]};
            end
        end else if (y1_5[16]) begin
            out_f <= {e_5, y1_5[16:0]};
        end else begin
            out_f <= {e_5 - 8'd1, y1_5[15:0], 1'b0};
        end
    end

endmodule
