module mbist (
    input              clk,
    input              rst_n,

    input              start,
    output reg         busy,
    output reg         done,
    output reg         done_flag,
    output reg [9:0]   fail,
    output reg [15:0]  cycles,

    output reg         b_sel,

    output             b512_en0,
    output             b512_we0,
    output             b512_en1,
    output     [8:0]   b512_addr,
    output     [31:0]  b512_wdata,

    output             b256_en0,
    output             b256_we0,
    output             b256_en1,
    output     [7:0]   b256_addr,
    output     [31:0]  b256_wdata,

    input      [159:0] b_rdata0,
    input      [159:0] b_rdata1
);

    // March elements
    localparam [3:0] W0_UP = 4'd0;
    localparam [3:0] R0W1_UP = 4'd1;
    localparam [3:0] R1W0_UP = 4'd2;
    localparam [3:0] R0W1_DOWN = 4'd3;
    localparam [3:0] R1W0_DOWN = 4'd4;
    localparam [3:0] R0_UP = 4'd5;
    localparam [3:0] WRITE55_UP = 4'd6;
    localparam [3:0] READ55_UP = 4'd7;
    localparam [3:0] WRITEAA_UP = 4'd8;
    localparam [3:0] READAA_UP = 4'd9;
    localparam [3:0] WRITEADDR_DOWN = 4'd10;
    localparam [3:0] READADDR_DOWN = 4'd11;

    // data patterns
    localparam [2:0] ZEROS = 3'd0;
    localparam [2:0] ONES = 3'd1;
    localparam [2:0] FIVES = 3'd2;
    localparam [2:0] TENS = 3'd3;
    localparam [2:0] ADDRESS = 3'd4;

    wire launch = start & ~busy;

    wire [1:0]  running;
    wire [1:0]  check0;
    wire [1:0]  check1;
    wire [63:0] expected;

    // one sequencer per macro depth
    genvar g;
    genvar b;
    generate
        for (g = 0; g < 2; g = g + 1) begin : depth
            localparam AW = (g == 0) ? 9 : 8;

            reg          active;
            reg [3:0]    element;
            reg [AW-1:0] address;
            reg          second;

            // operation of the current step
            reg       op_en0;
            reg       op_we0;
            reg       op_en1;
            reg [2:0] op_pattern;
            reg       two_step;
            reg       down;
            reg       next_down;

            always @(*) begin
                op_en0 = 1'b0;
                op_we0 = 1'b0;
                op_en1 = 1'b0;
                op_pattern = ZEROS;
                two_step = 1'b0;
                down = 1'b0;
                case (element)
                    W0_UP: begin
                        op_en0 = 1'b1;
                        op_we0 = 1'b1;
                    end
                    R0W1_UP, R0W1_DOWN: begin
                        op_en0 = 1'b1;
                        op_we0 = second;
                        op_pattern = second ? ONES : ZEROS;
                        two_step = 1'b1;
                        down = element == R0W1_DOWN;
                    end
                    R1W0_UP, R1W0_DOWN: begin
                        op_en0 = 1'b1;
                        op_we0 = second;
                        op_pattern = second ? ZEROS : ONES;
                        two_step = 1'b1;
                        down = element == R1W0_DOWN;
                    end
                    R0_UP: begin
                        op_en0 = 1'b1;
                    end
                    WRITE55_UP: begin
                        op_en0 = 1'b1;
                        op_we0 = 1'b1;
                        op_pattern = FIVES;
                    end
                    READ55_UP: begin
                        op_en1 = 1'b1;
                        op_pattern = FIVES;
                    end
                    WRITEAA_UP: begin
                        op_en0 = 1'b1;
                        op_we0 = 1'b1;
                        op_pattern = TENS;
                    end
                    READAA_UP: begin
                        op_en1 = 1'b1;
                        op_pattern = TENS;
                    end
                    WRITEADDR_DOWN: begin
                        op_en0 = 1'b1;
                        op_we0 = 1'b1;
                        op_pattern = ADDRESS;
                        down = 1'b1;
                    end
                    default: begin
                        op_en1 = 1'b1;
                        op_pattern = ADDRESS;
                        down = 1'b1;
                    end
                endcase
                next_down = element == R1W0_UP
                            || element == R0W1_DOWN
                            || element == READAA_UP
                            || element == WRITEADDR_DOWN;
            end

            wire last_address = down ? address == {AW{1'b0}} : address == {AW{1'b1}};
            wire step_done = ~two_step | second;

            // sequence
            // A run always ends on the last address of a down element with
            // no second step pending, so only the element restarts at launch.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= 1'b0;
                    element <= W0_UP;
                    address <= {AW{1'b0}};
                    second <= 1'b0;
                end else if (launch) begin
                    active <= 1'b1;
                    element <= W0_UP;
                end else if (active) begin
                    second <= ~step_done;
                    if (step_done) begin
                        if (!last_address)
                            address <= down ? address - 1'b1 : address + 1'b1;
                        else if (element == READADDR_DOWN)
                            active <= 1'b0;
                        else begin
                            element <= element + 1'b1;
                            address <= next_down ? {AW{1'b1}} : {AW{1'b0}};
                        end
                    end
                end
            end

            // macro inputs
            reg          en0_q;
            reg          we0_q;
            reg          en1_q;
            reg [AW-1:0] addr_q;
            reg [2:0]    pattern_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    en0_q <= 1'b0;
                    we0_q <= 1'b0;
                    en1_q <= 1'b0;
                    addr_q <= {AW{1'b0}};
                    pattern_q <= ZEROS;
                end else begin
                    en0_q <= active & op_en0;
                    we0_q <= op_we0;
                    en1_q <= active & op_en1;
                    addr_q <= address;
                    pattern_q <= op_pattern;
                end
            end

            // address pattern, the word address repeated over 32 bits
            wire [31:0] address_word;

            for (b = 0; b < 32; b = b + 1) begin : replicate
                assign address_word[b] = addr_q[b % AW];
            end

            reg [31:0] wdata;

            always @(*) begin
                case (pattern_q)
                    ZEROS: wdata = 32'h0000_0000;
                    ONES: wdata = 32'hffff_ffff;
                    FIVES: wdata = 32'h5555_5555;
                    TENS: wdata = 32'haaaa_aaaa;
                    default: wdata = address_word;
                endcase
            end

            // expected data, aligned with the capture registers
            reg          check0_macro;
            reg          check1_macro;
            reg [2:0]    pattern_macro;
            reg [AW-1:0] addr_macro;
            reg          check0_capture;
            reg          check1_capture;
            reg [2:0]    pattern_capture;
            reg [AW-1:0] addr_capture;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    check0_macro <= 1'b0;
                    check1_macro <= 1'b0;
                    pattern_macro <= ZEROS;
                    addr_macro <= {AW{1'b0}};
                    check0_capture <= 1'b0;
                    check1_capture <= 1'b0;
                    pattern_capture <= ZEROS;
                    addr_capture <= {AW{1'b0}};
                end else begin
                    check0_macro <= en0_q & ~we0_q;
                    check1_macro <= en1_q;
                    pattern_macro <= pattern_q;
                    addr_macro <= addr_q;
                    check0_capture <= check0_macro;
                    check1_capture <= check1_macro;
                    pattern_capture <= pattern_macro;
                    addr_capture <= addr_macro;
                end
            end

            wire [31:0] capture_address_word;

            for (b = 0; b < 32; b = b + 1) begin : replicate_capture
                assign capture_address_word[b] = addr_capture[b % AW];
            end

            reg [31:0] expected_word;

            always @(*) begin
                case (pattern_capture)
                    ZEROS: expected_word = 32'h0000_0000;
                    ONES: expected_word = 32'hffff_ffff;
                    FIVES: expected_word = 32'h5555_5555;
                    TENS: expected_word = 32'haaaa_aaaa;
                    default: expected_word = capture_address_word;
                endcase
            end

            assign running[g] = active;
            assign check0[g] = check0_capture;
            assign check1[g] = check1_capture;
            assign expected[32*g +: 32] = expected_word;
        end
    endgenerate

    assign b512_en0 = depth[0].en0_q;
    assign b512_we0 = depth[0].we0_q;
    assign b512_en1 = depth[0].en1_q;
    assign b512_addr = depth[0].addr_q;
    assign b512_wdata = depth[0].wdata;

    assign b256_en0 = depth[1].en0_q;
    assign b256_we0 = depth[1].we0_q;
    assign b256_en1 = depth[1].en1_q;
    assign b256_addr = depth[1].addr_q;
    assign b256_wdata = depth[1].wdata;

    // compare
    // Window macros 0 to 2 follow the 512-word sequence, codebook and weights
    // the 256-word one. The comparison is written without an if, so that an
    // unknown read word in simulation shows up as an unknown fail bit.
    reg [9:0] mismatch;
    integer   macro;

    always @(*) begin
        for (macro = 0; macro < 5; macro = macro + 1) begin
            if (macro < 3) begin
                mismatch[macro] = check0[0] & (b_rdata0[32*macro +: 32] != expected[31:0]);
                mismatch[5 + macro] = check1[0] & (b_rdata1[32*macro +: 32] != expected[31:0]);
            end else begin
                mismatch[macro] = check0[1] & (b_rdata0[32*macro +: 32] != expected[63:32]);
                mismatch[5 + macro] = check1[1] & (b_rdata1[32*macro +: 32] != expected[63:32]);
            end
        end
    end

    // run control
    // The select drops after the cycle that presents the last operation, and
    // the collars follow one cycle later. Busy falls after the last compare,
    // when the collars have already handed the ports back to the function side.
    reg [1:0] drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            done_flag <= 1'b0;
            fail <= 10'd0;
            cycles <= 16'd0;
            b_sel <= 1'b0;
            drain <= 2'd0;
        end else begin
            done <= 1'b0;
            if (launch) begin
                busy <= 1'b1;
                done_flag <= 1'b0;
                fail <= 10'd0;
                cycles <= 16'd0;
                b_sel <= 1'b1;
                drain <= 2'd0;
            end else if (busy) begin
                fail <= fail | mismatch;
                cycles <= cycles + 1'b1;
                if (running == 2'b00) begin
                    drain <= drain + 1'b1;
                    b_sel <= 1'b0;
                    if (drain == 2'd2) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        done_flag <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
