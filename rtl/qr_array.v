module qr_array #(
    parameter ROT_CELLS = 4
) (
    input              clk,
    input              rst_n,

    input      [16:0]  diag_load,

    input              snap_valid,
    output             snap_ready,
    input      [191:0] snap_new,
    input      [191:0] snap_old,
    input              snap_has_old,

    input              clear_req,
    output reg         clear_done,
    output             empty,
    output             clamp,

    input              copy_req,
    output reg         copy_done,
    output reg [15:0]  copy_seq,
    input      [5:0]   copy_addr,
    output reg [35:0]  copy_data,
    input      [2:0]   recip_addr,
    output reg [24:0]  recip_data
);

    // 5 and 6 cells split row 1 over two cells, which is not built yet
    generate
        if (ROT_CELLS < 2 || ROT_CELLS > 4) begin : unsupported
            qr_array_supports_rot_cells_2_to_4_only u_stop ();
        end
    endgenerate

    localparam STATE_IDLE = 2'd0;
    localparam STATE_RUN = 2'd1;
    localparam STATE_FLUSH = 2'd2;

    localparam BUFFER_FREE = 2'd0;
    localparam BUFFER_WAITING = 2'd1;
    localparam BUFFER_BUSY = 2'd2;

    reg  [1:0] state;
    reg  [8:0] phase;
    reg        full;

    // period lengths of the current mode
    wire [8:0] period_length;
    wire [8:0] flush_length;
    wire [8:0] input_free;

    qr_schedule #(
        .ROT_CELLS(ROT_CELLS),
        .CELL(0)
    ) u_lengths (
        .full(full),
        .index(7'd0),
        .start(),
        .word(),
        .last(),
        .period(period_length),
        .flush(flush_length),
        .input_free(input_free)
    );

    // input buffers, held as {-q, i} per antenna so that no negation stands
    // in the cells' operand paths
    reg  [199:0] buffer_new [0:1];
    reg  [199:0] buffer_old [0:1];
    reg  [1:0]   buffer_has_old;
    reg  [1:0]   buffer_state [0:1];
    reg          write_pointer;
    reg          read_pointer;

    // factor initialization
    reg          init_pending;
    reg          init_busy;
    reg          init_issue;
    reg          init_clear;
    reg  [16:0]  load;
    reg  [33:0]  load_square;
    reg  [24:0]  load_recip;
    wire [16:0]  load_next = (diag_load == 17'd0) ? 17'd1 : diag_load;
    wire         init_start;

    reg          copy_active;
    wire         empty_for_init;

    wire accepting = !clear_req && !init_busy && !init_pending;
    assign snap_ready = accepting && buffer_state[write_pointer] == BUFFER_FREE;
    wire accept = snap_valid && snap_ready;

    wire head_waiting = buffer_state[read_pointer] == BUFFER_WAITING;
    wire head_old = buffer_has_old[read_pointer];

    // occupancy of the rows by snapshot, for the current period and for the
    // one whose last groups run in it
    reg  [7:0] occupied;
    reg  [7:0] occupied_old;
    reg  [7:0] occupied_copy;
    reg        occupied_buffer;
    reg  [7:0] tail;
    reg  [7:0] tail_old;
    reg  [7:0] tail_copy;
    reg        tail_buffer;
    reg  [15:0] snap_seq;

    wire       copy_now;
    wire [7:0] occupied_copy_now = occupied_copy | (copy_now ? occupied : 8'd0);
    wire [7:0] tail_copy_now = tail_copy | (copy_now ? tail : 8'd0);

    wire period_end = state == STATE_RUN && phase == period_length - 9'd1;
    wire flush_end = state == STATE_FLUSH && phase == flush_length;
    wire moving = |occupied[6:0];
    wire mode_change = head_waiting && !full && head_old;
    wire take_run = head_waiting && (full || !head_old) && !mode_change;
    wire continue_run = period_end && !mode_change && (take_run || moving);
    wire start_flush = period_end && !continue_run;
    wire flush_to_run = flush_end && (head_waiting || moving);
    wire idle_to_run = state == STATE_IDLE && head_waiting && !init_busy && !init_pending;
    wire take = (continue_run && take_run) || flush_to_run && head_waiting || idle_to_run;
    wire release_input = (state == STATE_RUN || state == STATE_FLUSH) && tail[0] && phase == input_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            phase <= 9'd0;
            full <= 1'b0;
            occupied <= 8'd0;
            occupied_old <= 8'd0;
            occupied_copy <= 8'd0;
            occupied_buffer <= 1'b0;
            tail <= 8'd0;
            tail_old <= 8'd0;
            tail_copy <= 8'd0;
            tail_buffer <= 1'b0;
        end else begin
            occupied_copy <= occupied_copy_now;
            tail_copy <= tail_copy_now;
            if (continue_run) begin
                phase <= 9'd0;
                tail <= occupied;
                tail_old <= occupied_old;
                tail_copy <= occupied_copy_now;
                tail_buffer <= occupied_buffer;
                occupied <= {occupied[6:0], take_run};
                occupied_old <= {occupied_old[6:0], take_run && head_old};
                occupied_copy <= {occupied_copy_now[6:0], 1'b0};
                if (take_run)
                    occupied_buffer <= read_pointer;
            end else if (start_flush) begin
                state <= STATE_FLUSH;
                phase <= 9'd0;
                tail <= occupied;
                tail_old <= occupied_old;
                tail_copy <= occupied_copy_now;
                tail_buffer <= occupied_buffer;
            end else if (flush_end) begin
                phase <= 9'd0;
                tail <= 8'd0;
                tail_old <= 8'd0;
                tail_copy <= 8'd0;
                if (flush_to_run) begin
                    state <= STATE_RUN;
                    full <= (moving && full) || (head_waiting && head_old);
                    occupied <= {occupied[6:0], head_waiting};
                    occupied_old <= {occupied_old[6:0], head_waiting && head_old};
                    occupied_copy <= {occupied_copy_now[6:0], 1'b0};
                    if (head_waiting)
                        occupied_buffer <= read_pointer;
                end else begin
                    state <= STATE_IDLE;
                    occupied <= 8'd0;
                    occupied_old <= 8'd0;
                    occupied_copy <= 8'd0;
                end
            end else if (idle_to_run) begin
                state <= STATE_RUN;
                phase <= 9'd0;
                full <= head_old;
                occupied <= 8'd1;
                occupied_old <= {7'd0, head_old};
                occupied_copy <= 8'd0;
                occupied_buffer <= read_pointer;
            end else if (state != STATE_IDLE) begin
                phase <= phase + 9'd1;
            end
        end
    end

    // input buffer handshake
    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            buffer_has_old <= 2'd0;
            for (n = 0; n < 2; n = n + 1)
                buffer_state[n] <= BUFFER_FREE;
            snap_seq <= 16'd0;
        end else begin
            if (release_input)
                buffer_state[tail_buffer] <= BUFFER_FREE;
            if (accept) begin
                buffer_state[write_pointer] <= BUFFER_WAITING;
                buffer_has_old[write_pointer] <= snap_has_old;
                write_pointer <= !write_pointer;
            end
            if (take) begin
                buffer_state[read_pointer] <= BUFFER_BUSY;
                read_pointer <= !read_pointer;
            end
            if (init_start)
                snap_seq <= 16'd0;
            else if (take)
                snap_seq <= snap_seq + 16'd1;
        end
    end

    function [199:0] negate_q;
        input [191:0] vector;
        integer a;
        begin
            for (a = 0; a < 8; a = a + 1)
                negate_q[25 * a +: 25] = {13'd0 - {vector[24 * a + 23], vector[24 * a + 12 +: 12]},
                                          vector[24 * a +: 12]};
        end
    endfunction

    always @(posedge clk) begin
        if (accept) begin
            buffer_new[write_pointer] <= negate_q(snap_new);
            buffer_old[write_pointer] <= negate_q(snap_has_old ? snap_old : 192'd0);
        end
    end

    wire [799:0] in_buffers = {buffer_old[1], buffer_new[1], buffer_old[0], buffer_new[0]};

    assign empty = state == STATE_IDLE && buffer_state[0] == BUFFER_FREE &&
                   buffer_state[1] == BUFFER_FREE && !init_busy && !init_pending;

    // cells
    wire run = state != STATE_IDLE;
    wire period_first = run && phase == 9'd0;
    wire restart = flush_end;
    wire flushing = state == STATE_FLUSH;

    wire [4607:0] rotated_cell [0:ROT_CELLS-1];
    wire [1295:0] factor_cell [0:ROT_CELLS-1];
    wire [199:0]  recip_cell [0:ROT_CELLS-1];
    wire [ROT_CELLS-1:0] t_valid;
    wire [33:0]   t_square;
    wire [35:0]   t_value [0:ROT_CELLS-1];
    wire [5:0]    t_zeros [0:ROT_CELLS-1];
    wire [5:0]    t_tag [0:ROT_CELLS-1];
    wire [ROT_CELLS-1:0] clamp_cell;
    wire [ROT_CELLS-1:0] write_valid;
    wire [5:0]    write_index [0:ROT_CELLS-1];
    wire [35:0]   write_data [0:ROT_CELLS-1];
    wire [ROT_CELLS-1:0] write_copy;
    wire [ROT_CELLS-1:0] recip_write_valid;
    wire [2:0]    recip_write_row [0:ROT_CELLS-1];
    wire [24:0]   recip_write_data [0:ROT_CELLS-1];
    wire [ROT_CELLS-1:0] recip_write_copy;
    wire [ROT_CELLS-1:0] copy_pending_cell;

    reg  [4607:0] rotated_all;
    reg  [1295:0] factor_all;
    reg  [199:0]  recip_all;

    integer merge;

    always @(*) begin
        rotated_all = {4608{1'b0}};
        factor_all = {1296{1'b0}};
        recip_all = 200'd0;
        for (merge = 0; merge < ROT_CELLS; merge = merge + 1) begin
            rotated_all = rotated_all | rotated_cell[merge];
            factor_all = factor_all | factor_cell[merge];
            recip_all = recip_all | recip_cell[merge];
        end
    end

    // boundary return
    wire         root_valid;
    wire [2:0]   root_cell;
    wire [5:0]   root_tag;
    wire [24:0]  root_y;
    wire [16:0]  root_mant_t;
    wire [7:0]   root_exp_t;

    genvar g;
    generate
        for (g = 0; g < ROT_CELLS; g = g + 1) begin : rotation
            wire [33:0] t_raw;

            if (g == 0) begin : first
                assign t_square = t_raw;
            end

            rot_cell #(
                .ROT_CELLS(ROT_CELLS),
                .CELL(g)
            ) u_cell (
                .clk(clk),
                .rst_n(rst_n),
                .run(run),
                .period_first(period_first),
                .restart(restart),
                .phase(phase),
                .full(full),
                .flushing(flushing),
                .occupied(occupied),
                .occupied_old(occupied_old),
                .occupied_copy(occupied_copy),
                .occupied_buffer(occupied_buffer),
                .tail(tail),
                .tail_old(tail_old),
                .tail_copy(tail_copy),
                .tail_buffer(tail_buffer),
                .copy_now(copy_now),
                .init_start(init_start),
                .init_issue(init_issue),
                .load(init_start ? load_next : load),
                .load_square(load_square),
                .load_recip(load_recip),
                .in_buffers(in_buffers),
                .rotated_in(rotated_all),
                .rotated_out(rotated_cell[g]),
                .t_valid(t_valid[g]),
                .t_value(t_value[g]),
                .t_raw(t_raw),
                .t_zeros(t_zeros[g]),
                .t_tag(t_tag[g]),
                .clamp(clamp_cell[g]),
                .root_valid(root_valid),
                .root_cell(root_cell),
                .root_tag(root_tag),
                .root_y(root_y),
                .root_mant_t(root_mant_t),
                .root_exp_t(root_exp_t),
                .factor_out(factor_cell[g]),
                .recip_out(recip_cell[g]),
                .write_valid(write_valid[g]),
                .write_index(write_index[g]),
                .write_data(write_data[g]),
                .write_copy(write_copy[g]),
                .recip_write_valid(recip_write_valid[g]),
                .recip_write_row(recip_write_row[g]),
                .recip_write_data(recip_write_data[g]),
                .recip_write_copy(recip_write_copy[g]),
                .copy_pending(copy_pending_cell[g])
            );
        end
    endgenerate

    assign clamp = |clamp_cell;

    // boundary unit: float of t, then the shared inverse square root
    reg  [35:0] t_input;
    reg  [5:0]  zeros_input;
    reg  [5:0]  tag_input;
    reg  [2:0]  cell_input;
    integer     request;

    always @(*) begin
        t_input = 36'd0;
        zeros_input = 6'd0;
        tag_input = 6'd0;
        cell_input = 3'd0;
        for (request = 0; request < ROT_CELLS; request = request + 1) begin
            if (t_valid[request]) begin
                t_input = t_input | t_value[request];
                zeros_input = zeros_input | t_zeros[request];
                tag_input = tag_input | t_tag[request];
                cell_input = cell_input | request[2:0];
            end
        end
    end

    wire        t_any = |t_valid;
    wire [35:0] aligned = t_input;
    wire [17:0] rounded;

    prefix_adder #(
        .WIDTH(18)
    ) u_round (
        .a({1'b0, aligned[35:19]}),
        .b(18'd0),
        .carry_in(aligned[18]),
        .sum(rounded)
    );

    wire [7:0]  exponent = 8'd19 - {2'd0, zeros_input};

    reg         float_valid;
    reg  [24:0] float_t;
    reg  [5:0]  float_tag;
    reg  [2:0]  float_cell;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            float_valid <= 1'b0;
        else
            float_valid <= t_any;
    end

    always @(posedge clk) begin
        if (rounded[17])
            float_t <= {exponent + 8'd1, 17'h10000};
        else
            float_t <= {exponent, rounded[16:0]};
        float_tag <= {tag_input[5:2], tag_input[1] || copy_now, tag_input[0]};
        float_cell <= cell_input;
        if (t_valid[0] && t_tag[0][0])
            load_square <= t_square;
    end

    inv_sqrt u_inv_sqrt (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(float_valid),
        .in_f(float_t),
        .out_valid(root_valid),
        .out_f(root_y)
    );

    // tag, cell and float of t travel beside the inverse square root
    reg  [5:0]  tag_pipe [0:5];
    reg  [2:0]  cell_pipe [0:5];
    reg  [24:0] t_pipe [0:5];
    reg  [5:0]  pipe_valid;
    integer     stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pipe_valid <= 6'd0;
        else
            pipe_valid <= {pipe_valid[4:0], float_valid};
    end

    always @(posedge clk) begin
        tag_pipe[0] <= {float_tag[5:2], float_tag[1] || copy_now, float_tag[0]};
        cell_pipe[0] <= float_cell;
        t_pipe[0] <= float_t;
        for (stage = 1; stage < 6; stage = stage + 1) begin
            tag_pipe[stage] <= {tag_pipe[stage - 1][5:2], tag_pipe[stage - 1][1] || copy_now, tag_pipe[stage - 1][0]};
            cell_pipe[stage] <= cell_pipe[stage - 1];
            t_pipe[stage] <= t_pipe[stage - 1];
        end
    end

    assign root_cell = cell_pipe[5];
    assign root_tag = {tag_pipe[5][5:2], tag_pipe[5][1] || copy_now, tag_pipe[5][0]};
    assign root_mant_t = t_pipe[5][16:0];
    assign root_exp_t = t_pipe[5][24:17];

    reg     boundary_copy;
    integer pending;

    always @(*) begin
        boundary_copy = float_valid && float_tag[3] && float_tag[1];
        for (pending = 0; pending < 6; pending = pending + 1)
            boundary_copy = boundary_copy || (pipe_valid[pending] && tag_pipe[pending][3] && tag_pipe[pending][1]);
        for (pending = 0; pending < ROT_CELLS; pending = pending + 1)
            boundary_copy = boundary_copy || (t_valid[pending] && t_tag[pending][3] && t_tag[pending][1]);
    end

    // factor initialization after reset, a clear and a rebuild
    reg clear_seen;

    assign empty_for_init = state == STATE_IDLE && buffer_state[0] == BUFFER_FREE &&
                            buffer_state[1] == BUFFER_FREE && !copy_active;
    assign init_start = (init_pending || (clear_req && !clear_seen)) && empty_for_init && !init_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_pending <= 1'b1;
            init_busy <= 1'b0;
            init_issue <= 1'b0;
            init_clear <= 1'b0;
            clear_done <= 1'b0;
            clear_seen <= 1'b0;
            load <= 17'd1;
            load_recip <= 25'd0;
        end else begin
            init_issue <= init_start;
            clear_done <= 1'b0;
            if (!clear_req)
                clear_seen <= 1'b0;
            if (init_start) begin
                init_pending <= 1'b0;
                init_busy <= 1'b1;
                init_clear <= clear_req && !clear_seen;
                load <= load_next;
            end else if (init_busy && root_valid && root_tag[0]) begin
                init_busy <= 1'b0;
                load_recip <= root_y;
                if (init_clear) begin
                    clear_done <= 1'b1;
                    clear_seen <= 1'b1;
                end
            end
        end
    end

    // copy of the factor for the solver
    reg         copy_wait;
    reg  [15:0] copy_target;
    wire        copy_allowed = !copy_active && !init_busy && !init_pending && !init_start;

    assign copy_now = (copy_req || copy_wait) && copy_allowed;

    wire copy_left = |(occupied & occupied_copy) || |(tail & tail_copy) ||
                     |copy_pending_cell || boundary_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_wait <= 1'b0;
            copy_active <= 1'b0;
            copy_done <= 1'b0;
            copy_seq <= 16'd0;
            copy_target <= 16'd0;
        end else begin
            copy_done <= 1'b0;
            copy_wait <= (copy_req || copy_wait) && !copy_now;
            if (copy_now) begin
                copy_active <= 1'b1;
                copy_target <= snap_seq;
            end else if (copy_active && !copy_left) begin
                copy_active <= 1'b0;
                copy_done <= 1'b1;
                copy_seq <= copy_target;
            end
        end
    end

    // writes landing this cycle, by element and by row
    reg  [35:0]   factor_hit;
    reg  [35:0]   factor_hit_copy;
    reg  [1295:0] factor_hit_data;
    reg  [7:0]    recip_hit;
    reg  [7:0]    recip_hit_copy;
    reg  [199:0]  recip_hit_data;
    integer       writer;
    integer       target;

    // the data words are placed under a compare per element, because Yosys
    // turns a part-select at a variable offset into one that reads partly out
    // of range, and Verilator returns zero for such a select
    always @(*) begin
        factor_hit = 36'd0;
        factor_hit_copy = 36'd0;
        factor_hit_data = {1296{1'b0}};
        recip_hit = 8'd0;
        recip_hit_copy = 8'd0;
        recip_hit_data = 200'd0;
        for (writer = 0; writer < ROT_CELLS; writer = writer + 1) begin
            if (write_valid[writer]) begin
                factor_hit[write_index[writer]] = 1'b1;
                factor_hit_copy[write_index[writer]] = write_copy[writer];
                for (target = 0; target < 36; target = target + 1) begin
                    if (write_index[writer] == target[5:0])
                        factor_hit_data[36 * target +: 36] = write_data[writer];
                end
            end
            if (recip_write_valid[writer]) begin
                recip_hit[recip_write_row[writer]] = 1'b1;
                recip_hit_copy[recip_write_row[writer]] = recip_write_copy[writer];
                for (target = 0; target < 8; target = target + 1) begin
                    if (recip_write_row[writer] == target[2:0])
                        recip_hit_data[25 * target +: 25] = recip_write_data[writer];
                end
            end
        end
    end

    reg [35:0] copy_factor [0:35];
    reg [24:0] copy_recip [0:7];
    integer    e;

    always @(posedge clk) begin
        for (e = 0; e < 36; e = e + 1) begin
            if (copy_now)
                copy_factor[e] <= factor_hit[e] ? factor_hit_data[36 * e +: 36] : factor_all[36 * e +: 36];
            else if (factor_hit[e] && factor_hit_copy[e])
                copy_factor[e] <= factor_hit_data[36 * e +: 36];
        end
        for (e = 0; e < 8; e = e + 1) begin
            if (copy_now)
                copy_recip[e] <= recip_hit[e] ? recip_hit_data[25 * e +: 25] : recip_all[25 * e +: 25];
            else if (recip_hit[e] && recip_hit_copy[e])
                copy_recip[e] <= recip_hit_data[25 * e +: 25];
        end
        copy_data <= copy_factor[copy_addr];
        recip_data <= copy_recip[recip_addr];
    end

endmodule
