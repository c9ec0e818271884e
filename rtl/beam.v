module beam (
    input             clk,
    input             rst_n,

    input             samp_valid,
    input             samp_first,
    input             samp_swap,
    input      [47:0] samp_data,

    input             wload_valid,
    input      [3:0]  wload_addr,
    input      [31:0] wload_data,

    output reg        beam_valid,
    output reg [31:0] beam_data,

    input             test_mode,
    input             scan_en,
    input      [5:0]  scan_in,
    output     [5:0]  scan_out
);

    // scan chains are stitched after synthesis
    assign scan_out = 6'd0;

    // p1 pin registers
    reg        valid_p1;
    reg        first_p1;
    reg        swap_p1;
    reg [47:0] data_p1;
    reg        load_valid_p1;
    reg [3:0]  load_addr_p1;
    reg [31:0] load_data_p1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_p1 <= 1'b0;
            first_p1 <= 1'b0;
            swap_p1 <= 1'b0;
            load_valid_p1 <= 1'b0;
        end else begin
            valid_p1 <= samp_valid;
            first_p1 <= samp_first;
            swap_p1 <= samp_swap;
            load_valid_p1 <= wload_valid;
        end
    end

    always @(posedge clk) begin
        data_p1 <= samp_data;
        load_addr_p1 <= wload_addr;
        load_data_p1 <= wload_data;
    end

    // beat index
    reg  [1:0] beat_count;
    wire [1:0] beat_p1;
    wire [1:0] next_count;

    assign beat_p1 = first_p1 ? 2'd0 : beat_count;
    assign next_count = valid_p1 ? beat_p1 + 2'd1 : beat_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_count <= 2'd0;
        else
            beat_count <= next_count;
    end

    // valid and beat pipeline
    reg       valid_p2;
    reg       valid_p3;
    reg       last_p4;
    reg       valid_p5;
    reg [1:0] beat_p2;
    reg [1:0] beat_p3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_p2 <= 1'b0;
            valid_p3 <= 1'b0;
            last_p4 <= 1'b0;
            valid_p5 <= 1'b0;
            beat_p2 <= 2'd0;
            beat_p3 <= 2'd0;
        end else begin
            valid_p2 <= valid_p1;
            valid_p3 <= valid_p2;
            last_p4 <= valid_p3 && beat_p3 == 2'd3;
            valid_p5 <= last_p4;
            beat_p2 <= beat_p1;
            beat_p3 <= beat_p2;
        end
    end

    // shadow bank
    // each word is written under its own address compare, because Yosys turns
    // a part-select at a variable offset into one that reads partly out of
    // range, and Verilator returns zero for such a select
    reg [255:0] shadow_weights;
    reg [4:0]   shadow_shift;
    integer     antenna;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_weights <= 256'd0;
            shadow_shift <= 5'd0;
        end else if (load_valid_p1) begin
            for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
                if (load_addr_p1 == antenna[3:0])
                    shadow_weights[32 * antenna +: 32] <= load_data_p1;
            end
            if (load_addr_p1 == 4'd8)
                shadow_shift <= load_data_p1[4:0];
        end
    end

    // active bank
    // the copy reads the shadow bank before a write on the same edge lands,
    // so a load in the swap cycle waits for the next swap
    reg  [255:0] active_weights;
    reg  [4:0]   active_shift;
    wire [255:0] next_weights;

    assign next_weights = swap_p1 ? shadow_weights : active_weights;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_weights <= 256'd0;
            active_shift <= 5'd0;
        end else begin
            active_weights <= next_weights;
            if (swap_p1)
                active_shift <= shadow_shift;
        end
    end

    // weight pair for the next beat
    // the counted pair is picked a cycle early from the bank as it stands after
    // the edge, to keep the four-way select out of the multiplier stage, and a
    // first beat bypasses it with pair 0
    reg [63:0] counted_pair;

    always @(posedge clk) begin
        counted_pair <= next_weights[64 * next_count +: 64];
    end

    // operand select
    wire        [63:0] weight_pair;
    wire signed [15:0] even_weight_i;
    wire signed [15:0] even_weight_q;
    wire signed [15:0] odd_weight_i;
    wire signed [15:0] odd_weight_q;
    wire signed [11:0] even_sample_i;
    wire signed [11:0] even_sample_q;
    wire signed [11:0] odd_sample_i;
    wire signed [11:0] odd_sample_q;

    assign weight_pair = first_p1 ? active_weights[63:0] : counted_pair;
    assign even_weight_i = weight_pair[15:0];
    assign even_weight_q = weight_pair[31:16];
    assign odd_weight_i = weight_pair[47:32];
    assign odd_weight_q = weight_pair[63:48];
    assign even_sample_i = data_p1[11:0];
    assign even_sample_q = data_p1[23:12];
    assign odd_sample_i = data_p1[35:24];
    assign odd_sample_q = data_p1[47:36];

    // p2 real products
    reg signed [27:0] even_ii_p2;
    reg signed [27:0] even_qq_p2;
    reg signed [27:0] even_iq_p2;
    reg signed [27:0] even_qi_p2;
    reg signed [27:0] odd_ii_p2;
    reg signed [27:0] odd_qq_p2;
    reg signed [27:0] odd_iq_p2;
    reg signed [27:0] odd_qi_p2;
    reg        [4:0]  shift_p2;

    always @(posedge clk) begin
        even_ii_p2 <= even_weight_i * even_sample_i;
        even_qq_p2 <= even_weight_q * even_sample_q;
        even_iq_p2 <= even_weight_i * even_sample_q;
        even_qi_p2 <= even_weight_q * even_sample_i;
        odd_ii_p2 <= odd_weight_i * odd_sample_i;
        odd_qq_p2 <= odd_weight_q * odd_sample_q;
        odd_iq_p2 <= odd_weight_i * odd_sample_q;
        odd_qi_p2 <= odd_weight_q * odd_sample_i;
        shift_p2 <= active_shift;
    end

    // p3 complex products
    reg signed [28:0] even_real_p3;
    reg signed [28:0] even_imag_p3;
    reg signed [28:0] odd_real_p3;
    reg signed [28:0] odd_imag_p3;
    reg        [4:0]  shift_p3;

    always @(posedge clk) begin
        even_real_p3 <= even_ii_p2 - even_qq_p2;
        even_imag_p3 <= even_iq_p2 + even_qi_p2;
        odd_real_p3 <= odd_ii_p2 - odd_qq_p2;
        odd_imag_p3 <= odd_iq_p2 + odd_qi_p2;
        shift_p3 <= shift_p2;
    end

    // p4 pair sum and accumulate
    // the restart zeroes the running sum ahead of one three-input add, so the
    // stage has a single carry chain
    wire [31:0] base_i;
    wire [31:0] base_q;
    reg  [31:0] acc_i_p4;
    reg  [31:0] acc_q_p4;
    reg  [4:0]  shift_p4;

    assign base_i = beat_p3 == 2'd0 ? 32'd0 : acc_i_p4;
    assign base_q = beat_p3 == 2'd0 ? 32'd0 : acc_q_p4;

    always @(posedge clk) begin
        shift_p4 <= shift_p3;
    end

    always @(posedge clk) begin
        if (valid_p3) begin
            acc_i_p4 <= base_i + {{3{even_real_p3[28]}}, even_real_p3} + {{3{odd_real_p3[28]}}, odd_real_p3};
            acc_q_p4 <= base_q + {{3{even_imag_p3[28]}}, even_imag_p3} + {{3{odd_imag_p3[28]}}, odd_imag_p3};
        end
    end

    // p5 round and saturate
    // adding bit s-1 of the accumulator after the shift equals adding half a
    // step before it, without overflow
    // the clamp is decided on the shifted value beside a 16-bit increment,
    // because only 32767 leaves the range by rounding up and -32769 rounded up
    // gives the low clamp value anyway
    wire [31:0] shifted_i;
    wire [31:0] shifted_q;
    wire [31:0] extended_i;
    wire [31:0] extended_q;
    wire        round_i;
    wire        round_q;
    wire        above_i;
    wire        below_i;
    wire        above_q;
    wire        below_q;
    reg  [15:0] y_i_p5;
    reg  [15:0] y_q_p5;

    assign shifted_i = $signed(acc_i_p4) >>> shift_p4;
    assign shifted_q = $signed(acc_q_p4) >>> shift_p4;
    assign extended_i = {acc_i_p4[30:0], 1'b0};
    assign extended_q = {acc_q_p4[30:0], 1'b0};
    assign round_i = extended_i[shift_p4];
    assign round_q = extended_q[shift_p4];
    assign above_i = !shifted_i[31] && ((|shifted_i[30:15]) || (round_i && (&shifted_i[14:0])));
    assign below_i = shifted_i[31] && !(&shifted_i[30:15]);
    assign above_q = !shifted_q[31] && ((|shifted_q[30:15]) || (round_q && (&shifted_q[14:0])));
    assign below_q = shifted_q[31] && !(&shifted_q[30:15]);

    always @(posedge clk) begin
        if (above_i)
            y_i_p5 <= 16'h7fff;
        else if (below_i)
            y_i_p5 <= 16'h8000;
        else
            y_i_p5 <= shifted_i[15:0] + {15'd0, round_i};

        if (above_q)
            y_q_p5 <= 16'h7fff;
        else if (below_q)
            y_q_p5 <= 16'h8000;
        else
            y_q_p5 <= shifted_q[15:0] + {15'd0, round_q};
    end

    // p6 output registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_data <= 32'd0;
        end else begin
            beam_valid <= valid_p5;
            if (valid_p5)
                beam_data <= {y_q_p5, y_i_p5};
        end
    end

endmodule
