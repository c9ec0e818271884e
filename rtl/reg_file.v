module reg_file #(
    parameter ROT_CELLS = 4
) (
    input             clk,
    input             rst_n,

    input             bus_req,
    input             bus_we,
    input      [15:0] bus_addr,
    input      [31:0] bus_wdata,
    output reg        bus_ack,
    output reg [31:0] bus_rdata,
    output reg        bus_err,

    output reg        snap_en,
    output reg        solve_en,
    output reg        window_clear,
    output reg        bist_start,
    output reg        rebuild_cmd,
    output reg        codebook_valid,
    output reg [7:0]  decim,
    output reg [16:0] diag_load,
    output reg [15:0] rebuild_period,
    output reg [4:0]  out_shift,
    output reg [19:0] beam_dir,

    input             accept,
    input             drop,
    input             swap_miss,
    input             clamp,
    input             solve_done,
    input             shift_limit,
    input      [15:0] solve_seq,
    input      [8:0]  written,
    input      [7:0]  slot_ptr,
    input      [19:0] beam_shift,
    input             window_full,
    input             rebuild_busy,
    input             rebuild_pending,
    input             clear_busy,
    input             solve_busy,
    input             bist_busy,
    input             bist_done,
    input      [9:0]  bist_fail,
    input      [15:0] bist_cycles,

    output            codebook_req,
    input             codebook_gnt,
    output            codebook_en,
    output            codebook_we,
    output     [7:0]  codebook_addr,
    output     [31:0] codebook_wdata,
    input      [31:0] codebook_rdata,

    output            weights_req,
    input             weights_gnt,
    output            weights_en,
    output     [7:0]  weights_addr,
    input      [31:0] weights_rdata
);

    localparam [3:0] CELLS = ROT_CELLS;
    localparam [31:0] CAPABILITY = {16'h0001, 4'd0, 4'd8, 4'd4, CELLS};

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] READ = 3'd1;
    localparam [2:0] READ_WAIT = 3'd2;
    localparam [2:0] READ_DATA = 3'd3;
    localparam [2:0] COMMIT = 3'd4;

    // address decode
    // The bridge holds address and data from bus_req until bus_ack, so they
    // are used directly throughout an access.
    wire codebook_page = bus_addr[15:8] == 8'h01;
    wire weights_page = bus_addr[15:8] == 8'h02;
    wire memory_page = codebook_page | weights_page;
    wire last_antenna = &bus_addr[2:0];

    reg [2:0] state;
    reg [2:0] commit_count;

    wire start = bus_req & (state == IDLE);
    wire register_write = start & bus_we & ~memory_page;
    wire command_write = register_write & (bus_addr == 16'h0002);
    wire staging_write = start & bus_we & codebook_page & ~bist_busy & ~last_antenna;
    wire commit_start = start & bus_we & codebook_page & ~bist_busy & last_antenna;
    wire memory_read = start & ~bus_we & memory_page & ~bist_busy;

    // status and counters
    reg         clamp_flag;
    reg         shift_limit_flag;
    reg  [31:0] accept_count;
    reg  [31:0] drop_count;
    reg  [31:0] swap_miss_count;
    reg  [31:0] clamp_count;
    reg  [31:0] solve_count;

    wire clear_flags = command_write & bus_wdata[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_flag <= 1'b0;
            shift_limit_flag <= 1'b0;
            accept_count <= 32'd0;
            drop_count <= 32'd0;
            swap_miss_count <= 32'd0;
            clamp_count <= 32'd0;
            solve_count <= 32'd0;
        end else begin
            clamp_flag <= clamp | (clamp_flag & ~clear_flags);
            shift_limit_flag <= shift_limit | (shift_limit_flag & ~clear_flags);
            if (accept & ~&accept_count)
                accept_count <= accept_count + 32'd1;
            if (drop & ~&drop_count)
                drop_count <= drop_count + 32'd1;
            if (swap_miss & ~&swap_miss_count)
                swap_miss_count <= swap_miss_count + 32'd1;
            if (clamp & ~&clamp_count)
                clamp_count <= clamp_count + 32'd1;
            if (solve_done & ~&solve_count)
                solve_count <= solve_count + 32'd1;
        end
    end

    wire [31:0] status = {22'd0, rebuild_pending, clear_busy, solve_busy, rebuild_busy,
                          window_full, bist_done, bist_busy, shift_limit_flag,
                          clamp_flag, codebook_valid};

    // configuration and commands
    // Commands that act on the macros or the factor are dropped during BIST,
    // and so is CODEBOOK_VALID because BIST leaves the codebook invalid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_en <= 1'b0;
            solve_en <= 1'b0;
            window_clear <= 1'b0;
            bist_start <= 1'b0;
            rebuild_cmd <= 1'b0;
            codebook_valid <= 1'b0;
            decim <= 8'd0;
            diag_load <= 17'd256;
            rebuild_period <= 16'd4096;
            out_shift <= 5'd15;
            beam_dir <= 20'd0;
        end else begin
            window_clear <= command_write & bus_wdata[0] & ~bist_busy;
            bist_start <= command_write & bus_wdata[1] & ~bist_busy;
            rebuild_cmd <= command_write & bus_wdata[2] & ~bist_busy;
            if (command_write & ~bist_busy) begin
                if (bus_wdata[1])
                    codebook_valid <= 1'b0;
                else if (bus_wdata[3])
                    codebook_valid <= 1'b1;
            end
            if (register_write) begin
                case (bus_addr)
                    16'h0001: begin
                        snap_en <= bus_wdata[0];
                        solve_en <= bus_wdata[1];
                    end
                    16'h0003: decim <= bus_wdata[7:0];
                    16'h0004: diag_load <= bus_wdata[16:0];
                    16'h0005: rebuild_period <= bus_wdata[15:0];
                    16'h0006: out_shift <= bus_wdata[4:0];
                    16'h0008: beam_dir[4:0] <= bus_wdata[4:0];
                    16'h0009: beam_dir[9:5] <= bus_wdata[4:0];
                    16'h000A: beam_dir[14:10] <= bus_wdata[4:0];
                    16'h000B: beam_dir[19:15] <= bus_wdata[4:0];
                    default: ;
                endcase
            end
        end
    end

    // register read and write check
    reg [31:0] read_value;
    reg        read_ok;
    reg        write_ok;

    always @(*) begin
        read_value = 32'd0;
        read_ok = 1'b1;
        write_ok = 1'b0;
        case (bus_addr)
            16'h0000: read_value = CAPABILITY;
            16'h0001: begin
                read_value = {30'd0, solve_en, snap_en};
                write_ok = 1'b1;
            end
            16'h0002: write_ok = 1'b1;
            16'h0003: begin
                read_value = {24'd0, decim};
                write_ok = 1'b1;
            end
            16'h0004: begin
                read_value = {15'd0, diag_load};
                write_ok = 1'b1;
            end
            16'h0005: begin
                read_value = {16'd0, rebuild_period};
                write_ok = 1'b1;
            end
            16'h0006: begin
                read_value = {27'd0, out_shift};
                write_ok = 1'b1;
            end
            16'h0008: begin
                read_value = {27'd0, beam_dir[4:0]};
                write_ok = 1'b1;
            end
            16'h0009: begin
                read_value = {27'd0, beam_dir[9:5]};
                write_ok = 1'b1;
            end
            16'h000A: begin
                read_value = {27'd0, beam_dir[14:10]};
                write_ok = 1'b1;
            end
            16'h000B: begin
                read_value = {27'd0, beam_dir[19:15]};
                write_ok = 1'b1;
            end
            16'h0010: read_value = status;
            16'h0011: read_value = {15'd0, bist_done, 3'd0, bist_fail[9:5], 3'd0, bist_fail[4:0]};
            16'h0012: read_value = accept_count;
            16'h0013: read_value = drop_count;
            16'h0014: read_value = swap_miss_count;
            16'h0015: read_value = clamp_count;
            16'h0016: read_value = solve_count;
            16'h0017: read_value = {16'd0, solve_seq};
            16'h0018: read_value = {8'd0, slot_ptr, 7'd0, written};
            16'h0019: read_value = {3'd0, beam_shift[19:15], 3'd0, beam_shift[14:10],
                                    3'd0, beam_shift[9:5], 3'd0, beam_shift[4:0]};
            16'h001A: read_value = {16'd0, bist_cycles};
            default: read_ok = 1'b0;
        endcase
    end

    // codebook staging buffer
    // Antenna 7 is not stored, because its word is still on bus_wdata while
    // the commit runs.
    reg [31:0] staging [0:6];

    always @(posedge clk) begin
        if (staging_write)
            staging[bus_addr[2:0]] <= bus_wdata;
    end

    // access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            commit_count <= 3'd0;
            bus_ack <= 1'b0;
        end else begin
            bus_ack <= 1'b0;
            case (state)
                IDLE: begin
                    if (memory_read)
                        state <= READ;
                    else if (commit_start)
                        state <= COMMIT;
                    else if (bus_req)
                        bus_ack <= 1'b1;
                end
                READ: begin
                    if (codebook_en | weights_en)
                        state <= READ_WAIT;
                end
                READ_WAIT: state <= READ_DATA;
                READ_DATA: begin
                    state <= IDLE;
                    bus_ack <= 1'b1;
                end
                COMMIT: begin
                    if (codebook_en) begin
                        commit_count <= commit_count + 3'd1;
                        if (commit_count == 3'd7) begin
                            state <= IDLE;
                            bus_ack <= 1'b1;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // response
    always @(posedge clk) begin
        if (state == READ_DATA) begin
            bus_rdata <= weights_page ? weights_rdata : codebook_rdata;
            bus_err <= 1'b0;
        end else if (state == COMMIT) begin
            bus_err <= 1'b0;
        end else if (start & ~memory_read & ~commit_start) begin
            bus_rdata <= read_value;
            if (bus_we)
                bus_err <= ~(staging_write | write_ok);
            else
                bus_err <= ~read_ok;
        end
    end

    // memory ports
    assign codebook_req = ((state == READ) & codebook_page) | (state == COMMIT);
    assign codebook_en = codebook_req & codebook_gnt;
    assign codebook_we = state == COMMIT;
    assign codebook_addr = {bus_addr[7:3], (state == COMMIT) ? commit_count : bus_addr[2:0]};
    assign codebook_wdata = (commit_count == 3'd7) ? bus_wdata : staging[commit_count];

    assign weights_req = (state == READ) & weights_page;
    assign weights_en = weights_req & weights_gnt;
    assign weights_addr = bus_addr[7:0];

endmodule
